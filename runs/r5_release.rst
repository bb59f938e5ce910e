R5: release 1.2, the double-discard count in metal alone
========================================================

Release 1.1 undercounts a double discard on both revisions (design review,
row R30). Release 1.2 fixes it in the metal layers alone, through the spare
cells, with the base layers of both revisions and the top four metal masks
held: two new levels, ``prx_m1`` from ``prx`` and ``prx_eco_m1`` from
``prx_eco``, made by one ECO stage (``eco/m1/``) from the routed release 1.1
databases. Release 1.1's RTL, testbench and layout scripts are unchanged. The
RTL and testbench changes are the patches ``eco/m1/rtl.patch`` and
``eco/m1/tb.patch``, which make applies to copies. The scan chain trace
(``tests/scan/scan_chains.py``) was changed so that a spare flop clocked from a
clock port counts as a flop of the design, and it now checks that the core_clk
chains differ by one flop at most. On release 1.1's netlists it gives the same
chains as before.

Run R5 is ``make signoff`` on a clean clone of commit 13cd397, with the build
folder empty and the locked limits beside the clone. It synthesized the RTL and
the patched RTL, built all four levels and their views, and ran the project's
own checks on each, which all passed: the clock checks, the floorplan, scan
and spare checks of the base, the payload-east revision's limits and frozen
facts, the four-state reset simulation on both RTLs, the ECO stage's digest,
net proof, wiring and held-mask checks on both new levels, and the scan chain
trace and shift through all eight chains of all four levels. The rebuilt
release 1.1 layouts are R4's: their digests match, and every sign-off figure of
them equals R4's.

The target then started the four sign-off runs two minutes apart, and they
took the machine's 47 GB of memory. The kernel's out-of-memory killer ended
the run of ``prx_m1`` after 591 s, with its first nine checks passed, and one
router process of ``prx_eco``'s routing check, which then failed with exit
-9. The target ended with exit 2 after 99 minutes::

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL prx_eco (not signed off): 29 passed; failed: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The two ended runs were made again on R5's build, with the command lines of the
Makefile, side by side once the others had ended::

    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The Makefile now runs three sign-off runs at once and starts the fourth when
the first ends. ``runs/signoff.csv`` holds the figures of the four complete
runs.

The change
----------

The function list (``eco/m1/changes.tcl``) maps the patched RTL's new logic
onto twelve spares. The ECO stage finds its inputs by register and port names
(``scripts/eco_nets.py``) and proves each reused net's function by evaluating
its cone over every input combination, on the start and again on the final
netlist. It also shows that no reused net lies in the fan-out of a cut.

.. list-table::
   :header-rows: 1

   * - Output
     - Spare
     - Function
   * - ``double_end``
     - nand2
     - the framing's start-with-open-burst term and ``in_eob``, inverted
   * - ``double_next``
     - nor2
     - with the framing's inverted start-while-enabled term, the double discard
   * - ``u_ingest.event_double``
     - sdfrtp
     - the event register, on chain 3 beside ingest's queue registers
   * - ``double_near``, ``double_far``
     - buf, buf
     - the event's 1,100 um run to the sequencer, split twice
   * - ``discard``
     - o21ai
     - the discard again, from the events' inverted copies
   * - ``pending_hold``, ``pending_next``
     - nor2, mux2
     - the pending bit's next state, ``discard && (double || pending)``
   * - ``u_sequencer.drop_pending``
     - sdfrtp
     - the pending bit, on chain 0 beside the sequencer's registers
   * - ``increment_n``
     - nor2
     - the counter's increment, inverted as the counter's gates take it
   * - ``id_hold_n``, ``id_next``
     - inv, o21ai
     - the identifier's read decode ORed into ``apb_prdata[4]`` ahead of
       the register

The cuts are at the counter's two gates that took the old increment and at
the D pin of ``apb_prdata[4]``. Both flops take the ungated core_clk leaf, the
reset and the scan enable of the chain neighbour beside them, and each joins
one of the two core_clk chains of 1,403 flops, so all seven hold 1,404.

Wiring
------

The router keeps the wiring of the nets it is given only where nothing else
needs the room, so three ways of routing the change were tried on R4's base
layout before the stage was written.

* T1, the change routed in the layout itself, with the new nets held to met1
  to met3 by ``set_net_routing``. The router rerouted 84 other nets, and six
  of the change's nets still went up to met4 and met5.
* T2, the same with met4 and met5 closed by obstructions and every other net
  set ``dont_touch``. The router read the obstructions as shorts with the
  existing met4 wiring, ended with 2,378 violations after eight rounds and
  changed the wiring of 17,149 nets.
* T3, kept. In a scratch copy of the cut layout every net outside the change
  is special wiring, which the router neither moves nor routes, and routing
  is limited to met1 to met3. A net that gains pins keeps its wiring as
  special wiring of its own, and a branch from its pin nearest the new pins,
  carrying that pin's via, joins them. The routed branches and new nets are
  spliced into the cut layout (``scripts/eco_wires.py``). Where the router
  slides a carried via along its pin, that pin is excluded and the route is
  tried again, up to four rounds. A spare group's tie net is routed again in
  its group, because its met1 straps cross the inputs that the change takes.

The stage checks the spliced and the final layouts against the cut start:
every other net's wiring is unchanged, every touched net keeps its wiring
(tie nets aside), and no wire is added on li1, via3, met4, via4 or met5. The
held masks are then compared on the GDS (``scripts/mask_diff.py --held``).

The pre-runs
------------

The first layout was put to sign-off's electrical, timing and layout groups
(``signoff run --only``, in a folder of its own) before R5. Electrical failed
on slew at ss, and everything else passed but the frozen li1 item below:

::

    fail slew/func/ss_100C_1v60: 6 pins over; worst spare_27_buf_a/A 1.3 ns (at most 0.5), u_ingest.queue_base[2][5]$_DFFE_PP0P_/SCD 1.298 ns (at most 0.5)

The spare flop drove the event's whole run, and the counter's old increment
came from a nor2_1 whose branch to the spares read 0.567 ns. A buffer beside
the flop and a cut one buffer deeper fixed the first, but the deeper cut
moved the sequencer's spares to another group, and the branch from the
clkbuf_1 read 0.577 ns. The discard is now made again at the spares from
the events' inverted copies (an inv_4 and a buf_4), and the sequencer's spares
are picked beside the old increment's driver. The third pre-run passed
electrical (19 of 19) and slack (48 of 48).

The li1 item
------------

Sign-off's frozen table counts each new L1M1_PR via as a change of li1,
because the via has a 0.17 um square on li1. Every spare output that the
change uses has no via in release 1.1 and needs one, so no change through the
spares can pass that item on this kit. The square lies inside the cell pin's
own li1, and the flat XOR of the li1 mask between each new GDS and its start
is empty, so li1 is not remade. The item stands in ``signoff/pending`` as a
'tool:' row, and the ECO stage's held-mask check stands in for it.

Figures
-------

All from R5; the release 1.1 levels are R4's to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prx``
     - ``prx_eco``
     - ``prx_m1``
     - ``prx_eco_m1``
   * - verdict
     - PASS (29)
     - PASS (30)
     - OPEN (29, frozen li1)
     - OPEN (29, frozen li1)
   * - setup, hold, removal (ns)
     - +0.598, +0.068, +0.092
     - +0.599, +0.069, +0.092
     - +0.598, +0.068, +0.091
     - +0.599, +0.069, +0.091
   * - worst through the change, func setup and hold (ns)
     - n/a
     - n/a
     - +0.730, +0.144
     - +0.730, +0.144
   * - core_clk at ss, latest and skew (ns), sinks
     - 3.355, 0.395, 9,844
     - 3.356, 0.396, 9,844
     - 3.356, 0.395, 9,846
     - 3.356, 0.395, 9,846
   * - cells added, removed, resized, moved; nets rerouted
     - n/a
     - 221, 6, 148, 193; 611
     - 0, 0, 0, 0; 33
     - 0, 0, 0, 0; 33
   * - new wire (um), new pin vias
     - n/a
     - n/a
     - 2,451.6, 58
     - 2,452.6, 58
   * - spares used, left
     - 0, 598
     - 0, 598
     - 12, 586
     - 12, 586
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - power, static IR drop
     - 132.0 mW, 0.085%
     - 132.0 mW, 0.085%
     - 132.0 mW, 0.085%
     - 132.0 mW, 0.085%
   * - coverage, lines and branches
     - 98.3%, 96.9%
     - 98.3%, 96.9%
     - 98.4%, 97.0%
     - 98.4%, 97.0%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The masks that differ, per level, are those of mcon, met1, via, met2, via2 and met3; the tables of ``doc/eco/`` give them with their XOR areas, and the spares, changed nets and slack through the change.

Checks seen to fail
-------------------

* The ECO stage stops on a start with one cell moved. With a copy of the base's
  final DEF in which ``_037725_`` was moved by one site (0.46 um), ``make
  build/prx_m1/eco/routed.def`` stopped at its first command::

      components    445736   445736  differs
      components: 1 item only in the DEF, 1 item only in the digest
        _037725_ changed, the DEF has _037725_ sky130_fd_sc_hd__nand2_1 PLACED 1414500 786080 FS
      make: *** [eco/m1/m1.mk:105: build/prx_m1/eco/routed.def] Error 1

* The held-mask check fails on prx_eco's GDS against prx's, whose li1, via3
  and met4 differ.
* The chain balance check fails on a copy of the base's netlist with two flops
  of chain 1 bypassed: ``core_clk chains differ by more than one flop: [1403,
  1402, 1404, 1403, 1404, 1404, 1404]``.
* The testbench's new run fails on release 1.1's RTL in ten checks, among
  them::

      BENCH FAIL: register 028 reads 50520001, expected 50520011 under mask ffffffff
      BENCH FAIL: open and one-sample burst malformed: DROP_COUNT 00010000, expected 2 bursts discarded and 0 samples dropped
      BENCH FAIL: two double discards one cycle apart: DROP_COUNT 00020000, expected 4 bursts discarded and 0 samples dropped
      BENCH FAIL: double discard at offset 0 from the clear: DROP_COUNT 00010000, expected 2 bursts discarded and 0 samples dropped

  The core-disabled case, the reset cases and every interrupt check pass on
  both RTLs, as they should.

Known weaknesses
----------------

* The fourth form of the double discard (open burst malformed, one-sample
  burst overrun) cannot occur, so the bench covers three forms. A bounded
  proof on the ingest unit supports this under stated assumptions (no buffer
  release, a fixed burst length, ENABLE rising only with no burst open). It
  is not a full proof.
* The pending bit's term for a pending count that meets another discard
  cannot be driven from the sample inputs, so no run exercises it.
* The bench's reset case cannot catch a pending bit without its reset, since
  the reset synchronizer holds the core in reset for at least two edges.
* The router's own check of the final layout leaves one Overlap marker on the
  wiring of ``u_sequencer.settle_count[2]``, where its new branch lies on its
  own wire. It is one net's metal, and sign-off's DRC judges the layout.
* Release 1.1's weaknesses (record R4) stand for the new levels too.
