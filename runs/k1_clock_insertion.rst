K1: clock insertion over 3.5 ns
===============================

The clock check measures every register and SRAM clock pin at ss, tt and ff
on the extracted final layout. core_clk misses the insertion target at the
slow corner, while skew and every other corner pass. pclk is a small tree of
0.84 ns.

The latest sink's clock path at ss ran through the port (0.22 ns, the port's
buf_2 driver reaching a root buffer placed some way into the core), eight
buffer levels, the unit's clock-gate copy (0.36 ns) and a buffer behind the
gate copy (0.34 ns). Several middle levels drive one or two loads of 20 to
50 fF. They are padding that the tree builder adds to balance the gated
branches against the ungated ones, and the builder joins the upper levels in
twos to fours, so the depth moves with the placement (between 3.38 and 3.78 ns
on the same scripts over four placements).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Latest insertion at ss
   * - gate copies of up to 40 registers in 100 um (base)
     - the unit gates reached registers across the die
     - 3.616 ns (commit 082e017)
   * - stronger gate copies (sdlclkp_4) of 24 registers in 80 um
     - no buffer behind the gate
     - 4.104 ns, two more levels above 654 copies
   * - sdlclkp_4 copies of 32 in 90 um, buffers up to 800 um apart
     - a clkbuf_16 drives a millimetre of wide met4 in about 10 ps
     - 3.620 ns
   * - hand-built trunks of 4 x 3, 32 and 64 taps
     - take the builder's binary top levels out
     - 3.75 to 5.5 ns, the builder still padded four or five levels under
       each tap
   * - root buffer moved beside the pin
     - the port's weak driver reached the root slowly
     - 3.631 ns on the current placement, against 3.778 ns without it

The last change is kept. The target stays open in ``signoff/pending`` with
the figure of run S2. A fix needs a tree whose upper levels do not come from
the builder's pairing, clustered and balanced by hand down to the leaf
clusters, which was not built.
