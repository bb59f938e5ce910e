D6: a slew margin for the tree stage's repair
=============================================

Record D5 left four pins over the 0.5 ns slew limit, on repair-buffer nets that
sign-off's extraction reads slower than the tree stage's placement estimate.
Run D6 rebuilt the compact from D5's placement with a margin on that stage's
electrical repair (``repair_design -slew_margin``), which only the compact's
own tree stage (``flow/compact/cts.tcl``) runs.

.. list-table::
   :header-rows: 1

   * - Slew margin
     - Electrical in sign-off (ss)
     - Setup, hold in the layout tool
   * - none (D5)
     - 4 pins over, worst 0.5468 ns, repair buffers in the decoder group's
       cross
     - +0.294 ns, +0.052 ns
   * - 15%
     - 6 pins over, worst 0.5252 ns, the test enable at three clock-gate
       copies (SCE) and the repair buffers that feed them
     - +0.308 ns, +0.058 ns
   * - 30%
     - 19 of 19 items pass
     - +0.320 ns, +0.078 ns

At 15% the test enable's tree still read up to 24% more slew at sign-off than
the estimate that the repair sees, so the margin is 30%. Sign-off's
parasitics, slack and electrical checks passed on the 30% layout, and the
flow keeps that margin. Run R6 signed the compact off with it, and run R7 both forms (records R6 and D7).
