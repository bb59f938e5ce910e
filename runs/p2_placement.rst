P2: placement at a window of 16
===============================

Run P2 took the RTL of commit a4dda73 (``WINDOW_LENGTH`` = 16) through
synthesis, floorplan, scan swap, placement with repair and scan stitching.
The flow took about one minute to the placed database, and the early sign-off
run on the placed DEF passed its lock, sdc, constrained, exceptions and tap
checks.

Setup is met at ss_100C_1v60 with 0.269 ns to spare, with ideal clocks and
placement parasitics. The paths that the plan calls tight are:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack
   * - worst overall, ``u_equalizer`` multiplier to ``product_qq[19]``
     - +0.27 ns
   * - forward recursion, ``u_siso.alpha`` to ``alpha``
     - +1.13 ns
   * - warm-up backward recursion, ``beta_warm`` to ``beta_warm``
     - +0.45 ns
   * - output backward recursion, ``beta_out`` to ``beta_out``
     - +0.68 ns
   * - SRAM half-period read, ``u_sb2.u_macro`` to ``u_sb2.rdata1[12]``
     - +2.93 ns

Hold at ff_n40C_1v95 is +0.037 ns with ideal clocks. The global router's
estimate shows no overflow, 10.6% of the met1 to met4 tracks in use, and one
tile at 119% of what detailed routing can fill (0.7% of the die above 100%).
The placed static drop estimate is 0.17% on VDD and 0.18% on VSS at 155 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (window 20)
     - P2 (window 16)
   * - synthesized cells
     - 45,793
     - 44,410
   * - utilization at floorplan
     - 45.98%
     - 46.02%
   * - utilization after placement
     - 47.56%
     - 47.54%
   * - setup WNS
     - +0.283 ns
     - +0.269 ns
   * - hold WNS
     - +0.051 ns
     - +0.037 ns
   * - scan chains on core_clk
     - 1,482 to 1,483 flops
     - 1,403 to 1,404 flops

Not run here: clock tree, routing, timing with extracted parasitics, the shift
mode's timing, and the port budgets against a built tree.
