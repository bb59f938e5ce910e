=========================
Powellite-RX integration
=========================

The chip holds two instances of the hard block ``prx``, one for each receive
antenna. Each instance takes the sample stream of its antenna's timing
recovery and sends its payload to the link-layer block. Both sit on the
chip's APB bus, each with its own select, and they may share clocks, resets
and test controls. The block is hardened with ``WINDOW_LENGTH`` = 16, so the
top instantiates it with no parameter override. The Powellite-RX interface manual defines the ports,
registers and protocols.

Connections
===========

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Ports
     - Edge (base revision)
     - Connected to
   * - ``smp_*``
     - west
     - timing recovery of the antenna, on core_clk
   * - ``m_axis_*`` (51 pins)
     - north
     - link-layer block, on core_clk
   * - ``apb_*``, ``irq``
     - south
     - APB bus and interrupt controller, on pclk
   * - ``core_clk``, ``pclk``, ``core_rst_n``, ``presetn``
     - south
     - chip clock and reset generation
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - chip test controller

Clocks
======

Both clocks come from the chip's clock generation. The block makes no clock
of its own, and its only clock cells are the clock gates of its units.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Relation
   * - ``core_clk``
     - 80 MHz (12.5 ns)
     - 25 MHz (40 ns)
     - asynchronous to pclk
   * - ``pclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - asynchronous to core_clk

The block's tree starts at the ``core_clk`` pin near the middle of the south
edge. The top's port budgets assume an insertion delay of at most 3.5 ns and
a skew of at most 0.6 ns to every register and macro clock pin. In the release
run R17 the base measured 3.262 ns mean and 3.477 ns latest insertion at
ss_100C_1v60, with 0.397 ns of skew, and the east-pin revision 3.263 ns,
3.477 ns and 0.397 ns, since its change leaves the tree alone. Port budgets
are counted from the mean arrival. At tt_025C_1v80 the latest register is at
2.008 ns and at ff_n40C_1v95 at 1.395 ns. ``pclk`` reaches its 160 registers
at 0.812 ns at ss at the latest. Every level's figures are in section Layout
figures.

Port budgets
============

Each budget is the delay outside the block at ss_100C_1v60, counted from the
mean clock arrival at the block's registers. The top should balance its
tree so that its launching and capturing registers are clocked at the block's
mean register arrival. The top then has the budget below from its clock edge
to the block's pin, or from the block's pin to its capture edge less setup.
The block's budgets hold with a ``sky130_fd_sc_hd__buf_2`` driving each input
and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - East-pin revision
   * - ``smp_*`` inputs
     - 5.0 ns
     - 6.25 ns
   * - ``m_axis_*`` outputs and ``m_axis_tready``
     - 5.0 ns, north edge
     - 6.8 ns, east edge
   * - ``apb_*`` inputs and outputs, ``irq``
     - 9.0 ns
     - 9.0 ns
   * - all ports in shift mode
     - 16 ns
     - 16 ns

``m_axis_tready`` drives the block's output and skid register enables through
one gate level, so the link-layer block must drive it from a register or with
little logic. ``irq`` is a level from a pclk register, and the interrupt
controller must synchronize it if it runs on another clock.

Resets
======

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and
released inside the block through a synchronizer in their domain. They
may be asserted alone, in any order. ``core_rst_n`` is the ARESETn of the
payload stream, so the link-layer block's stream input must be reset with it.
A packet cut by the reset is not completed. After ``core_rst_n`` alone the
block is not enabled, and software clears CTRL.ENABLE and sets it again.

Test
====

``test_mode`` is 0 in function and 1 in scan, and is held static in each. In
scan it enables all clock gates and takes each reset straight from its port.
``scan_en`` selects shift. There are eight chains, ``scan_in[6:0]`` to
``scan_out[6:0]`` on core_clk and ``scan_in[7]`` to ``scan_out[7]`` on pclk,
so the chip's test controller shifts chain 7 with pclk. No lockup latch is
needed inside the block.

Keep-out
========

The north-east corner of the block is a square keep-out of a fifth of the
block's width (about 596 um) for the chip's process monitor. The block puts no
cells and no routing on met1 to met4 there. Its met5 power straps cross the
area, so the monitor and its wiring must stay on met1 to met4.

Power
=====

The block's supply pins (``VDD`` and ``VSS``) are on met5. The block's
grid is met1 rails, met4 straps and met5 straps, and is sized for a static
drop of at most 2.5% of the supply on each rail from those pins, counting
6 mW for each of the nine macros (54 mW) and the logic at the workload's
activity. The drop in the chip's grid up to the block's pins adds to that, so
the top budgets its share of the chip's IR limit separately.

The base draws 131.6 mW and the east-pin revision 131.6 mW at tt_025C_1v80 over
the workload run (run R17): 92.6 mW in the macros, 14.0 mW in the clock tree and
the rest in the logic. The macros' figure comes from their typical view, so
the total is an estimate. The static drop in both revisions is 0.081% on
``VDD`` and 0.085% on ``VSS`` (1.5 mV at most), with the supply fed over every
met5 strap, the sign-off command's default.

The block carries 6.9 nF of decap cells (177,368 cells over 2.09 mm2 in run
R17), placed outside the east band, which the Powellite-RX specification
derives in section Decoupling from the charge that the workload switches in
each core_clk cycle. Taken alone, with no charge from the grid within the
cycle, they hold the droop to 132 mV. The decaps of the chip's own grid
and the capacitance of the block's other cells come on top.
The top feeds the straps from its own grid at fewer points, so the block's
share of the drop will be higher there, and the top's analysis must include
the block.

Spare cells
===========

The base carries 45 groups of spare cells for a later change in the metal
layers alone, as the Powellite-RX specification describes in section Spare
cells. Every spare is named with the prefix ``spare_`` and its group number,
and every input of a group is tied to the low output of the group's tie cell
(``spare_NN_tie``, net ``spare_NN_low``). A change that takes a spare cuts its
inputs from that net, and one that takes a spare flop also stitches it into a
scan chain of its clock domain. The table gives the centre of each group in
um from the die's lower left corner, and its cells, in run R17's layout
(``make spare-table``). The payload-east revision uses no spare and moves
none. Each metal revision, laid out in full, carries spare groups of its own
placement (section Layout figures).

.. include:: spare_groups.inc

Revisions and hand-off
======================

Two revisions ship until the link-layer block's owner approves the east
placement. Both have the same function, proved equivalent to the frozen RTL,
and the same ports, clock tree, macros, keep-out and pins, except the 51
payload pins.

.. list-table::
   :header-rows: 1

   * - Revision
     - Name
     - Payload pins
     - Budgets
   * - base
     - ``prx``
     - north edge, between the sample column and the keep-out
     - 5.0 ns sample input, 5.0 ns payload
   * - east-pin
     - ``prx_eco``
     - east edge, south of the keep-out, in the order and at the positions
       of the interface manual's section Payload-east revision
     - 6.25 ns sample input, 6.8 ns payload

Use the base revision until the link-layer block's owner approves the east
placement, and the east-pin revision from then on. The change is a script on
the base's routed database (``eco/``), so both revisions share every cell
except the ones that the change added, removed, resized or moved: 404 of 63,666 (0.63%)
of the base's placed standard cells by the script's own count, which leaves
the spare cells out, and a share of 0.0072 by the sign-off command's count, against
at most 3% (run R17). The change uses no spare cell and no decap. Record E1
describes the change.

Each payload pin stands as follows in the two revisions. A pin on the north
edge is given by its x coordinate and one on the east edge by its y
coordinate, both at the pin's centre and in um from the die's lower left
corner, in run R17's layouts (``make payload-pin-table``). The north edge's
payload pins are placed by the layout from the placement, so their x
coordinates follow the base's layout. Every other pin is at the same place in
both.

.. include:: payload_pins.inc

The build produces these views for each revision: GDS, LEF abstract, Liberty
timing models, gate netlist, SPEF and SDC, as the next section describes.

Layout figures
==============

The figures of every level's final layout in run R17 (``make signoff`` on a
clean clone, record R17), from sign-off's reports, the project's clock check
(``core_clk`` over its registers and macro clock pins, ``pclk`` over its
registers), the route stage's decap report and the placement check. Power is
at tt_025C_1v80 over the workload run; setup, hold, power and IR drop rest on
the SRAMs' typical-only views, so they are estimates. The droop bound is the
specification's (section Decoupling). An east form's decaps are counted in
its final DEF at its base level's capacitance per cell.
``make handoff-figures FIGURES_RUN=R17`` writes the table from the build.

.. include:: handoff_figures.inc

Metal revision 1
================

The levels ``prx_m1`` and ``prx_eco_m1`` carry metal revision 1's function,
the double-discard count and ID 0x5052_0011 (interface manual, section Metal
revision), on the budgets, floorplan and pin forms of ``prx`` and
``prx_eco``. Both are laid out in full from metal revision 1's patched RTL:
``prx_m1`` by the base's stages and ``prx_eco_m1`` by the payload-east stage
on it. The mends of release 1.7 change the base layers of every level, so no
taped-out base layers remain for a metal-only change to keep, and every mask
of both levels is new. Each places its own pins within its pin form's edges
and regions, so the positions differ from ``prx``'s and ``prx_eco``'s (in
run R17, 171 of ``prx_m1``'s 187 pins and 120 of ``prx_eco_m1``'s; the east
payload pins stand where the interface manual tables them), and a top that
places a metal revision routes to its own abstract. Taking ``prx``'s pins
made ``prx_m1``'s ``core_clk`` tree 0.38 ns later, 3.843 ns at the latest
against the 3.5 ns target (record R15). Their clock tree is their own: in run R17 ``prx_m1``
measured 3.117 ns mean and 3.298 ns latest ``core_clk`` insertion at ss with
0.466 ns of skew, and ``pclk`` 1.258 ns at the latest, so a top that places a metal
revision balances to its figures (section Layout figures).

Release 1.2 made both levels in the metal layers alone, on the spares of
release 1.1's routed databases (run R5). That ECO, with its function list,
stage scripts and the digests of its starts, stays in ``eco/m1``
(``eco/m1/metal.mk``), outside the build, and runs at commit 6c7ed8d. The
tables below are its spares used and left, changed nets, slack through them
and masks that differ from the start, from run R5's build (``make
m1-tables`` at that commit).

.. include:: eco/prx_m1.inc

.. include:: eco/prx_eco_m1.inc

Compact derivative
==================

Release 1.3 adds a compact derivative of release 1.2 for the next spin, in two
levels that stand for the base and the east-pin revision: ``prx_compact`` with
the payload on the north edge and the base's budgets, and
``prx_compact_east`` with the 51 payload pins on the east edge south of the
keep-out and the east budgets. Both have release 1.2's ports, function,
registers and ID, and the interface manual's section Compact derivative gives
their pins. The die is 2,673.06 x 1,909.44 um (5.104 mm2) instead of
3,065.44 x 2,189.60 um, with the keep-out 534.6 um on a side, and the top must
tell a compact instance from a base one by its own identification.

.. list-table::
   :header-rows: 1

   * - Pins
     - ``prx_compact``
     - ``prx_compact_east``
   * - samples, west edge
     - 23 pins between 935.4 and 975.0 um up the edge
     - as ``prx_compact``
   * - payload
     - 51 pins on the north edge between 762.9 and 2,118.4 um
     - 51 pins on the east edge at x = 2,672.66 um, from 1,082.90 to
       1,354.90 um up the edge at 5.44 um, in the interface manual's order
   * - APB, interrupt, scan, test, clocks and resets, south edge
     - 111 pins between 762.9 and 1,127.2 um, ``core_clk`` near the middle
     - as ``prx_compact``

The east form is a script on the compact's routed database, as the east-pin
revision is on the base's, so both share every cell except those that the
change adds, removes, resizes or moves. Its views replace the compact's once
the link-layer block's owner approves the east placement.

Release 1.6 gates each SRAM macro's clock pins in both compact forms, so
that a compact instance draws less than a base one; pins, die, port budgets
and function are unchanged. The top balances its clock to the block's
insertion and budgets the ports as for the base. Section Layout figures gives
both forms' figures of run R17 beside the base's. Setup, hold, power and IR
drop rest on the SRAMs' typical-only views, so they are estimates.

The compact's die is 2,673.06 x 1,909.44 um against the base's 3,065.44 x
2,189.60 um. It has less than half the base's on-die decoupling
(3.0 nF against 6.9 nF), and the specification's droop bound is 243 mV at
its own power against the base's 132 mV: the chip's grid and package decoupling
must make up the difference at each compact instance. Its ``core_clk``
insertion at ss is 2.996 ns at the latest and 2.714 ns mean, against the base's
3.477 ns and 3.262 ns, so a top that mixes compact and base instances balances
each to its own figure. In R17 the east form changed 0.0086 of the compact's
standard cells by sign-off's count, among them 81 decaps removed to make room
for grown cells (specification, section Compact derivative: East form).

Speed grade
===========

Release 1.4 adds a 100 MHz speed grade of release 1.2 on the base's die, in
the two pin forms that stand for the base and the east-pin revision:
``prx_fast`` with the base's pins, all of them where the base has them, and
``prx_fast_east`` with the 51 payload pins where the east-pin revision has
them. Die, macros, keep-out, pins, supplies, grid, ports, function, registers
and ID (0x5052_0011) are the base's, so a grade instance takes the base's
place in the chip. The top tells a grade instance from a base one by its own
identification.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Grade
   * - ``core_clk``
     - 80 MHz (12.5 ns), setup uncertainty 0.375 ns
     - 100 MHz (10.0 ns), setup uncertainty 0.30 ns
   * - ``pclk``, shift
     - 50 MHz, 25 MHz
     - unchanged
   * - port budgets, north form / east form
     - samples 5.0 / 6.25 ns, payload and ``m_axis_tready`` 5.0 / 6.8 ns,
       APB and ``irq`` 9.0 ns, shift 16 ns
     - unchanged, in nanoseconds
   * - clock insertion and skew the top balances to
     - at most 3.5 ns, at most 0.6 ns
     - unchanged

Every budget is in nanoseconds as for the base, so the top's side of each
port keeps the same time and the grade keeps less of the 10 ns period inside:
2.9 ns from ``m_axis_tready`` to the payload registers on the east form. The
link-layer block must drive ``m_axis_tready`` and take the payload as for the
base, from and into registers with little logic.

Section Layout figures gives both forms' figures of run R17 beside the
base's. Setup, hold, power and IR drop rest on the SRAMs' typical-only views,
so they are estimates. The grade draws 116.4 mW at tt over the workload
(116.4 mW on the east form), within the base's 131.6 mW, so the chip's supply and
thermal plan for the base holds for a grade instance. Its ``core_clk``
insertion at ss is 2.906 ns at the latest and 2.679 ns mean, and its ``pclk`` tree
reaches its registers at 0.861 ns at ss at the latest, against 0.812 ns in the base, since
the grade's placement is its own. The east form changed 0.0105 of the grade's
standard cells by sign-off's count.

Hand-off views
==============

``make views`` writes each level's views to ``build/views/prx/``,
``build/views/prx_eco/``, ``build/views/prx_m1/``, ``build/views/prx_eco_m1/``,
``build/views/prx_compact/`` and ``build/views/prx_compact_east/``, from the
final database of its results folder and the constraints of its revision
(``constraints/`` for ``prx``, ``prx_m1`` and ``prx_compact``,
``constraints/prx_eco/`` for the others). ``REVISIONS`` chooses the levels, and ``VIEWS_RESULTS_LEVEL``
names another results folder. The files carry the
revision's name, shown as ``REV`` below; the cell in every view is ``prx``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - View and what it rests on
   * - ``REV.gds``
     - the final GDS, copied
   * - ``REV.lef``
     - the abstract. Signal pins are on met2 and met3 at the die's edges, and
       ``VDD`` and ``VSS`` on met5. Every layer below met5 is closed over the
       block, except for a 10 um band along the edges, where the pins and
       their wires keep their shapes, and the keep-out, which is open below
       met5. The outline is still the whole rectangle, so the top must let the
       process monitor overlap it.
   * - ``REV_ss_100C_1v60.lib``, ``REV_tt_025C_1v80.lib``,
       ``REV_ff_n40C_1v95.lib``
     - Liberty timing models of the functional mode, each written in a session
       with its corner alone, on that corner's SPEF and the functional SDC
       without ``set_driving_cell``
   * - ``REV.v``
     - the gate netlist without supply pins. Cells without a signal pin (fill,
       taps and decaps) are left out.
   * - ``REV_pwr.v``
     - the gate netlist with supply pins, every cell
   * - ``REV_ss_100C_1v60.spef``, ``REV_tt_025C_1v80.spef``,
       ``REV_ff_n40C_1v95.spef``
     - parasitics, extracted by OpenROAD's OpenRCX from the final DEF with
       sky130A's rules ``rules.openrcx.sky130A.max.calibre`` at ss,
       ``nom.calibre`` at tt and ``min.calibre`` at ff, and every via at the
       resistance of sky130A's nominal technology LEF, as sign-off extracts
   * - ``REV_func.sdc``, ``REV_shift.sdc``
     - each mode's constraints as timed on the extracted layout. Clocks are
       propagated, and the port delays are referenced to the register nearest
       the mean clock arrival at all three corners.

The SRAM macros have a typical view only (``TT_1p8V_25C``), which stands for
them at every corner with the SDC's corner derate on the macros, 0.63 early
and 2.03 late on their delays and 2.03 on their setup checks. Their hold
checks take no derate: the macros' clock pins carry a hold uncertainty of
0.106 ns, which takes the views' -0.056 ns hold constraint as zero on top of
the clocks' 0.05 ns, and each mode's SDC names those pins. The pins also
carry a setup uncertainty, since an uncertainty on pins gives both sides: the
largest clock setup uncertainty of the SDC (0.6 ns in the functional modes,
1.2 ns in shift). Their setup checks keep ``core_clk``'s setup uncertainty,
which each SDC gives again from ``core_clk`` to ``core_clk`` and the timer
takes ahead of a pin's. The factors come
from an older kit macro and the standard cells, as the Powellite-RX
specification derives them in section SRAM corners, so the timing models and
all timing through the macros remain an estimate, and each model says so in
its comment.

The flow's own ``5_final.spef`` uses the platform's single rules file and no
corner, and is not a hand-off view. The views' SPEF is not extracted by the
layout tool either, because its own extraction read more wire capacitance than
sign-off's with the same rules. On run R1's layouts it read 8.8% more at ss and
4.7% to 4.8% more at ff, which left the views 0.025 ns optimistic for hold at
ff. OpenRCX extracts the views from the final DEF as sign-off does, and on
run R1's layouts of both revisions its SPEF is the same as sign-off's but for
the date line. The table gives the total wire capacitance (the sum of the
``*D_NET`` totals) and the worst slacks in sta on each revision's views, with
the netlist ``REV.v`` and ``REV_func.sdc``, against run R1's sign-off. The
table was made on release 1.0's layouts, and its other columns were not
repeated since. On run R17's layouts every level's SPEF at all three corners
equals sign-off's but for the date line.

===========  =========================  ============  ============  =============
Revision     Figure                     Layout tool   OpenRCX       Sign-off (R1)
===========  =========================  ============  ============  =============
``prx``      wire capacitance at ss     526.49 pF     483.76 pF     483.76 pF
``prx``      wire capacitance at tt     not run       444.57 pF     444.57 pF
``prx``      wire capacitance at ff     420.88 pF     401.54 pF     401.54 pF
``prx``      setup slack at ss          +0.144 ns     +0.410 ns     +0.410 ns
``prx``      hold slack at ff           +0.064 ns     +0.039 ns     +0.039 ns
``prx_eco``  wire capacitance at ss     538.00 pF     494.68 pF     494.68 pF
``prx_eco``  wire capacitance at tt     not run       454.92 pF     454.92 pF
``prx_eco``  wire capacitance at ff     430.65 pF     411.18 pF     411.18 pF
``prx_eco``  setup slack at ss          +0.141 ns     +0.409 ns     +0.409 ns
``prx_eco``  hold slack at ff           +0.064 ns     +0.039 ns     +0.039 ns
===========  =========================  ============  ============  =============

The layout tool's column was extracted at ss and ff only, by the views step as
it stood before OpenRCX took over, and was timed in sta with the same netlist
and SDC.

The timing models leave out the SDC's two clock-crossing exceptions (``-to``).
No port path crosses between the clocks, so no arc changes. The resets' 12.5 ns
bound appears as setup arcs against both clocks, without hold. In the
functional mode, 27 inputs have no check: the clocks, ``test_mode``,
``scan_en``, ``scan_in``, and the unread APB bits. The eight ``scan_out``
outputs have no arc.

Each revision's ``check.rpt`` records the views read back. OpenROAD reads the
abstract and the netlist with supplies, and sta reads the models, the netlist
without supplies, each corner's SPEF and each mode's SDC, one corner a
session. ``README`` beside the views names the database and the commit that
they come from.

Planned figures
===============

The figures below were the planning estimates. The measured figure and its
run stand beside each, and the run records hold the details.
Timing that involves the SRAMs rests on their typical-only view with the corner
derate of the specification's section SRAM corners, so it remains an estimate
after measurement.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - Measured
   * - standard cells
     - about 38,000
     - 44,410 after synthesis (run W1)
   * - die
     - about 2,980 x 2,128 um, fixed at RTL freeze
     - 3,065.44 x 2,189.60 um, frozen at commit bb7bff2
   * - utilization over the core rectangle
     - 46%
     - 46.02% at the floorplan (run R17)
   * - clock insertion, skew
     - at most 3.5 ns, 0.6 ns
     - 3.477 ns latest and 0.397 ns at ss (run R17)
   * - worst burst
     - 65,123 cycles planned, limit 72,000
     - 64,213 cycles (run B2)
   * - static IR drop
     - at most 2.5% per rail
     - 0.081% on ``VDD``, 0.085% on ``VSS`` (run R17)
   * - power
     - 54 mW for the macros, logic from the workload's activity
     - 131.6 mW in all at tt (run R17), an estimate since the SRAM views are
       typical only
   * - cells changed by the east-pin revision
     - at most 3% (about 1,140)
     - 404 of 63,666 (0.63%) placed cells, sign-off share 0.0072 (run R17)

Make targets
============

``make ci`` is the test command, which CI runs through ``.ci/run``. It runs
the model self-tests, the unit benches with the bench of the reset-domain
crossings, the testbench with coverage and mutants through the
sign-off command, the patched testbench of metal revision 1 on the patched
RTL, synthesis, floorplan and placement with the floorplan and scan check,
equivalence of the placed netlist to the RTL, the early sign-off run on the
placed design, the same placement with its floorplan check and early sign-off
run for the compact derivative (from its own gated copy's netlist), the speed
grade's synthesis, placement, floorplan check and early sign-off run with its
payload unit's equality to release 1.2's, a four-state reset simulation, the
bench of core resets while the estimator works (``make estimator-reset``) and a
scan shift simulation through all eight chains. On a clean clone of commit
c339c6a (release 1.6) with an empty HOME it passed in 10 minutes on this
machine, beside no other run; on commit 79812a5 it had taken 20 minutes, and
that time was not broken down by step.

``make signoff`` builds all eight levels from a clean checkout: the base to
GDS, the payload-east revision from the base's routed database, both metal
revisions from the patched RTL's netlist by the same two steps (``make m1``,
and ``make m1-synth`` for the netlist), the compact derivative from its own gated copy's netlist (``make
compact-synth``, ``make compact``) and its
east form from the compact's routed database (``make compact-east``), the
speed grade from its own patched RTL (``make fast``, ``make fast-synth``) and
its east form from the grade's routed database (``make fast-east``), and the
hand-off views of all eight. It runs the project's own checks on each final
layout (clock insertion and skew, floorplan and scan targets or the
revision's pins and limits, the metal revisions' and the grade's pins, the
grade's TREADY cone and unit equality, the compact's macro clock gates,
four-state reset, core resets while the estimator works, scan shift through
every chain) and the whole sign-off
command on each level, which takes most of the run. The layouts go two jobs
at a time (``SIGNOFF_LAYOUT_JOBS``); the sign-off runs then go two at a time
(``SIGNOFF_PARALLEL``), longest first, beside the views and the checks,
since three at once took 46 of the machine's 47 GB in run R8 and the kernel
ended one of them. Run R17 took 131 minutes, at most 37.5 GB in use, sharing the machine with a CI run and table builds for part of that time; run R15, alone, took 73 minutes. Each
sign-off run records its figures in ``runs/signoff.csv``.

The other targets are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Targets
     - Use
   * - ``synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``gds``
     - the base's stages, from synthesis to GDS
   * - ``check-clock``, ``picture``, ``readme-picture``, ``equiv``, ``early``
     - the base's clock check, its pictures, equivalence of the placed
       netlist to the RTL and the early sign-off run
   * - ``eco``, ``eco-check``
     - the payload-east revision and its check
   * - ``m1``, ``m1-synth``, ``m1-check-prx_m1``, ``m1-check-prx_eco_m1``
     - the metal revisions, the patched RTL's netlist and each revision's
       check
   * - ``unit-benches``
     - the control unit's and the payload unit's benches and the bench of the
       reset-domain crossings
   * - ``estimator-reset``
     - core resets while the estimator takes a burst, each followed by a
       burst whose decisions follow the pooled noise variance (record M5)
   * - ``compact``, ``compact-east``, ``compact-place``, ``compact-check``,
       ``compact-east-check``, ``compact-early``, ``compact-picture``,
       ``compact-readme-picture``
     - the compact derivative and its east form, their checks, the compact's
       early sign-off run and its pictures
   * - ``compact-gap-table``, ``compact-pin-table``
     - the compact's tables for the specification and the interface manual
   * - ``layout-figures``
     - the area table of the routed base and both compact forms for the run
       records
   * - ``fast``, ``fast-synth``, ``fast-east``, ``fast-place``,
       ``fast-check``, ``fast-east-check``, ``fast-equiv``,
       ``fast-tready-cone``, ``fast-pins``, ``fast-early``,
       ``fast-readme-picture``
     - the speed grade and its east form, their checks (the payload unit's
       equality, the TREADY cone and the pins against the base's among them),
       the grade's early sign-off run and its picture
   * - ``fast-macro-gates``, ``fast-gate-faults``
     - the distance of each macro clock gate from its pin (in both grade
       checks), and the gate assertions' runs on bad copies
   * - ``fast-classes``, ``fast-layout-figures``
     - the grade's tables of setup slack by path class and of area, after
       ``make signoff``, whose extraction the first reads
   * - ``signoff-LEVEL``
     - one level's sign-off
   * - ``views``
     - the hand-off views (section Hand-off views)
   * - ``sram-derate-check``
     - the derate table and every SDC's macro hold margin against the kit's
       views, part of ``make ci``
   * - ``sram-paths``, ``hold-endpoints``
     - tables of the worst macro paths and of every hold endpoint on
       sign-off's extraction, for the run records (they judge nothing)
   * - ``sram-derate``, ``spare-table``
     - regenerate the specification's derate table and the spare table of
       section Spare cells
   * - ``handoff-figures``, ``payload-pin-table``
     - after ``make signoff``, regenerate the table of section Layout figures
       (``FIGURES_RUN`` names the run) and the payload pin table of section
       Revisions and hand-off
   * - ``cases``
     - regenerate ``tests/cases/`` from the reference model
