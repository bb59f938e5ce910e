F3: first full sign-off of both grade forms
===========================================

The layouts of ``make fast-east`` at commit 97e944a (region D, the base's
pins, the compact's trunk with the second setup repair, 7.3 nF of decap outside
the base's band, the east form's design repair with margins; record F2), built
step by step in the build folder, went through every check of the sign-off
command, ``signoff run -j 5 signoff/prx_fast.toml -D results=build/prx_fast``
and the east form's likewise, both at once. They were run without
``--record``, so the record check could not find a row of either level in
``runs/signoff.csv`` and failed; every other check passed:

.. code-block:: text

    SIGNOFF FAIL prx_fast (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL prx_fast_east (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The release run (run R8) runs with ``--record`` as ``make signoff`` does.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prx`` (run R7, 12.5 ns)
     - ``prx_fast``
     - ``prx_fast_east``
   * - setup, hold (every mode and corner)
     - +0.598 ns, +0.068 ns
     - +0.101 ns, +0.107 ns
     - +0.103 ns, +0.106 ns
   * - core_clk arrival at ss (sign-off's mean), skew
     - 3.224 ns, 0.433 ns
     - 2.983 ns, 0.456 ns
     - 2.982 ns, 0.455 ns
   * - power at tt over the workload; clock, macros
     - 132.0 mW; 14.2, 92.6 mW
     - 158.4 mW; 24.8, 102.3 mW
     - 158.4 mW; 24.8, 102.3 mW
   * - static IR drop
     - 0.085% (1.52 mV)
     - 0.094% (1.68 mV)
     - 0.094% (1.68 mV)
   * - synthesized cells; placed cells; cell area
     - 44,489; 64,178; 677,315 um2
     - 47,092; 68,808; 711,160 um2
     - 47,092; 68,731; 709,744 um2
   * - line and branch coverage; mutants killed
     - 98.33%, 96.86%; 86.67%
     - 98.43%, 97.02%; 86.67%
     - 98.43%, 97.02%; 86.67%
   * - changed-cell share against the start
     - n/a
     - n/a
     - 0.0105 (at most 0.03)
   * - burst latency in the bench
     - 64,213 cycles
     - 64,213 cycles
     - 64,213 cycles

The project's own checks passed on both layouts (``make fast-check
fast-east-check``): the clock checks, the floorplan, scan and spare check
(utilization 46.15% at the floorplan and 47.93% at placement, reported), every
pin where the base has it, the four-state reset on the grade's RTL, the unit
equality of ``prx_payload``, the east form's limits, facts and pins, and scan
shift through all eight chains of both.

At the grade's power the workload's switched charge per ``core_clk`` cycle is
Q = P / (f V) = 158.4 mW / (100 MHz x 1.8 V) = 0.880 nC, and the droop bound
Q / C at 7.3 nF is 121 mV (6.7% of 1.8 V), against 133 mV for the base.
