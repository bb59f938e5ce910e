S1: first sign-off of the routed block
======================================

Run S1 took the block of commit 082e017 through the clock tree, routing and
the GDS merge, and ran the whole sign-off command on it in both modes at the
three corners. The layout from the floorplan to the GDS took under three
minutes. Most checks passed on the first run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, structure
     - pass
   * - equiv, rtl, crossings, gatesim
     - pass (rtl rests on random cycles for 808 of 30,731 compare points)
   * - parasitics, corners, sdc, constrained, exceptions, clocks
     - pass
   * - placement, macros, grid, antenna, routing
     - pass, no router violation
   * - power, ir
     - pass, 131 mW, static drop 0.08% on VDD and on VSS
   * - mutants
     - open, 25 of 30
   * - electrical
     - fail, one port without a buffer
   * - slack
     - fail, removal in shift mode
   * - lvs
     - fail, six mirrored macros misplaced in the GDS

The three failures had separate causes::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
    fail removal/shift/ss_100C_1v60: -0.80717 ns (at least 0), core_rst_n to
         u_core_reset_sync.stage1$_DFF_PN0_/RESET_B; 4 of 2940 endpoints miss
    fail gds/cells: 12 cells differ between the GDS and the database:
         u_ext1.u_macro (sky130_sram_2kbyte_1rw1r_32x512_8) is not at (1881.17, 786.13) in the GDS

The scan outputs are constant in functional mode, so the port buffering left
them out, and only the chain whose gate sits near its pin had no buffer from
the electrical repair. Every scan output now gets a buffer by hand.

In shift mode the resets come straight from their ports to the synchronizers'
own flops and to two APB output flops, while those flops sit at the end of a
clock tree of about 3.5 ns. The release then reached them 0.81 ns (core_rst_n)
and 0.31 ns (presetn) too early for the removal check. The hold repair under
the shift constraints does not treat removal, and the placement's repair took
delay cells placed there for spare buffers. Held delay cells now go in front
of those six pins after the last timing repair.

The GDS merge resolves a relative LEF path from the DEF's folder, so after the
macro LEFs moved to a build copy, the merge found no size for the SRAMs and
mirrored them about their origin instead of their outline. The LEF paths are
now absolute.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - after the fixes (slack and electrical only)
   * - electrical
     - 18 of 19
     - 19 of 19
   * - setup slack, all modes and corners
     - +0.512 ns
     - +0.468 ns
   * - worst removal, shift, ss
     - -0.807 ns
     - met (hold slack +0.074 ns)
   * - mirrored SRAMs in the GDS
     - 6 misplaced
     - all in place (read back from the GDS)

DRC of S1 was stopped after 75 minutes, still on one step of the deck, once
the LVS failure had shown that its GDS placed the mirrored SRAMs wrongly. Run
S2 judges the fixed layout as a whole.
