N1: reset indicators and the macros' setup uncertainty
======================================================

Two faults needed a change of the RTL and of every level's constraints.

* Each domain's indicator of the other domain's reset
  (``u_sequencer.u_apb_reset_seen``, ``u_apb_regs.u_core_reset_seen``) is a
  ``prx_reset_sync`` chain cleared asynchronously by the other reset port.
  Its output formed ``holdoff`` directly, so its fall could land in the setup
  window of an edge and be taken by some of the flops behind ``holdoff`` and
  not by others: the 48 counter bits between the cleared and the counted
  value, the command state, the snapshot copies, the read data and the
  COMMAND refusal.
* Every SDC set ``set_clock_uncertainty -hold 0.106`` on the macros' clock
  pins and nothing for setup there. Sign-off's timer then drops the clock's
  setup uncertainty from every check captured at ``clk0`` or ``clk1`` of the
  nine macros.

What was run
------------

Commits 87da12a to d1c0c92, in the build folder of the main checkout, with
sign-off runs in their own ``--out`` and without ``--record``. The old RTL
is that of commit 6c7ed8d.

The RTL
-------

Each indicator now passes a ``prx_sync`` of the receiving domain
(``u_apb_alive_sync``, ``u_core_alive_sync``) before it fans out. The
indicator is then up to three edges late, which the other crossings had
relied on, so three more changes went in with it:

* The command crosses as a four-phase request (``cmd_request``). The core
  acts only on a rising request, and ``presetn``, which clears the request
  at any moment, makes only a fall, which the core follows without a
  command. The first try delayed the old command toggle by two more flops so
  that the indicator always arrived first. The locked bench of metal
  revision 1 failed on it, because the clear moved two edges later:

  .. code-block:: text

      fail run/test=double_discard: BENCH FAIL: double discard at offset -1 from the clear:
        DROP_COUNT 00000000, expected 1 bursts discarded and 0 samples dropped

  With the four-phase request the clear acts at the same edge as before and
  that bench passes.
* The status request passes two more ``pclk`` flops, so that a request
  toggle undone by ``core_rst_n`` meets the APB side's hold-off and cannot
  copy a snapshot, or raise its interrupts, a second time.
* The snapshot registers have no reset, so ``core_rst_n`` never changes them
  under a capture, and ``snap_ready`` is a constant 1.
* A derivation of L(K) lasts at least four ``core_clk`` cycles, so that
  ENABLE, cleared by ``presetn`` together with K, F1 and F2, has crossed and
  stopped any derivation that began from a configuration being cleared.

``tests/units/control/reset_crossing_tb.sv`` drives two copies of the
register file and sequencer alike. The other domain's reset falls just
before an edge E in one copy and just after it in the other. Each bit of
every flop of the receiving unit is then taken from either copy at random,
and both copies go on from that mix (608 mixes over 16 seeds). Built against
the RTL of 6c7ed8d (with ``+define+DIRECT_RESET_INDICATOR`` for its names) it
fails 56 checks in all three cases:

.. code-block:: text

    BENCH FAIL counters 00e2 00f8 00f2, expected all 0102, 0003 or 0003 (clear, offset 2, seed 3, bias 7/8,
      mixed ... u_seq.burst_count ff/0>df u_seq.drop_samples ff/0>f5 u_seq.drop_bursts ff/0>ef ...)
    BENCH FAIL ingest enabled with k 40, f1 551, f2 336, length 47, written k 40, f1 695, f2 336
      (configuration, offset 4, seed 7, bias 1/8, mixed ... u_seq.f1 0/2b7>227 ...)
    BENCH FAIL read 024 = 00004208, expected 00005a5a (previous), 0000a5a5 (new) or 0
      (capture, offset 2, lag 1, reads, seed 0, bias 5/8, mixed ... u_regs.last_status 0/5a5a>4208)
    BENCH FAIL 56 errors

On the mended RTL only the synchronizers' first stages and the configuration
copy differ between the copies at E, and it passes. Sign-off's ``bench``,
``coverage`` and ``mutants`` items passed on the mended RTL of the base, and
``bench`` on metal revision 1's patched copy. The mutant survivors are those
of record M4. The control unit's own bench now checks the APB side's
indicator within three ``pclk`` edges of ``core_rst_n``, and resets with a
command performed and its request and acknowledge still high, where it
reset with the command toggle at 1.

The constraints
---------------

The two-flop case of the fault, in sign-off's timer (``sta``) and in the
layout tool:

.. code-block:: text

    clock -setup 0.375 -hold 0.05                       sta 11.672   layout 11.672
    and -hold 0.106 on f2/CLK                           sta 12.047   layout 11.672
    and -setup 0.375 -from clk -to clk                  sta 11.672 ("inter-clock uncertainty")

The first mend put ``-setup`` on the macro pins beside ``-hold``. Sign-off's
``sdc`` item reads a pin's setup uncertainty as every clock's and failed it
against ``pclk``'s 0.6 ns, in either order of the lines:

.. code-block:: text

    fail uncertainty/func: pclk setup: 0.3 ns (above 0 and at least 0.6)

Every SDC now gives ``core_clk``'s setup uncertainty again from ``core_clk``
to ``core_clk``, which both timers take ahead of a pin's; the ``sdc`` item
passed 21 of 21 with it. Synthesis raises ``core_clk``'s setup uncertainty to
0.775 ns inside its own run, and gatesyn takes the inter-clock value first,
so the first build with the new line synthesized the base to 43,885 cells in
place of 44,547 and the grade missed by 0.041 ns in its layout. The
synthesis script now sets the margin on the inter-clock uncertainty too, and
the netlist and the base's final DEF were then byte-identical to those built
with the pin form. The SRAM derate check requires the inter-clock line at
``core_clk``'s value in every SDC, and failed on the grade's SDC of 6c7ed8d.

Metal revision 1
----------------

The metal revisions first started from the new base and payload-east
layouts, with their digests taken again. Two stages of the ECO needed
changes:

* No net of the new netlist carries the identifier's whole index decode. One
  decodes it among the addresses with bit 5 set and bit 4 clear (indices 2,
  6, 10 and 14), and three more spares complete it. The prove step failed on a
  bind with the index-2 decode and on one with bit 4 for bit 5.
* The router took every pin via of the ``in_eob`` copy ``net1870`` in turn,
  and the scratch route stopped with ``net1870: no pin with a via to branch
  from``. The patch now avoids such a net and runs again. Both revisions
  routed on the second attempt, every net outside the change unchanged and
  the flat XOR of li1, via3, met4, via4 and met5 empty. 15 spares were used.

Run R11 then failed both metal revisions on sign-off's electrical item, with
14 pins over the 0.5 ns slew limit. The spares that the new layout offers
stand farther from the register file and the sequencer than release 1.1's
did. The new wires run 100 to 960 um from weak drivers, and their slews
reach 0.82 ns at a spare's input:

.. code-block:: text

    fail slew/func/ss_100C_1v60: 14 pins over; worst spare_02_nor2_a/A 0.8218 ns (at most 0.5),
      spare_18_buf_a/X 0.806 ns (at most 0.5)

A metal-only change keeps the base layers of its start. The mends change the
base layers of every level, so no level keeps release 1.1's, and the metal
revisions have no taped-out start left to keep. Both are now laid out in
full from metal revision 1's patched netlist by the base's stages, and the
payload-east form by the east stage on that layout. Their sign-off
configurations are those of the base and the payload-east revision with the
patched RTL and netlist, so the frozen table's li1 row has nothing left to
judge. The metal-only ECO stays in the tree as ``eco/m1/metal.mk`` with its
scripts, outside the build, and runs at commit 6c7ed8d.

East forms
----------

Both east forms laid out from the mended RTL missed on the TREADY tree: the
grade by -0.288 ns and the compact by -0.125 ns in sign-off runs (-0.217 and
-0.220 ns by the global-route estimate). The repair stalled with pin swaps
and last-gasp sizing skipped. Tries on scratch copies of the east stage:

.. list-table::
   :header-rows: 1

   * - Form
     - Repair
     - Estimate (ns)
     - Final stage (ns)
   * - grade
     - full, margin 0
     - TREADY +0.16
     - not run
   * - grade
     - full, margin 0.15
     - TREADY +0.28, outputs +0.13
     - +0.187
   * - compact
     - full in both passes
     - outputs -5.26
     - not run
   * - compact
     - full in the first pass only
     - outputs -0.18
     - -0.123
   * - compact
     - last gasp without pin swaps
     - +0.083
     - +0.182
   * - compact
     - full in the second pass only
     - +0.218
     - +0.275

The grade's first pass and the compact's second now take the full repair
with a 0.15 ns margin. On the compact the full first pass grows cells on
decap-packed rows, and the legalizer puts them hundreds of um away. With
that, a sign-off run of the grade's east form passed every timing item, and
one of the compact's failed ``electrical`` on three pins. Those were a
1.3 mm net from a single buf_12 (0.607 ns) and a buf_1 whose 43 um
connection routed to 122 um (0.52 ns), both within the limit by the
estimates. The east stage now extracts the routed wires and repairs any net
over its limit with every other net held, then routes the changed cells'
nets again. On the compact's east form that repair resized two cells, added
two buffers and routed 31 nets again. Without a timing repair after it, the
final stage read +0.017 ns; with one, +0.144 ns. The sign-off run on that
layout passed ``electrical``, ``slack``, ``sdc`` and ``exceptions``. Run
R11 then failed ``prx_compact`` on ``electrical`` alone, on the same buf_1
(``_042138_/A`` at 0.5205 ns), which the compact's own route stage had left.
The routed repair therefore runs in the route stage of every level as well
(``flow/routed_repair.tcl``). On the compact it sized that buf_1 (the
farthest cell moved 0.5 um, 2 nets routed again), and the compact's east form
then had no net over its limit and ended at +0.275 ns at the final stage.
The base, its payload-east revision and both grade forms have no net over a
limit at either stage, and their final DEFs are unchanged.

A second release run on commit 2d20ec8 was stopped after 30 minutes, when
both metal revisions, now laid out in full, failed ``electrical`` with five
pins at 0.539 ns, on a scan-enable net to a clock gate copy in the soft
mapper. The layout's extraction had read that net under 0.5 ns, so the
routed repair found nothing to do. It reads slews up to 15% below sign-off's
(0.53 against 0.607 ns on the compact's east form), so the repair now judges
and repairs nets against 0.425 ns, 85% of the SDC's limit. It also allows a
cell to move 20 um in the route stage, after it moved one 6.4 um on the metal
revision, past the first 5 um stop. With that, the base, its payload-east
revision and both grade forms still have no net over and keep run R11's
final DEFs. Each metal revision has one net over and the compact three; every
level's final stage reads no pin over 0.5 ns.

Run R13 failed both metal revisions on the same five pins again (0.539 ns).
The net is the scan-enable branch from ``load_slew25155`` to the soft
mapper's clock-gate copies. The functional mode holds ``scan_en`` at 0, so
the layout's timer gives that net no slew at all, while sign-off judges it in
both modes. A try that lets ``scan_en`` and ``test_mode`` free for the
judgement found 29 nets over 0.425 ns on the base and 26 on the metal
revision. On the base the repair then moved a cell past the 20 um stop. The
try was dropped, and both metal revisions' slew items stand in
``signoff/pending`` as a miss. Two more tries broke the compact
and were dropped: a 50% slew margin (the router left 3,130,217 violations)
and a wire-length cap of 800 um (-1.972 ns).

Interface statements
--------------------

Scratch probes on the control unit's bench, for the interface manual's
latencies:

* ``ingest_enable`` rises after core edge 8 of the CTRL write at K = 40 and
  107 at K = 3,072, and falls after edge 3 of the write that clears ENABLE.
* COMMAND_BUSY read 1 for 8 ``pclk`` cycles after ``core_rst_n`` rose
  where a command was in its handshake at the reset, and never where none
  was.

The snapshot bound (6 ``core_clk`` plus 12 ``pclk`` cycles) was derived
from the RTL and not measured.

Not checked
-----------

* The crossing bench mixes one edge of one unit pair. It models a flop
  resolving either way, not a late resolution that a second flop might
  sample, which the two-flop synchronizers are there for. No MTBF was
  computed.
* The ordering of the command request against the indicator no longer
  matters, but the status request's two extra flops rest on the reset tree
  skew between ``status_req`` and the indicator chain being under one
  ``pclk`` period; no timing check bounds that skew.
* Sign-off's crossing check does not judge reset-domain crossings, so the
  bench is the only check of the mend.
