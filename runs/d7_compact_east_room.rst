D7: room for the east form's grown cells
========================================

Run R6 signed ``prx_compact`` off but not ``prx_compact_east``, which failed
sign-off's slack and electrical checks (record R6):

.. code-block:: text

    fail setup/func/ss_100C_1v60: -0.68576 ns (at least 0), m_axis_tready to u_payload.m_axis_tdata[6]$_DFFE_PP0P_/D; 7 of 21032 endpoints miss, by 2.796 ns in all
    fail output_setup/func/ss_100C_1v60: -0.18263 ns (at least 0), u_payload.m_axis_tuser[4]$_DFFE_PP0P_/Q to m_axis_tuser[4]; 1 of 85 endpoints miss, by 0.1826 ns in all
    fail slew/func/ss_100C_1v60: 15 pins over; worst _039776_/C1 1.031 ns (at most 0.5), _039775_/Y 1.031 ns (at most 0.5)

The east form had last been signed off in run D3, before the buffer strips and
their soft blockages (records D4 and D5) changed the compact's placement; runs
D4 to D6 rebuilt only the compact.

Cause
-----

The paths that missed run from ``m_axis_tready``, 6.8 ns into the period by
the east budget, to the payload's output registers at the north edge and to
the delivered-status counter near the APB registers in the south-west. The
worst path's cells stood in the compact as follows (lower-left corners, um):

.. list-table::
   :header-rows: 1

   * - Cell
     - In ``prx_compact``
     - In ``prx_compact_east`` of R6
   * - ``_039776_``, o221ai before the ``m_axis_tdata[6]`` register
     - o221ai_1 at (1,759.5, 1,890.4), beside its register
     - o221ai_4 at (2,015.3, 1,770.7)
   * - ``rebuffer5335``, on the enable of the delivered-status counter
     - inv_2 at (1,462.3, 1,088.0)
     - inv_16 at (1,928.3, 1,088.0)
   * - ``rebuffer18413``, on the same enable
     - inv_8 at (1,474.3, 1,487.8)
     - inv_16 at (1,342.3, 1,852.3)

The change's timing repair grows a cell in place and legalizes it at once.
The compact's rows round the payload cells are packed with decaps (3.0 nF over
0.92 mm2), and the eight free sites that section Decoupling keeps on either
side of each payload cell hold an inv_2 grown to inv_4, not to inv_16. A probe
of the cells' places after each step of the change showed them in place after
the design repair and far away after the timing repair; the legalizer that
follows moved nothing. The nand2_1 ``_039775_`` then drove 64 fF to the
displaced o221ai at 1.03 ns of slew, and the counter's enable zigzagged across
the die. The repair's own report ended at -0.788 ns.

Tries
-----

Each try ran the change on R6's routed compact in about 10 s, then the
finishing stage, and for the last two sign-off's parasitics, slack,
electrical, frozen and clocks checks (3 minutes).

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - T1
     - the repair told to move no cells
     - the same layout as R6: the cells are not moved by the repair's cell
       moves but by its legalization of grown cells
   * - T3
     - after the repair, each cell of the base more than 20 or 30 um from
       its place before the repair goes back, the decaps in a window round it
       are removed, the legalizer runs again; then the repair runs again and
       the cells that it moves go back too
     - 44 cells up to 1,537 um away, 208 decaps removed in three rounds;
       the second repair met (+0.202 ns at global route), but moving its
       cells back broke its result (-2.452 ns)
   * - T4
     - as T3, repeating repair and moving back until no cell is far
     - did not converge: each repair moved 10 to 36 cells again, up to
       1,847 um, with its own result met
   * - T5
     - moving back once, then one more repair, whose moves stand
     - slack passes in sign-off (+0.442 ns, the compact's own worst path);
       electrical fails on 7 pins, worst 0.967 ns, an inv_2 driving a grown
       inv_8 550 um away
   * - T6
     - T5 with a design repair at the compact tree stage's margins (30% slew,
       15% capacitance) after the second timing repair
     - parasitics, slack (+0.247 ns setup, +0.089 ns hold), electrical,
       frozen and clocks pass; 726 of 63,953 cells changed (1.14%), 208
       decaps (7.55 pF) removed

The east form keeps T6 (``eco/decap_room.tcl``, switched on by
``DECAP_ROOM_DISTANCE`` at 30 um from ``flow/compact/compact.mk``). The
base's payload-east revision does not set it, and its change on R6's routed
base gave the same routed DEF and netlist as R6. The east form's check
(``eco/check_eco.tcl``) allows 1% of the compact's decaps to go
(``CHECK_DECAP_LOSS``), and was seen to fail on T6 with no allowance. The
repair's estimate at global route reads -0.214 ns on T6, where sign-off's
extraction reads +0.247 ns; the estimate at global route is pessimistic for
these long nets, as for the base. Run R7 signs both forms off with this
change.
