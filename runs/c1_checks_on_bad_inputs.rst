C1: the project's own checks on bad inputs
==========================================

Each check that the project writes was run once on a deliberately broken copy
of its input, kept in the build folder and never committed, to show that it
fails. The first runs were made on the design of run P1 or P2, and the later
rows name their input.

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
   * - floorplan and scan check, spare cells
     - placed database with spares (R2's netlist and floorplan), the D input
       of ``spare_05_sdfrtp_a`` disconnected
     - ``FAIL spare_05_sdfrtp_a/D is not tied``, exit 1
   * - floorplan and scan check, spare cells
     - placed database with spares (R2's netlist and floorplan),
       ``spare_10_nand2_a`` moved 100 um into the east band
     - ``FAIL spare_10_nand2_a lies in the east band``, exit 1
   * - floorplan and scan check, spare cells
     - placed database with spares (R2's netlist and floorplan),
       ``spare_05_sdfrtp_a`` spliced into chain 3 ahead of its first flop
     - ``FAIL chain 3 takes the spare spare_05_sdfrtp_a``, with its SCD and
       SCE reported as not tied, exit 1
   * - scan chain trace, spare flops
     - final netlist with spares (R2's netlist and floorplan), the last flop
       of chain 7 renamed ``spare_99_sdfrtp_a``
     - ``SCAN CHAINS FAIL: spare flops on a chain: spare_99_sdfrtp_a``,
       exit 1
   * - revision limits check, design description
     - the revision's description with the bench time changed, and with the
       base's functional SDC named
     - ``is not design.json with the revision's functional SDC``, exit 1,
       both times
   * - hold difference between the flow and sign-off
     - the flow's report with one line cut short, and with only its first
       100 lines
     - ``unparsed line``, and ``105 endpoints of asynchronous missing``,
       exit 1 both times
   * - SRAM path table
     - run R2's ff report with one read setup slack made -0.010 ns
     - ``1 macro paths miss``, exit 1
   * - SRAM path table
     - a report without one macro, one without a figure, one cut short
       before its end line, and the ss and ff reports swapped
     - exit 1 each time, naming the missing macro, figure, end line or
       corner
   * - SRAM path timing
     - a misspelt corner, an empty macro library folder, and a netlist
       without ``u_seg.u_macro``
     - exit 1 each time, the last on the SPEF naming an instance that is
       not there
   * - SRAM derate derivation
     - a missing Liberty file, a Liberty file without its ``cell_fall``
       table, and one without the pin ``csb1``
     - exit 1 each time
   * - payload-east revision check, spares and decaps
     - the revision's final database (release 1.1 flow) with
       ``spare_05_inv_a`` moved by 10 sites and one decap_12 removed
     - four faults listed, the spare and the decap count each gone from the
       base and new in the revision, exit 1
   * - route stage, decap rules
     - a scratch route of release 1.0's clock tree database with one decap
       pushed against an and2_0, one put in the band and one in a payload
       cell's halo
     - the stage stops, 1 abutting side and 2 decaps in a closed area
       reported, exit 1
   * - decap capacitance measurement
     - ngspice missing, a missing kit file, a failing simulation, and an
       output without the value
     - exit 1 each time
   * - SRAM hold margin (``make sram-derate-check``)
     - the functional SDC with the macros' clock-pin margin at 0.1 ns, and a
       scratch copy of the kit's 512x32 view with every setup constraint made
       negative (``PDK_ROOT`` pointed at the copy)
     - exit 1 each time, naming the expected 0.106 ns, and the -0.103 ns
       setup constraint that would need a setup margin
   * - hold endpoints, one layout under two SDCs
     - run R3's functional report at ff with one endpoint away from the
       macros (``u_turbo.u_siso.g_alpha_row[14].row[9]``, pin SCD) set from
       +0.0806 to +0.0700 ns, a report without its end line, and the sta
       script given a netlist that is not there
     - exit 1 each time, the first naming the endpoint and both slacks
   * - speed grade's unit equality (``make fast-equiv``, tools/unit_equiv.sh)
     - a copy of the grade's patched ``prx_payload`` with the waiting value of
       ``m_axis_tvalid`` formed by ``&&`` in place of ``||``
     - not equivalent, exit 1, the multiplexer before ``m_axis_tvalid`` named
   * - speed grade's pins against the base (``make fast-pins``,
       scripts/base_pins.py)
     - the payload-east revision's final DEF of run R7 against the base's
       placed DEF
     - exit 1, the 51 moved payload pins listed
   * - east limits of the speed grade (scripts/check_eco_limits.sh with the
       grade's files)
     - the east form's limits with a heading line of its own
     - exit 1, the limits differ in more than the budgets and the goal
   * - TREADY's cone (``make fast-tready-cone``, scripts/tready_cone.tcl)
     - the base's final layout of run R7, whose TREADY cone holds 205 logic
       cells and no multiplexer of the grade
     - exit 1, the first twenty cells listed
   * - class table (scripts/class_table.py)
     - a table that is not there
     - exit 1, the file named
   * - macro gate assertions (``make fast-gate-faults``, scripts/gate_faults.sh)
     - eight copies of the gated RTL, each with one gate's enable changed: a
       subset or a superset of its port's accesses, or tied open as release
       1.4 is
     - all eight runs of the bench's ``small_k`` test fail with the assertion
       each copy was meant to break; the unbroken copy passes
   * - macro gates on a layout (``make fast-macro-gates``, scripts/macro_gates.tcl)
     - the release 1.4 grade's final layout of run R8, which has no macro gates
     - exit 1, 84 faults listed (each pin driven by the tree, no gate, no test
       enable)
   * - gate enable nets (scripts/gate_enable_nets.tcl)
     - a database that is not there
     - exit 1, the file named
   * - power by part (scripts/power_parts.py)
     - a sign-off folder without ``power/instances.tsv``, and a copy whose
       parts were changed so that they no longer sum to the total
     - exit 1 each time, the missing file and the mismatch named
   * - macro gates against the compact's table (``make compact-macro-gates``,
       ``MACRO_GATE_TABLE``)
     - record G1's layout with a copy of the table in which ``u_sb0``'s
       ``clk0`` bound was lowered from 408 to 390 um
     - exit 1, ``u_sb0.u_clk0_gate.u_cell stands 397.7 um from
       u_sb0.u_macro/clk0, more than 390 um``
   * - macro gate assertions on the compact's copy (``make compact-gate-faults``)
     - the same eight faults on the compact's RTL copy, at 12.5 ns (record G1)
     - all eight caught; the unbroken copy passes
   * - gate table (scripts/macro_gate_table.tcl)
     - no settings
     - exit 1, ``GATE_STEP is not set``
   * - job record (scripts/job_record.py)
     - a job without a name (the first full run of record T2's schedule, whose
       rule templates expanded the name too early), and a job that fails
     - the record refuses the job with its usage line and exit 1; a failing
       job's exit status is kept and recorded
   * - job table (scripts/job_table.py)
     - a job log whose start time does not parse
     - exit 1, the row named
   * - class report, the macro gate enables' class (scripts/timing_classes.tcl)
     - run R8's grade placement, which has no macro gates
     - the class row ``0 0 - -``, which the class table prints as n/a rather
       than as a slack

The trace also accepted a valid inverting link (a buffer on ``scan_in[3]``
changed to an inverter) and the shift simulation then passed, as it should.
