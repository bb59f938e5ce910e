R8: release 1.4, the speed grade in both pin forms
==================================================

Run R8 is ``make signoff`` on a clean clone of commit 9aa1358, beside the
locked limits, with the build folder empty, three jobs at a time. It
synthesized release 1.1's RTL, the patched RTL of release 1.2 and the grade's
patched RTL, built all eight levels and their views, ran the project's own
checks on each and the whole sign-off command on each. It ended with exit 2
after 93 minutes, because the kernel ended the sign-off run of
``prx_fast_east`` for lack of memory (``Out of memory: Killed process ...
(python3) ... anon-rss:9968860kB``, at 04:51): at the readings, three sign-off
runs at once (``prx_fast``, ``prx_fast_east`` and ``prx_m1``) had used 46 of
the machine's 47 GB at 04:41. That run had passed 26 checks, LVS the last of
them. Every other job of the run passed, the project's checks included. The
sign-off of ``prx_fast_east`` was then run again alone on R8's build with the
Makefile's command line (``make signoff-prx_fast_east`` in the clone, which
rebuilt nothing), and the Makefile now runs the sign-off runs two at a time in
four waves beside the other jobs.

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Every one of the project's own checks passed on all eight levels: the clock
checks (insertion and skew at ss), the floorplan, scan and spare checks of the
base, the compact at its own targets and the grade with its utilization
reported, the limits, pin tables and frozen facts of the three east-pin levels,
the metal revisions' digest, net proof, wiring and held-mask checks, the
grade's pins against the base's, its TREADY cone on both forms and its payload
unit's equality to release 1.2's, the four-state reset simulation on all three
RTLs, the scan chain trace and shift through all eight chains of every level,
and the views check of every level's hand-off views.

The six released levels are unchanged: the final DEFs of ``prx_eco``,
``prx_m1``, ``prx_eco_m1``, ``prx_compact`` and ``prx_compact_east`` equal R7's
byte for byte, and ``prx``'s equals R6's, which R7 rebuilt unchanged; their
sign-off figures equal R7's. Both metal revisions are open only on the li1
'tool:' row of ``signoff/pending``, which this run tried again: 24 L1M1_PR
vias counted as li1 changes, as before. The grade's final DEFs equal record
F3's.

Against R7 and the base
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prx`` (R7 and R8, 12.5 ns)
     - ``prx_fast`` (10.0 ns)
     - ``prx_fast_east``
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (second run)
   * - setup, hold (every mode and corner)
     - +0.598 ns, +0.068 ns
     - +0.101 ns, +0.107 ns
     - +0.103 ns, +0.106 ns
   * - core_clk at ss: latest, mean, skew (own check)
     - 3.355, 3.154, 0.395 ns
     - 3.159, 2.947, 0.500 ns
     - 3.159, 2.945, 0.501 ns
   * - power at tt over the workload; in the clock tree
     - 132.0 mW; 14.2 mW
     - 158.4 mW; 24.8 mW
     - 158.4 mW; 24.8 mW
   * - static IR drop
     - 0.085%
     - 0.094%
     - 0.094%
   * - synthesized cells; placed cells; cell area
     - 44,489; 64,178; 677,315 um2
     - 47,092; 68,808; 711,160 um2
     - 47,092; 68,731; 709,744 um2
   * - changed-cell share against the start
     - n/a
     - n/a
     - 0.0105
   * - signal wire
     - 2,843.8 mm
     - 3,054.0 mm
     - 2,994.4 mm

The grade's setup slack by path class, from placement to sign-off's
extraction of R8's layouts, against the base's (``make fast-classes`` on R8's
build). On sign-off's extraction the report's register paths, samples and
TREADY equal sign-off's within 0.01 ns; on the payload outputs it reads 0.12 to
0.19 ns below sign-off's (+4.65, +0.78 and +0.198 ns), since it takes another
register as the outputs' reference. On the first tree before any repair (the
column "grade first tree") 330 endpoints fail, the worst a clock gate copy's enable
(``u_estimator.u_clock_gate.u_cell_copy37/GATE``, -10.35 ns), and the tree
stage's repairs bring every one back; of the classes of the plan only the QPP loop (2 endpoints, -0.12 ns) and the multipliers and fit (8,
-0.10 ns) fail there, and the tree stage's repair brings both back. From
placement to sign-off's extraction the grade's recursions lose 0.04 ns, its QPP
loop gains 0.11 ns, its multipliers and fit lose 0.05 ns and its counters 0.20
ns; the base's lost 0.02, 0.07, 0.08 and 0.35 ns over the same steps:

.. include:: f_classes.inc

The area by kind of cell after routing, from ``make fast-layout-figures`` on
R8's build:

.. include:: f_layout_figures.inc

``runs/signoff.csv`` holds the figures of all eight sign-off runs of R8.
