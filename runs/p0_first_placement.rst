P0: first placements of the full RTL
====================================

The first placements of the whole ``prx`` missed setup at ss_100C_1v60 on two
paths, by 0.049 ns and 0.191 ns.

=====================================================  ========  ============================
Path                                                   Slack     Cause
=====================================================  ========  ============================
``u_turbo.u_write_address.step`` to ``increment[14]``  -0.049    QPP increment as a ripple of
                                                                 nine full-adder carry cells
``u_estimator.residual_gain_*`` to                     -0.191    one multiply and a 27-bit
``residual_cross_*[26]``                                         accumulate in one cycle
=====================================================  ========  ============================

Synthesis had judged both paths with about 0.16 ns to spare, because its
estimate left out the scan flops' longer setup and the placed wires. Synthesis
now aims 0.4 ns short of the core clock (``tools/synth.tcl``), which made the
interleaver use a faster adder. The placer had also filled the band that the
east-pin revision needs with the SISO, which spread the estimator's logic. A
soft blockage now keeps that band free of everything but repair buffers.

After both changes run P1 met setup with +0.283 ns and the estimator path no
longer led the list. It still sits near zero slack and moves with placement, so
a register between the product and the accumulate is the RTL fix if timing
repair after the clock tree cannot close it.

Not checked in this run: clock tree, routing, port budgets against a real tree.
