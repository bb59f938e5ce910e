R6: the first release run of release 1.3
========================================

Run R6 is ``make signoff`` on a clean clone of commit fcc7e90, with the build
folder empty and the locked limits beside the clone, three jobs at a time. It
built all six levels from the RTL and ended with exit 2 after 73 minutes. An
earlier start of the same run on commit fac823e was cut off when the machine
was shut down, before its last three sign-off runs had ended; nothing of it
is used here.

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL prx_compact_east (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

Against R5, the four levels of releases 1.1 and 1.2 ended as they did there
(``prx_m1`` and ``prx_eco_m1`` open only on the frozen table's li1 item, the
'tool:' row of ``signoff/pending``), with the same figures: setup +0.598 ns
and hold +0.068 ns on ``prx``, +0.599 ns and +0.069 ns on ``prx_eco``, power
132.0 mW. No level ran out of memory: with three sign-off runs at once the
machine used at most 35 of its 47 GB at the times that it was read, and the
kernel's log holds no process ended for lack of memory.

Two items failed:

* ``prx_compact_east`` missed setup by 0.686 ns from ``m_axis_tready`` and
  electrical on 15 pins (worst 1.031 ns), because the change's repair put the
  cells that it grew far from their places on the compact's packed rows.
  Record D7 gives the cause and the change that the east form now makes.
* The views check of both compact forms failed on its LEF item: seven grid
  points of met1 to met4 fell 0.46 um inside the keep-out, within the micron
  by which the check shrinks the keep-out for rounding, where the abstract is
  open. The check now leaves out points within a micron of the keep-out's
  inner edges on either side; it passes on the compact's and the base's
  abstracts of R6 and fails with one met2 obstruction taken out.

Every other project check passed on all six levels: the clock checks, the
floorplan, scan and spare checks of the base and the compact, the limits and
frozen facts of both east-pin levels, the metal revisions' digest, net proof,
wiring and held-mask checks, the four-state reset simulation, and the scan
chain trace and shift through all eight chains. ``prx_compact``'s layout in
R6 is the one that the specification's tables of run R6 describe; R7 builds
it again from the same scripts.
