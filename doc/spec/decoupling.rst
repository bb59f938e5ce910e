Decoupling
----------

The base layout carries decap cells (``sky130_fd_sc_hd__decap_3`` to
``decap_12``) between VDD and VSS in the row space that placement and antenna
repair leave. They are placed in the route stage, after antenna repair and
before detailed routing, so that the router sees them and routes round them.
Decaps added after routing were seen to break spacing to the wires, so the
finishing step adds filler only. Each decap leaks about 3 pW at tt (Liberty),
which is under 1 uW for all of them.

Every decap must keep to three rules:

* No decap lies in the east band or the keep-out. The band stays free for the
  repeaters and the 51 port buffers that the late change legalizes there. The
  change removes filler before it places them, and decaps are not filler
  (CLASS CORE in the cell LEF), so they stay where they are.
* No decap lies within eight sites of a cell on the payload paths (the gates
  from ``m_axis_tready`` to the registers and from the registers to the
  payload outputs), in the cell's own row. The late change resizes and
  buffers these cells outside the band too, and the sixteen sites leave room
  to grow a cell or to put a small buffer beside it. With decaps packed round
  them, its timing repair ended 1.5 ns short of setup.
* No decap abuts an and2_0 or a conb_1. The free site that every legalization
  keeps beside these cells must stay free, because a decap in it breaks the
  kit's npc.2 rule as the other cells there do. This was seen for decap_3 to
  decap_8 beside a mirrored and2_0 and for decap_12 in either orientation.

The route stage writes ``4_route.decap.rpt`` with the count, area and
capacitance of the decaps by cell, and the left and right neighbour of every
and2_0 and conb_1 with its gap in sites. The stage stops with an error if a
decap breaks one of the rules, or if the placed capacitance falls more than
1% short of the target below.

Capacitance of the cells
~~~~~~~~~~~~~~~~~~~~~~~~

Each cell's capacitance from VPWR to VGND is measured by ngspice on the kit's
cell netlist with the combined sky130 models at tt, 25 C and 1.8 V, from the
supply current of an AC analysis at 1 MHz (``scripts/decap_cap.py``). The
values at 80 MHz are the same to 0.01 fF. Both transistors of a decap are in
inversion, and the cells give 7.7 fF per um2 of gate, 0.92 times the oxide
capacitance of the model card (4.148 nm, 8.33 fF/um2). The wider cells carry
more gate for each site, since every cell loses the same length at its edges.

.. list-table::
   :header-rows: 1

   * - Cell
     - Sites
     - Area (um2)
     - Capacitance (fF)
     - fF/um2
   * - decap_3
     - 3
     - 3.754
     - 6.77
     - 1.80
   * - decap_4
     - 4
     - 5.005
     - 11.77
     - 2.35
   * - decap_6
     - 6
     - 7.507
     - 21.74
     - 2.90
   * - decap_8
     - 8
     - 10.010
     - 31.73
     - 3.17
   * - decap_12
     - 12
     - 15.014
     - 51.70
     - 3.44

Amount
~~~~~~

The workload run draws 131.9 mW at tt_025C_1v80 in release 1.0 (Powellite-RX
integration, section Power). At 80 MHz and 1.8 V this is a switched charge of
Q = P / (f V) = 0.916 nC in every ``core_clk`` cycle. The droop is bounded by
taking the whole charge of a cycle from the on-die decoupling, with none from
the grid within the cycle, so that the droop is Q / C. The bound is
pessimistic, because the charge is drawn over the whole cycle and the
capacitance of the cells that do not switch, of the wells and of the macros
is not counted in C.

A droop of 5% (90 mV) would need 10.2 nF, which is 2.96 mm2 of decap_12. That
is more than the free area outside the band, so the amount is derived from the
area instead. The areas below are counted on the release 1.0 layout at the
point of insertion (its clock-tree database taken through the route stage up
to antenna repair).

While the decaps go in, every cell except and2_0, conb_1 and the taps keeps
two free sites on its right. This is the reserve, left beside the cells where
it is needed. It gives room for a diode_2 of the router's antenna repair,
which runs again during detailed routing, and for a cell grown in a later
change. Gaps of one or two sites take no decap and are left to filler.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - free row area outside the band and the payload cells' halos
     - 2.232 mm2
   * - free row area in the band, not used
     - 0.799 mm2
   * - reserve, padding and gaps under three sites
     - 0.122 mm2
   * - area that decaps can fill
     - 2.111 mm2
   * - capacitance of that area, at the mix of cells that the gaps allow
     - 6.95 nF (3.29 fF/um2)
   * - target
     - 6.9 nF
   * - droop bound Q / C at the target
     - 133 mV (7.4% of 1.8 V)

The target is rounded down from what the area holds, and the insertion puts
the decaps where the static drop is highest first. On the release 1.0 layout
the target took 177,638 cells over 2.095 mm2. In release 1.1 (run R4) it
takes 176,129 cells over 2.092 mm2 (108,512 decap_12, 27,496 decap_8, 6,821
decap_6, 8,750 decap_4 and 24,550 decap_3), and 0.128 mm2 outside the band
and the halos stays free (run R3: 176,155 cells and 0.126 mm2).
