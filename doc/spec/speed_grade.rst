Speed grade
===========

Release 1.4 adds a faster grade of the block: ``core_clk`` at 10.0 ns
(100 MHz) at ss_100C_1v60 with 5% OCV, hold also at ff_n40C_1v95, on the
base's die, so that the grade takes the base's place in the chip. Its function
is release 1.2's, and ID reads 0x5052_0011. It ships in both pin forms:
``prx_fast`` with the payload on the north edge and the grade's locked limits,
and ``prx_fast_east``, made from ``prx_fast``'s routed database by the
payload-east script, with the east budgets, at most 3% of the standard cells
added, resized or moved, and a frozen table against ``prx_fast``. The six
released levels, their RTL, testbench, patches and scripts are unchanged; the
settings that the grade adds to shared scripts act only where the grade's make
include (``flow/fast/fast.mk``) sets them.

Clocks and budgets
------------------

Every port budget stays in nanoseconds, as the requirements give it, because
the top's own wire and logic on its side of a port do not shrink with the
clock. Clock insertion stays at most 3.5 ns and skew at most 0.6 ns at ss. The
block therefore keeps less of each cycle at its ports than the base does.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (12.5 ns)
     - Grade (10.0 ns)
   * - ``core_clk`` setup uncertainty, hold uncertainty
     - 0.375 ns, 0.05 ns
     - 0.30 ns, 0.05 ns
   * - sample input, north form / east form
     - 5.0 / 6.25 ns
     - 5.0 / 6.25 ns
   * - payload output and ``m_axis_tready``, north / east
     - 5.0 / 6.8 ns
     - 5.0 / 6.8 ns
   * - time left inside for ``m_axis_tready`` on the east form
     - 12.5 - 6.8 - 0.375 = 5.3 ns
     - 10.0 - 6.8 - 0.30 = 2.9 ns
   * - ``pclk`` 20 ns, APB 9.0 ns, scan shift 40 ns with 16 ns port budgets
     - as the base
     - unchanged
   * - SRAM read, half a period
     - 6.25 ns
     - 5.0 ns
   * - resets and clock-domain crossings, bounded to one ``core_clk`` period
     - 12.5 ns
     - 10.0 ns
   * - burst latency
     - 72,000 cycles
     - 72,000 cycles (0.72 ms)

The constraints are ``constraints/prx_fast/`` and ``constraints/prx_fast_east/``:
the base's and the payload-east revision's with the clock, its setup
uncertainty and the one-period bounds changed, and nothing else. Shift mode is
the base's.

Where the time goes
-------------------

The trial (record F1) took release 1.2's RTL unchanged through synthesis at
10 ns and the base's placement and clock tree stages on the base's floorplan,
with scan flops, clock gates, OCV and uncertainty in, and counted the setup
slack at ss by class with ``scripts/timing_classes.tcl``. Synthesis at the
10 ns target alone closed every class of the plan but one at placement: the
recursions at +0.44 ns, the QPP loop at +0.64 ns, the multipliers and the fit at
+0.26 ns, the counters at +0.52 ns and the SRAM half-period reads at +2.21 ns,
with the north ports at +0.97 ns and more. At 12.5 ns synthesis had traded the
spare time for area: its log for release 1.2's netlist notes that a build for
speed would have about 3.25 ns to spare, and the base's classes sat 0.53 to
1.02 ns from 12.5 ns at placement and after its tree stage (record F1). The one class short was the east form's ``m_axis_tready``, judged at
the trial's placement against the east budget: 65 of its 68 endpoints failed,
by up to 0.83 ns. Its synthesized logic took 2.75 ns from the port buffer to
the registers through nine levels (the load enable formed by two gates, a
chain of buffers in series and the enable choice), and the registers stood
near the north pins, 2.1 mm from the east ones. The base's clock tree stage
on the trial's placement gave 3.947 ns of insertion at ss, over the 3.5 ns
limit (record F1).

No recursion, loop or multiplier needed restructuring, and no register was
added or moved, so the SISO, the interleavers and every other unit but the
payload unit are release 1.2's RTL. The burst latency is release 1.2's
(64,213 cycles in the bench at 10 ns).

Synthesis
---------

The grade is synthesized at the 10.0 ns clock with 0.70 ns of setup
uncertainty, 0.4 ns beyond the clock's own 0.30 ns as the base's 0.775 ns is
beyond 0.375 ns, at the synthesis tool's high effort, which gave +0.239 ns at
placement against +0.153 ns at the default effort on the trial (record F1).
The north constraints drive synthesis; synthesizing against the east budgets
gained nothing on the ``m_axis_tready`` paths (record F2).

Payload select
--------------

The payload unit is the only unit that changes (``flow/fast/rtl/prx_payload.patch``).
The output registers (``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``,
``m_axis_tuser``), the skid register's valid bit and the delivered-status
registers each take, as their next value, a choice by ``m_axis_tready``
between two words formed from registers alone: the word they load when
``m_axis_tready`` is high, and the word they take when it is low, which is the
same load while the output is empty and their own value while a beat waits.
This is the release 1.2 next-state function of every register, written so that
``m_axis_tready`` is the select of one cell before each register and nothing
else. The choice is the kit's inverting multiplexer (``sky130_fd_sc_hd__mux2i_1``,
68 of them in ``prx_tready_select``) on the inverted words: synthesis keeps
instantiated cells, and rewrote every spelling of the choice in RTL back into
gates before it (record F2). From its select the inverting multiplexer takes
0.18 to 0.38 ns at ss, against 0.56 to 0.82 ns for the plain one. TREADY
still drives the load enables through one gate level, and no register holds it.

The patched unit is proved equal to release 1.2's ``prx_payload``, register by
register, by ``make fast-equiv``: release 1.2's unit is written as a
reference, the patched unit is synthesized alone with every register kept, and
the equivalence checker pairs every register by name from any start state. The
check was seen to fail with one operator of the patch changed (record C1).
Sign-off's own equivalence check proves the grade's netlists against the
grade's RTL.

Payload placement
-----------------

The payload's registers must lie where both pin forms reach them: the north
pins within 5.0 ns, and the east pins, at the base's east band below the
keep-out, within 6.8 ns, which leaves 2.9 ns inside for ``m_axis_tready`` and
about 1.8 ns for wire and port buffer after the clock-to-output on the
outputs. The east form's change may not move the logic behind its pins, so the
place is chosen in ``prx_fast``.

* The payload's port registers (``u_payload.m_axis_*``, ``u_payload.skid_*``,
  ``u_payload.delivered*``) and the gates between them and the payload ports,
  port buffers aside, go into a region of the placement
  (``flow/payload_region.tcl``) at x 2,550 to 2,850 um, y 1,350 to 1,560 um,
  just below the keep-out's south edge (which lies at y = 1,576.5 um), 185 cells.
* The east band, which the base keeps free for the east pins' buffers and
  repeaters from the decoder group to the die edge, keeps only its east end in
  the grade, from x = 2,960 um, because the placer finds no rows for a region
  inside a soft blockage.
* Every pin stands where the base's placed layout has it
  (``scripts/base_pins.py``); ``make fast-pins`` compares the final layout's
  pins with the base's.

Four regions were tried (record F2). Nearer the east pins the north outputs
fell short, and further west the east outputs did.

Clock tree
----------

The grade takes the compact derivative's clock tree stage, with its trunk of
inverters over taps at the centres of small register clusters
(``flow/compact/cts.tcl``, record K2), since the base's stage gave 3.947 ns of
insertion on the trial. The stage runs the setup repair a second time after
its design repair, whose slew buffers on the long payload nets had cost the
first repair's gain (``CTS_SETUP_AFTER_DESIGN``, record F2), and writes the
first tree before any repair for the class report (``CTS_TREE_DB``).

Spares and decaps
-----------------

Spares follow release 1.1's rules (section Spare cells), with the base's
group pitch. The decap amount is derived as in section Decoupling, on the
grade's layout at the point of insertion. No decap lies in the base's east
band, from ``u_ext1``'s west edge to the die's east edge, though the grade's
soft blockage keeps only the band's east end: the east form's repair puts its
repeaters on the payload nets there, and with 9.0 nF over the band's rows it
missed output setup by 0.368 ns at sign-off (record F2). Outside the band and
the payload cells' halos the grade leaves 2.366 mm2 of free rows at insertion,
against 2.232 mm2 in release 1.0's derivation. Less the same reserve of
0.12 mm2, this holds about 7.36 nF at the mix of 3.29 fF/um2; the target is
7.3 nF, rounded down, which leaves 0.157 mm2 free (record F2). At 100 MHz the
workload's switched charge per cycle is Q = P / (f V), and the droop bound
Q / C at 7.3 nF, with the grade's power at tt over the workload from run R8,
is given in the release notes (Release 1.4) and the integration notes.

East form
---------

The east form is the payload-east script on ``prx_fast``'s routed database,
with the grade's east constraints. After its timing repair it runs a design
repair with the tree stage's margins (``ECO_REPAIR_MARGINS``), since one of the
repair's new repeaters left a net at 0.502 ns of slew against the 0.5 ns limit
at sign-off without it (record F2). The east form's checks are the
payload-east revision's: its limits against the grade's, its facts against
``prx_fast``'s, the 51 pins as the interface manual's section Payload-east
revision tables them (the grade's band ends at the keep-out, as the base's
does, so the pins stand where the payload-east revision's stand), its clock
tree and its scan chains.
