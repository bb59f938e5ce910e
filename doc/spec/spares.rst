Spare cells
-----------

The base layout carries groups of spare cells, so that a later functional
change can be made in the metal layers alone. Each group contains one tie cell
and thirteen unconnected cells, enough for a small fix of logic and state.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - polarity of a signal or an enable
   * - ``sky130_fd_sc_hd__nand2_2``
     - 2
     - with the NOR2 gates and the inverters, any small function
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
     - with the NAND2 gates and the inverters, any small function
   * - ``sky130_fd_sc_hd__a21oi_2``
     - 1
     - a term ANDed into an existing OR condition
   * - ``sky130_fd_sc_hd__o21ai_2``
     - 1
     - a term ORed into an existing AND condition
   * - ``sky130_fd_sc_hd__mux2_2``
     - 1
     - a selection, or a hold path in front of a register
   * - ``sky130_fd_sc_hd__xor2_2``
     - 1
     - a comparison, a parity or a toggle
   * - ``sky130_fd_sc_hd__buf_4``
     - 1
     - a repeater on a net that the change makes longer
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 2
     - a register or state bit with asynchronous reset
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - tie cell of the group

The gates have drive strength 2, so that a spare can drive a net over the
distance to the logic that it serves, and the buffer has drive strength 4. The
flops are the scan flop with reset that the block uses for most of its reset
registers. Every flop of the block is a scan flop, and a change that takes a
spare flop stitches it into a chain of its clock domain, so the block keeps
full scan after the change. A flop without reset is made by tying
``RESET_B`` high.

Every spare cell and net is named with the prefix ``spare_`` and the group
number, for example ``spare_07_nand2_a``, ``spare_07_tie`` and the tie net
``spare_07_low``.

The layout flow places the groups after the timing-driven global placement,
and they are legalized with the other cells. A group's centre is the mean of
its cells' centres. The groups are of two kinds:

- Control groups stand over the registers of the sequencer, the register file,
  the payload unit and ingest (``u_sequencer``, ``u_apb_regs``,
  ``u_payload`` and ``u_ingest``), where a fix is most likely. They are
  planned within 120 um of every such register, so that after legalization
  every register of these units lies within 150 um of a group's centre.
- Region groups cover the datapath. The core is divided into tiles of about
  350 um (9 by 6), and every tile of which at least a quarter is rows outside
  the east band holds a group. A tile in which a control group already stands
  gets no second one.

No spare cell lies in the east band, in the keep-out or over a macro.

.. list-table:: Spare cells of release 1.1 (runs R3 and R4, whose placements are the same)
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 46 (18 control, 28 region)
   * - cells, tie cells included
     - 644 (598 spares and 46 tie cells)
   * - share of the placed standard cells, taps excluded
     - 1.01% of 63,637
   * - farthest control register from a group's centre, after placement
     - 121.2 um (``u_sequencer.f1[0]``)

The integration notes table every group's position and cells.

The placement check requires the share to lie between 0.8% and 1.2%.

Every input of a group's cells, including the flops' clock, data, reset, scan
data and scan enable, is tied to the low output of the group's tie cell. A
spare flop is therefore held in reset with its output at 0, and it has no
clock, so the clock tree leaves it out. The groups are placed after the
flow's tie repair, which would otherwise give every tied input a tie cell of
its own.

The gates, the tie cells and the tie nets are dont_touch in the database, so
that timing and electrical repair neither remove, resize nor buffer them. The
spare flops are not dont_touch, because the clock tree builder stops on a
dont_touch flop. They drive nothing and have no clock, so repair leaves them
as they are.

The spare flops are on no scan chain, and the chains keep their lengths
(1,403 or 1,404 flops on core_clk and 156 on pclk). The placement check fails
when a chain reaches a spare.
