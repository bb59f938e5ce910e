R11: first release run of the reset mend
========================================

``make signoff`` on a clean clone of commit d1c0c92, with the build folder on
the machine's cache disk. It started at 07:41 and ended at 08:53 UTC: 72
minutes, exit 2. Memory in use, read once a minute, peaked at 32.7 GB of
47 GB at 07:56.

The eight runs end:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL prx_m1 (not signed off): 28 passed; failed: electrical; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL prx_eco_m1 (not signed off): 28 passed; failed: electrical; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL prx_compact (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

What failed:

* ``prx_compact``: two pins over the 0.5 ns slew limit, both on one net.
  ``rebuffer20781`` (a buf_1) drives ``_042138_/A`` 43 um away over 122 um of
  routed wire, and reads 0.5205 ns at ss. The estimates that the route
  stage repairs by had passed it. The routed repair of the east stage now
  runs in every route stage too (commit 48de58c, record N1).
* ``prx_m1`` and ``prx_eco_m1``: 14 pins over the slew limit on the metal
  ECO's new wires (worst ``spare_02_nor2_a/A`` 0.82 ns and ``spare_18_buf_a/X``
  0.81 ns), and the li1 'tool:' row as before. Both metal revisions are
  now laid out in full (commit 2d20ec8, record N1).
* The compact's gate check (``make compact-macro-gates``, in both compact
  checks) failed on three sample-buffer gates:

  .. code-block:: text

      FAIL u_sb0.u_clk1_gate.u_cell stands 40.6 um from u_sb0.u_macro/clk1, more than 33 um
      FAIL u_sb1.u_clk1_gate.u_cell stands 38.4 um from u_sb1.u_macro/clk1, more than 32 um
      FAIL u_sb3.u_clk1_gate.u_cell stands 36.4 um from u_sb3.u_macro/clk1, more than 32 um

  The legalizer found the nearest gaps for these gates 14 to 18 um beyond
  the floorplan's nearest row places (21 to 23 um), against the 10 um that
  the table allows. Two tries held each macro gate at its nearest clear row
  place through the tree stage. The clk1 gates then stood 21 to 23 um from
  their pins, but the gates of ``u_sb0`` and ``u_sb3`` on ``clk0``, which
  no row within 100 um offers a place to, moved to 446 and 457 um against
  bounds of 406 and 408 um. The gated ``clk0`` nets of ``u_sb1`` and
  ``u_sb2`` also went over the slew limit (0.73 ns). Both tries were
  dropped, and the miss stands (README, release notes).

Every other project check passed: the unit benches, the SRAM derate check,
the clock checks (``prx`` at ss 3.494 ns latest against the 3.5 ns target,
0.416 ns skew), the floorplan, scan and spare checks, four-state reset on
every RTL copy, scan shift through every chain of every level, the grade's
gate, pin and TREADY checks, and the views of all eight levels.

The five levels that passed recorded, among others:

.. code-block:: text

    prx               power_mw=131.6  setup_slack_ns=0.4545  hold_slack_ns=0.038292
    prx_eco           power_mw=131.61 setup_slack_ns=0.3995  hold_slack_ns=0.03829
    prx_compact_east  power_mw=105.17 setup_slack_ns=0.21181 hold_slack_ns=0.089091
    prx_fast          power_mw=116.44 setup_slack_ns=0.34252 hold_slack_ns=0.079593
    prx_fast_east     power_mw=116.41 setup_slack_ns=0.18477 hold_slack_ns=0.079568
