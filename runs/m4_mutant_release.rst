M4: mutant release
==================

Run M3 left the draw over all modules at 25 of 30 caught, one short of the
bar of 26. Of its five survivors, only 21 changed an output, and the
specification did not say when. Mutant 21 inverts bit 0 of the state
constant that ``u_sequencer.release_words`` compares against
(``rtl/prx_sequencer.sv:467``, the ``if (pay_idle)`` of ``STATE_SWEEP_WAIT``).
The release pulse then comes in the first cycle of ``STATE_SWEEP``, while the
payload unit's ``start`` pulse stays where it was. The sample buffer
(``u_sb0`` to ``u_sb3``, the free count of ``prx_ingest``) therefore gets the
sweeping burst's L words back one cycle late. The specification said only that
the words are freed "when the output sweep starts", so the late release also
met it.

What was specified
------------------

The RTL was read and not changed. ``release_words`` and ``pay_start`` are set
in the same cycle. Ingest adds L to its free count in the comb logic of that
cycle, so the sample it has registered in that cycle is stored in the freed
words. The sweep starts only when the payload unit is idle, with
``m_axis_tvalid`` low. Word 5 is the first to fill a beat, and every K is at
least 40, so ``m_axis_tvalid`` rises at the 11th edge after the edge at which
the pulse begins, whatever K and TREADY do. The text was added to
``doc/spec/control.rst`` (Output sweep, the cycle of the release and start
pulses), ``doc/spec/front_end.rst`` (Ingest, the sample that the released words
count for) and ``doc/interface.rst`` (Sample stream, and the "sweep release
and ingest" row of Concurrent requests). At the ports: let edge t be the edge
at which ``m_axis_tvalid`` rises with a burst's first beat. The sample
transferred at edge t - 11 is the first that can be stored in that burst's
words, and one transferred at t - 12 still finds them held.

The test
--------

The overrun run (``+test=overrun``) now goes on after its case with
``test_release``. This plays the two bursts of the ``clean`` case back to back
with no idle cycles. Burst 0 takes 1,664 words, and the first 384 samples of
burst 1 take the rest, so sample 385 of burst 1 needs burst 0's words. There
are three rounds:

- The first sends sample 385 once burst 0's first beat is shown, and measures
  that beat against burst 0's last sample (6,823 cycles).
- The second sends sample 385 one edge before t - 11. Burst 1 must overrun:
  1 burst delivered, DROP_COUNT = 0x0001_0500 (1,280 samples), IRQ_STATUS
  OVERRUN and BURST_DONE.
- The third sends it at t - 11. Both bursts must be delivered with nothing
  dropped.

Each round also checks that the first beat rose where the first round put it,
so the boundary was really tried. With the mutant replayed in a copy of the
RTL, the third round fails: burst 1 overruns and 96 beats are missing. The
overrun run grows from 341 us to 899 us simulated, or 1.2 s to 2.7 s of wall
time in the sign-off logs. The bench's ``rtl_simulation_s`` figure reads
22.1 s in both runs. No run was added, so ``tb/runs.txt`` and
``design.json`` are unchanged.

Survivor 15
-----------

Mutant 15 takes the reset off the first stage of ``u_apb_regs.u_req_sync``.
After ``presetn``, ``req_sync`` can then follow a status request left at 1 one
``pclk`` edge earlier, and ``req_seen`` (the status acknowledge) one edge
earlier too. Both differences fall within the 4-cycle hold-off of the
register file, where ``capture`` is blocked. The acknowledge only matters to
the core once it is armed, because ``send`` needs ``armed``.

The core arms 31 ``core_clk`` edges after its view of the APB reset ends.
That view itself takes two edges after ``presetn`` rises, so arming comes at
least 400 ns after the rise. The normal acknowledge is in the core by about
140 ns after the rise: two ``pclk`` edges for the reset synchronizer, three
more to ``req_seen``, and two ``core_clk`` edges. An earlier acknowledge
therefore changes nothing that reaches a port at the specified clocks.
CORE_READY, the first accepted COMMAND write, PREADY, PRDATA, PSLVERR and
``irq`` come out the same.

A port trace of ``test=apb_reset`` and ``test=core_reset`` with the mutant
replayed differs only in the internal acknowledge, for one ``pclk`` cycle at
two of the APB resets. The APB-side hold-off that shows at the ports (PREADY
low until two ``pclk`` edges after ``presetn`` rises) is already specified and
tested (``apb_waits`` 1 to 3). The return of CORE_READY is set by the core's
arm time in ``core_clk`` cycles and by the phases of the synchronizers, so it
is no fixed count of ``pclk`` cycles. The mutant could show only if the core
armed within the one ``pclk`` cycle by which the acknowledge moves, with a
status request left at 1 by the reset. That needs a ``pclk`` several times
slower than ``core_clk``, where the specification's own margin no longer holds
(the arm delay must be longer than the 6 ``pclk`` cycles of the APB hold-off).
A scratch sweep of ``test=apb_reset`` with ``pclk`` from 20 to 200 ns showed no
port difference either. Mutant 15 stays a survivor and has no bench case.

.. list-table::
   :header-rows: 1

   * - Draw
     - M3 (``build/signoff/mut_a``)
     - M4 (``build/signoff/mut_b``)
     - Bar
   * - all modules
     - 25 of 30 (83.333 %)
     - 26 of 30 (86.667 %)
     - 26 (85 %)
   * - control logic
     - 18 of 20
     - 18 of 20
     - 14
   * - survivors, all modules
     - 6, 15, 21, 24, 28
     - 6, 15, 24, 28
     -
   * - coverage, lines and branches
     - 98.3 % and 96.9 % (M3)
     - 98.331 % and 96.863 %
     - 90 %

Report lines of ``signoff run signoff/prx.toml --only bench,coverage,mutants
--out build/signoff/mut_b`` (at commit 154c6f0)::

    PASS  bench        15 of 15 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 63 s
    FAIL  mutants      2 of 3 items passed, 320 s
            fail pending/*: nothing fails under the pending row prx:mutants: remove the row
    all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The one failure was the pending row, which had nothing left to excuse. The
``prx:mutants`` row is removed from ``signoff/pending``. A run after the
removal (commit 88d2722, ``--out build/signoff/mut_c``) gives::

    PASS  bench        15 of 15 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 506 s
    all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivors 6, 15, 24 and 28 stay as reasoned here and in record M3. The draw
clears the bar by one mutant, so any new survivor reopens it.
