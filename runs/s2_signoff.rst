S2: sign-off after the fixes
============================

Run S2 (commit 74fc4be) rebuilt the block from the netlist to GDS with the fixes of record S1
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
   * - lvs
     - pass, 11 of 11
   * - drc
     - fail, 15 markers of npc.2
   * - record
     - could not run, since ``runs/signoff.csv`` did not exist yet; a
       recording run on the same layout wrote it afterwards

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

Sign-off's own figures: setup slack +0.514 ns and hold slack +0.068 ns over
both modes and the three corners, 132.5 mW, 665,676 um2 of standard cells,
2.76 m of signal wire, and 44,401 synthesized cells. The whole run took 63
minutes, 59 of them in DRC. The router left no violation, and antenna repair
left none for the check.

The DRC markers all lie where an and2_0 abuts a buf_1 or an o21ai_0::

    fail rule/npc.2: 15 of 'npc.2 : min. npc spacing, should be manually merged
         if less than : 0.27um' at (1282.56, 1363.82) in prx, (1125.70, 463.89) in prx

A fix was tried after S2: the placement swapped every and2_0 of the netlist
for an and2_1 and the repairs were kept off and2_0, which left no and2_0 in
the rebuilt layout. That placement, though, left one net made by setup repair
(``rebuffer1248`` to ``rebuffer1249``) over the 0.5 ns slew limit at ss, and
electrical repair margins of 10% and 20% did not clear it.

.. list-table::
   :header-rows: 1

   * - Try
     - electrical
     - setup slack
   * - and2_0 swapped, repair margin 0
     - 10 pins over, worst 0.531 ns
     - not read
   * - margin 10%
     - 2 pins over, worst 0.523 ns
     - +0.462 ns
   * - margin 20%
     - 4 pins over, worst 0.538 ns
     - +0.336 ns

The try did not converge and was taken back, so the flow is again that of S2,
and the npc.2 markers stay open in ``signoff/pending``. DRC was not run on any
of the three tries. The next step is to pad and2_0 in every legalization, as
the flow already does for conb_1, rather than to change the cell.
