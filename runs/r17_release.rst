R17: release 1.8, setup on routed wires
=======================================

``make signoff`` on a clean clone of commit c863dc8, with the build folder on
the machine's cache disk. It started at 21:06 and ended at 23:18 UTC: 131
minutes, exit 0. Memory in use, read once a minute, peaked at 37.5 GB of
47 GB. The first 11 minutes shared the machine with a CI run on another clean
clone of the same commit, and the pictures and tables below were made in the
clone while its last sign-off runs went on. The sign-off runs took 22.4 to
35.6 minutes each, two at a time, at most 25.6 GB each (``make job-table``).

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_m1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed: the unit benches, the SRAM derate check, the
clock checks of all eight levels (``prx`` at ss: 3.477 ns latest, 3.262 ns
mean, 0.397 ns of skew; ``prx_m1`` and ``prx_eco_m1``: 3.298 ns latest,
3.117 ns mean, 0.466 ns), floorplan, scan and spare checks, four-state reset
on every RTL copy, scan shift through every chain of every level, the
payload-east, metal-revision, compact and grade checks with ``make
compact-macro-gates`` on both compact forms, and the views of all eight
levels. Every level's view SPEF equals sign-off's at all three corners but
for the date line.

What changed since run R16
--------------------------

R16 left ``prx_eco_m1`` failing sign-off's slack item: ``-0.010309 ns (at
least 0), m_axis_tready to u_payload.m_axis_tdata[0]$_DFFE_PP0P_/D; 3 of
20969 endpoints miss``. Its east stage repairs the payload paths on global
routes with no margin (the base's east forms), and its routed repair had
judged only the one net that was over the slew limit. Laid out again from
R16's commit in a development build, the level gave the same -0.010309 ns,
and the layout's own timing of its final extraction read +0.006 ns worst and
+0.040 ns on ``u_payload.m_axis_tdata[0]``.

Every route stage and east stage now ends with a setup repair on its
extracted routed wires (``flow/routed_timing.tcl``): where an endpoint lies
under 0.1 ns, the paths are repaired as an ECO on the routed layout, keeping
every cone of logic and the clock tree, moving no cell that the repair does
not change and making no hold repair, and the changed cells' nets are routed
again. Three tries on the development build:

==================================================  ===============  ================  ==========================
Try                                                 layout's worst   sign-off's setup  cells
==================================================  ===============  ================  ==========================
none (R16's layout again)                           +0.006 ns        -0.010309 ns      n/a
OpenROAD's steps, a few cells at a time, 0.05 ns    +0.019 ns        -0.008312 ns      6 sized
the layout tool's routed repair, 0.1 ns (kept)      +0.089 ns        +0.038108 ns      2 added, 21 sized
==================================================  ===============  ================  ==========================

In a trial on the second try's layout, with a 0.12 ns margin, the timing
repair on the extracted wires changed nothing under any of five sets of
options (a few cells at a time or not, cell moves or not, the finish or
not), while the layout tool's own routed repair (tools/), which extracts,
repairs, routes and extracts again in rounds, reached +0.088 ns in one
round. The kept form therefore runs that command, with its hold repair left
out: in the trial it added 79 hold buffers at SRAM read paths that met hold
already. The kept form passed sign-off's frozen, electrical and slack items
on the development build before this run.

In R17 the repair acted on one level:

====================  ======================  ===============================================  ==================
Level                 worst before (layout)   change                                           worst after
====================  ======================  ===============================================  ==================
``prx``               +0.252 ns               none                                             n/a
``prx_eco``           +0.252 ns               none                                             n/a
``prx_m1``            +0.230 ns               none                                             n/a
``prx_eco_m1``        +0.008 ns, 21 under     2 buffers added, 21 cells sized, 36 moved        +0.089 ns
                                              (farthest 5.5 um, a decap)
``prx_compact``       +0.260 ns               none                                             n/a
``prx_compact_east``  +0.260 ns               none                                             n/a
``prx_fast``          +0.243 ns               none                                             n/a
``prx_fast_east``     +0.243 ns               none                                             n/a
====================  ======================  ===============================================  ==================

The seven levels that the repair left alone reproduce runs R15 and R16:
their sign-off figures in ``runs/signoff.csv`` equal those runs' in every
column, and ``make readme-picture``, ``compact-readme-picture``,
``payload-pin-table``, ``spare-table``, ``compact-gate-table`` and
``compact-pin-table`` on R17's build wrote files equal byte for byte to the
committed ones. ``make handoff-figures FIGURES_RUN=R17`` changed only
``prx_eco_m1``'s column.

The layout's timing and sign-off's still differ on the TREADY paths:
``prx_eco_m1``'s worst sign-off endpoint, ``u_payload.m_axis_tdata[27]`` at
+0.0381 ns, reads +0.104 ns in the layout's timing of its final extraction.
Sign-off's extraction gives the net of the TREADY input buffer
``input41`` 103 fF against the layout's 84 fF; sign-off's data path arrives
136 ps later and its capture clock 67 ps later. The difference in the
extractions was not traced further; the 0.1 ns margin covers it on this
level, and sign-off is the judge.

``prx_eco_m1``'s east stage changed 495 of 63,714 standard cells of its base
(0.78%), sign-off share 0.0089. The metal revisions place their own pins:
171 of ``prx_m1``'s 187 pins and 120 of ``prx_eco_m1``'s stand elsewhere than
in ``prx`` and ``prx_eco`` (``scripts/base_pins.py compare``).
``runs/signoff.csv`` holds R17's figures.
