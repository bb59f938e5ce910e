SRAM corners
============

The SRAM macros have timing views at ``TT_1p8V_25C`` only, so the timer reads
the typical view at every corner. The constraints scale the macros' delays and
their setup checks to the signed-off corners by a derate on the two macro
cells, derived below from the kit's other views, and make their hold checks
stricter by a margin on their clock pins. No figure comes from a
characterization of the macros in use, so all timing through the macros
remains an estimate.

Derivation
----------

The kit's older macro ``sram_1rw1r_32_256_8_sky130`` has views at SS and FF
and at 1.7 V and 1.9 V, all at 25 C, and at 0 C and 100 C at TT and 1.8 V.
Against its ``TT_1p8V_25C`` view its clock-to-dout delay is 1.10 times as long
at SS and 1.06 times at 1.7 V. With each 0.1 V step taken as the same factor,
SS at 1.60 V comes to 1.23. Its setup and hold constraints are the same in
every view, so they give no factor of their own. The 0 C and 100 C views are
not used, because against the 25 C view the first is 23% faster and the
second 13 times slower, where the standard cells change by under 2% between
25 C and 100 C at 1.8 V.

The macro's own views thus cover process and voltage but not temperature,
which the standard cells bring. From ``tt_025C_1v80`` to ``ss_100C_1v60`` the
clock-to-output delay of ``dfrtp_1`` grows by 2.03 and the delay of ``buf_2``
by 1.84, and to ``ff_n40C_1v95`` they fall to 0.64 and 0.68. The macros take
the pessimistic figure of each side: the largest slow ratio, rounded up, as
the late derate, and the smallest fast ratio, rounded down, as the early one.
The macro tables are read at their middle point (0.005 ns slew, 6.89 fF). The
standard cells are read at the third slew and load points of their
``tt_025C_1v80`` tables (0.053 ns, and 3.5 fF for ``dfrtp_1`` or 4.3 fF for
``buf_2``), interpolated in the other corners, whose axes differ. Of rise and
fall, the worse ratio is kept.

.. include:: sram_derate.inc

Derates in use
--------------

.. list-table::
   :header-rows: 1

   * - Macro timing
     - Late (setup)
     - Early (hold)
   * - clock to dout
     - derate 2.03
     - derate 0.63
   * - setup and hold constraints
     - derate 2.03
     - none; a hold margin of 0.106 ns on the macros' clock pins

The derates replace the 5% on-chip variation on the macros, since a derate on
a library cell is not multiplied by the design's. The timer warns of any
derate over 2, and the flow accepts that one warning while reading the
constraints.

Every setup constraint in the macros' views is positive (0.103 ns), so the
late factor makes each setup check stricter and the setup side needs no margin
of its own.

Hold margin
-----------

The hold constraints of both macros are -0.056 ns on every input, and the
kit's views give them no corner dependence at all: the older macro's views at
SS, FF, 1.7 V and 1.9 V hold the same constraints as its typical view. A
factor on a negative constraint scales it towards zero, so the early factor
0.63 would make each check only 21 ps stricter, and only because the
constraint happens to be negative. The constraints therefore take no early
factor. Instead, a hold check into a macro takes its constraint as zero: the
macros' clock pins (``clk0`` and ``clk1`` of every macro, found by a query on
the cells' reference names and their register clock pins) carry a hold
uncertainty of 0.106 ns, the clocks' 0.05 ns plus the 0.056 ns by which the
constraint lies below zero. In the timer, an uncertainty on a pin replaces the
clock's at that pin rather than adding to it, as the report of the worst macro
hold check in run record R4 shows, so the margin includes the clock's own
0.05 ns. Each check into a macro is then 56 ps stricter than the
view, against 21 ps with the factor. The kit's rule is that an uncertainty on
pins gives a setup side beside its hold side, so the pins also carry a setup
uncertainty. A pin's uncertainty stands for every clock that reaches the pin,
so its setup side is the largest clock setup uncertainty of the SDC: 0.6 ns,
``pclk``'s, in the functional mode of every level, and 1.2 ns in shift.
Every SDC gives ``core_clk``'s setup uncertainty again from ``core_clk`` to
``core_clk``, which the timer takes ahead of a pin's, so the setup checks
into the macros, all clocked by ``core_clk``, keep 0.375 ns (0.30 ns in the
speed grade's functional mode, 1.2 ns in shift). The tables of constraints
and of the margin above are written by ``scripts/sram_derate.py`` from the
kit's views. It stops on a negative setup constraint, which the late factor
would ease; on an SDC whose margin on the macros' clock pins differs from the
derived one, or which lacks that setup uncertainty at ``core_clk``'s value;
on a clock or on pins given a hold uncertainty without a setup uncertainty, or
the other way round; on a setup uncertainty on the pins below a clock's; and
on a ``set_clock_uncertainty`` of a form it does not read.
``make sram-derate-check`` runs it in CI against every SDC of every level.

Timing through the macros still rests on their typical view, the older
macro's ratios and the standard cells' temperature dependence: it remains an
estimate, and no figure here comes from a characterization of the macros in
use.

Read budget
-----------

Port 1 data is launched on the falling edge and captured on the rising one,
so a read has half a period, 6.25 ns. The typical clock-to-dout delay is
0.383 to 0.529 ns over the view's load range for the 512x32 macro and 0.339
to 0.484 ns for the 256x32 macro. Derated at ss, it is at most 1.06 ns, so
about 1.1 ns of the half period is taken by the macro, and the rest is left
for uncertainty, setup, skew, clock derate, wire and buffering as the Timing
budgets section gives them.
