==========================
Powellite-RX release notes
==========================

The release notes of the Powellite-RX hard block give, for each release and
newest first, what the release changes, the run that signed it off and that
run's figures against the targets.

Release 1.9
===========

Release 1.9 mends the constraints of the SRAM macros' clock pins and adds the
test of core resets while the estimator works. RTL, function, ports,
budgets, clocks, floorplans, layouts' scripts and IDs are release 1.8's.

* **Both sides of the pins' uncertainty.** Every SDC of every level gave the
  macros' clock pins a hold uncertainty alone, where the kit's rule asks an
  uncertainty on pins to give both sides. The pins now also carry a setup
  uncertainty at the largest clock setup uncertainty of the SDC (0.6 ns in
  the functional modes, 1.2 ns in shift), since a pin's uncertainty stands for
  every clock at the pin. The line from ``core_clk`` to ``core_clk`` still
  sets the setup checks into the macros, which keep 0.375 ns (0.30 ns in the
  speed grade's functional mode). Synthesis gives a byte-identical netlist,
  and the open timer reports the same uncertainties on a macro's address pin
  with either SDC. ``make sram-derate-check`` now stops on one side given
  alone, on a pin setup uncertainty below a clock's and on a form it does not
  read, and fails on release 1.8's SDCs.
* **Core resets in the estimator's work.** A lost reset of one of the
  estimator's residual valid flags passed every test, since no run reset the
  core while the flag was set. The new bench (``make estimator-reset``, in CI
  and ``make signoff``) resets the core 21 times while the estimator takes a
  burst, each time followed by a burst whose decisions follow the pooled
  noise variance; it fails on that fault, which stands as ``prx``'s fault
  entry in sign-off, and sign-off also takes it as an extra bench for
  coverage and mutants (record M5).

Run R18 is ``make signoff`` on a clean clone of commit de021a6: 231
minutes, exit 0, at most 37 GB of the machine's 47 GB in use (record R18).
The eight levels end:

.. code-block:: text

    SIGNOFF PASS prx: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_m1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.9 is signed off in full: all eight levels end ``SIGNOFF PASS``,
and every project check passed on all eight. Sign-off's constraint item
passed 21 of 21 on every level, ``prx``'s new fault entry passed, and the
figures that sign-off records equal run R17's in every row of
``runs/signoff.csv``, as does the project's clock check, so release 1.8's
table of figures below stands for release 1.9 too.

Release 1.8
===========

Release 1.8 mends two checks that release 1.7's layouts broke, lays out all
eight levels again and signs them off in one run. Function, RTL, constraints,
ports, budgets, clocks, floorplans and IDs are release 1.7's.

* **Slew on every net.** The layout's timer gives no slew to the nets that
  case analysis holds constant, the scan-enable and test-mode trees, while
  sign-off judges every net; both metal revisions had routed five scan-enable
  pins to 0.539 ns. Every route stage and east stage now judges and repairs
  slew on its extracted wires with the constraints' case analyses taken off,
  and the base's tree stage repairs the test inputs' buffer trees once more
  with 30% in hand. A net over is mended by sizing up its buffer or inverter;
  only the nets of other drivers are buffered. The pending row of the miss is
  gone.
* **Compact macro clock gates.** The compact's tree stage ends by holding
  each SRAM macro's clock gate at the free row place nearest its pin, and the
  last legalization moves the other cells out of its way, so every gate
  stands within its bound of ``make compact-macro-gates`` on both forms.
* **East stages keep the logic.** Their timing repairs rebuild no cone of
  logic, which sign-off's frozen item forbids.
* **Setup on routed wires.** Every route stage and east stage ends by timing
  its extracted routed wires and, where an endpoint lies under 0.1 ns,
  repairing those paths as an ECO on the routed layout that keeps the logic
  and the clock tree, moves only the cells that it changes and routes their
  nets again (``flow/routed_timing.tcl``). On ``prx_eco_m1`` it added 2
  buffers and sized 21 cells on the TREADY paths, and took sign-off's setup
  from -0.010 to +0.038 ns; on the seven other levels no endpoint lay under
  the margin, and it changed nothing.
* **Metal revisions' pins.** Laid out in full since release 1.7, both metal
  revisions place their own pins within their pin forms' edges, so the
  positions differ from ``prx``'s and ``prx_eco``'s (171 and 120 of 187 pins in
  run R17). Taking ``prx``'s placed pins made ``prx_m1``'s ``core_clk``
  tree 3.843 ns at the latest against the 3.5 ns target in run R15, so that
  was taken back.
* **Hand-off figures.** The integration notes give every level's figures of
  run R17 in one generated table (``make handoff-figures``), and the payload
  pin and spare group tables from the same run.

Run R17 is ``make signoff`` on a clean clone of commit c863dc8: 131
minutes, exit 0, at most 37.5 GB of the machine's 47 GB in use (record R17).
The eight levels end:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_m1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.8 is signed off in full: all eight levels end ``SIGNOFF PASS``.
Both metal revisions pass the electrical item, the compact's gate check
passes on both compact forms (every gate 4.4 to 397.3 um from its pin, within
its bound), and ``prx_eco_m1`` meets setup by 38 ps at ss after the setup
repair on its routed wires. Every project check passed on all eight levels.
The seven levels that the repair left alone have the sign-off figures of
runs R15 and R16 in every column. Records R15 and R16 give the earlier runs
of this release.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW, estimate)
     - Setup; hold (ns)
     - Clock insertion latest; skew at ss (ns, own check)
     - IR drop, VDD; VSS
     - Cells changed by the east form (sign-off's share)
   * - ``prx``
     - 131.59
     - +0.461; +0.038
     - 3.477; 0.397
     - 0.081%; 0.085%
     - n/a
   * - ``prx_eco``
     - 131.60
     - +0.461; +0.038
     - 3.477; 0.397
     - 0.081%; 0.085%
     - 0.0072
   * - ``prx_m1``
     - 132.67
     - +0.328; +0.073
     - 3.298; 0.466
     - 0.081%; 0.085%
     - n/a
   * - ``prx_eco_m1``
     - 132.68
     - +0.038; +0.073
     - 3.298; 0.466
     - 0.081%; 0.085%
     - 0.0089
   * - ``prx_compact``
     - 105.14
     - +0.366; +0.089
     - 2.996; 0.432
     - 0.062%; 0.059%
     - n/a
   * - ``prx_compact_east``
     - 105.16
     - +0.363; +0.089
     - 3.001; 0.433
     - 0.062%; 0.059%
     - 0.0086
   * - ``prx_fast``
     - 116.44
     - +0.343; +0.080
     - 2.906; 0.408
     - 0.066%; 0.062%
     - n/a
   * - ``prx_fast_east``
     - 116.42
     - +0.236; +0.080
     - 2.906; 0.408
     - 0.066%; 0.062%
     - 0.0105

All figures are from run R17: sign-off's reports and the project's clock
check. Power, IR drop and the SRAM paths rest on the macros' typical-only
views and are estimates. The base's latest clock insertion is 23 ps inside its
3.5 ns target.

Release 1.7
===========

Release 1.7 lays out all eight levels again with two mends that change every
level's RTL and constraints. Function, ports, registers, budgets, clocks,
floorplans and IDs are those of each level's release. Release 1.6 stays
buildable from commit 6c7ed8d.

* **Reset indicators.** Each domain's indicator of the other domain's reset
  is cleared asynchronously by the other reset port, and it formed
  ``holdoff`` directly, so one edge could be split between the flops behind
  it: the counters between their cleared and counted values, the snapshot
  copies, the read data and the COMMAND refusal. Each indicator now passes a
  two-flop synchronizer of the receiving clock. With the indicator up to
  three edges late, the command crosses as a four-phase request whose fall
  is never a command, the status request passes two more ``pclk`` flops, the
  snapshot registers have no reset, and a derivation of L(K) lasts at least
  four cycles. The interface manual and the control specification describe
  the behaviour; software sees COMMAND_BUSY for the whole handshake and the
  latencies that the interface manual now states. The bench of the
  reset-domain crossings (``make unit-benches``) mixes the flops of the two
  possible outcomes of an edge bit by bit; it fails 56 checks on the RTL of
  release 1.6 and passes on the mended RTL (record N1).
* **SRAM setup uncertainty.** The hold margin on the macros' clock pins took
  the clock's setup uncertainty off every setup check at those pins in
  sign-off's timer. Every SDC now gives ``core_clk``'s setup uncertainty
  again from ``core_clk`` to ``core_clk``, which the timer takes ahead of a
  pin's; synthesis keeps its own margin on it. The SRAM derate check
  requires the line.
* **Layout.** The east forms repair the TREADY tree with pin swaps and
  last-gasp sizing at a 0.15 ns margin where their rows allow, and every
  route stage and east stage judges slew and capacitance on its extracted
  routed wires at 85% of the limit and repairs any net over it
  (``flow/routed_repair.tcl``).
* **Metal revisions.** A metal-only change keeps its start's base layers,
  and the mends change every level's base layers. Both metal revisions are
  therefore laid out in full from metal revision 1's patched netlist, by the
  base's stages and the payload-east stage. Release 1.2's metal-only ECO
  stays in the tree (``eco/m1/metal.mk``), outside the build, and runs at
  commit 6c7ed8d. Its li1 'tool:' row has left ``signoff/pending``.

Run R13 is ``make signoff`` on a clean clone of commit 3e82820: 91
minutes, exit 2, at most 43.3 GB of the machine's 47 GB in use (record R13).
The eight runs end:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL prx_m1 (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL prx_eco_m1 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.7 is not signed off in full. Six levels end ``SIGNOFF PASS``. The
metal revisions fail the electrical item on five pins over the 0.5 ns slew
limit (worst 0.539 ns on a scan-enable net that the routed repair never
judges, since the functional mode holds ``scan_en`` at 0), which now stands
in ``signoff/pending`` as a miss. The compact's gate check fails on both
compact forms, whose ``clk1`` gates of ``u_sb0``, ``u_sb1`` and ``u_sb3``
stand 40.6, 38.4 and 36.4 um from their pins against bounds of 33, 32 and
32 um (record R11 gives the two tries to hold them). Every other project
check passed on all eight levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW, estimate)
     - Setup; hold (ns)
     - Clock insertion latest; skew at ss (ns, own check)
     - IR drop
     - Cells changed by the east form
   * - ``prx``
     - 131.60
     - +0.455; +0.038
     - 3.494; 0.416
     - 0.085%
     - n/a
   * - ``prx_eco``
     - 131.61
     - +0.400; +0.038
     - 3.495; 0.417
     - 0.085%
     - 0.0072
   * - ``prx_m1``
     - 132.66
     - +0.290; +0.072
     - 3.307; 0.475
     - 0.085%
     - n/a
   * - ``prx_eco_m1``
     - 132.67
     - +0.289; +0.072
     - 3.307; 0.475
     - 0.085%
     - 0.0075
   * - ``prx_compact``
     - 105.15
     - +0.347; +0.089
     - 2.993; 0.426
     - 0.062%
     - n/a
   * - ``prx_compact_east``
     - 105.17
     - +0.188; +0.089
     - 2.999; 0.427
     - 0.062%
     - 0.0096
   * - ``prx_fast``
     - 116.44
     - +0.343; +0.080
     - 2.906; 0.408
     - 0.066%
     - n/a
   * - ``prx_fast_east``
     - 116.41
     - +0.185; +0.080
     - 2.906; 0.408
     - 0.066%
     - 0.0102

All figures are from run R13: sign-off's reports and the project's clock
check. Setup now counts the clock's setup uncertainty at the macros' clock
pins. The worst macro input setup at ss is +3.58 ns on the base, +2.40 ns on
the compact's east form and +1.45 ns on the grade, by sign-off's timing
tables in run R11, whose layouts of those levels R13 rebuilt unchanged except
the compact's. The base's latest clock insertion is 6 ps inside its 3.5 ns
target. Power, IR drop and the SRAM paths rest on the macros' typical-only
views and are estimates.

.. image:: images/prx_compact_layout.png
   :alt: Routed compact layout

.. image:: images/prx_fast_layout.png
   :alt: Routed speed grade layout

The pictures are the routed ``prx_compact`` and ``prx_fast`` of run R13
(``make compact-readme-picture``, ``make fast-readme-picture``), each 640
pixels across: the four sample-buffer macros up the west edge with the read
channels between them, the segment memory at the north beside them, the
decoder group's four macros in the south-east, the logic in the band between
and in the cross, and the keep-out in the north-east corner.

Release 1.6
===========

Release 1.6 changes ``prx_compact`` and ``prx_compact_east`` in place so that
the compact derivative, meant for the chip's next spin, draws no more than
the base, for which that spin's supply and thermal plan are sized:
``power_mw`` at most 132.0 at tt over the workload, as sign-off counts it, on
both forms, with every limit of release 1.3 still met and the die held in a
window of 5,104,000 to 5,104,100 um2 (release 1.3's outline). Die, outline,
keep-out, macros, pins, the east band, port budgets, clock, scan chains, the
east form's method, function (release 1.2's) and ID (0x5052_0011) are release
1.3's, which stays buildable from commit 9cf6ea4. The specification's section
Compact derivative power gives the design and its reasons.

What brought the power down (records G1 and T2):

* Where it went (release 1.3's compact laid out again by the same stages,
  138.24 mW as in R9): the macros' own views 38.7 mW, the fixed 6 mW per
  macro 54.0 mW, the clock tree 20.1 mW, registers 16.9 mW, logic 8.5 mW.
* Release 1.5's SRAM gate patch, unchanged, on the compact's own RTL copy
  (metal revision 1's with the patch) and synthesis folder, so that the
  metal revisions keep their ungated reference and the grade's copy is
  patched once. The compact's netlist setting, sign-off configurations and
  design descriptions name the new copy, and CI synthesizes it in place of
  metal revision 1's.
* The outline is held at release 1.3's 698 rows of 5,791 sites by a setting
  that only the compact passes to its floorplan script
  (``COMPACT_OUTLINE``); the gated netlist, 534,581 um2 of cells, would also
  solve to 698 rows.
* The gates stand where the floorplan's rows allow: 4 to 9 um from the pins
  that have rows beside them, 24 to 29 um for the sample buffers' ``clk1``
  pins on the read strips, 68 to 70 um for the ``clk0`` pins of ``u_sb1`` and
  ``u_sb2`` on the west channel's strip and 398 um for those of ``u_sb0`` and
  ``u_sb3`` on the column's strips. The gate check takes each pin's bound from
  the specification's table (``make compact-macro-gates``, in both compact
  checks).
* Decaps derived again: the gated compact's rows hold 3.04 nF at insertion,
  as release 1.3's did, so the target stays 3.0 nF.
* No other part was changed: the gates alone left 27 mW of margin.

Run R10 is ``make signoff`` on a clean clone of commit 8eab161, alone on the
machine, with every layout first and the sign-off runs two at a time, longest
first: 117 minutes, exit 0, at most 37.0 GB of the machine's
47 GB in use (record R10, with each job's time and memory against run T2).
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

Release 1.6 is signed off: both compact forms end ``SIGNOFF PASS`` within
132.0 mW and the die window, as do ``prx``, ``prx_eco``, ``prx_fast`` and
``prx_fast_east``; ``prx_m1`` and ``prx_eco_m1`` end ``SIGNOFF OPEN`` only
on the li1 'tool:' row of ``signoff/pending``, as in R9. Every one of the
project's own checks passed on all eight levels, the compact's gate check and
four-state run added, and ``make views`` built and read back both compact
forms' views. The six other levels recorded R9's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``prx`` (base)
     - release 1.3 ``prx_compact`` (R9)
     - release 1.3 ``prx_compact_east`` (R9)
     - ``prx_compact`` (R10)
     - ``prx_compact_east`` (R10)
   * - Power at tt over the workload (estimate)
     - at most 132.0 mW
     - 131.97 mW
     - 138.24 mW
     - 138.26 mW
     - 104.92 mW
     - 104.94 mW
   * - of it: macros' own share; fixed 6 mW each
     -
     - 38.6; 54.0 mW
     - 38.7; 54.0 mW
     - n/a
     - 6.8; 54.0 mW
     - 6.8; 54.0 mW
   * - of it: clock tree; registers; logic
     -
     - 14.2; 16.9; 8.2 mW
     - 20.1; 16.9; 8.5 mW
     - n/a
     - 18.7; 16.9; 8.5 mW
     - 18.7; 16.9; 8.5 mW
   * - Setup; hold, every mode and corner (estimate)
     - met
     - +0.598; +0.068 ns
     - +0.442; +0.089 ns
     - +0.247; +0.089 ns
     - +0.250; +0.087 ns
     - +0.250; +0.087 ns
   * - Clock insertion latest; skew, core_clk at ss (own check)
     - 3.5 ns; 0.6 ns
     - 3.355; 0.395 ns
     - 3.139; 0.472 ns
     - 3.143; 0.470 ns
     - 2.956; 0.350 ns
     - 2.958; 0.340 ns
   * - Die
     - 5,104,000 to 5,104,100 um2
     - n/a
     - 5,104,048 um2
     - 5,104,048 um2
     - 5,104,048 um2
     - 5,104,048 um2
   * - Static IR drop (estimate)
     - 2.5% per rail
     - 0.085%
     - 0.083%
     - 0.083%
     - 0.062% (1.12 mV)
     - 0.062%
   * - Decaps; droop bound Q / C
     - derived again
     - 6.9 nF; 133 mV
     - 3.0 nF; 305 mV
     - 3.0 nF less 7.55 pF; 305 mV
     - 3.0 nF; 243 mV
     - 3.0 nF less 72 decaps (0.09%); 243 mV
   * - Standard cells changed by the east form
     - at most 3%
     - n/a
     - n/a
     - 0.0090
     - n/a
     - 0.0075

Figures of the base are from run R8 and those of release 1.3's compact from
run R9 (its power by part from the same stages laid out again, record G1);
those of release 1.6 from run R10: sign-off's reports,
``scripts/power_parts.py`` on R10's sign-off folders for power by part
(``runs/g_power_parts.inc`` gives each macro port's clocked and accessed
cycles), and the project's clock check. The droop bound is the
specification's Q / C at 80 MHz and 1.8 V. Release 1.3's droop bound took the
base's charge (0.916 nC); release 1.6's takes the compact's own at its power.
Power, IR drop and the SRAM paths rest on the macros' typical-only views and
are estimates. The class report (``runs/g_classes.inc``) gives the gate
enables +3.45 ns and the half-period reads +2.61 ns at sign-off on record
G1's layout, which R10 rebuilt; setup at sign-off is +0.250 ns against
release 1.3's +0.442 ns, bound by the estimator and equalizer class. The
router's antenna repair hangs one buf_1 with its output open on the 442 um
gated net of ``u_sb0``'s ``clk0``; the gate check lists and allows it.

Release 1.5
===========

Release 1.5 changes ``prx_fast`` and ``prx_fast_east`` in place so that the
grade draws no more than the base, whose place it takes in the chip's supply
and thermal plan: ``power_mw`` at most 132.0 at tt over the workload, as
sign-off counts it, on both forms, with every limit of release 1.4 still met.
Clock, die, floorplan, pins, payload region, port budgets, function (release
1.2's) and ID (0x5052_0011) are release 1.4's; release 1.4's grade stays
buildable from commit 9aa1358. The specification's section Speed grade power
gives the design and its reasons.

What brought the power down (records F4 to F6):

* Where it went (run R8): of 158.4 mW, the macros' own views 48.3 mW, since
  all 18 macro clock pins were clocked in every cycle while the ports are
  accessed in 17% of the port-cycles; the fixed 6 mW per macro 54.0 mW, the
  clock tree 24.8 mW, registers 21.0 mW, logic 10.3 mW.
* One patch to the grade's SRAM wrappers
  (``flow/fast/rtl/prx_sram_gates.patch``): each wrapper gates ``clk0`` by
  ``we0`` and ``clk1`` by ``en1``, each through its own clock-gate wrapper
  with ``test_mode`` as its test enable, which ``prx.sv`` now brings to the
  nine wrappers. The read capture stays on the ungated clock. Four assertions
  in each wrapper hold each gate open in every accessed cycle and in no other;
  ``make fast-gate-faults`` sees each fail on a bad copy.
* The clock trunk counts a macro at its clock pin, so each gate stands 4 to
  7.5 um from its pin (``make fast-macro-gates``, in both grade checks).
* Grade only: trunk nets above 0.38 pF get a clone of their trunk cell, and the tree stage's
  design repair runs again after its second setup repair (37 pins over 0.5 ns
  of slew at sign-off without them, record F5).
* Decaps derived again at 7.0 nF, what the rows hold at the new cell count.
* No other part was changed: the gates alone left 13.9 mW of margin.

Run R9 is ``make signoff`` on a clean clone of commit 91e7c48, alone on the
machine, with sign-off runs two at a time in four waves: 271 minutes, exit 0,
at most 38.9 of the machine's 47 GB in use (record R9). The eight runs end:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

**Release 1.5 is signed off**: both grade forms end ``SIGNOFF PASS`` within
132.0 mW, as do ``prx``, ``prx_eco``, ``prx_compact`` and
``prx_compact_east``; ``prx_m1`` and ``prx_eco_m1`` end ``SIGNOFF OPEN`` only
on the li1 'tool:' row of ``signoff/pending``, as in R8. Every one of the
project's own checks passed on all eight levels, the grade's macro gate check
added, and ``make views`` built and read back both grade forms' views. The six
other levels recorded R8's figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``prx`` (base, 12.5 ns)
     - release 1.4 grade (R8)
     - ``prx_fast`` (R9)
     - ``prx_fast_east`` (R9)
   * - Sign-off
     - SIGNOFF PASS
     - PASS (29 checks)
     - PASS (29; east 30)
     - PASS (29)
     - PASS (30)
   * - Power at tt over the workload (estimate)
     - at most 132.0 mW for the grade
     - 131.97 mW
     - 158.41 mW
     - 118.12 mW
     - 118.11 mW
   * - of it: macros' own share; fixed 6 mW each
     -
     - 38.6; 54.0 mW
     - 48.3; 54.0 mW
     - 8.5; 54.0 mW
     - 8.5; 54.0 mW
   * - of it: clock tree; registers; logic
     -
     - 14.2; 16.9; 8.2 mW
     - 24.8; 21.0; 10.3 mW
     - 24.1; 21.0; 10.5 mW
     - 24.1; 21.0; 10.5 mW
   * - Energy over the workload
     -
     - 506.7 uJ
     - 486.6 uJ
     - 362.9 uJ
     - 362.9 uJ
   * - Setup; hold, every mode and corner (estimate)
     - met
     - +0.598; +0.068 ns
     - +0.101; +0.107 ns
     - +0.329; +0.107 ns
     - +0.238; +0.107 ns
   * - Macro gate enables, worst setup (class report, sign-off's extraction)
     - met
     - n/a
     - n/a
     - +1.83 ns
     - +1.83 ns
   * - Clock insertion latest; skew, core_clk at ss (own check)
     - 3.5 ns; 0.6 ns
     - 3.355; 0.395 ns
     - 3.159; 0.500 ns
     - 2.970; 0.490 ns
     - 2.970; 0.483 ns
   * - Synthesized cells; placed cells (sign-off)
     - at most 76,000 synthesized
     - 44,489; 64,178
     - 47,092; 68,808
     - 47,647; 69,148
     - 47,647; 69,110
   * - Cell area (sign-off)
     -
     - 677,315 um2
     - 711,160 um2
     - 716,097 um2
     - 714,957 um2
   * - Static IR drop (estimate)
     - 2.5% per rail
     - 0.085%
     - 0.094%
     - 0.066% (1.19 mV)
     - 0.066% (1.19 mV)
   * - Decaps; droop bound Q / C
     - derived again
     - 6.9 nF; 133 mV
     - 7.3 nF; 121 mV
     - 7.0 nF; 94 mV
     - the grade's, none removed; 94 mV
   * - Standard cells changed by the east form
     - at most 3%
     - n/a
     - 0.0105
     - n/a
     - 0.0110

Figures of the base and release 1.4's grade are from run R8, those of release
1.5 from run R9: sign-off's reports, ``scripts/power_parts.py`` on R9's
sign-off folders for power by part and energy (``runs/f_power_parts.inc``,
with each macro port's clocked and accessed cycles), ``make fast-classes`` for
the class row (``runs/f_classes.inc``) and the project's clock check. The
droop bound is the specification's Q / C: 0.656 nC at 118.1 mW and 100 MHz
over 7.0 nF. Power, IR drop and the SRAM paths rest on the macros'
typical-only views and are estimates. The table of clocked and accessed
cycles matches for every macro port but ``u_llr_par``'s ``clk1``, 196,607
clocked against 196,608 accessed, which record F7 traced to the script's
reading of six-digit densities: the pin rises at all 196,608 accessed edges. The trunk clones' 0.38 pF threshold was
taken from R8's largest trunk net and not varied. The first tree's copies of
the estimator's gate still fail by about 10 ns before the tree stage's repair
(record F4), which mends them.

Release 1.4
===========

Release 1.4 adds a faster grade of the block: ``core_clk`` at 100 MHz (10.0
ns) at ss_100C_1v60, 1.60 V, 100 C with 5% OCV, hold also at ff_n40C_1v95, on
the base's die, macros, keep-out and pins, so that it takes the base's place
in the chip. Its function is release 1.2's and ID reads 0x5052_0011. Every
port budget stays in nanoseconds (5.0 / 6.25 ns samples, 5.0 / 6.8 ns payload
and ``m_axis_tready``, 9.0 ns APB), so the block keeps less of the period
inside. It ships in both pin forms: ``prx_fast``, payload north, with the
locked ``signoff/prx_fast.limits.toml``, and ``prx_fast_east``, made from
``prx_fast``'s routed database by the payload-east script, with the east
budgets and at most 3% of its standard cells changed. ``make fast`` and ``make
fast-east`` build them (``flow/fast/fast.mk``); the specification's section
Speed grade gives the design and its reasons.

What closed 10 ns:

* Synthesis at the 10 ns target, at the synthesis tool's high effort. The
  trial of release 1.2's RTL at 10 ns (record F1) met every path class of the
  plan at placement (recursions +0.44 ns, QPP loop +0.64 ns, multipliers and
  fit +0.26 ns, counters +0.52 ns, SRAM half-period reads +2.21 ns): at 12.5
  ns synthesis had traded that time for area. No recursion, loop or multiplier
  is restructured and no register is added.
* One patch, to the payload unit (``flow/fast/rtl/prx_payload.patch``): each
  of the 68 registers that ``m_axis_tready`` reaches takes its next value
  through one of the kit's inverting multiplexers with TREADY on its select,
  between two words formed from registers. The trial's TREADY paths took 2.75
  ns of logic against 2.9 ns inside on the east form (65 of 68 endpoints
  failing). ``make fast-equiv`` proves the patched unit equal to release
  1.2's, register by register, and ``scripts/tready_cone.tcl`` checks that
  only buffers, inverters and the 68 multiplexers lie between TREADY and its
  registers.
* The payload registers and the gates on the payload paths placed in a region
  below the keep-out where the east pins reach them and the north pins still
  do (record F2, four regions tried), the east band trimmed to its east end,
  and every pin where the base's placed layout has it.
* The compact derivative's clock trunk, since the base's tree stage gave 3.947
  ns of insertion on the trial, with the setup repair run again after the tree
  stage's design repair; the east form's change repairs its design with
  margins after its timing repair.
* Decaps derived again: 7.3 nF outside the base's east band, whose rows the
  east form's repeaters need (9.0 nF over them cost the east form 0.368 ns).

Release 1.4's picture of the routed ``prx_fast`` (run R8, ``make
fast-readme-picture`` at commit 9aa1358) is replaced by release 1.5's above,
which looks the same at this scale, on the base's outline and macros: the
logic of the decoder group spreads into the rows that the base kept in its
east band, and the payload region is the small grey box below the keep-out,
near the east form's pins.

Run R8 is ``make signoff`` on a clean clone of commit 9aa1358, three jobs at a
time, which built and checked all eight levels in 93 minutes and ended with
exit 2: the kernel ended the sign-off run of ``prx_fast_east`` for lack of
memory while three sign-off runs used 46 of the machine's 47 GB. That run was
made again alone on R8's build with the Makefile's command line, and the
Makefile now runs sign-off runs two at a time (record R8). The eight runs end:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

**Release 1.4 was signed off** (commit 9aa1358, run R8): both grade forms end
``SIGNOFF PASS`` (``prx_fast_east`` in its second run, alone on R8's build,
after the first was ended by the kernel), as do ``prx``, ``prx_eco``,
``prx_compact`` and ``prx_compact_east``, and ``prx_m1`` and ``prx_eco_m1``
end ``SIGNOFF OPEN`` only on the frozen table's li1 item, the 'tool:' row of
``signoff/pending`` (retried with this run; unchanged, 24 L1M1_PR vias). Every
one of the project's own checks passed on all eight levels, the grade's added:
its pins against the base's, its TREADY cone on both forms, its payload unit's
equality to release 1.2's, the floorplan, scan and spare check with
utilization reported, the clock checks, the four-state reset on its RTL, scan
shift through all eight chains and the views check of both forms. The six
released levels' final DEFs equal R7's, and their figures are R7's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``prx`` (base, 12.5 ns)
     - ``prx_fast``
     - ``prx_fast_east``
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30; second run)
   * - core_clk period, setup uncertainty
     - 10.0 ns, 0.30 ns for the grade
     - 12.5 ns, 0.375 ns
     - 10.0 ns, 0.30 ns
     - 10.0 ns, 0.30 ns
   * - Port budgets, samples / payload and TREADY / APB
     - in ns, as the requirements
     - 5.0 / 5.0 / 9.0 ns
     - 5.0 / 5.0 / 9.0 ns
     - 6.25 / 6.8 / 9.0 ns
   * - Setup, every mode and corner, extracted (estimate)
     - met
     - +0.598 ns
     - +0.101 ns
     - +0.103 ns
   * - Hold, every mode and corner, extracted (estimate)
     - met
     - +0.068 ns
     - +0.107 ns
     - +0.106 ns
   * - Worst slack by path class, sign-off's extraction (class report)
     - met
     - recursions +0.90, QPP loop +0.67, multipliers and fit +0.60, counters +0.67, SRAM reads +2.85, samples +5.21, TREADY +2.28, payload outputs +4.53 ns
     - recursions +0.31, QPP loop +0.25, multipliers and fit +0.10, counters +0.34, SRAM reads +2.52, samples +2.10, TREADY +0.52, payload outputs +0.59 ns
     - recursions +0.31, QPP loop +0.25, multipliers and fit +0.10, counters +0.34, SRAM reads +2.53, samples +0.85, TREADY +0.15, payload outputs +0.01 ns
   * - Clock insertion, core_clk at ss (own check)
     - 3.5 ns
     - 3.355 ns latest, 3.154 ns mean
     - 3.159 ns latest, 2.947 ns mean
     - 3.159 ns latest, 2.945 ns mean
   * - Clock skew, core_clk at ss (own check)
     - 0.6 ns
     - 0.395 ns
     - 0.500 ns
     - 0.501 ns
   * - Synthesized cells; placed cells (sign-off's counts)
     - at most 76,000 synthesized
     - 44,489; 64,178
     - 47,092; 68,808
     - 47,092; 68,731
   * - Cell area (sign-off)
     -
     - 677,315 um2
     - 711,160 um2
     - 709,744 um2
   * - Utilization: floorplan check; routed, filler left out; macros and logic alone
     - reported
     - 46.03%; 79.58%; 47.22%
     - 46.15%; 81.86%; 47.73%
     - the grade's placement; 81.84%; 47.71%
   * - Power at tt over the workload (estimate)
     -
     - 132.0 mW at 80 MHz, 14.2 mW in the clock tree
     - 158.4 mW at 100 MHz, 24.8 mW in the clock tree
     - 158.4 mW
   * - Static IR drop (estimate)
     - 2.5% per rail
     - 0.085% (1.52 mV)
     - 0.094% (1.68 mV)
     - 0.094% (1.68 mV)
   * - Decap cells; droop bound Q / C
     - derived again
     - 6.9 nF; 133 mV
     - 7.3 nF, 184,744 cells; 121 mV
     - the grade's, none removed
   * - Spare cells
     - release 1.1's rules
     - 46 groups, 644 cells
     - 51 groups, 714 cells
     - the grade's, none used
   * - Standard cells changed by the east form
     - at most 3%
     - n/a
     - n/a
     - sign-off share 0.0105
   * - Scan chains
     - 7 on core_clk balanced, 1 on pclk
     - 1,403 to 1,404 flops, and 156; shift passes
     - 1,404 to 1,405 flops, and 156; shift passes
     - the same; shift passes
   * - Burst latency, last symbol to last beat
     - 72,000 cycles
     - 64,213 cycles (0.80 ms)
     - 64,213 cycles (0.64 ms)
     - 64,213 cycles
   * - Line and branch coverage; mutants caught
     -
     - 98.3%, 96.9%; 26 of 30
     - 98.4%, 97.0%; 26 of 30
     - the same
   * - DRC and LVS
     - clean
     - 0 violations, LVS passes
     - 0 violations, LVS passes
     - 0 violations, LVS passes
   * - Hand-off views
     - GDS, LEF, Liberty at ss, tt, ff, netlists, SPEF, SDC
     - built and read back
     - built and read back
     - built and read back

Every figure is from run R8 (commit 9aa1358): sign-off's reports, the project
checks' own reports, ``make fast-layout-figures`` for the utilization after
routing (``runs/f_layout_figures.inc``) and ``make fast-classes`` for the
class rows (``runs/f_classes.inc``, the class report of
``scripts/timing_classes.tcl`` on sign-off's extraction at ss; it times the
worst path of each class and judges nothing). Its register paths, samples and
TREADY equal sign-off's within 0.01 ns; on the payload outputs it reads 0.12
to 0.19 ns below sign-off's +4.65, +0.78 and +0.198 ns, since it takes another
register as the outputs' reference. The table of every class from placement
through the first clock tree to sign-off's extraction is in record R8. Setup,
hold, power and IR drop rest on the SRAMs' typical-only views with the corner
derate and the hold margin, so they are estimates. Power is over the same
workload, which the grade runs in 0.8 of the time, so it draws more power for
a little less energy (0.487 mJ against 0.507 mJ for the bench's workload run),
24.8 mW of it in its clock tree with the trunk of inverters. The droop bound
is the specification's Q / C with the whole charge of a cycle from the on-die
decoupling: 0.880 nC at 158.4 mW and 100 MHz over 7.3 nF. The grade's margin
is thin: +0.10 ns of setup on both forms, against +0.60 ns in the base, on the
estimator's fit (``u_estimator.residual_item[30]``), and +0.15 ns on the east
form's TREADY; records F2 and R8 give the paths.

Release 1.3
===========

Release 1.3 adds a compact derivative for the chip's next spin, which places
both receivers in less area: release 1.2's function laid out at 60% starting
utilization instead of 46%, on a die of 2,673.06 x 1,909.44 um (5.104 mm2,
under the ceiling of 5.13 mm2) instead of 3,065.44 x 2,189.60 um (6.712 mm2).
It ships in both pin forms: ``prx_compact``, with the payload on the north
edge and the base's budgets, and ``prx_compact_east``, made from the compact's
routed database by the payload-east script, with the 51 payload pins on the
east edge at 5.44 um and the east budgets. The RTL, function, ports,
registers, constraints and ID (0x5052_0011) are release 1.2's, and ``make
m1-synth`` gives the netlist. The compact has a floorplan of its own
(``flow/compact/floorplan.tcl``) and a clock tree stage with a trunk of
inverters (``flow/compact/cts.tcl``); the other stages are the base's. The
specification's section Compact derivative gives the floorplan and its
reasons, and the integration notes give both forms' pins and figures.

Run R7 is ``make signoff`` on a clean clone of commit 9cf6ea4, which ended
with exit 0 in 82 minutes, three jobs at a time:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact_east: 30 passed; not applicable: rebuilt, levels, faults, record

**Release 1.3 is signed off**: both compact forms end ``SIGNOFF PASS``, as do
``prx`` and ``prx_eco``, and ``prx_m1`` and ``prx_eco_m1`` end ``SIGNOFF
OPEN`` only on the frozen table's li1 item, the 'tool:' row of
``signoff/pending`` described under release 1.2 (retried with this run; it is
unchanged). Every one of the project's own checks passed on all six levels:
the clock checks, the floorplan, scan and spare checks of the base and of the
compact at its own targets, the limits, pins and frozen facts of both east-pin
levels, the metal revisions' checks, the four-state reset simulation, the scan
chain trace and shift through all eight chains of every level, and the views
check of each level's hand-off views. The first release run, R6 (commit
fcc7e90), had failed the east form on setup (-0.686 ns from ``m_axis_tready``)
and electrical, because the change's repair put the cells that it grew far
from their places on the compact's decap-packed rows, and the views check of
both compact forms on a grid point within its rounding margin of the keep-out;
records R6 and D7 give both and what changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``prx`` (base)
     - ``prx_compact``
     - ``prx_compact_east``
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
   * - Die
     - at most 5,130,000 um2 for the compact; the base's frozen at RTL freeze
     - 3,065.44 x 2,189.60 um, 6.712 mm2
     - 2,673.06 x 1,909.44 um, 5.104 mm2
     - the compact's
   * - Core rectangle
     -
     - 6.659 mm2
     - 5.057 mm2
     - the compact's
   * - Starting utilization, whole core (floorplan check)
     - 46% base, 60% compact
     - 46.03%
     - 59.99% (62.49% after placement)
     - the compact's placement
   * - Utilization after routing, every cell but filler / macros and logic alone
     -
     - 79.58% / 47.22%
     - 81.38% / 62.52%
     - 81.39% / 62.57%
   * - Signal wire by layer, met1 / met2 / met3 / met4
     - met1 to met4
     - 835.9 / 1,058.3 / 532.4 / 417.2 mm, 2,843.8 in all
     - 879.6 / 993.4 / 542.1 / 410.4 mm, 2,825.6 in all
     - 905.0 / 998.6 / 588.0 / 432.9 mm, 2,924.6 in all
   * - Global-route overflow at the placement that was kept
     -
     - 0 at the end (8,684 tracks on the first routes, the tightest gcell at 118%, 0.8% of the die over 100%)
     - 0 at the end (30,518 tracks on the first routes, the tightest gcell at 121%, 2.6% of the die over 100%)
     - the compact's placement; the change reroutes 618 nets
   * - Global route at the route stage, edges over adjusted capacity
     -
     - 4, all with free tracks
     - 23, all with free tracks
     - n/a (incremental)
   * - Setup, every mode and corner, extracted (estimate)
     - met
     - +0.598 ns
     - +0.442 ns
     - +0.247 ns
   * - Hold, every mode and corner, extracted (estimate)
     - met
     - +0.068 ns
     - +0.089 ns
     - +0.089 ns
   * - Clock insertion, core_clk at ss (own check)
     - 3.5 ns
     - 3.355 ns latest, 3.154 ns mean
     - 3.139 ns latest, 2.899 ns mean
     - 3.143 ns latest, 2.902 ns mean
   * - Clock skew, core_clk at ss (own check)
     - 0.6 ns
     - 0.395 ns
     - 0.472 ns
     - 0.470 ns
   * - Power at tt over the workload (estimate)
     -
     - 132.0 mW, 14.2 mW of it in the clock tree
     - 138.2 mW, 20.1 mW in the clock tree
     - 138.3 mW
   * - Static IR drop (estimate)
     - 2.5% per rail
     - 0.085% (1.52 mV)
     - 0.083% (1.50 mV)
     - 0.083% (1.50 mV)
   * - Standard cells changed by the east form, spares left out
     - at most 3%
     - n/a
     - n/a
     - 726 of 63,953 (1.14%), 208 of them decaps; sign-off share 0.0090
   * - Spare cells
     - about 1%, a group within 150 um of every control register, none in the band
     - 46 groups, 644 cells (1.01%)
     - 41 groups, 574 cells (0.90%), farthest control register 122.1 um
     - the compact's, none used or moved
   * - Decap cells
     - derived against the free area outside the band
     - 6.9 nF
     - 3.0 nF, 81,741 cells over 0.92 mm2
     - 81,533 cells (7.55 pF removed)
   * - Scan chains
     - 7 on core_clk balanced, 1 on pclk
     - 1,403 to 1,404 flops, and 156; shift passes
     - 1,404 to 1,405 flops, and 156; shift passes
     - the same; shift passes
   * - Burst latency, last symbol to last beat
     - 72,000 cycles
     - 64,213 cycles
     - 64,213 cycles
     - 64,213 cycles
   * - DRC and LVS
     - clean
     - 0 violations, LVS passes
     - 0 violations, LVS passes
     - 0 violations, LVS passes
   * - Hand-off views
     - GDS, LEF, Liberty at ss, tt, ff, netlists, SPEF, SDC
     - built and read back
     - built and read back
     - built and read back

Every figure is from run R7 (commit 9cf6ea4); the utilization after routing is
``make layout-figures`` on R7's routed DEFs (``runs/layout_figures.inc``, with
the area by kind of cell), the others are sign-off's and the project checks'
own reports of R7. Setup, hold, power and IR drop rest on the SRAMs'
typical-only views with the corner derate and the hold margin, so they are
estimates. The compact draws 6.3 mW more than the base, 5.9 mW of it in the
clock tree, whose trunk of large inverters the compact needs to keep its
insertion under 3.5 ns (record D2). Its decaps give 3.0 nF instead of 6.9 nF,
and the specification's droop bound rises from 133 mV to 305 mV: the chip's
own decoupling must make up the difference (specification, section Compact
derivative: Spares and decaps). The utilization after routing counts every
cell but filler over the core rectangle; with macros and logic alone it is the
second figure. Record R7 gives the run's figures against R6's and R5's.

Release 1.2 (commit 13cd397, run R5) and releases 1.1 (commit 181067d, run R4)
and 1.0 (commit 657d689, run R2) can still be rebuilt with ``make signoff``
from their commits.

Release 1.2
===========

Release 1.2 corrects an erratum of release 1.1 in the metal layers alone, on
both revisions. A one-sample burst that starts while another burst is open,
with the core enabled, discards two bursts in one cycle, and release 1.1 adds
only 1 to DROP_COUNT[31:16] for the pair (both revisions; the interface
manual's section Metal revision gives the three forms in which it occurs).
Release 1.2 counts each discard, and its ID reads 0x5052_0011 (release 1.1:
0x5052_0001). Ingest flags the second discard in a spare flop and the
sequencer adds it a cycle later through a second spare flop. Everything else
is release 1.1's, base layers included.

Each revision gets a new level, made by one ECO stage (``eco/m1/``) from its
routed release 1.1 database: ``prx_m1`` from ``prx`` and ``prx_eco_m1`` from
``prx_eco``. Twelve spares carry the change, and only the masks mcon, met1,
via, met2, via2 and met3 are made again. The base layers and the masks li1,
via3, met4, via4 and met5 are release 1.1's: the stage stops when its start
differs from the committed digest of the taped-out layout, and the flat XOR of
each held mask between the new GDS and its start is empty. The RTL and
testbench changes are patches in ``eco/m1/`` that make applies to copies.

Run R5 is ``make signoff`` on a clean clone of commit 13cd397, which ended
with exit 2 in 99 minutes. Four sign-off runs at once took the machine's 47 GB
of memory, and the kernel ended the run of ``prx_m1`` and one router process
of ``prx_eco``'s routing check. Both runs were made again on R5's build with
the Makefile's command lines (record R5), and the Makefile now runs three at
once. The four complete runs end:

.. code-block:: text

    SIGNOFF PASS prx: 29 passed
    SIGNOFF PASS prx_eco: 30 passed
    SIGNOFF OPEN prx_m1 (not signed off): 29 passed; open: frozen
    SIGNOFF OPEN prx_eco_m1 (not signed off): 29 passed; open: frozen

Release 1.1's two levels are signed off again. **Release 1.2 is not signed
off**: both new levels end ``SIGNOFF OPEN`` on one item, the frozen table's
li1 layer, which stands in ``signoff/pending`` as a 'tool:' row. The item
counts each new mcon contact as a change of li1, because the contact's via has
a 0.17 um square on li1, although that square lies inside the cell pin's own
li1. Every spare output that the change uses needs such a contact, so no
change through the spares can pass the item on this kit. The ECO stage's
held-mask check stands in for it: the flat XOR of li1 between each new GDS and
its start is empty, as it is for via3, met4, via4 and met5, which the frozen
table also passes. Every other check of sign-off, and every one of the
project's own checks, passed on all four levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit (base / east-pin)
     - ``prx_m1``
     - ``prx_eco_m1``
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - SIGNOFF OPEN
   * - Double discard counted twice, ID 0x5052_0011
     - as the interface manual states
     - ``test=double_discard`` passes on the RTL and the final netlist
     - the same
   * - Burst latency, last symbol to last beat
     - 72,000 cycles
     - 64,213 cycles
     - 64,213 cycles
   * - Setup, every mode and corner, extracted (estimate)
     - met
     - +0.598 ns
     - +0.599 ns
   * - Hold and removal, every mode and corner, extracted (estimate)
     - met
     - +0.068 ns (hold; removal +0.091 ns)
     - +0.069 ns (hold; removal +0.091 ns)
   * - Worst slack through the changed logic, func setup and hold
     - met
     - +0.730 ns setup, +0.144 ns hold
     - +0.730 ns setup, +0.144 ns hold
   * - Clock insertion and skew, core_clk at ss (own check)
     - 3.5 ns, 0.6 ns
     - 3.356 ns latest, 3.155 ns mean, skew 0.395 ns
     - 3.356 ns latest, 3.157 ns mean, skew 0.395 ns
   * - Base layers, pins, pin order, ports, outline, clock tree's cells
     - release 1.1's
     - frozen items pass (the two spare flops become sinks)
     - the same
   * - Held masks li1, via3, met4, via4, met5
     - release 1.1's
     - via3, met4, via4, met5 pass the frozen table; li1 open there ('tool:' row), flat XOR of li1 empty
     - the same
   * - Masks made again
     - mcon, met1, via, met2, via2, met3
     - those six
     - those six
   * - Spares
     - the change through spares alone
     - 12 used, 586 left (tie cells aside)
     - the same 12, 586 left
   * - Scan chains
     - 7 on core_clk balanced, 1 on pclk
     - 1,404 flops each, and 156; shift passes
     - the same
   * - Equivalence, final netlist to the patched RTL
     - equivalent
     - equiv passes (all 9,984 registers' next states proved), rtl passes: 9,256 of 10,041 registers proved, the other 785 on 64 random runs of 20,000 cycles
     - the same
   * - Line and branch coverage
     - 90%
     - 98.4%, 97.0%
     - 98.4%, 97.0%
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control
     - 26 of 30, 18 of 20 in control
     - 26 of 30, 18 of 20 in control
   * - DRC and LVS
     - clean
     - 0 violations, LVS passes
     - 0 violations, LVS passes
   * - Static IR drop
     - 2.5% per rail
     - 0.085% at 132.0 mW (estimate)
     - 0.085% at 132.0 mW (estimate)

Every figure is from run R5 (commit 13cd397). The release 1.1 levels rebuilt
in R5 are R4's layouts (their digests match), and R5's figures for them are in
``runs/runs.rst``. Setup and hold rest on the SRAMs' typical-only views with
the corner derate and the hold margin, so they are estimates. Record R5 gives
the change, the three ways of routing it that were tried, the pre-runs that
set its buffers and gates, and the checks seen to fail.

Releases 1.1 (commit 181067d, run R4, ``SIGNOFF PASS`` on both revisions) and
1.0 (commit 657d689, run R2) can still be rebuilt with ``make signoff`` from
their commits.

Release 1.1
===========

Release 1.1 prepares the base for late changes in metal alone and adds what a
production block carries: 46 groups of spare cells (644 cells with their tie
cells, 1.01% of the placed cells), 6.9 nF of decap cells outside the east
band, corner derates on the SRAM macros taken from the kit's data (2.03 late
on their delays and setup checks, 0.63 early on their delays, replacing 10%),
a hold margin of 0.106 ns on the macros' clock pins, which takes their
negative hold constraint as zero, and a hold repair margin set from the
measured difference between the flow's estimate and sign-off's extraction
(record H1). The function, RTL, outline, macros, keep-out, pins, clocks and
port budgets are those of release 1.0, and the payload-east revision is
rebuilt by its own script on the new base.

Run R4 is ``make signoff`` on a clean clone of commit 181067d, which ended
with exit 0 in 90 minutes. Both revisions end ``SIGNOFF PASS`` (``prx`` 29
checks passed, ``prx_eco`` 30), so release 1.1 is **signed off**, and
``signoff/pending`` is empty. Every one of the project's own checks passed on
both revisions, and the lock check passed. Run R3 (commit 9898557), the
release's first run, had ended ``SIGNOFF OPEN`` on the form of one constraint:
an early check derate of 0.63 on the macros, which makes their negative hold
constraints stricter but which the sign-off command reads as easing them. R4's
constraints write that pessimism as the hold margin instead; record R4 shows
the worst macro hold check before and after, and that no other hold endpoint
changed.

Release 1.0 (both revisions signed off, ``SIGNOFF PASS``, run R2) can still be
rebuilt with ``make signoff`` from its commit 657d689.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit (base / east-pin)
     - ``prx``
     - ``prx_eco``
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Burst latency, last symbol to last beat
     - 72,000 cycles
     - 64,213 cycles
     - 64,213 cycles
   * - Setup, every mode and corner, extracted (estimate)
     - met
     - +0.598 ns
     - +0.599 ns
   * - Hold and removal, every mode and corner, extracted (estimate)
     - met
     - +0.068 ns (hold; removal +0.092 ns)
     - +0.069 ns (hold; removal +0.092 ns)
   * - SRAM macros, worst read setup at ss and input hold at ff (estimate)
     - met
     - +2.850 ns, +0.121 ns
     - +2.850 ns, +0.121 ns
   * - Sample input delay
     - 5.0 / 6.25 ns
     - met
     - met
   * - Payload output delay, ``m_axis_tready`` input
     - 5.0 / 6.8 ns
     - met, worst output +4.651 ns
     - met, worst output +1.081 ns
   * - APB input and output delay, ``irq``
     - 9.0 ns
     - met
     - met
   * - Clock insertion, core_clk at ss (own check)
     - 3.5 ns
     - 3.355 ns latest, 3.154 ns mean
     - 3.356 ns latest, 3.157 ns mean
   * - Clock skew, core_clk at ss (own check)
     - 0.6 ns
     - 0.395 ns
     - 0.396 ns
   * - Starting utilization, whole core
     - 46%
     - 46.03%
     - same cells and outline
   * - Outline, frozen at RTL freeze
     - 3,065.44 x 2,189.60 um
     - as frozen
     - as frozen
   * - Keep-out, north-east
     - a fifth of the width
     - 613 um square, no cells, no routing below met5
     - unchanged
   * - Routing layers
     - met1 to met4 signals, met5 grid
     - router violations 0
     - router violations 0
   * - Static IR drop
     - 2.5% per rail
     - 0.085% at 132.0 mW (estimate)
     - 0.085% at 132.0 mW (estimate)
   * - Spare cells
     - about 1%, a group within 150 um of every control register, none in the band
     - 46 groups, 644 cells (1.01%), farthest control register 121.2 um
     - the same spares, none used or moved
   * - Decap cells
     - derived against the area outside the band, none beside an and2_0
     - 6.9 nF, 176,129 cells over 2.09 mm2, droop bound 7.4%, none beside the 324 and2_0 and conb_1 cells
     - the same decaps, none in the band
   * - SRAM corner derate
     - from the kit's data
     - 2.03 late on delays and setup checks, 0.63 early on delays, 0.106 ns hold margin on the clock pins
     - the same
   * - Scan chains
     - 7 on core_clk balanced, 1 on pclk
     - 1,403 to 1,404 flops, and 156; shift passes
     - unchanged; shift passes
   * - Equivalence, final netlist to RTL
     - equivalent
     - equiv passes (full proof), rtl passes: 9,250 of 10,039 registers' next states proved, the other 789 on 64 random runs of 20,000 cycles
     - the same
   * - Line and branch coverage
     - 90%
     - 98.3%, 96.9%
     - 98.3%, 96.9%
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control
     - 26 of 30, 18 of 20 (record M4)
     - 26 of 30, 18 of 20
   * - DRC and LVS
     - clean
     - 0 violations, LVS passes
     - 0 violations, LVS passes
   * - Standard cells changed by the revision, spares left out
     - at most 3%
     - n/a
     - 468 of 63,534 (0.74%), sign-off share 0.0089
   * - Clock tree, macros, keep-out, other pins
     - unchanged by the revision
     - n/a
     - frozen check passes
   * - Hand-off views
     - GDS, LEF, Liberty at ss, tt, ff, netlists, SPEF, SDC
     - built and read back
     - built and read back

Every figure is from run R4 (commit 181067d); the spare and decap figures are
those that its placement and route stages reported. Setup and hold figures,
the SRAM figures and the power rest on the SRAMs' typical-only timing views
with the corner derate and the hold margin, so they are estimates. Setup is
0.157 ns below R3's, from a different path of the flow's repair after the
clock tree (record R4). The RTL was frozen at commit bb7bff2. The block is
flat, so there is no flat timing across a hierarchy to check. Runs are listed
in ``runs/runs.rst``, each with its commit and a record of what it decided;
record R4 gives release 1.1's figures against R3's, and record R3 against
release 1.0's.