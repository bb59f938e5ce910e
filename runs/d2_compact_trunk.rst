D2: the compact with its clock trunk
====================================

Run D2 rebuilt the compact from the floorplan with the fixes of record D1: the
rows rounded up to 745.20 um, the decap target at 3.0 nF, spare tiles of
270 um and the clock trunk of record K2. The trunk script took 83 clock gates
into 686 gate taps beside 391 buffer taps, and built 88 trunk cells over the
1,077 taps. Its balancing rounds added 220 delay cells and left the registers
between 2.587 and 2.992 ns at the tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - D1
     - D2
   * - core_clk at ss, latest and skew (extracted)
     - 3.832 ns, 0.433 ns
     - 2.968 ns, 0.383 ns
   * - setup, hold in the layout tool after routing
     - +0.211 ns, +0.101 ns
     - +0.208 ns, +0.132 ns
   * - spare groups, cells
     - 30, 420 (0.68%)
     - 41, 574 (0.93%)
   * - east form, cells changed
     - 488 of 62,182 (0.78%)
     - 340 of 63,376 (0.54%)

The floorplan check then failed on the spare regions: no group in seven tiles
that have enough rows. The flow read the tile from the environment as the
integer 270 and divided the core's width in database units by it as integers,
which gave 9 columns instead of the 10 that the check computed, so the groups
stood on other tiles. Both now take the value as a real number. With that
alone changed, run D3 places 43 groups, and every tile has one.
