H1: hold repair margin from the measured extraction difference
==============================================================

Release 1.0 repaired hold at ff to 0.1 ns in the clock tree stage, on the
flow's placement estimates, and sign-off then read +0.039 ns on the soft
mapper's sample registers. The margin had not been set from any measurement.

The flow's view and sign-off's were compared endpoint by endpoint on the
signed-off layout of run R2. ``scripts/hold_slacks.tcl`` reported the hold
slack at ff of every endpoint twice: on the clock tree database with the
placement estimates that the repair uses, and on the final database with
sign-off's own ff SPEF. ``scripts/hold_difference.py`` compared the 200 worst
endpoints of each clock group::

    group          endpoints    worst  largest   median  endpoint of the largest
    asynchronous         200    0.231    0.043    0.033  u_apb_regs.irq_status[1]$_DFFE_PP0P_/RESET_B
    core_clk             200    0.039    0.064    0.020  u_soft_mapper.sample_c[18]$_DFF_P_/D
    pclk                 200    0.091    0.025    0.007  u_apb_regs.cmd_toggle$_DFFE_PP0P_/D

The estimate reads the worst core_clk endpoints up to 0.064 ns more kindly
than sign-off. The flow's own extraction of the routed block, used only for
its reports, reads them up to 0.040 ns more kindly. The hold margin of the
clock tree stage is therefore 0.115 ns, the largest difference plus 0.05 ns
that sign-off should still see, in both the functional and the shift repair.

Run H1 (commit b9aa729) rebuilt the clock tree, routing and GDS from run R2's placement with
that margin, and the sign-off command ran ``--only slack`` on it (409 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (margin 0.1 ns)
     - H1 (margin 0.115 ns)
   * - hold buffers inserted in the functional repair
     - 33, with 24 cells resized
     - 87, with 23 cells resized
   * - hold slack, flow's own extraction at ff
     - +0.048 ns
     - +0.080 ns
   * - hold slack, sign-off, every mode and corner
     - +0.039 ns
     - +0.083 ns
   * - setup slack, sign-off, every mode and corner
     - +0.410 ns
     - +0.377 ns

Only the slack check ran on the H1 layout. It was not run through DRC or
LVS, because the release 1.1 layout, with spares and decaps, is built from it
and signed off as a whole.
