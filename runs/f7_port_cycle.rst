F7: one port-cycle of u_llr_par's clk1
======================================

Run R9's table of clocked and accessed cycles (``runs/f_power_parts.inc``)
gives every macro port of the grade as many clocked cycles as accessed ones,
but for ``u_llr_par``'s ``clk1``: 196,607 clocked against 196,608 accessed, a
cycle that record R9 left untraced. Its power activity comes from sign-off's
power item, which runs the locked bench's ``workload`` test on the final
netlist and writes each pin's density and duty to
``activity/activity.tcl``. ``scripts/power_parts.py`` reads a port's clocked
cycles as half the density of its macro clock pin times the workload's
length, and its accessed cycles as its chip select's low duty times the
workload's cycles at ``core_clk``.

What was run
------------

On commit 511213a with uncommitted changes (the compact's make file). The
layout was started on d98db33 with uncommitted changes; the grade's RTL copy
in ``build/fast/src`` equals what 511213a's two patches give, and the layout
scripts that its stages read are 511213a's.

* ``make build/prx_fast/5_final.gds``
* ``signoff run -j 6 signoff/prx_fast.toml --only power --out build/signoff/f7_fast_power``
* ``scripts/power_parts.py prx_fast=build/signoff/f7_fast_power``
* The power item's own simulation, built again from its folder's files and
  command lines (``activity/build.log.cmd``, ``compile.log.cmd``,
  ``run.log.cmd``: verilator, zero delay, the netlist flattened, ``+test=workload
  +period_ns=10``) in a scratch folder, with a monitor bound into the
  netlist. It watched the gate's output net on the macro's ``clk1``, the
  wrapper's ``en1`` net, whose complement is ``csb1``, and ``core_clk``. It
  wrote the time of each rising edge at ``clk1``, each rising edge of
  ``core_clk`` with ``csb1`` low, and each change of ``csb1``. The item's own
  counter also wrote its counts file, which it otherwise deletes.
* The grade's RTL with the locked bench in verilator, ``+test=workload
  +period_ns=10``, with the kit models that the power item uses and a monitor
  on ``u_llr_par.u_macro``'s ``clk1`` and ``csb1``.

.. code-block:: text

    activity/run.log (the power item's simulation)
    FIGURE cycles 307201
    BENCH PASS
    SIGNOFF reset 3071817.700 3072014.700

    activity/activity.tcl
    set "::so::activity(core_clk)" {2e+08 0.499999}
    set "::so::activity(u_llr_par.u_macro.clk1)" {1.27999e+08 0.319998}
    set "::so::activity(u_llr_par.u_macro.csb1)" {4.04035e+06 0.360003}

    monitor on the same simulation (time in ps)
    F7 end 3072014700: core_clk rises 307201, clk1 rises 196608 falls 196608 (clk1 now 0), csb1 low at a core_clk rise 196608 (csb1 now 1)

    monitor on the RTL
    F7 RTL end 3072014700: core_clk rises 307201, clk1 rises 196608, csb1 low at a core_clk rise 196608

The power item gave 118.12 mW, and ``scripts/power_parts.py`` gave the same
table as run R9 for all 18 ports, again with 196,607 (196,608) for
``u_llr_par``'s ``clk1``.

Finding
-------

No access lacks its clock edge. In the power item's simulation each of the
196,608 rising edges at ``clk1`` falls at the same instant as a rising edge of
``core_clk`` with ``csb1`` low, and each of the 196,608 such edges has one.
``csb1`` changes only at ``core_clk``'s rising edges (12,412 changes). The
accesses run from 56,185 ns, rising edge 5,619 of ``core_clk``, to
3,062,745 ns, rising edge 306,275, far from reset's release at 198 ns and from
the run's end at 3,072,014.7 ns, so neither a window's end nor reset cuts a
pulse. The RTL gives the same counts, and the bench passes there with the
wrappers' gate assertions. There is thus no unmatched cycle to name: the
difference is an artefact of the count, case (b), and no fault of either
grade form.

.. list-table:: ``u_llr_par``'s ``clk1`` over the workload
   :header-rows: 1

   * - Figure
     - Counted in the simulation
     - As ``activity.tcl`` prints it
     - Read back by ``scripts/power_parts.py``
   * - ``core_clk``
     - 614,402 transitions, 307,201 rising edges
     - density 2e+08
     - 307,201.47 cycles
   * - ``clk1``
     - 393,216 transitions, 196,608 rising edges
     - density 1.27999e+08
     - 196,607.40, printed 196,607
   * - ``csb1``
     - low for 1,966,080 ns, 196,608 periods
     - duty 0.360003
     - 196,608.02, printed 196,608

The activity file prints density and duty to six significant digits. Over
the 3,072,014.7 ns workload, ``clk1``'s 393,216 transitions are a density of
127,999,388 per second, printed as 1.27999e+08; read back, that is 393,214.81
transitions, 196,607.40 rising edges, which the script rounds to 196,607.
Between 1e+08 and 1e+09 per second one step of the sixth digit is 1,000 per
second, or 1.54 cycles over the workload, so the script's clocked figure for
the three ports above 1e+08 is good to about 0.77 cycle only:
``u_ext2``'s, ``u_llr_par``'s and ``u_llr_sys``'s ``clk1`` read back as
186,368.38, 196,607.40 and 198,656.44, and only ``u_llr_par``'s falls below the
half. The accessed figure is approximate too: the run ends 9.7 ns after the
last rising edge, so the exact low duty times the workload's cycles gives
196,607.70, and the printed figures give 196,608.02.

What it means
-------------

The design review's row R47 says that sign-off's power report shows each
port clocked in exactly its accessed cycles, and record R9 and the release
notes keep one cycle of ``u_llr_par``'s ``clk1`` as not traced. The
simulation bears out "exactly"; the script's table does not show it, since
it reads the counts back from six-digit densities. A wording that states what
was measured: "On the workload's simulation of the final netlist, each
port's macro clock pin rises at exactly the rising edges of ``core_clk`` at
which its chip select is low (``u_llr_par``'s ``clk1``: 196,608 of 196,608,
record F7); ``scripts/power_parts.py``, which reads these counts back from the
activity file's six-digit densities, gives them within one cycle." The
script's table heading now states that tolerance, and row R47 says what was
counted, in these terms.

Not checked
-----------

Run R9's own sign-off folders are no longer in the build folder, so R9's
activity file was not read; this build's power item reproduced R9's power
figure and the whole table for the grade. The east form
(``prx_fast_east``), which gave the same 196,607 in R9, was neither built nor
simulated. Only sign-off's power item was run, not the whole sign-off. The
monitor saw the simulation as the power item runs it, with no cell delays and
the clock tree flattened away. The base's column of the same table gives each
ungated port 307,171 clocked cycles against the workload's 307,201, a gap of
30 cycles, too large for the six-digit reading; it was not examined.
