R9: release 1.5
===============

``make signoff`` on a clean clone of commit 91e7c48, with the build folder on
the machine's cache disk, alone on the machine: no other run beside it. It is
the first full run with the Makefile's schedule of two sign-off runs at a
time in four waves, with layouts, views and checks taking the third job.

* Started 09:16, ended 13:47 UTC: 271 minutes, exit 0 (run R8, three sign-off
  runs at a time, took 93 minutes and ended with exit 2).
* Memory in use, read once a minute (272 readings): at most 38.9 GB of the
  machine's 47 GB, at 11:58, during the second wave (``prx_fast`` and
  ``prx_eco``) with a layout beside it; R8 reached 46 GB with three sign-off
  runs at once, where the kernel ended one of them. No run was ended.

The eight runs end:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

Every one of the project's own checks passed on all eight levels (the make
run's exit 0 with ``-k``): clock checks, floorplan, scan and spare checks,
four-state reset, scan shift through all eight chains on the final
netlists, the revision and metal revision checks, both compact checks and
both grade checks (pins against the base's, TREADY cone, payload unit's
equality, macro gate check, east limits and pins) and the views check of
every level.

Against run R8
--------------

The six levels other than the grade recorded the same figures as in R8
(their rows of ``runs/signoff.csv`` are unchanged). The grade's figures, from
sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 ``prx_fast``
     - R9 ``prx_fast``
     - R8 ``prx_fast_east``
     - R9 ``prx_fast_east``
   * - ``power_mw`` (goal at most 132.0)
     - 158.41
     - 118.12
     - 158.4
     - 118.11
   * - setup, ns
     - +0.101
     - +0.329
     - +0.103
     - +0.238
   * - hold, ns
     - +0.107
     - +0.107
     - +0.106
     - +0.107
   * - synthesized cells; placed cells
     - 47,092; 68,808
     - 47,647; 69,148
     - 47,092; 68,731
     - 47,647; 69,110
   * - cell area, um2
     - 711,160
     - 716,097
     - 709,744
     - 714,957
   * - static IR drop
     - 0.094% (1.68 mV)
     - 0.066% (1.19 mV)
     - 0.094%
     - 0.066%
   * - changed-cell share
     - n/a
     - n/a
     - 0.0105
     - 0.0110

Power by part and each port's clocked cycles are in ``runs/f_power_parts.inc``
(``scripts/power_parts.py`` on R9's sign-off folders); the class report from
placement through the first tree to sign-off's extraction is
``runs/f_classes.inc`` (``make fast-classes`` on R9's build). Each port is
clocked in the cycles in which its chip select is low, but for
``u_llr_par``'s ``clk1``, clocked in 196,607 cycles against 196,608 accessed;
that one cycle was not traced in this run (the bench's assertions, which hold
the gate open in every accessed cycle, passed in the same run). Record F7
later counted the pin's edges in the power item's simulation: it rises at all
196,608 accessed edges, and the missing cycle is the script's reading of the
activity file's six-digit densities.

Clock at ss by the project's clock check: ``prx_fast`` latest 2.970 ns, mean
2.722 ns, skew 0.490 ns; ``prx_fast_east`` latest 2.970 ns, mean 2.721 ns,
skew 0.483 ns (R8: 3.159 ns latest, skew 0.500 ns). Decaps 7.0 nF, placed in
full.

The grade's class table of R9 equals the F6 columns of record F5 at placement,
on the first tree and after the tree stage, as the flow and RTL are those of
record F6.

Limits of this run
------------------

* The power, IR drop and SRAM timing rest on the macros' typical-only views,
  so they are estimates, as in R8.
* The metal revisions stay open on the li1 'tool:' row of ``signoff/pending``.
* The trunk clone threshold (0.38 pF) was taken from R8's largest trunk net and
  not varied.
* The first tree's copies of the estimator's gate still show about -10 ns on
  their enable nets before the tree stage's repair (record F4); the repair
  mends them, and no later stage fails.
