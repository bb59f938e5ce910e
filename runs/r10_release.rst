R10: release 1.6
================

``make signoff`` on a clean clone of commit 8eab161, with the build folder
on the machine's cache disk, alone on the machine. It builds every layout
first, two at a time, and then runs the sign-off runs two at a time as a
pool, with views and checks beside them (record T2).

* Started 19:58, ended 21:56 UTC: 117 minutes, exit 0 (run R9: 271
  minutes; run T2: 116 minutes).
* Memory in use, read once a minute: at most 37.0 GB of the machine's 47 GB,
  at 20:44, while both grade forms were being signed off (R9: 38.9 GB;
  T2: 36.3 GB).

The eight runs end:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Every one of the project's own checks passed on all eight levels (the make
run's exit 0 with ``-k``), the compact's gate check and four-state run among
them, and ``make views`` built and read back the views of all eight levels.
The metal revisions stay open on the li1 'tool:' row of ``signoff/pending``
alone, which this run tried again (24 L1M1_PR vias counted as li1 changes,
as before). The six levels other than the compact recorded R9's figures: in
``runs/signoff.csv`` only the compact's rows changed. The compact's final
DEFs equal those of records G1 and T2 byte for byte.

Jobs against R9 and T2
----------------------

No record gives R9's jobs (design review row R50); R9's four waves of two
sign-off runs took 271 minutes in all. In R10 the layouts of all eight levels
were done at 20:05, 7 minutes after the start, and the sign-off runs took
21.9 to 30.7 minutes each at 17.1 to 25.9 GB:

.. include:: r10_jobs.inc

.. list-table:: Sign-off runs, minutes and peak memory of the run's process tree
   :header-rows: 1

   * - Level
     - T2
     - R10
   * - ``prx``
     - 28.4 min, 19.5 GB
     - 24.4 min, 21.9 GB
   * - ``prx_eco``
     - 28.5 min, 21.9 GB
     - 27.1 min, 22.7 GB
   * - ``prx_m1``
     - 30.8 min, 20.6 GB (failed)
     - 29.6 min, 24.6 GB
   * - ``prx_eco_m1``
     - 30.7 min, 23.7 GB (failed)
     - 30.7 min, 24.2 GB
   * - ``prx_compact``
     - 21.6 min, 17.5 GB
     - 22.9 min, 17.1 GB
   * - ``prx_compact_east``
     - 21.5 min, 18.9 GB
     - 21.9 min, 19.3 GB
   * - ``prx_fast``
     - 27.2 min, 23.6 GB
     - 30.0 min, 22.9 GB
   * - ``prx_fast_east``
     - 27.2 min, 22.9 GB
     - 30.6 min, 25.9 GB

The Makefile lists the metal revisions first, as the longest, but make
started their runs last, after the compact's; the cause was not traced, and
with four rounds of two runs of similar length the order moved the end by a
few minutes at most. A job's peak is the resident memory of its process tree,
which counts shared pages once for each process, so two runs' peaks add to
more than the machine's reading.

Release 1.6 figures
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 ``prx_compact``
     - R10 ``prx_compact``
     - R9 ``prx_compact_east``
     - R10 ``prx_compact_east``
   * - ``power_mw`` (goal at most 132.0)
     - 138.243
     - 104.92
     - 138.264
     - 104.941
   * - setup; hold, ns
     - +0.442; +0.089
     - +0.250; +0.087
     - +0.247; +0.089
     - +0.250; +0.087
   * - die, um2 (window 5,104,000 to 5,104,100)
     - 5,104,048
     - 5,104,048
     - 5,104,048
     - 5,104,048
   * - synthesized cells; cell area, um2
     - 44,305; 694,676
     - 44,566; 694,582
     - 44,305; 697,356
     - 44,566; 697,075
   * - clock at ss, latest; skew (own check)
     - 3.139; 0.472 ns (record D2)
     - 2.956; 0.350 ns
     - 3.143; 0.470 ns
     - 2.958; 0.340 ns
   * - static IR drop
     - 0.083%
     - 0.062% (1.12 mV)
     - 0.083%
     - 0.062%
   * - decaps; droop bound Q / C
     - 3.0 nF; 305 mV
     - 3.0 nF; 243 mV
     - 3.0 nF less 7.55 pF; 305 mV
     - 72 of the compact's 81,823 decaps removed (0.09%); 243 mV
   * - changed-cell share
     - n/a
     - n/a
     - 0.0090
     - 0.0075

Power by part and each port's clocked and accessed cycles are in
``runs/g_power_parts.inc`` (``scripts/power_parts.py`` on R10's sign-off
folders): the macros' own share 6.8 mW, the fixed 54.0 mW, the clock tree
18.7 mW, registers 16.9 mW and logic 8.5 mW on both forms, 402.9 uJ over the
workload. The class table ``runs/g_classes.inc`` was taken on record G1's
layout, which R10 rebuilt unchanged. The droop bound is Q / C with
Q = 104.92 mW / (80 MHz x 1.8 V) = 0.729 nC over 3.0 nF.

Limits of this run
------------------

* Power, IR drop and SRAM timing rest on the macros' typical-only views and
  are estimates, as in R9.
* The metal revisions stay open on the li1 'tool:' row.
* The simulations of the project's checks are not in the job log, and the
  order in which make started the sign-off runs did not follow the list.
* The trunk clone threshold of the grade (0.38 pF) was not varied.
