R18: release 1.9, both sides of the macro pins' uncertainty
===========================================================

``make signoff`` on a clean clone of commit de021a6, with the build folder on
the machine's cache disk. It started at 20:30 and ended at 00:21 UTC:
231 minutes, exit 0. Memory in use,
read once a minute, peaked at 37 GB of 47 GB. A CI run on a clean clone
of commit 4538b09 (the same design, constraints and checks; the later commits
change records and documents) shared the machine from 21:58 to 22:20, and
the sign-off runs took 35.4 to 66.7 minutes each, two at a time, at most
24.9 GB each (``make job-table``), against 22.4 to 35.6 minutes in run R17.
Why they took longer was not traced; the levels signed off first, which
shared the machine with the views, the project checks and the CI run, took
the longest.

.. code-block:: text

    SIGNOFF PASS prx: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_m1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

``prx`` now runs one more item, ``faults``: its one entry plants the lost
reset of ``u_estimator.residual_valid4`` (``tests/faults``) in a copy of the
project, and ``make estimator-reset`` passes without it and prints ``BENCH
FAIL`` with it (record M5). The other levels have no fault entry.

Every SDC now gives the SRAM macros' clock pins a setup uncertainty beside
their hold margin. Sign-off's ``sdc`` item passed 21 of 21 on every level,
and the figures that sign-off records equal run R17's in every row of
``runs/signoff.csv`` on every level (the file that the run wrote in its
clone, compared line by line with the committed one): setup, hold, power,
cell and die area, wire length, synthesized cells, exceptions, timed
endpoints, bench cycles and the east forms' changed-cell shares. The
line from ``core_clk`` to ``core_clk`` sets the setup checks into the macros
in both timers, as it did before, so the layouts' timing and hence their
repairs did not move.

Every project check passed. Among them: the unit benches, the new
``make estimator-reset`` (``BENCH PASS``, 60,183 cycles), the SRAM derate
check with its new rules on every SDC, the four-state reset of every RTL copy,
scan shift through every chain of every level, the clock, floorplan, scan,
spare, payload-east, metal-revision, compact and grade checks, and the views
of all eight levels.

Not done in this run: the README picture, the compact and grade pictures, the
payload-pin, spare, compact-gate and hand-off tables were not made again;
they come from run R17, whose sign-off figures this run repeats. The DEF files
were not compared with run R17's, whose build folder is gone.
