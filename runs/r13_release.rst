R13: release 1.7
================

``make signoff`` on a clean clone of commit 3e82820, with the build folder on
the machine's cache disk. It started at 09:50 and ended at 11:21 UTC: 91
minutes, exit 2. Memory in use, read once a minute, peaked at 43.3 GB of
47 GB at 10:51, with two sign-off runs and the views and checks beside them.

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL prx_m1 (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL prx_eco_m1 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Misses:

* ``prx_m1`` and ``prx_eco_m1``: ``fail slew/func/ss_100C_1v60: 5 pins
  over; worst u_soft_mapper.u_clock_gate.u_cell_copy38/SCE 0.5392 ns``, the
  same in shift. The net is a scan-enable branch that the routed repair does
  not judge (record N1). After the run the item was listed in
  ``signoff/pending`` as a miss.
* ``make compact-macro-gates`` failed in both compact checks on the ``clk1``
  gates of ``u_sb0``, ``u_sb1`` and ``u_sb3`` (40.6, 38.4 and 36.4 um
  against 33, 32 and 32 um), as in R11.

Every other project check passed: the unit benches, the SRAM derate check,
clock checks on all eight levels, floorplan, scan and spare checks,
four-state reset on every RTL copy, scan shift through every chain of every
level, the payload-east and grade checks, and the views of all eight levels.
The final DEFs of ``prx``, ``prx_eco``, ``prx_fast`` and ``prx_fast_east``
equal run R11's, and their sign-off figures are R11's. ``runs/signoff.csv``
holds R13's figures.
