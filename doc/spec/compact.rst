Compact derivative
==================

Release 1.3 lays out release 1.2's function (the RTL with metal revision 1's
patch) at 60% starting utilization instead of 46%, so that the chip's next
spin places both receivers in less area. The derivative ships in the same two
pin forms as the block. ``prx_compact`` has its payload on the north edge and
the base's budgets. ``prx_compact_east`` is made from the compact's routed
database by the payload-east script, with the east budgets of section Late
change, and may add, resize or move at most 3% of the standard cells.

Function, ports, registers, constraints and ID (0x5052_0011) are release
1.2's. Ports, pin sides, port budgets, clocks, the routing layers, the power
grid's layers, the IR-drop and clock targets, the keep-out rule, scan and the
spare and decap rules are the base's. This section gives what differs. The
floorplan is ``flow/compact/floorplan.tcl``, and the later stages are the
base's scripts, except the clock tree stage (below).

Outline
-------

Utilization is counted as for the base, over the whole core rectangle with the
keep-out included, at the floorplan with scan flops in and before spares. The
floorplan script solves for the height at which cells, taps and macros fill
60% of the core rectangle. Rows start east of the sample column (below), so
its strip takes no taps.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (release 1.1)
     - Compact
   * - standard cells, scan flops in
     - 533,724 um2
     - 532,936 um2
   * - rows x sites
     - 801 x 6,644
     - 698 x 5,791
   * - die
     - 3,065.44 x 2,189.60 um (6.712 mm2)
     - 2,673.06 x 1,909.44 um (5.104 mm2)
   * - core
     - 3,056.24 x 2,178.72 um
     - 2,663.86 x 1,898.56 um
   * - keep-out side
     - 613 um
     - 534.6 um
   * - utilization at the floorplan
     - 46.02%
     - 60.00%

The limit on die area is at most 5,130,000 um2, which allows a die height of
at most 1,914 um at the 1.4 aspect ratio. The compact's die lies 0.51% under
it.

Arrangement
-----------

.. code-block:: text

    y=1909 +--[north pins: payload]----------------------------+-----------+
           | u_sb3 (MX)  u_seg (MX)   estimator   payload       | keep-out  |
           |  read channel                        SISO          | 535 x 535 |
           | u_sb2 (R0)                                +--------+-----------+
    [west  |  port 0 channel  ingest              band for the east form   |
     pins] | u_sb1 (MX)  equalizer  u_ext1 (MX)  u_ext2 (R180)             |
           |  read channel soft mapper     SISO cross                      |
           | u_sb0 (R0)  sequencer  u_llr_sys (R0)  u_llr_par (MY)         |
    y=0    +--[APB, scan, clocks, resets: south pins]----------------------+
           x=0                                                        x=2673

Across the die the sample column (60 um channel and a 683 um macro) and the
decoder group (two 683 um macros, the 100 um cross and a 60 um edge channel)
leave 404 um for the front-end band, against 797 um in the base. Up the west
edge the four 512x32 macros take 1,666 um of the 1,909 um, so the five gaps of
the column share 243 um, against 60 um at each end and about 134 um between
the macros in the base. Turning the macros does not help: rotated by 90
degrees the four stack to 2,732 um.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Compact
     - Reason for the change against the base
   * - column gaps, bottom to top
     - 46.6, 45.8, 59.6, 45.8 and 45.6 um, with no rows in the gaps or the
       column's west channel but for the buffer strips below
     - The end gaps face the write port alone and keep the 40 um die-edge
       rule on the 6.9 um grid. Of the rest, the port 0 channel takes 40%
       because it faces 144 macro pins and the 23 sample pins, and each read
       data channel 30%. Without rows, met1 carries the nets that leave the
       column beside met3, and the column's own cells cannot crowd the gaps.
   * - rows
     - start 2 um east of the column, except for buffer strips: two rows
       along the middle of each read data channel across the column, and four
       rows in the west channel beside the sample pins, each under a soft
       blockage that leaves it to repair buffers
     - The read-capture registers are placed at the mouth of each read
       channel, east of the column. The macros' read data outputs may drive
       at most 27.56 fF and the sample inputs must keep to 0.5 ns of slew, and
       neither reaches the mouth 700 um away unbuffered (record D3). Registers
       drawn into open strips stretched the reset tree by over 10 ns (record
       D4).
   * - ``u_seg``
     - at the north end of the front-end band beside ``u_sb3``, 100 um east
       of the column, over the decoder group's west half
     - The 480 um macro no longer fits in the 404 um band, and its read data
       faces south to the equalizer as before.
   * - decoder group
     - 60 um from the south and east edges, with the 100 um cross
     - as the base, in the smaller outline
   * - band for the east form
     - from ``u_ext2``'s west edge to the east edge, and from 50 um above the
       decoder group to the keep-out: 742.9 x 330.4 um
     - It is sized for the east form alone (below), so that the rows west of
       it take logic, spares and decaps.
   * - east pin pitch
     - 5.44 um (eight met3 tracks)
     - The 51 pins then span 272 um, and with 20 um at each end fit the
       330 um band. At the base's 6.8 um they would need 380 um.
   * - pins
     - sample pins between ``u_sb1`` and ``u_sb2`` (39.6 um for 23), payload
       north from 762.9 to 2,118.4 um, the south pins from 762.9 to
       1,127.2 um, ``core_clk`` in the middle of the south range
     - The base's pin script, whose ranges follow the macros.
   * - power grid
     - the base's met4 and met5 pitches (55.2 and 54.4 um)
     - Static drop on edge-fed met5 straps scales with the current, not the
       die size, and the current is the base's.
   * - clock tree
     - a trunk of inverters over clusters of registers, by script (record K2's
       structure), below which the tree builder builds the leaf level
     - The tree builder's own tree gave 3.832 ns of insertion at ss on the
       first routed compact (record D1), over the 3.5 ns target.

The placer puts the logic by timing. In the placement of run R6 the ingest
and equalizer stand east of the column, the soft mapper around the decoder
group's west macros, the estimator and the payload north of the decoder group
beside ``u_seg``, and the sequencer beside the APB registers near the south
pins, as in the base. The SISO's centre lies north of the decoder group, about
890 um from the cross, as it lay in the front-end band in the base; its
recursions and the reads from the decoder memories meet their budgets there
(record D6). A placement region that holds the SISO in the cross was not
tried.

Each read of the sample buffer has half a period. With the capture registers
at the channel mouths and the read data buffered in the strips, the worst
read of the column has 1.51 ns of slack at placement in run R6 (``u_sb1``),
and ``u_seg``'s read reaches the equalizer through the front-end band.

The gaps and their wiring in the routed compact of run R6 are as follows.
A pin in use is on a net that reaches another pin, so the read data of port 0
(dout0), which the block does not use, is left out.

.. include:: compact_gaps.inc

Spares and decaps
-----------------

Spare groups follow section Spare cells. The datapath's groups stand on a
grid of 270 um tiles instead of 350 um, so that the 41 groups (574 cells with
their tie cells) come to 0.9% of the placed cells on the smaller core (run R6).
Every control register, those beside the band included, lies within 150 um of
a group, and no spare lies in the band or the keep-out.

Decaps follow section Decoupling, with the amount derived again. In run D1
the free row area outside the band and the payload cells' halos was 1.054 mm2
at the point of insertion, and with the reserve, padding and gaps under three
sites left out, decaps filled 0.938 mm2 at 3.25 fF/um2 (3.05 nF). The target is therefore
3.0 nF, against 6.9 nF in the base. The droop bound of section Decoupling is
then Q / C = 0.916 nC / 3.0 nF = 305 mV (17% of 1.8 V), against 133 mV in
the base. The bound is pessimistic for the reasons given there, but the
compact has less than half the base's on-die decoupling, and the chip's own
decoupling must cover the difference.

East form
---------

``prx_compact_east`` is made by the payload-east script (``eco/payload_east.tcl``)
on the compact's routed database, as the east-pin revision is on the base's:
the 51 payload pins move to the east edge at 5.44 um, from the band's north
end down, each port buffer beside its pin; the cells on the payload paths get
repeaters and are repaired, with every other cell and net held; the touched
nets are routed again. At most 3% of the standard cells may be added,
removed, resized or moved, and the spares stay in place.

The compact's rows round the payload cells are packed with decaps, and the
eight free sites that section Decoupling keeps beside each payload cell hold a
cell grown by a few sizes, not an inv_2 grown to inv_16. The repair grows a
cell and legalizes it at once, so on the compact it put 44 grown cells up to
1,537 um along their rows, and the paths from ``m_axis_tready`` zigzagged
across the die: the east form of run R6 missed setup by 0.686 ns and failed
electrical (record D7). On the east form, therefore
(``DECAP_ROOM_DISTANCE`` in ``flow/compact/compact.mk``):

* after the repair, each cell of the base that stands more than 30 um from
  its place before the repair goes back there, the decaps in a window round
  it (its own width on either side and half a row up and down, widened in up
  to two further rounds) are removed, and the legalizer runs again;
* the repair then runs once more, and its moves stand;
* a design repair with the compact tree stage's margins (30% on slew, 15% on
  capacitance) follows, since routing adds to the long payload nets.

In run R7 the change removes 208 of the compact's 81,741 decaps (7.55 pF of
3.0 nF, 0.25%), which count among its 726 changed cells (1.14%); the east form's check allows 1%
of them to go, and no decap to be added. The base's payload-east revision does
not make room, and is unchanged by this step.
