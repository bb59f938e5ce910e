K2: a clock trunk built by script
=================================

Record K1 left core_clk's insertion at ss_100C_1v60 over the 3.5 ns target
(3.631 ns in run S2) and found the cause in the tree builder's upper levels.
This run replaces those levels with a structure built by script
(``flow/clock_trunk.tcl``, sourced from ``flow/cts.tcl``). Both layouts come
from the same placement. The base is run S3 (commit 05d128f, placement of
22:20 UTC on 20 December), whose synthesis, floorplan and placement were
copied to ``build/prx_clk2``. Only the tree, routing and GDS were built again
there.

The structure meets the target with 0.66 ns in hand, and hold improves. Setup
is 0.083 ns below the base on the same placement (+0.327 against +0.410 ns).
Because setup is lost, the flow change is not committed. It is kept as a
patch on 05d128f (``runs/k2_clock_trunk.patch``, for ``git apply``: ``flow/clock_trunk.tcl``, the
changes to ``flow/cts.tcl``, and one Makefile prerequisite). The committed
flow stays as it was, and the base also meets the target on this placement
(3.202 ns).

Cause
-----

On this placement the base tree already meets the target: 3.202 ns at the
latest register, against 3.631 ns in run S2. The builder's depth moves with
the placement, as K1 found. Its latest path is the same kind of path as in K1:
eight buffers and a gate copy. The stage delays show two causes:

* Each clkbuf_16 level takes 0.23 to 0.41 ns at ss, and 0.26 ns of that is
  the cell's own delay at any load. Eight levels spend over 2 ns on the
  buffers' own delay before any wire is driven.
* The builder joins cells in twos, so the path zigzags: from the pin north
  to y = 645 um, back south to y = 574 um, then east in four hops to x =
  2,240 um. Two of those buffers, clkbuf_4_13_0 and clkbuf_5_15_0, stand
  13 um apart and drive two loads and one. They only balance the branch.

What was built
--------------

* **Taps.** Each of the 83 clock gates is copied once for each cluster of at
  most 24 of its registers within 100 um, which gives 599 sdlclkp_4 copies.
  Each copy sits at the centre of its cluster. The free registers and the
  macro clock pins are clustered the same way under 391 clkbuf_4 tap buffers.
  Clusters are found from the placed pins, and a macro counts at its clock
  pin. The builder runs with ``-clk_nets`` set to the 990 tap nets and pclk,
  so it builds only the leaf level under each tap: one clkbuf_16, rarely two
  levels. A gate therefore takes the place of a tap buffer and adds no level.
* **Trunk.** 87 clkinv_16 inverters form a tree over the taps. The taps are
  split at the median of their wider side: in twos at the two upper levels,
  where the wires are long, and in fours below. Each bottom inverter drives
  about 15 taps. Another clkinv_16 serves as the root beside the pin, which
  makes six inverting levels, so the registers keep the rising edge. An
  inverter has about 0.1 ns of its own delay at ss, against 0.26 ns for
  clkbuf_16. Each inverter is then moved, from the top down and three times
  over, to the median of its driver and its loads, which lies on a shortest
  path between them. With the same taps, this step took the latest register
  from 3.60 to 2.91 ns at the tree stage, because nothing zigzags after it.
* **Skew.** Taps in the dense SISO area come out early, so the spread is
  0.73 ns before balancing. A pass from the top down adds a delay cell
  (clkbuf_1 to clkbuf_16, whichever is nearest to what is missing) at the
  input of the highest branch that is early, provided its latest register
  stays within the latest of all. The trunk is timed again after each round.
  Three rounds added 203 cells and brought the spread to 0.40 ns. The latest
  register is never moved.
* The trunk nets use the trunk rule (double width and spacing on met3 and
  met4). The trunk, the tap cells and the trunk nets are held against the
  repairs (``set_dont_touch``).
* **Hold margin.** Sign-off's extraction at ff_n40C_1v95 makes the trunk
  inverters that drive long wires about twice as fast as the placement
  estimate does, and the delay cells change little. Two neighbouring SISO
  taps, one behind delay cells and one not, drifted 0.11 ns apart, and with
  the old hold margin of 0.1 ns, sign-off hold failed by 10 ps on two
  endpoints. The functional and shift-mode hold repairs now keep 0.15 ns in
  hand: 194 hold buffers against 28. Sign-off hold is now +0.093 ns.
* The first routed attempt gave every new cell and its net the same name.
  The netlist then failed sign-off's ``structure`` and ``equiv`` on
  ``clk_root``, so nets now end in ``_net``. The patch also lists
  ``flow/clock_trunk.tcl`` among the Makefile's prerequisites of the tree
  stage. Without that entry, an edit to it does not rebuild the tree.

Shift mode and pclk keep working. The shift-mode hold repair still runs
under ``constraints/shift.sdc``, pclk gets its own builder tree (0.833 ns),
and the scan-shift simulation of the final netlist passes on all eight chains.
Sign-off's ``clocks`` (16 of 16), ``structure`` (7 of 7) and ``equiv`` (6 of
6) checks pass on the final netlist with the inverter trunk.

Latest register at ss, before and after
---------------------------------------

Both tables come from the project's clock check on the routed, extracted
layout. Wire is the time from the previous output to this cell's input, cell
is the time across the cell, and arrival is taken midway between early and
late.

Before (run S3, routed in ``build/prx``): u_soft_mapper.ext2_rd_addr[8], 3.202 ns

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Wire (ns)
     - Cell (ns)
     - Arrival (ns)
   * - clkbuf_0_core_clk
     - clkbuf_16
     - 1141, 5
     - 0.060
     - 0.333
     - 0.393
   * - clkbuf_1_1_0_core_clk
     - clkbuf_16
     - 1195, 645
     - 0.006
     - 0.360
     - 0.759
   * - clkbuf_2_3_0_core_clk
     - clkbuf_16
     - 1485, 574
     - 0.004
     - 0.322
     - 1.085
   * - clkbuf_3_6_0_core_clk
     - clkbuf_16
     - 1756, 536
     - 0.017
     - 0.409
     - 1.511
   * - clkbuf_4_13_0_core_clk
     - clkbuf_16
     - 2226, 617
     - 0.012
     - 0.299
     - 1.822
   * - clkbuf_5_15_0_core_clk
     - clkbuf_8
     - 2239, 620
     - 0.000
     - 0.234
     - 2.056
   * - clkbuf_6_21__f_core_clk
     - clkbuf_16
     - 2227, 691
     - 0.001
     - 0.318
     - 2.375
   * - clkbuf_leaf_246_core_clk
     - clkbuf_8
     - 2187, 509
     - 0.004
     - 0.383
     - 2.762
   * - u_soft_mapper gate copy26
     - sdlclkp_4
     - 2221, 498
     - 0.003
     - 0.436
     - 3.201
   * - register clock pin
     -
     -
     - 0.001
     -
     - 3.202

After (``build/prx_clk2``): u_equalizer.llr_sys_wr_data[19], 2.844 ns

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Wire (ns)
     - Cell (ns)
     - Arrival (ns)
   * - clk_root
     - clkinv_16
     - 1137, 5
     - 0.237
     - 0.271
     - 0.508
   * - clk_trunk
     - clkinv_16
     - 1136, 868
     - 0.010
     - 0.231
     - 0.749
   * - clk_trunk_1
     - clkinv_16
     - 1473, 868
     - 0.006
     - 0.234
     - 0.989
   * - clk_trunk_1_0
     - clkinv_16
     - 1466, 528
     - 0.005
     - 0.346
     - 1.340
   * - clk_trunk_1_0_2
     - clkinv_16
     - 1762, 533
     - 0.017
     - 0.385
     - 1.742
   * - clk_trunk_1_0_2_0
     - clkinv_16
     - 1693, 503
     - 0.005
     - 0.358
     - 2.105
   * - u_equalizer gate copy3
     - sdlclkp_4
     - 1692, 35
     - 0.033
     - 0.405
     - 2.543
   * - clkbuf_0__000579__copy3 (builder)
     - clkbuf_16
     - 1689, 24
     - 0.000
     - 0.299
     - 2.842
   * - register clock pin
     -
     -
     - 0.002
     -
     - 2.844

Figures
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion, ss (ns)
     - Mean (ns)
     - Skew (ns)
     - tt / ff insertion (ns)
     - Setup (ns)
     - Hold (ns)
     - Electrical
     - Cells, area (um2)
   * - run S2, older placement
     - 3.631
     - 3.479
     - 0.361
     - 2.069 / 1.430
     - +0.514
     - +0.068
     - pass
     - 665,676
   * - base, run S3
     - 3.202
     - 3.052
     - 0.318
     - 1.827 / 1.266
     - +0.410
     - +0.039
     - pass, 19 of 19
     - 63,251, 664,489
   * - K2, ``build/prx_clk2``
     - 2.844
     - 2.619
     - 0.415
     - 1.672 / 1.185
     - +0.327
     - +0.093
     - pass, 19 of 19
     - 63,966, 680,768

Setup and hold are sign-off's (``--only slack,electrical``) over both modes
and the three corners. Its outputs are in ``build/signoff/clk2_base_se``
(base, the same figures as S3's ``s3_se``) and ``build/signoff/clk2_se``
(K2). The base's clock figures come from its routed layout, read before that
folder was rebuilt (see record S3). Cell counts and areas leave out
taps, fill, decap and diodes. The structure costs 2.4% more cell area
(16,300 um2). The clock buffers and inverters account for 12,500 um2 of it:
1,724 cells against 1,082, being the trunk, the tap buffers, the delay cells
and the builder's leaf level. The gate copies add 3,300 um2 (599 sdlclkp_4
against 512 gates) and the hold buffers 700 um2 (195 against 34). Skew grows
from 0.318 to 0.415 ns, within the 0.6 ns limit.

Setup
-----

The worst setup path is u_sequencer.release_words to
u_ingest.free_words[10], at +0.327 ns. It has 11 ns of logic. Its launch
register hangs under a tap that a delay cell holds back (clock at 2.707 ns),
and its capture register hangs under a branch without one (2.474 ns). Those
0.23 ns of skew come straight off the path. The same path had +0.513 ns in
the base. The trunk brings every register within 0.4 ns of the latest, but
two neighbours under different bottom inverters can still lie up to that far
apart, and the placement estimate that the setup repair works on does not
quite show it.

Over the whole design the setup is no worse:

.. list-table::
   :header-rows: 1

   * - Setup at ss, functional
     - Below 0.5 ns
     - Below 1 ns
     - Below 2 ns
   * - base
     - 2
     - 309
     - 1,293
   * - K2
     - 10
     - 221
     - 1,216

Routing alone moves the worst path by about 0.08 ns. An earlier build with
the same logic but with nets named like their cells routed to +0.407 ns. Two
changes made no improvement. A tighter balance of 0.3 ns gave +0.325 ns, with
540 delay cells. A setup repair margin of 0.15 ns gave +0.248 ns, with more
repair and worse after routing. Neither is in the patch.

Tries at the tree stage
-----------------------

Each try was judged by the clock check's placement estimate on
``3_cts.odb``, with the latest register's stages read before the next change.
The table lists them in order.

.. list-table::
   :header-rows: 1

   * - Structure
     - Latest, spread (ns)
     - What it showed
   * - clkbuf_16 hubs, bottom up, over 260 taps of 150 registers
     - 4.33, 1.92
     - fan-outs of 3 to 8 over 2 mm take 0.5 to 0.7 ns a level, and the
       builder pads macro clusters four levels deep
   * - clkinv_16 trunk, bottom up, over taps of 64 registers
     - 3.67, 1.29
     - inverter levels are faster, and a macro counted at its centre
       instead of its clock pin gave a deep tap
   * - a few large taps at the centres of the register groups
     - 4.35, 2.08
     - below a tap of 2,500 registers the builder pairs four or five levels
   * - clkinv_16 trunk, taps of 24 registers, cells at their loads' centres
     - 3.36, 0.83
     - the cells' own delay falls, and count-balanced parts zigzag
   * - the same, parts by k-means or by load
     - 3.71 and 3.82
     - uneven fan-out, worse than equal counts
   * - the same, each cell at the median of its driver and loads
     - 2.91, 0.73
     - kept; the delay cells then bring the spread to 0.44
   * - the same, with the taps driving their registers and no builder level
     - 2.83, 0.81
     - about as fast; the builder's leaf level was kept, since it gives the
       registers' clock slew to the builder

What remains
------------

The target is met with 0.66 ns in hand on this placement, against 0.30 ns for
the base. Since setup is lost, the patch stays out of the committed flow.
Taking it in needs setup back to the base's level. The way to do that is
skew that follows the data: either keep registers that talk to each other
under one bottom inverter, or balance the bottom inverters to a tight band,
not only to within 0.4 ns of the latest. The latest register now sits behind a gate copy at the south edge
(y = 35 um), 470 um from its trunk inverter. The rest of its path is inverter
levels of 0.23 to 0.39 ns, the gate at 0.41 ns and the builder's leaf at 0.30
ns.

The port reaches the root inverter in 0.237 ns, against 0.060 ns for a
clkbuf_16 root, because of the inverter's 40 fF input on the buf_2 driver
that the constraints give the port. A buffer root would need an odd number of
trunk levels.

``signoff/pending`` still holds the clock-check row with the S2 figure. On
the S3 placement the committed flow passes the clock check (3.202 ns), so the
row can go once a full sign-off run confirms it.

Note on the shared working tree: while the attempt was in it, uncommitted,
the base flow in ``build/prx`` was rebuilt from the tree stage at 23:32 UTC
with the patched ``flow/cts.tcl``. That folder's tree stage onwards is
therefore the K2 structure, not S3's, until it is rebuilt.
