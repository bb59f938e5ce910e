R16: release 1.8, the metal revisions
=====================================

On a clean clone of commit 0f82737, with the build folder on the machine's
cache disk: ``make -j 2 m1`` (metal revision 1's netlist, ``prx_m1`` by the
base's stages and ``prx_eco_m1`` by the east stage on it), ``make m1-check``,
then ``make signoff-prx_m1 signoff-prx_eco_m1`` two at a time and the views
of both. It started at 18:46 UTC; the layouts and checks took 2 minutes, and
the sign-off runs waited for run R15's to end, started at 19:26 and ended at
19:48 UTC.

.. code-block:: text

    SIGNOFF PASS prx_m1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL prx_eco_m1 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The metal revisions place their own pins: 171 of ``prx_m1``'s 187 pins stand
elsewhere than in R15's ``prx``, and 120 of ``prx_eco_m1``'s elsewhere than in
R15's ``prx_eco`` (``scripts/base_pins.py compare``); the east payload pins
stand where the interface manual tables them (the east check). The clock
check passed on both: ``prx_m1`` at ss 3.298 ns latest, 3.117 ns mean,
0.466 ns of skew. So did the floorplan, scan and spare checks, the east
check, four-state reset of the patched RTL and scan shift through every
chain.

The routed repair, judged with the constraints' case analyses taken off,
found 3 nets over on ``prx_m1`` (2 drivers sized, 1 net buffered) and 1 on
``prx_eco_m1`` (its driver sized), with no legalization move. Both levels' view SPEF equals sign-off's at all three corners but for the date line.
``runs/signoff.csv`` holds R16's figures of the two levels.

Miss: ``prx_eco_m1`` fails the slack item by 10 ps, on the TREADY path that
the east stage's repair works at a 0.15 ns margin; R15's ``prx_eco_m1``, laid
out with ``prx``'s pins, had passed it at +0.259 ns. No ECO was run on it in
this release; it is open.
