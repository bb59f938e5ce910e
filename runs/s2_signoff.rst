S2: sign-off after the fixes
============================

Run S2 rebuilt the block from the netlist to GDS with the fixes of record S1
and the clock root placed beside its pin, then ran the project's own checks
and the whole sign-off command (``make signoff``). It is the run behind the
README's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, structure
     - pass
   * - equiv, rtl, crossings, gatesim
     - pass (rtl compared only with scan_en = 0)
   * - parasitics, corners, sdc, constrained, exceptions, clocks
     - pass
   * - slack, every mode and corner
     - pass
   * - electrical
     - pass, 19 of 19
   * - placement, macros, grid, antenna, routing
     - pass
   * - power, ir
     - pass, 133 mW, static drop 0.08% on VDD and on VSS
   * - mutants
     - open, 25 of 30 over all modules (record M3)
   * - drc, lvs
     - DRC_LVS_RESULT

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew
     - fail at ss: core_clk latest 3.631 ns, mean 3.479 ns, skew 0.361 ns;
       tt 2.069 ns and ff 1.430 ns pass; pclk 0.838 ns (record K1)
   * - floorplan and scan targets
     - pass, 46.02% at the floorplan, 47.53% placed
   * - four-state reset
     - pass, 399 core and 250 pclk cycles
   * - scan shift on the final netlist
     - pass, eight chains of 1,403 to 1,404 and 156 flops

The flow's own extracted timing of the final database gave +0.327 ns of setup
at ss and +0.078 ns of hold at ff with no negative slack anywhere. The router
left no violation, and antenna repair left none for the check.

Not run in S2: the east-pin revision, and any timing of the SRAMs beyond
their typical view (sign-off marks those paths as estimates).
