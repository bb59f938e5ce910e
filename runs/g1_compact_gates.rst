G1: the first gated compact
===========================

The compact laid out from its own RTL copy, metal revision 1's with the SRAM
gate patch, on release 1.3's outline held by ``COMPACT_OUTLINE``, in the
build folder from commit 511213a (both forms), with sign-off's whole run on
each in its own ``--out`` and without ``--record``. Release 1.3's compact
was laid out again beside it by the same stages from metal revision 1's
netlist (``make compact-r13``), and sign-off's power item alone was run on it.

Synthesis gave 44,575 cells against 44,314 for metal revision 1's RTL. The
floorplan reported ``the cell area solves to 698 rows of 5791 sites, held at
698 5791``, so the held outline is also the solved one at this netlist;
utilization at the floorplan is 60.02%. Layout stages took under three
minutes in all.

.. code-block:: text

    prx_compact       power_mw=104.92 setup_slack_ns=0.24983 hold_slack_ns=0.08673
    prx_compact_east  power_mw=104.94 setup_slack_ns=0.24978 hold_slack_ns=0.087094 changed_cells_share=0.0075125
    release 1.3, laid out again, power item alone: power_mw=138.24

Both forms passed every check but ``record``, which compares with the
figures recorded in ``runs/signoff.csv`` and fails on the new power
(``power_mw: 104.92, recorded as 138.24``), as a run without ``--record``
must. The ungated compact laid out again gives R9's 138.24 mW, so the
stages reproduce release 1.3's layout. Power by part and each port's cycles
are in ``runs/g_power_parts.inc``: the macros' own share falls from 38.7 to
6.8 mW and the clock tree from 20.1 to 18.7 mW; every port is clocked in its
accessed cycles, within the script's reading of one cycle.

The project's compact checks passed: clock check at ss 2.956 ns latest,
2.743 ns mean, 0.350 ns skew; floorplan, scan and spare checks; four-state
reset; scan shift through all eight chains; ``make compact-gate-faults``,
all eight bad copies caught at 12.5 ns and the unbroken copy passing. The
first run of the gate check failed on one net, since the router's antenna
repair had hung a buf_1 with its output open on ``u_sb0``'s 442 um gated
``clk0`` net (``the net clknet_0__000579_ ... reaches u_sb0.u_macro/clk0,
antload1/A``); the check now lists such a load and allows it, and takes each
pin's bound from the specification's table, which ``make compact-gate-table``
wrote from this layout. The check was seen to fail with the bound of that pin
lowered from 408 to 390 um in a copy of the table (record C1).

Decaps: with a target of 6,000 pF in a scratch copy of the tree stage's
database, the route stage placed 3,042.5 pF and stopped short of its target,
as it must; the free row area at insertion was 1,044,439 um2 against
1,044,161 um2 on release 1.3's compact laid out again. The target stays
3.0 nF (the plan expected less), and the layout placed it in full.

The class report (``runs/g_classes.inc``, ``make compact-classes`` on this
build with the sign-off run's extraction) gives the gate enables +4.82 ns
placed, +2.12 ns on the first tree and +3.45 ns at sign-off, and the
half-period reads +2.61 ns at sign-off against release 1.3's +2.99 ns after
the tree stage. Setup at sign-off is +0.250 ns against release 1.3's
+0.442 ns, bound by the estimator and equalizer class (+0.25 ns).

Not run here: ``make views`` on the gated forms and the full release run,
which follows in a clean clone. The compact's layout was built a second
time in the same folder while its sign-off run was in progress, after a
comment in the tree stage's scripts changed; the gate table, written before
and after, was equal, and the rebuilt final DEF was not compared with the
first.
