R7: release 1.3, the compact derivative in both pin forms
=========================================================

Run R7 is ``make signoff`` on a clean clone of commit 9cf6ea4, with the build
folder empty and the locked limits beside the clone, three jobs at a time. It
differs from R6's commit in the east form's change (record D7), the views
check's keep-out band (record R6) and the area table's script. It
synthesized the RTL and the patched RTL, built all six levels and their
views, ran the project's own checks on each and the whole sign-off command on
each, and ended with exit 0 after 82 minutes:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record

Every one of the project's own checks passed on all six levels: the clock
checks (insertion and skew at ss), the floorplan, scan and spare checks of
the base and of the compact at its own targets, the limits, pin tables and
frozen facts of both east-pin levels (the compact's east form with its decap
allowance), the metal revisions' digest, net proof, wiring and held-mask
checks, the four-state reset simulation on both RTLs, the scan chain trace
and shift through all eight chains of every level, and the views check of
every level's hand-off views. With three sign-off runs at once the machine
used at most 41 of its 47 GB at the times that it was read, and the kernel's
log holds no process ended for lack of memory.

The layouts of ``prx``, ``prx_eco``, ``prx_m1``, ``prx_eco_m1`` and
``prx_compact`` are R6's (their final DEFs match), and
``prx_compact_east``'s is record D7's last try. The figures of the four
levels of releases 1.1 and 1.2 equal R5's and R6's: setup +0.598 and
+0.599 ns, hold +0.068 and +0.069 ns, power 132.0 mW, IR drop 0.085%, the
metal revisions open only on the li1 'tool:' row, which this run tried again.

Against R6
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prx_compact`` (R6 and R7)
     - ``prx_compact_east`` in R6
     - ``prx_compact_east`` in R7
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL on slack and electrical
     - SIGNOFF PASS, 30 checks
   * - setup, hold (every mode and corner)
     - +0.442 ns, +0.089 ns
     - -0.686 ns, +0.089 ns
     - +0.247 ns, +0.089 ns
   * - pins over the slew limit (ss)
     - 0
     - 15, worst 1.031 ns
     - 0
   * - cells changed against the compact
     - n/a
     - 459 of 63,953 (0.72%)
     - 726 of 63,953 (1.14%), 208 of them decaps; sign-off share 0.0090
   * - signal wire
     - 2,825.6 mm
     - 2,925.0 mm
     - 2,924.6 mm
   * - core_clk at ss: latest, mean, skew (own check)
     - 3.139, 2.899, 0.472 ns
     - 3.142, 2.902, 0.470 ns
     - 3.143, 2.902, 0.470 ns
   * - power at tt, IR drop
     - 138.2 mW, 0.083%
     - 138.3 mW, 0.083%
     - 138.3 mW, 0.083%

Against the base (R5's layout, rebuilt in R6 and R7), the compact keeps
0.156 ns less setup slack, 0.021 ns more hold slack, 0.216 ns less core_clk
insertion at ss with 0.077 ns more skew, and 6.3 mW more power, 5.9 mW of it
in the clock tree's trunk. The area by kind of cell after routing is in
``runs/layout_figures.inc``, written by ``make layout-figures`` from R7's
build:

.. include:: layout_figures.inc

``runs/signoff.csv`` holds the figures of all six sign-off runs of R7.
