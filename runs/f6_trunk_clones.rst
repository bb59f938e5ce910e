F6: slew on the gated grade's tree stage
========================================

The full sign-off run of record F5's layout, with the gates beside their pins,
failed the electrical check on 37 pins over 0.5 ns of slew at
ss_100C_1v60, the worst 0.795 ns on a weak a211oi_1 driver that the tree
stage's second setup repair had left behind, and 0.65 ns on the trunk net
``clk_trunk_1_1``. Two changes, both in the grade's settings or behind a
setting that only the grade sets, so that no other level's layout changes:

* the clock trunk gives each trunk net above ``CTS_TRUNK_MAX_CAP`` (0.38 pF
  for the grade, ``FAST_TRUNK_MAX_CAP``) a clone of its trunk cell that
  takes half its loads (named a twin in release 1.5's scripts): on this layout ``clk_trunk_1_1`` (0.673 pF) and
  ``clk_trunk_1_1_3`` (0.392 pF). The threshold sits above release 1.4's
  largest trunk net, 0.364 pF in run R8, and was not varied;
* the tree stage runs its design repair again, with the slew and capacitance
  margins of the first, after its second setup repair (the grade's
  ``CTS_SETUP_AFTER_DESIGN`` block in ``flow/compact/cts.tcl``).

The layouts were built again in the build folder from the committed flow
(commit 127ee4f). Sign-off's electrical, timing and power items alone on
``prx_fast`` (``signoff run -j 4 signoff/prx_fast.toml --only ...`` in its own
``--out``) passed: setup +0.329 ns, hold +0.107 ns. The project's macro gate
check and TREADY cone check passed on both forms; on the east form of record
F5 a hold delay cell had stood in the TREADY cone and failed that check, and
on this layout it does not. The class report (record F5's table, columns
"F6") gives the gate enables +1.92 ns placed, +1.27 ns on the first tree and
+1.85 ns after the tree stage. A full sign-off of this layout from the build
folder was started, but its result was lost with the build folder when the
session ended, before it was read; run R9, from a clean clone, is the run of
record for these layouts.
