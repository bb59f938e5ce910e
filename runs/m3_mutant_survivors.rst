M3: mutant survivors
====================

Run M2 left seven survivors in the draw over all modules (23 or 24 of 30
caught, depending on the random start of one register) and two in the
control draw. Each was read in the RTL, replayed from its own command file,
and either given a sharper bench run or shown to change no output.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Outcome
   * - 2, ``u_sequencer.burst_count`` not reset
     - the TUSER sequence number and BURST_COUNT survive a core reset
     - caught: ``test=core_reset`` now completes a burst before the reset
       and reads BURST_COUNT and LAST_STATUS as 0 afterwards
   * - 17, estimator leading-one bit inverted
     - a segment whose soft-estimate denominator is below 2^14 gets the
       wrong divider scaling, which moves its LLR scale where the inverse
       variance is not saturated
     - caught: two noisy K = 104 bursts that reach such a short last segment
       were added to ``small_k_104``, and ``test=small_k`` fails from beat 8
   * - 6, interleaver reverse start lane bit 0 stuck at 1
     - nothing: at a window of 16 the lane comes from pi(15), which is odd
       for every valid pair (f1 odd, f2 even)
     - survivor, no output changes
   * - 15, APB request synchronizer first stage not reset
     - the acknowledge moves one pclk cycle earlier inside the reset hold-off
     - survivor, no output changes
   * - 21, buffer release one cycle late
     - the free-space count moves by one cycle
     - survivor: the specification does not fix the release cycle against
       anything seen at the ports
   * - 24, extra SISO start pulses during set-up
     - the idle SISO restarts before its real start and no output is let out
     - survivor, no output changes
   * - 28, extra pooled-variance job at every estimator start
     - a job on cleared sums that ends long before the first segment result
     - survivor, no output changes
   * - 100 (control), one sample-buffer read port always enabled
     - extra reads whose data no unit takes
     - survivor, no output changes
   * - 107 (control), ``u_ext1`` read every cycle during remap
     - extra reads of a memory that nothing writes during remap
     - survivor, no output changes

.. list-table::
   :header-rows: 1

   * - Draw
     - M2
     - M3
     - Bar
   * - all modules
     - 24 of 30
     - 25 of 30
     - 26
   * - control logic
     - 17 of 20
     - 18 of 20
     - 14

The draw over all modules stays open in ``signoff/pending``. The four
survivors that change no output were judged by reading the RTL and replaying
them, not by a proof. Survivor 21 needs a stated release latency in the
specification before a test can catch it.
