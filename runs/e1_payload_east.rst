E1: payload pins moved east by ECO
==================================

Run E1 (scripts of commit 772919c) built the payload-east revision
``prx_eco`` with ``make eco`` from the routed base of run S3 (commit 05d128f)
and judged it with ``signoff/prx_eco.toml``. The script
``eco/payload_east.tcl`` reads the base's ``5_final.odb``, takes the fill
out, moves the 51 payload pins to the east band, moves each port buffer beside
its pin, repairs the payload paths with every other cell and net of the base
held, legalizes the new and resized cells with the rest locked, and routes the
touched nets again in one incremental round. The base's ``flow/finish.tcl``
then fills, extracts and streams the GDS into ``build/prx_eco``.

The pins run from south to north in the order that the registers behind them
stand in the base: ``m_axis_tuser[0]`` to ``[15]`` (registers at y = 1,452 to
1,727 um), ``m_axis_tlast`` (1,776 um), ``m_axis_tvalid`` (1,871 um) and
``m_axis_tdata[0]`` to ``[31]`` (1,899 to 1,975 um). ``m_axis_tready`` comes
last, 20 um below the keep-out, nearest the load-enable logic that it drives.
The pitch is 6.8 um on met3, from y = 1,216.18 to 1,556.18 um, and the
interface manual tables every position. The specification's section on the
late change had listed the planned order, with the data bus at the south end,
and now points to the interface manual.

Right after the move, on global routes, the payload outputs met the 6.8 ns
budget (+1.27 ns), but ``m_axis_tready`` missed by 4.39 ns: its 1.7 mm net was
driven by the port's clkbuf_1, with 5 ns of slew. Electrical repair found 52
slew and 2 capacitance violations, all on payload nets, and put 139 buffers on
54 nets and resized 44 cells. Timing repair then resized 122 cells on the
TREADY cone and replaced 15 buffers, which left +0.209 ns on global routes.
The detailed router left no violation on the 398 rerouted nets and added 7
diodes, and ``check_antennas`` found none, so no antenna round followed. The
ECO stage and the finish took two minutes together.

Worst slacks by the flow's extraction (``eco/payload_timing.tcl``), setup at
ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Path group
     - Base, 5.0 ns budgets
     - Base, revision budgets
     - Revision
   * - payload outputs
     - +4.58
     - +2.78
     - +1.60
   * - ``m_axis_tready`` to the load enables
     - +2.24
     - +0.44
     - +0.87
   * - sample inputs
     - +4.81
     - +3.56
     - +3.56
   * - payload outputs, hold at ff_n40C_1v95
     - +0.23
     - +0.23
     - +0.47
   * - block, setup / hold
     - +0.270 / +0.048
     - +0.270 / +0.048
     - +0.267 / +0.048

The script counted 157 cells added, 11 removed, 102 resized and 55 moved, 325
of the base's 63,265 standard cells (0.51%). Sign-off counts a resized cell
that also moved in both figures, and no diode: 151 added, 11 removed, 102
resized and 103 moved, a share of 0.0058 against the goal of 0.03, with 415
nets rerouted. The clock tree, the logic, the outline and every other pin are
unchanged, and so are the macros and the keep-out (``make eco-check``).

The sign-off run without DRC (``--only function,logic,layout,timing,project,lvs``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - pass (mutants 26 of 30 and 18 of 20)
   * - equiv, rtl, structure, crossings, frozen
     - pass, frozen with 51 pin changes allowed by ``frozen.except``
   * - slack, every mode and corner
     - pass, setup +0.409 ns and hold +0.039 ns (S3: +0.410 and +0.039),
       payload outputs +1.810 ns at ss
   * - electrical, parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
   * - placement, macros, grid, routing, antenna, power, ir, lvs
     - pass, 131.9 mW, static drop 0.08%
   * - goals
     - pass, changed_cells_share 0.0058
   * - record
     - fail, ``runs/signoff.csv`` had no row for ``prx_eco``; a recording
       run on the same layout wrote them afterwards
   * - drc
     - not run

``make eco-check`` passed: the limits copy differs from the locked file only in
the two budgets and the goal, the macros, blockages and obstructions equal the
base's, the 51 pins stand as the interface manual tables them, core_clk
insertion is 3.202 ns at ss with 0.318 ns of skew, and all eight scan chains
shift. The limits check was seen to fail on two altered copies, one with the
APB input budget loosened to 10.0 ns and one without the goal::

    eco limits: /tmp/eco_x/bad/apb_loosened.toml differs from signoff/prx.limits.toml in more than the revision's budgets and goal:
    -input_ns = [0.0, 9.0]
    +input_ns = [0.0, 10.0]

DRC of the revision was not run.
