F4: the first tree's outlier
============================

Record R8's class table gives -10.35 ns on the grade's first tree, before any
repair, at ``u_estimator.u_clock_gate.u_cell_copy37/GATE``, more than a clock
period. ``scripts/gate_enable_nets.tcl`` (``make fast-gate-enables``) tables
every net that reaches a clock gate's enable pin on one database: its driver,
how many gate pins and pins in all it meets, its capacitance, the worst slew
and the worst setup slack at its gate pins, by the placement estimate at ss
with propagated clocks. On R8's first tree (``3_cts_tree.odb`` of R8's build)
its first rows were:

.. list-table::
   :header-rows: 1

   * - Gate
     - Driver
     - Gate pins
     - Capacitance
     - Slew at the gates
     - Worst slack
   * - ``u_estimator.u_clock_gate``
     - or3_1
     - 147
     - 1.414 pF
     - 19.33 ns
     - -10.346 ns
   * - ``u_equalizer.u_clock_gate``
     - or3_1
     - 79
     - 0.999 pF
     - 13.70 ns
     - -5.288 ns
   * - ``u_soft_mapper.u_clock_gate``
     - or3_1
     - 74
     - 0.891 pF
     - 12.28 ns
     - -4.785 ns
   * - ``u_turbo.u_siso`` alpha row 8 gate
     - nor2_1
     - 18
     - 0.288 pF
     - 8.02 ns
     - -1.379 ns

Cause: the clock trunk (``flow/clock_trunk.tcl``, record K2) copies each clock
gate once for every cluster of up to 24 of its registers, and every copy's
enable pin joins the gate's one enable net. The estimator's gate became 147
copies over its registers, so the or3_1 that placement had sized for one gate
pin drove 147 of them over the unit's area, 1.4 pF, with 19 ns of slew; the
path from ``u_sequencer.est_start`` took 14.3 ns in that cell alone, and the
gate's setup, read from its Liberty table at that slew, was 3.25 ns. All 318
endpoints below -1 ns on that tree are enable pins of clock gates (a report of
every endpoint below -1 ns, read for its pin names).
The first tree is written before the tree stage's repairs, and the stage's
design repair buffers these nets; after the stage the class "all" is at
+0.27 ns and no enable fails (the class report on record F5's layout), and
sign-off times them with the rest.

The release 1.5 macro clock gates each clock one macro pin, so the trunk
copies none of them, and each enable net meets one gate pin. On the first
gated layout's first tree (record F5) the worst of their 18 enable nets
carried 0.128 pF with 1.56 ns of slew at the gate, from an inv_1 across the
macro's side, and kept +0.025 ns; the class of the macro gate enables was at
+0.03 ns there and at +0.69 ns after the tree stage. The copies' enable nets
are the same there as in R8: the estimator's 141 copies again show -10.46 ns.
