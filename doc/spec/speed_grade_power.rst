Speed grade power
=================

Release 1.5 brings the speed grade within the base's power, since the grade
takes the base's place in the chip, whose supply and thermal plan are sized
for the base: ``power_mw`` at most 132.0 on both grade forms, as sign-off
counts it (the final netlist with extracted parasitics, the workload's
activity at 10.0 ns, tt, and 6 mW added for each macro as the requirements'
IR-drop figure), with every other limit of release 1.4 still met. The change
is made in place on ``prx_fast`` and ``prx_fast_east``; release 1.4's grade
stays buildable from its commit (9aa1358). The die, macros, keep-out, pins,
floorplan, payload region, port budgets, clock, scan chains and the east
form's method are release 1.4's, the function is release 1.2's and ID reads
0x5052_0011. The other six levels, their RTL, patches and scripts are
unchanged.

Where the power goes
--------------------

Run R8's sign-off power report gives release 1.4's grade 158.4 mW at tt over
the workload (307,201 cycles, 3.072 ms):

.. list-table::
   :header-rows: 1

   * - Part
     - Base (run R8, 12.5 ns)
     - Release 1.4 grade (run R8)
   * - macros, own share (their Liberty views)
     - 38.6 mW
     - 48.3 mW
   * - macros, fixed 6 mW each
     - 54.0 mW
     - 54.0 mW
   * - clock tree
     - 14.2 mW
     - 24.8 mW
   * - registers
     - 16.9 mW
     - 21.0 mW
   * - logic
     - 8.2 mW
     - 10.3 mW
   * - total
     - 132.0 mW
     - 158.4 mW
   * - energy over the workload
     - 506.7 uJ
     - 486.6 uJ

(``scripts/power_parts.py`` on run R8's sign-off folders.) The macros' views
charge every edge of ``clk0`` and ``clk1`` the same energy whether the port's
chip select is low or not: 27.6 pJ a cycle for each port of a 512-word macro
and 19.2 pJ for the 256-word one, at tt. In release 1.4 every wrapper ties
both clock pins to ``core_clk``, so all 18 pins are clocked in all 307,201
cycles, while the ports are accessed in 914,793 port-cycles of the 5,529,618,
17%:

.. list-table:: Cycles of the workload in which each port is accessed (chip select low), run R8
   :header-rows: 1

   * - Macro
     - Port 0 (write)
     - Port 1 (read)
   * - ``u_sb0``
     - 5,348
     - 14,488
   * - ``u_sb1``
     - 6,572
     - 16,528
   * - ``u_sb2``, ``u_sb3``
     - 6,584 each
     - 16,544 each
   * - ``u_llr_sys``
     - 8,192
     - 198,656
   * - ``u_llr_par``
     - 23,552
     - 196,608
   * - ``u_ext1``
     - 16,384
     - 100,352
   * - ``u_ext2``
     - 92,160
     - 186,368
   * - ``u_seg``
     - 1,664
     - 1,664

The goal leaves the macros' own views at most 132.0 - (158.4 - 48.3) =
21.9 mW, less what the gates themselves draw. Clocked in exactly these
cycles, the ports draw about 8.2 mW (911,465 port-cycles at 27.6 pJ and
3,328 at 19.2 pJ over 3.072 ms), and their leakage 0.15 mW more. The sample buffer's
write ports alone would draw 8.8 mW if they were opened for ingest's whole
burst phase, about 245,500 cycles (design review row R47), which is why an
enable never comes from a unit's phase.

Macro clock gates
-----------------

Each of the nine SRAM wrappers gates its macro's two clock pins, each through
its own instance of the clock-gate wrapper (``prx_clock_gate``, the kit's
``sdlclkp``): ``u_clk0_gate`` enabled by ``we0`` and ``u_clk1_gate`` by
``en1``, the signals whose complements are the chip selects ``csb0`` and
``csb1``. A gate samples its enable while ``core_clk`` is low and passes the
next rising edge and the high phase after it, so the macro's clock pin
pulses in exactly the cycles in which the macro samples its chip select low.
The chip selects, write enables, addresses and data stay connected as in
release 1.4, so an access does not rest on the gate alone. The test enable is
``test_mode``, as on every other gate, so scan shift clocks the macros as
release 1.4 does; the wrappers had no ``test_mode`` input, so ``prx.sv`` brings
it to the nine wrapper instances (design review row R46). The wrapper's read
capture (``read_pending`` and ``rdata1``) stays on the ungated clock. The
change is ``flow/fast/rtl/prx_sram_gates.patch`` on the grade's copy of the
RTL, beside the payload patch. 18 gates join the design; no enable is taken
from a registered request, because none is late (section Timing below).

Every gate stands beside its macro's clock pin: the clock trunk
(``flow/clock_trunk.tcl``) puts each gate copy at the centre of its loads, and
counts a macro at its clock pin rather than at its centre, so that the gated
net is short and the tree balances the macro pin through the gate. On the
first gated layout, which counted the macro at its centre, the gates stood
200 to 525 um from their pins, pushed out of the macro at the nearest row to
its middle (record F5). ``make fast-macro-gates`` checks on both forms that
each of the 18 clock pins is driven by its own wrapper's gate, through no more
than the clock buffers that the tree builder adds below it, that the gate's
test enable comes from ``test_mode`` through buffers alone, and that the gate
stands within 25 um of the pin.

Timing
------

A gate's enable must meet the gate's setup at its own clock pin, which the
tree reaches earlier than the macro pin by the gate's delay, so the enable has
less time than the chip select had at the macro. The enables are a class of
their own in the class report (``macro gate enables``, ``scripts/timing_classes.tcl``),
judged at placement, on the first tree with propagated clocks, after the tree
stage and on sign-off's extraction, beside the plan's other classes and against
release 1.4's figures (record F5 and record R9). The half-period reads now start at the gated clock's
falling edge, later by the gate's delay than the ungated pin was, and the
macros' hold on address and data moves with their clock pins; both are in
every sign-off timing check at every corner. Hold is repaired with the tree
stage's 0.15 ns margin as in release 1.4.

Other parts
-----------

With the macro gates in, the grade draws 119.1 mW on its first gated layout
(record F5), 12.9 mW under the goal, so no other part was changed: the clock
tree (25.1 mW), the registers (21.0 mW) and the logic (10.5 mW) are as
release 1.4 built them. No register was given an enable for power. The
release run R9 gives 118.12 mW on ``prx_fast`` and 118.11 mW on
``prx_fast_east``: macros' own share 8.5 mW, clock tree 24.1 mW, registers
21.0 mW, logic 10.5 mW (``runs/f_power_parts.inc``).

Proof
-----

A gated macro clock does not keep every register's next-state function in the
sense of release 1.4's unit check, which pairs the macro pins and registers
from any start state, so one idle cycle is a counterexample (design review row
R45). The gated wrappers are of release 1.4's third kind: the locked bench
carries them, on the grade's RTL and on both netlists, in every sign-off run.
``make fast-equiv`` keeps proving the payload unit alone, with the reason
written beside its list in ``flow/fast/fast.mk``.

Four assertions in each wrapper, evaluated in every run of the bench on RTL,
hold the gates to their enables. At each falling edge of ``core_clk`` a
port's gated clock is high, within its pulse, exactly when the port was
accessed at the rising edge before, whose request the previous falling edge
sampled. For each port one assertion holds that the gate is open in every
cycle in which the port is accessed, and another, since the gates are exact,
that it is open in no other cycle; all four are off in reset and while
``test_mode`` is high. ``make fast-gate-faults`` runs the locked bench's
``small_k`` test on eight bad copies of the RTL, each with one gate's enable
changed (a subset or a superset of its port's accesses, or tied open as
release 1.4 is), and counts a copy as caught only when the run fails with the
assertion that it was meant to break; all eight were caught, and the unbroken
copy passes (record C1).

Decaps and droop
----------------

The decap amount is derived again on the gated layout, as section Decoupling
does. Outside the base's band and the payload cells' halos the gated grade
leaves 2.251 mm2 of free rows at insertion, against 2.366 mm2 in release 1.4,
since synthesis now gives 47,656 cells against 47,092; with the reserve the
area holds 7.03 nF at the mix of cells that the gaps allow, and the target is
7.0 nF, rounded down, which leaves 0.129 mm2 free. A droop of 5% (90 mV) at
the new power would need 7.35 nF, more than the area holds. The droop bound
Q / C, with Q = P / (f V) the switched charge of a cycle, is given for the
release run's power in the release notes (Release 1.5) and the integration notes.
