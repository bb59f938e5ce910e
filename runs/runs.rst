Runs
====

One row for each run that decided something. Slacks are at ss_100C_1v60
(setup) and ff_n40C_1v95 (hold) with 5% OCV and the locked uncertainty;
placement slacks use ideal clocks and placement parasitics. Overflow is the
global router's estimate at placement. Area is the standard-cell area without
taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Note
   * - P0
     - before 5917601
     - placement
     - -0.191
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - first placements of the full RTL, see record P0
   * - P1
     - 5917601 (RTL e80c3f5)
     - placement
     - +0.283
     - 0
     - +0.051
     - 0
     - not run
     - 636,000
     - ``WINDOW_LENGTH`` = 20, 45,793 synthesized cells
   * - W1
     - e80c3f5
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window length chosen, see record W1
   * - P2
     - a4dda73
     - placement
     - +0.269
     - 0
     - +0.037
     - 0
     - not run
     - 635,300
     - ``WINDOW_LENGTH`` = 16, 44,410 synthesized cells, see record P2
   * - B1
     - a1b4892
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 runs pass, burst_cycles 64,401 (window 20)
   * - B2
     - a4dda73
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 runs pass, burst_cycles 64,213 (window 16)
   * - M1
     - a1b4892
     - coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - coverage passes, mutants could not start, see record M1
   * - M2
     - e80c3f5
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24 of 30 and 17 of 20 caught, open in ``signoff/pending``
   * - C1
     - a4dda73
     - checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the project's own checks fail on bad inputs, see record C1
   * - M3
     - 6a2e352
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 and 18 of 20 caught, coverage 98.3% and 96.9%, see record M3
   * - S1
     - 082e017
     - full sign-off on the routed GDS
     - +0.512
     - 0
     - -0.807 (removal, shift)
     - 0
     - 0 (router), deck not finished
     - not read
     - electrical, slack and lvs fail, see record S1
   * - K1
     - 082e017 to 7bd4951
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core_clk insertion 3.616 to 4.104 ns at ss, see record K1
   * - S2
     - 74fc4be
     - full sign-off on the routed GDS
     - +0.514
     - 0
     - +0.068
     - 0
     - 15 (npc.2), router 0
     - 665,676
     - drc fails on and2_0 spacing, lvs passes, see record S2
   * - M4
     - 154c6f0
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26 of 30 and 18 of 20 caught, coverage 98.3% and 96.9%, release edge specified, see record M4
   * - S3
     - 05d128f
     - sign-off slack, electrical and DRC on the routed GDS
     - +0.410
     - 0
     - +0.039
     - 0
     - 0
     - not read
     - and2_0 padded, npc.2 cleared, see record S3
   * - E1
     - 772919c (base 05d128f)
     - payload-east ECO on the routed base of S3, sign-off without DRC
     - +0.409
     - 0
     - +0.039
     - n/a
     - not run, router 0
     - 666,223
     - payload pins east, 0.58% of the cells changed, see record E1
   * - K2
     - 05d128f with ``runs/k2_clock_trunk.patch``
     - clock trunk by script, routed GDS, sign-off slack, electrical, clocks,
       structure and equiv
     - +0.327
     - 0
     - +0.093
     - n/a
     - not run, router 0
     - 680,768
     - core_clk 2.844 ns at ss (mean 2.619, skew 0.415) against 3.202 ns for
       the base; setup 0.083 ns below S3, so the flow is unchanged, see
       record K2
   * - R1
     - 738db93
     - release: ``make signoff`` on a clean clone, base to sign-off
     - +0.410
     - 0
     - +0.039
     - 0
     - 0
     - 664,524
     - SIGNOFF PASS for ``prx``, own checks pass, see record R1
   * - R1
     - 738db93
     - release: the payload-east revision to sign-off
     - +0.409
     - 0
     - +0.039
     - n/a
     - 0
     - 666,223
     - SIGNOFF PASS for ``prx_eco``, 325 cells changed (share 0.0058), see record R1
   * - R2
     - 657d689
     - release repeated at the release commit, both revisions to sign-off
     - +0.410 / +0.409
     - 0
     - +0.039
     - 0
     - 0
     - 664,524 / 666,223
     - SIGNOFF PASS for ``prx`` and ``prx_eco``, figures equal to R1, see record R2
   * - H1
     - b9aa729
     - hold margin 0.115 ns from the measured difference, R2's placement to GDS, slack check only
     - +0.377
     - 0
     - +0.083
     - n/a
     - n/a
     - n/a
     - hold up from +0.039 ns, see record H1
   * - R3
     - 9898557
     - release 1.1: ``make signoff`` on a clean clone, base with spares and decaps to sign-off
     - +0.755
     - 0
     - +0.073
     - 0
     - 0
     - 678,555
     - SIGNOFF OPEN for ``prx`` on the macros' early check derate (tool row), own checks pass, see record R3
   * - R3
     - 9898557
     - release 1.1: the payload-east revision rebuilt on the new base, to sign-off
     - +0.755
     - 0
     - +0.073
     - n/a
     - 0
     - 680,760
     - SIGNOFF OPEN for ``prx_eco`` on the same item, 438 cells changed (share 0.0080), see record R3
   * - S4
     - 9951407 on R3's layouts
     - sign-off's sdc and timing groups only, R3's layouts rebuilt from 9898557, with R3's SDC and with the margin SDC
     - +0.755
     - 0
     - +0.073
     - n/a
     - not run
     - 678,555 / 680,760
     - with R3's SDC sdc is still open on the early check derate; with the margin SDC sdc passes 21 of 21 for both revisions, see record R4
   * - R4
     - 181067d
     - release 1.1 with the macros' hold margin: ``make signoff`` on a clean clone, base to sign-off
     - +0.598
     - 0
     - +0.068
     - 0
     - 0
     - 677,315
     - SIGNOFF PASS for ``prx``, own checks pass, see record R4
   * - R4
     - 181067d
     - release 1.1: the payload-east revision rebuilt on the new base, to sign-off
     - +0.599
     - 0
     - +0.069
     - n/a
     - 0
     - 679,639
     - SIGNOFF PASS for ``prx_eco``, 468 cells changed (share 0.0089), see record R4
   * - Q1 to Q3
     - 67f4828 to ab58168
     - release 1.2: the ECO stage's layout of ``prx_m1`` put to sign-off's electrical, timing and layout groups only (``--only``), three times
     - +0.598
     - 0
     - +0.068
     - n/a
     - not run
     - 677,315
     - Q1 and Q2 fail electrical on the slew of the new event net (1.3 ns) and of the branch of the counter's old increment (0.567 and 0.577 ns); Q3 passes electrical and slack; frozen open on li1 only, see record R5
   * - R5
     - 13cd397
     - releases 1.1 and 1.2: ``make signoff`` on a clean clone, all four levels, base to sign-off
     - +0.598
     - 0
     - +0.068
     - 0
     - 0
     - 677,315
     - SIGNOFF PASS for ``prx``, R4's layout (its digest matches), see record R5
   * - R5
     - 13cd397
     - release 1.1: the payload-east revision, to sign-off
     - +0.599
     - 0
     - +0.069
     - n/a
     - 0
     - 679,639
     - SIGNOFF PASS for ``prx_eco`` (30 checks) in the run made again on R5's build; in R5's own run the kernel ended a router process of the routing check for lack of memory, and it failed with exit -9; 468 cells changed against the base, as in R4
   * - R5
     - 13cd397
     - release 1.2: ``prx_m1``, the ECO stage on ``prx``, to sign-off
     - +0.598
     - 0
     - +0.068
     - n/a
     - 0
     - 677,315
     - SIGNOFF OPEN for ``prx_m1``, 29 checks passed, frozen open on li1 ('tool:' row), no cell added, removed, resized or moved, 33 nets rerouted; the run made again on R5's build, since the kernel ended R5's own run after nine checks for lack of memory, see record R5
   * - R5
     - 13cd397
     - release 1.2: ``prx_eco_m1``, the ECO stage on ``prx_eco``, to sign-off
     - +0.599
     - 0
     - +0.069
     - n/a
     - 0
     - 679,639
     - SIGNOFF OPEN for ``prx_eco_m1``, 29 checks passed, frozen open on li1 ('tool:' row), no cell added, removed, resized or moved, 33 nets rerouted, see record R5
   * - D1
     - before e112e71
     - release 1.3: ``prx_compact`` to GDS with the tree builder's tree, and its east form
     - +0.211 (layout tool)
     - 0
     - +0.101 (layout tool)
     - 1
     - 0
     - n/a
     - core_clk insertion 3.832 ns at ss, over 3.5 ns; decap 3,051 of 3,300 pF; rows inside the column's halo; spares 0.68%, see record D1
   * - D2
     - before e112e71
     - release 1.3: ``prx_compact`` to GDS with the clock trunk
     - +0.208 (layout tool)
     - 0
     - +0.132 (layout tool)
     - 1
     - 0
     - n/a
     - insertion 2.968 ns, skew 0.383 ns; the floorplan check fails on seven spare regions (tiles read as integers), see record D2
   * - D3
     - e112e71
     - release 1.3: both compact forms to sign-off
     - +0.384
     - 0
     - +0.069
     - 2
     - 0
     - 689,230
     - SIGNOFF FAIL on electrical alone (127 read data pins up to 98.6 fF, 56 pins up to 1.093 ns) besides the figures file's record; east form 382 of 63,399 cells changed, see record D3
   * - D4
     - before ef89349
     - release 1.3: ``prx_compact`` with open buffer strips, to placement (two tries)
     - -11.271 and -13.145
     - n/a
     - +0.082 and +0.144
     - n/a
     - not run
     - n/a
     - reset recovery through a chain of repair buffers; ingest registers in the port 0 strip, 538 um from a spare group, see record D4
   * - D5
     - before ef89349
     - release 1.3: ``prx_compact`` with soft-blocked strips, to parasitics, slack, electrical and clocks of sign-off
     - +0.467
     - 0
     - +0.057
     - 1
     - 0 (router)
     - n/a
     - electrical 4 pins over, worst 0.5468 ns; a side try with the sample port buffers moved failed hold and electrical, see record D5
   * - D6
     - ef89349
     - release 1.3: ``prx_compact`` with the 30% repair margin, to parasitics, slack, electrical and clocks of sign-off
     - +0.442
     - 0
     - +0.089
     - 1
     - 0 (router)
     - n/a
     - the four checks pass (at 15%, 6 pins over, worst 0.5252 ns), see record D6
   * - R6
     - fcc7e90
     - release 1.3: ``make signoff`` on a clean clone, all six levels; ``prx``, ``prx_eco``, ``prx_m1`` and ``prx_eco_m1``
     - +0.598, +0.599
     - 0
     - +0.068, +0.069
     - 0
     - 0
     - 677,315 and 679,639
     - as in R5: SIGNOFF PASS for ``prx`` and ``prx_eco``, SIGNOFF OPEN for both metal revisions on the li1 'tool:' row alone, see record R6
   * - R6
     - fcc7e90
     - release 1.3: ``prx_compact`` to sign-off
     - +0.442
     - 0
     - +0.089
     - 0
     - 0
     - 694,676
     - SIGNOFF PASS (29 checks); its views failed the views check's LEF item on seven grid points 0.46 um inside the keep-out, see record R6
   * - R6
     - fcc7e90
     - release 1.3: ``prx_compact_east`` to sign-off
     - -0.686
     - -2.796 (and -0.183 at the output ``m_axis_tuser[4]``)
     - +0.089
     - n/a
     - 0
     - n/a
     - SIGNOFF FAIL on slack and electrical (15 pins, worst 1.031 ns): the change's repair put 44 grown cells up to 1,537 um from their places, see records R6 and D7
   * - D7
     - before 9cf6ea4
     - release 1.3: the east form's change on R6's compact, five tries, to parasitics, slack, electrical, frozen and clocks of sign-off
     - +0.247
     - 0
     - +0.089
     - n/a
     - 0 (router)
     - n/a
     - cells that the repair put more than 30 um away go back with 208 decaps removed round them, the repair runs again, then a design repair with margins; 726 of 63,953 cells changed, see record D7
   * - R7
     - 9cf6ea4
     - release 1.3: ``make signoff`` on a clean clone, all six levels; ``prx``, ``prx_eco``, ``prx_m1`` and ``prx_eco_m1``
     - +0.598, +0.599
     - 0
     - +0.068, +0.069
     - 0
     - 0
     - 677,315 and 679,639
     - R6's layouts: SIGNOFF PASS for ``prx`` and ``prx_eco``, SIGNOFF OPEN for both metal revisions on the li1 'tool:' row alone, see record R7
   * - R7
     - 9cf6ea4
     - release 1.3: ``prx_compact`` to sign-off
     - +0.442
     - 0
     - +0.089
     - 0
     - 0
     - 694,676
     - SIGNOFF PASS (29 checks), R6's layout; its views pass the views check, see record R7
   * - R7
     - 9cf6ea4
     - release 1.3: ``prx_compact_east`` to sign-off
     - +0.247
     - 0
     - +0.089
     - n/a
     - 0
     - 697,356
     - SIGNOFF PASS (30 checks); 726 of 63,953 cells changed (1.14%), 208 decaps among them, sign-off share 0.0090, see record R7
   * - F1
     - before 6ca5983
     - release 1.4: release 1.2's RTL at 10.0 ns through synthesis, placement and the base's tree stage on the base's floorplan, in a scratch folder
     - +0.239 placed, +0.28 after the tree stage
     - 0
     - n/a
     - not read
     - not run
     - n/a
     - every class of the plan met; the east form's TREADY paths, judged at this placement, 65 of 68 failing by up to 0.83 ns; insertion 3.947 ns on the base's tree, see record F1
   * - F2
     - before 97e944a
     - release 1.4: nine tries at the payload paths, the last three in the build folder to sign-off's parasitics, slack, electrical and clocks (and frozen on the east form)
     - +0.101, +0.103
     - 0
     - +0.107, +0.106
     - n/a
     - 0 (router)
     - n/a
     - the inverting multiplexer on TREADY, the payload region, the base's pins, the compact's trunk with a second setup repair, the east form's design repair with margins; decaps derived again, see record F2
   * - F3
     - 97e944a
     - release 1.4: ``prx_fast`` and ``prx_fast_east`` from the build folder to full sign-off, without ``--record``
     - +0.101, +0.103
     - 0
     - +0.107, +0.106
     - n/a
     - 0
     - 711,160 and 709,744
     - every check passes but the record check, which finds no row of either new level; 158.4 mW at tt, see record F3
   * - R8
     - 9aa1358
     - release 1.4: ``make signoff`` on a clean clone, all eight levels; the six released levels
     - +0.598, +0.599, +0.442, +0.247
     - 0
     - +0.068, +0.069, +0.089, +0.089
     - 0
     - 0
     - as R7
     - R7's layouts (their final DEFs match): SIGNOFF PASS for ``prx``, ``prx_eco``, ``prx_compact`` and ``prx_compact_east``, SIGNOFF OPEN for both metal revisions on the li1 'tool:' row alone, see record R8
   * - R8
     - 9aa1358
     - release 1.4: ``prx_fast`` to sign-off
     - +0.101
     - 0
     - +0.107
     - 0
     - 0
     - 711,160
     - SIGNOFF PASS (29 checks), record F3's layout; 158.4 mW at tt, insertion 3.159 ns, skew 0.500 ns, see record R8
   * - R8
     - 9aa1358
     - release 1.4: ``prx_fast_east`` to sign-off, its run ended by the kernel for lack of memory and made again alone on R8's build
     - +0.103
     - 0
     - +0.106
     - n/a
     - 0
     - 709,744
     - SIGNOFF PASS (30 checks) in its second run; changed-cell share 0.0105, see record R8
   * - F4
     - 91e7c48
     - release 1.5: run R8's grade database, the first tree before repair, read for the outlier
     - -10.35 first tree
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - the trunk's 147 copies of the estimator's gate on one or3_1-driven enable net of 1.4 pF and 19 ns of slew; the tree stage's design repair mends it, see record F4
   * - F5
     - before 127ee4f
     - release 1.5: the macro clock gates, in the build folder, to full sign-off without ``--record``
     - +0.334
     - 0
     - +0.084
     - n/a
     - 0
     - n/a
     - 119.1 mW on the first gated layout; gates 200 to 525 um from their pins, then 4 to 7.5 um; electrical failed on 37 pins of slew, see record F5
   * - F6
     - 127ee4f
     - release 1.5: trunk cell clones and a second design repair, in the build folder, sign-off's electrical, timing and power items
     - +0.329
     - 0
     - +0.107
     - n/a
     - not run
     - n/a
     - electrical passes; macro gate and TREADY cone checks pass on both forms; the full sign-off's result was lost with the build folder, see record F6
   * - T1
     - a7b3660
     - release 1.5: ``make signoff`` on a clean clone with the two-at-a-time schedule, beside development runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - memory readings up to 45.3 GB, mixed with development sign-off runs beside it; its log was lost with the cache folder before it was read, so it decided nothing about the schedule beyond that reading
   * - R9
     - 91e7c48
     - release 1.5: ``make signoff`` on a clean clone, all eight levels, two sign-off runs at a time, alone on the machine
     - +0.329, +0.238
     - 0
     - +0.107, +0.107
     - 0
     - 0
     - 716,097 and 714,957
     - SIGNOFF PASS for the six released levels, the metal revisions open on the li1 'tool:' row alone; grade 118.12 and 118.11 mW; 271 minutes, at most 38.9 GB, see record R9
   * - F7
     - 511213a with the compact's make file changed
     - release 1.5's grade: sign-off's power item alone, and its simulation again with a monitor on ``u_llr_par``'s ``clk1`` and ``csb1``
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - 118.12 mW as R9; ``clk1`` rises at all 196,608 accessed edges, the 196,607 of R9's table is the script's reading of six-digit densities, see record F7
   * - G1
     - 511213a
     - release 1.6: the first gated compact in both forms, in the build folder, sign-off's whole run on each without recording; release 1.3's compact laid out again beside it
     - +0.250, +0.250
     - 0
     - +0.087, +0.087
     - n/a
     - 0
     - 694,580 and 697,070
     - 104.92 and 104.94 mW (release 1.3 laid out again: 138.24 mW); every check passed but the record comparison; decaps 3.0 nF of 3.04 nF that the rows hold, see record G1
   * - T2a
     - 246e85a
     - release 1.6: ``make signoff`` on a clean clone with every layout first and sign-off runs two at a time as a pool
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped after 12 minutes: the job record refused the jobs of the rule templates (metal revision ECO stages, sign-off runs, views), whose names were expanded empty; fixed in bb09816, see record C1
   * - T2
     - bb09816
     - release 1.6: ``make signoff`` on a clean clone with the job record, every layout first and sign-off runs two at a time as a pool
     - +0.250, +0.250
     - 0
     - +0.087, +0.087
     - 0
     - 0
     - n/a
     - 116 minutes, at most 36.3 GB; six levels SIGNOFF PASS (compact 104.92 and 104.94 mW); both metal revisions failed on the missing metal revision 1 netlist; each job's time and memory, see record T2
   * - R10
     - 8eab161
     - release 1.6: ``make signoff`` on a clean clone, all eight levels, every layout first and two sign-off runs at a time as a pool, alone on the machine
     - +0.250, +0.250
     - 0
     - +0.087, +0.087
     - 0
     - 0
     - 694,582 and 697,075
     - SIGNOFF PASS for the six released levels, the metal revisions open on the li1 'tool:' row alone; compact 104.92 and 104.94 mW; 117 minutes, at most 37.0 GB, see record R10
   * - N1
     - 87da12a to 2d20ec8
     - release 1.7: the reset mend and the macros' setup uncertainty; sign-off runs of both east forms and a run of the constraint item alone, in the main build folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossing bench fails 56 checks on the old RTL and passes on the new; east forms repaired with pin swaps and last-gasp sizing and a routed repair; see record N1
   * - R11
     - d1c0c92
     - release 1.7: ``make signoff`` on a clean clone, all eight levels
     - +0.4545 (base)
     - 0
     - +0.0383 (base)
     - 0
     - 0
     - 675,359 (base)
     - 72 minutes, exit 2; five levels SIGNOFF PASS; prx_compact failed electrical on one routed net, both metal revisions on the metal ECO's wires; the compact's gate check failed on three clk1 gates; see record R11
   * - R12
     - 2d20ec8
     - release 1.7: ``make signoff`` on a clean clone, all eight levels, the metal revisions laid out in full
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped after 30 minutes: both metal revisions failed electrical on five pins at 0.539 ns that the layout's extraction read under 0.5 ns; the routed repair now judges slew at 0.425 ns, see record N1
   * - R13
     - 3e82820
     - release 1.7: ``make signoff`` on a clean clone, all eight levels
     - +0.4545 (base)
     - 0
     - +0.0383 (base)
     - 0
     - 0
     - 675,359 (base)
     - 91 minutes, exit 2, at most 43.3 GB; six levels SIGNOFF PASS; both metal revisions failed electrical on five scan-enable pins at 0.539 ns; the compact's gate check failed on three clk1 gates; see record R13
   * - N2
     - 1e6fccd to c17b6b4
     - release 1.8: routed repair with the case analyses off, the compact's macro gates held, the east stages without rebuilt logic, the metal revisions' pins; dev layouts on R13's and R14's builds, sign-off items alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - prx_m1 electrical passes; the compact's gate check passes on both forms; the pre-tree hold of the gates stopped at 9,986 router violations; see record N2
   * - R14
     - 338d829
     - release 1.8: ``make signoff`` on a clean clone, all eight levels
     - +0.4610 (base)
     - 0
     - +0.0383 (base)
     - 0
     - 0
     - 676,046 (base)
     - 82 minutes, exit 2, at most 36 GB; seven levels SIGNOFF PASS, both metal revisions among them; prx_compact_east failed frozen on a rebuilt cone; the metal revisions' pins differed from their pin forms'; see record R14
   * - R15
     - f44f8c7
     - release 1.8: ``make signoff`` on a clean clone, all eight levels
     - +0.4610 (base)
     - 0
     - +0.0383 (base)
     - 0
     - 0
     - 676,047 (base)
     - 73 minutes, exit 2, at most 34 GB; all eight levels SIGNOFF PASS; the metal revisions' clock checks failed at 3.843 ns with prx's pins, taken back in 0f82737; see record R15
   * - R16
     - 0f82737
     - release 1.8: both metal revisions laid out and signed off again on a clean clone, their own pins placed
     - +0.3282 (prx_m1)
     - 0
     - +0.0731 (prx_m1)
     - 0
     - 0
     - n/a
     - 64 minutes in all with 40 waiting for R15; prx_m1 SIGNOFF PASS; prx_eco_m1 SIGNOFF FAIL on setup by 10 ps (m_axis_tready to u_payload.m_axis_tdata[0]), open; see record R16
   * - R17
     - c863dc8
     - release 1.8: ``make signoff`` on a clean clone, all eight levels, with the setup repair on routed wires
     - +0.4610 (base)
     - 0
     - +0.0383 (base)
     - 0
     - 0
     - 676,047 (base)
     - 131 minutes, exit 0, at most 37.5 GB; all eight levels SIGNOFF PASS; prx_eco_m1 setup +0.0381 ns after the routed setup repair (2 buffers added, 21 cells sized); the seven other levels unchanged from R15 and R16; see record R17
   * - M5
     - b9bed6f
     - the estimator reset bench and the lost reset of ``residual_valid4``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the bench fails on the fault (6 of 21 replays, 7 errors) and passes on the RTL; mutant draw unchanged at 26 of 30 and 18 of 20; see record M5
   * - R18
     - de021a6
     - release 1.9: ``make signoff`` on a clean clone, all eight levels, with the macro pins' setup uncertainty and the estimator reset bench
     - +0.4610 (base)
     - 0
     - +0.0383 (base)
     - 0
     - 0
     - 676,047 (base)
     - 231 minutes, exit 0, at most 37 GB; all eight levels SIGNOFF PASS; every sign-off figure equal to R17's; ``prx``'s fault entry passes; see record R18
