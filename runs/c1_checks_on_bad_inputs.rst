C1: the project's own checks on bad inputs
==========================================

Each check that the project writes was run once on a deliberately broken copy
of its input, kept in the build folder and never committed, to show that it
fails. All runs were made on the design of run P1 or P2.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - floorplan and scan check
     - ``u_ext2`` flipped and one payload pin moved to the east edge
     - exit 1, four failures listed
   * - flow, constraint that matches nothing
     - a mistyped port name in the SDC
     - the floorplan stage stops, exit 1
   * - flow, unconstrained endpoint
     - the payload output delay removed
     - placement stops on 50 unconstrained endpoints
   * - flow, unconnected supply
     - one cell's VPWR disconnected
     - the floorplan stage stops, exit 1
   * - flow, illegal macro
     - two macros overlapping
     - macro placement refuses (MPL-0041) before the check is reached
   * - equivalence
     - one nand2 in the netlist changed to a nor2
     - not equivalent, exit 1
   * - four-state reset check
     - RTL copy with the reset of ``m_axis_tlast`` removed
     - ``FOURSTATE FAIL: 399 unknown values``, exit 1
   * - four-state reset check
     - RTL copy with the reset of ``apb_pslverr`` removed
     - ``FOURSTATE FAIL: 3 unknown values``, exit 1
   * - scan chain trace
     - one link of chain 3 tied to 0
     - chain 3 reported broken, exit 1 before simulation
   * - scan chain trace
     - a synchronizer first stage moved to the end of chain 7
     - chain 7 reported as ending on a synchronizer first stage
   * - scan chain trace
     - a pclk flop spliced into chain 6
     - chain 6 reported as clocked from pclk
   * - scan shift simulation
     - one clock gate's test enable tied to 0
     - chains 0 to 4 fail, 256 of 256 bits wrong
   * - scan shift simulation
     - chain 0 given one flop short
     - ``SCAN SHIFT FAIL``, exit 1

The trace also accepted a valid inverting link (a buffer on ``scan_in[3]``
changed to an inverter) and the shift simulation then passed, as it should.
