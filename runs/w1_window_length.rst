W1: window length
=================

The plan estimates about 38,000 cells and lets ``WINDOW_LENGTH`` run from 16 to
24. Synthesis at the slow corner, registers kept and before scan, gave:

=================  ======  =========
``WINDOW_LENGTH``  Cells   Registers
=================  ======  =========
16                 44,410  9,982
20                 45,793  10,531
24                 46,477  11,079
=================  ======  =========

Every legal window is over the estimate, so the shortest comes nearest and the
default became 16. The cases were regenerated from the reference model at the
new window and all eleven bench runs pass (run B2). The half-iteration shrinks
to K + 3W + 14 = 3,134 cycles, and the workload's worst burst went from 64,401
to 64,213 cycles.

The 17% excess over the estimate lies mostly in the estimator's
multiply-accumulate and divider datapaths (about 12,000 cells alone) and in
the SISO's metric stores. The outline is sized from the netlist, so the
utilization target still holds.
