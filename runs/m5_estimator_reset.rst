M5: core resets while the estimator works
=========================================

A one-line fault in the RTL passed every test of CI and ``make signoff``:
the asynchronous reset of ``residual_valid4`` in ``rtl/prx_estimator.sv``
(the fourth stage of the valid flags beside the residual pipeline, in the
reset branch of the ``always_ff`` that holds ``residual_valid1`` to
``residual_valid5``) replaced by an empty statement. This record says why no
test saw it, what test now does, and what was run to show it. The RTL was not
changed.

What the fault does
-------------------

The estimator's clock is gated on ``start || busy || done``, so after a core
reset it stops until the next burst starts. A core reset that falls while
the flag is 1 leaves it at 1. At the edge of the next ``start``,
``residual_valid5`` takes it, and at the edge after, the pool adds one
residual of the cut burst (``residual_item``, whose registers have no reset
and still hold that burst's data) to ``pooled_energy`` and counts it in
``pooled_count``. The next burst's pass 1 therefore runs on a noise variance
pooled over one residual too many, which reaches the LLR scaling and, through
the remap, later passes.

From a power-up reset the flag is 0 in the two-state simulator and X in a
four-state one, where the ``if`` on ``residual_valid5`` takes its ``else``;
so only a core reset in the middle of the estimator's work can show it.

Why the existing runs missed it
-------------------------------

The testbench's core resets fall at sample 800 of a burst and during the
second packet of a case. Neither catches the flag at 1: in the ``clean``
case it is 1 for one cycle in nine, for about 1,150 cycles of each burst's
pass 1. A scratch copy of the bench that looked inside the design (which the
bench itself may not) reset the core exactly when the flag was 1 and played
``clean`` again: the pool took 129 items in place of 128 and the burst still
came out equal to the expected beats, since a burst at 30 dB decodes in one
half-iteration at any scale the pool can give. The same held for a burst at
30 dB after a residual of a burst at -10 dB, which made its pooled energy 360
times larger: the output was still equal. In scratch cases whose first
burst was at 4 to 8 dB, with the reset at three places in the flag's run of
1s, the beats changed after all three resets at 4 and 5 dB (every pass run,
CRC failed), after one of three at 8 dB (one pass, one half-iteration) and
after none at 6 and 7 dB (one pass, three half-iterations). The first burst
after the reset must therefore be one whose outcome the variance moves, and
the new case takes one that runs every pass.

The test
--------

``tests/reset/prx_estimator_reset_tb.sv`` plays the generated case
``estimator_reset`` (``model/prx_model/cases.py``; K = 40). Burst 0, at 5 dB,
runs all four passes and fails its CRC, so its decisions follow the pooled
variance; burst 1, at -10 dB, has noise ten times its signal, so each of its
residuals is far larger than any of burst 0's. The bench plays the case, waits
a number of cycles after burst 0's last beat, while the estimator takes
burst 1, resets the core for ten cycles and plays the case again, so that
burst 0 is the first burst after the reset. It does so 21 times, 30 to 150
cycles after the beat in steps of 6, and then plays the case whole. Every
beat is compared with the case's expected beats from the bit-exact model.
It reads only the ports.

``make estimator-reset`` runs it in the simulator, four-state, with the kit's
clock gate and SRAM models; ``make ci`` and ``make signoff`` run it. Sign-off
takes it as an extra bench of ``prx`` for coverage and mutants
(``signoff/prx.toml``). The locked testbench and its run list are unchanged.

With the fault planted in a copy of the RTL, the bench fails 6 of the 21
replays (those after resets 60, 72, 78, 84, 90 and 96 cycles after the beat),
with 7 errors, in both simulators; burst 0's first beat reads, for example,
``54a31c20`` against ``54ab1c20``. On the RTL as it is, it passes. The fault
is kept as sign-off's fault entry ``tests/faults/estimator_valid4_reset.patch``,
whose command is ``make estimator-reset``: ``signoff run signoff/prx.toml
--only faults`` passed on commit b9bed6f (the bench passes without the
fault and prints ``BENCH FAIL`` with it).

The same bench was run with each of the other four flags' resets taken away
in turn, in scratch copies:

.. list-table::
   :header-rows: 1

   * - Reset taken away
     - Bench
   * - ``residual_valid1``
     - fails, 5 errors
   * - ``residual_valid2``
     - fails, 3 errors
   * - ``residual_valid3``
     - fails, 7 errors
   * - ``residual_valid4``
     - fails, 7 errors
   * - ``residual_valid5``
     - passes

``residual_valid5`` left at 1 by a reset is taken over by ``start``, whose
branch clears the pool ahead of the ``residual_valid5`` branch, at the same
edge at which the flag takes ``residual_valid4``'s 0. That was read in the
RTL and no run showed a difference; it was not proved.

Mutant draw
-----------

``signoff run signoff/prx.toml --only design,bench,coverage,mutants,faults``
with the extra bench declared (the working tree just before commit b9bed6f;
its fault entry then named the ``bench`` item, which runs only the
testbench's own runs, and failed, so the entry was given its command form)
gave the same draw as record M4: 26 of 30 caught over all
modules and 18 of 20 in control logic, survivors 6, 15, 24 and 28, and 100
and 107 in control, coverage 98.3% of lines and 96.9% of branches; the
mutants item ran the extra bench beside the testbench's runs. The lost reset
of ``residual_valid4`` is not in the draw.

Also seen
---------

The kit's SRAM model prints "Writing and reading addr0 and addr1
simultaneously" 3,312 times in this bench and 324 times in the testbench's
``small_k`` run, and never in the runs at K = 3,072: a write and a read of one
address of a 512-word macro in the same cycle, which the real macro answers
with undefined read data. The expected beats still match, so the read data
either went unused or matched. It was not traced to its unit and is listed in
the README.
