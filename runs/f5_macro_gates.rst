F5: the macro clock gates
=========================

The grade's RTL copy took the SRAM gate patch (``flow/fast/rtl/prx_sram_gates.patch``):
each wrapper gates ``clk0`` by ``we0`` and ``clk1`` by ``en1`` through its own
``prx_clock_gate``, with ``test_mode`` as the test enable, brought to the
nine wrapper instances by ``prx.sv``. The layouts were built in the build
folder with release 1.4's flow and settings, but for the decap target (below).

Bench and proofs
----------------

* The locked bench passed on the gated RTL: ``signoff run signoff/prx_fast.toml
  --only design,bench``, 16 of 16 items, burst latency 64,213 cycles as in
  release 1.4, with the wrappers' four assertions evaluated in every run.
* ``make fast-gate-faults``: the unbroken copy passes the ``small_k`` test,
  and each of the eight bad copies fails with the assertion that it was meant
  to break (record C1).
* ``make fast-equiv``: the payload unit alone, equal to release 1.2's.
* ``make fast-fourstate``: ``FOURSTATE PASS: 399 core and 250 pclk cycles
  without X or Z on the control outputs``, with the gates in.

Synthesis and decaps
--------------------

Synthesis gave 47,656 cells (47,092 in release 1.4), and its log's estimate met
10.0 ns with 0.06 ns to spare. The route stage then stopped: ``decap: 7035.0 pF
placed, short of the 7300.0 pF target``, since the rows that release 1.4's
7.3 nF filled now hold 7.03 nF at most. The target was derived again at 7.0 nF
(section Speed grade power: Decaps and droop).

First gated layout
------------------

The class report (table below, columns "F5") judged the gate enables at
+1.92 ns at placement, +0.03 ns on the first tree and +0.69 ns after the tree
stage; the SRAM reads lost about 0.9 ns at placement and on the first tree
against release 1.4, and kept +1.34 ns and more. Sign-off's power item
alone (``signoff run -j 4 signoff/prx_fast.toml --only power``) gave
119.1 mW: macros' own share 8.5 mW, the fixed macro figure 54.0 mW, clock tree
25.1 mW, registers 21.0 mW, logic 10.5 mW; each port was clocked in exactly the
cycles in which its chip select was low (``scripts/power_parts.py``).

The gates did not stand beside their pins: the project's check of the gates
(``scripts/macro_gates.tcl``) found them 200 to 525 um away. The clock trunk
moves each gate copy to the centre of its loads, and counted a macro at the
macro's centre, so that legalization pushed the gate out of the macro at the
row nearest the macro's middle. The trunk now counts a macro at its clock pin
(registers still at their centres, so no other level's tree changes), and the
tree stage was run again.

Gates beside the pins
---------------------

With that change all 18 gates stand 4.0 to 7.5 um from their pins, each
driving its pin through the one clock buffer that the tree builder puts below
a tap. Clock at ss by the project's clock check: latest 2.988 ns, skew
0.413 ns. A full sign-off run of this layout from the build folder
(``signoff run -j 4 signoff/prx_fast.toml --out build/dev/s_fast``, without
``--record``) passed every check but two:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 37 pins over; worst rebuffer13984/A 0.7949 ns (at most 0.5), _057248_/Y 0.7949 ns (at most 0.5)
    FAIL  record       15 of 17 items passed
            fail power_mw: 117.99, recorded as 158.41 (within 3.17)
            fail setup_slack_ns: 0.33432, recorded as 0.10108 (within 0.2)
    SIGNOFF FAIL prx_fast (not signed off): 28 passed; failed: electrical, record

The record check compares with release 1.4's row in ``runs/signoff.csv`` and
passes only on a run with ``--record``. Power 118.0 mW, setup +0.334 ns, hold
+0.084 ns. Record F6 mends the slew.

.. include:: f5_classes.inc
