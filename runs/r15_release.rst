R15: release 1.8
================

``make signoff`` on a clean clone of commit f44f8c7, with the build folder on
the machine's cache disk. It started at 18:11 and ended at 19:24 UTC: 73
minutes, exit 2. Memory in use, read once a minute, peaked at 34 GB of 47 GB.

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_m1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Miss: the clock checks of both metal revisions, which this commit laid out
with ``prx``'s placed pins, failed: ``FAIL core_clk at ss_100C_1v60:
insertion 3.843 ns over 3.5 ns`` (``prx_m1``: earliest 3.460, mean 3.695
ns). Commit 0f82737 takes the pin change back, and run R16 (record R16) lays
out and signs off both metal revisions again. No other file that the other six
levels read changed, so their layouts and figures stand as R15 made them.

Every other project check passed: the unit benches, the SRAM derate check,
clock checks of the six other levels (``prx`` at ss: 3.477 ns latest, 3.262
ns mean, 0.397 ns of skew), floorplan, scan and spare checks, four-state
reset on every RTL copy, scan shift through every chain of every level, the
payload-east, compact and grade checks with ``make compact-macro-gates`` on
both compact forms (every gate at 4.4 to 397.3 um, within its bound), and
the views of all eight levels.

The routed repair of each route stage and east stage, judged with the
constraints' case analyses taken off:

====================  =========  =============  =============  ==========================
Level                 nets over  drivers sized  nets buffered  farthest legalization move
====================  =========  =============  =============  ==========================
``prx``               5          5              0              14.1 um
``prx_eco``           0          n/a            n/a            n/a
``prx_compact``       5          5              0              6.4 um
``prx_compact_east``  0          n/a            n/a            n/a
``prx_fast``          0          n/a            n/a            n/a
``prx_fast_east``     0          n/a            n/a            n/a
====================  =========  =============  =============  ==========================

Every level's view SPEF equals sign-off's at all three corners but for the
date line. ``runs/signoff.csv`` holds R15's figures of the six levels that
stand, and the integration notes' section Layout figures tables them.
