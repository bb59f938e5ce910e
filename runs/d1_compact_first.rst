D1: the compact's first arrangement
===================================

Run D1 took release 1.2's synthesized netlist through the compact floorplan
(``flow/compact/floorplan.tcl``) and the base's stages, tree stage included,
to GDS, and the east form from it. It is the floorplan of commit e112e71 as
first written: the base's tree builder, spare tiles of 350 um and a decap
target of 3.3 nF.

The outline came out at 2,673.06 x 1,909.44 um with 60% starting utilization,
and the column's gaps at 46.6, 45.8, 59.6, 45.8 and 45.6 um (bottom to top).
Placement and routing went through without trouble. The global route at
placement ended with one track of overflow on one gcell edge, and the placed
design met setup with +0.023 ns and hold with +0.086 ns (ideal clocks,
placement parasitics). The routed layout read +0.211 ns of setup and
+0.101 ns of hold in the layout tool.

Four things failed, each at its cause:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Failure
     - Cause
     - Fix in run D2
   * - core_clk insertion 3.832 ns at ss, over 3.5 ns (clock check on the
       extracted layout; earliest sink 3.398 ns, skew 0.433 ns)
     - The tree builder's tree had nine buffer levels to the latest register
       and zigzagged: from the pin at (942, 5) to (1,173, 1,015), back south to
       (1,136, 762) and (1,021, 669), north again to (1,018, 1,039), for a
       register at (877, 870). Even the earliest sink was at 3.4 ns.
     - The trunk of record K2 (``flow/clock_trunk.tcl``) in a tree stage of
       the compact's own (``flow/compact/cts.tcl``)
   * - decap: 3,051.4 pF placed, short of the 3,300 pF target
     - The target was estimated before the free area was known. The area
       outside the band and halos was 1.054 mm2 at insertion, and decaps
       filled 0.938 mm2 of it.
     - target 3.0 nF, derived from that area (specification, section Compact
       derivative)
   * - floorplan check: 78 rows start at 744.74 um, inside the column's
       2 um halo (744.90 um)
     - The rows' start was rounded to the nearest site instead of the next.
     - rounded up, to 745.20 um
   * - floorplan check: spares 0.68% of the placed cells (30 groups), against
       1% +- 0.2
     - The 350 um datapath tiles of the base give fewer tiles on the smaller
       core.
     - tiles of 270 um
