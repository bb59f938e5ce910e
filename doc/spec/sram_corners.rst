SRAM corners
============

The SRAM macros have timing views at ``TT_1p8V_25C`` only, so the timer reads
the typical view at every corner. The constraints scale the macros' delays and
their setup and hold checks to the signed-off corners by a derate on the two
macro cells, derived below from the kit's other views. No factor comes from a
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
     - 2.03
     - 0.63
   * - setup and hold constraints
     - 2.03
     - 0.63

The derates replace the 5% on-chip variation on the macros, since a derate on
a library cell is not multiplied by the design's. The timer warns of any
derate over 2, and the flow accepts that one warning while reading the
constraints.

The timer scales a hold check by the early derate. Both macros have a hold
constraint of -0.056 ns, which the early factor makes -0.035 ns, so the check
is 21 ps stricter than the view. Sign-off reads any early check derate under 1
as easing the check, whatever the sign of the constraint, and fails it. That
item stays open with the reason, and the worst path into every macro input is
checked at ff with these derates by the project's own SRAM path check, which
fails on a negative slack.

Read budget
-----------

Port 1 data is launched on the falling edge and captured on the rising one,
so a read has half a period, 6.25 ns. The typical clock-to-dout delay is
0.383 to 0.529 ns over the view's load range for the 512x32 macro and 0.339
to 0.484 ns for the 256x32 macro. Derated at ss, it is at most 1.06 ns, so
about 1.1 ns of the half period is taken by the macro, and the rest is left
for uncertainty, setup, skew, clock derate, wire and buffering as the Timing
budgets section gives them.
