=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row below gives the failing case, its
severity, the fix now in the specification (or why there is none) and what
covers it. Rows R1 to R15 come from that review. Rows R16 to R21 are further
cases that hold for the plan and were fixed in the same way. Rows R22 to R26
come from the review of the release 1.1 plan (spare cells, decoupling and
SRAM corners), and rows R27 to R29 from the review of its first sign-off
run, R3. Run R4 is that release's sign-off. Rows R30 to R35 come from the
review of the release 1.2 plan, the change in the metal layers alone, and run
R5 (``make signoff`` on all four levels) is that release's sign-off. Rows
R36 to R42 belong to release 1.3, the compact derivative, and rows R43 and
R44 are faults found in the plan of release 1.4, the 100 MHz speed grade,
whose sign-off is run R8. Rows R45 to R47 are faults found in the plan of
release 1.5, the grade's power recovery, whose sign-off is run R9, and rows
R48 to R51 belong to release 1.6, the compact's power recovery, whose
sign-off is run R10. Rows R52 and R53 are faults found in release 1.8 after
its sign-off and mended in release 1.9, whose sign-off is run R18. Bench runs are named by their plusarg (``test=...``) and read cases from
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Most segments hold one known symbol. Its fit y/x leaves a zero residual,
       so a per-segment pass-1 variance is zero, its inverse saturates and
       the pass-1 LLRs clip.
     - high
     - Pass-1 gain of a segment fitted over that segment and its two
       neighbours. One variance pooled over all known symbols against the
       interpolated gains. Per-segment variance from pass 2 on.
     - front-end unit bench, noisy K = 3,072 burst, pass-1 segment words
       against the model, ``test=workload``
   * - R2
     - With Lsys = -16 and Le1 = +20 (stored as +15), the SISO decides 1 and
       the CRC passes, while the sweep sends 0. After pass 4 nothing checked
       the sent bits, yet TUSER reported a CRC.
     - high
     - The CRC takes the sign of the stored sum, which is what the sweep
       sends. The sweep computes the CRC again over the sent bits, and TUSER
       reports that.
     - ``saturated`` case in ``test=stream``. Each run checks the CRC over
       each received packet against TUSER bit 0.
   * - R3
     - ``u_ext2`` still holds the previous burst's extrinsics. The next
       burst's first half-iteration reads them, and an early stop there sends
       them out.
     - medium
     - The first half-iteration of a burst takes zero a priori values, and
       neither it nor the sweep reads ``u_ext2`` before the burst writes it.
     - ``back_to_back`` case in ``test=stream``, the second burst stopping in
       its first half-iteration
   * - R4
     - With the equalizer 32 symbols behind the estimator,
       (a - 32) mod 4 = a mod 4, so both read one sample-buffer macro every
       cycle. Serialized, passes 2 to 4 take about 3,460 cycles each and the
       margin falls to 3%.
     - medium
     - The equalizer runs 50 symbols behind (2 modulo 4), which also leaves
       time for the next segment's reciprocal.
     - RTL assertion on the port-1 macro, ``FIGURE burst_cycles`` of
       ``test=workload`` against 72,000
   * - R5
     - After ``core_rst_n`` alone the core's synchronizer reloads the pclk
       command toggle (1) while its edge flop is 0, so the last command runs
       again. ``presetn`` alone clears the toggle, and the core sees an edge.
     - high
     - While either reset is asserted and for 4 cycles after, each edge
       detector loads its synchronizer's output. An interrupted status
       transfer is sent again.
     - ``test=core_reset`` and ``test=apb_reset`` with a command and a
       snapshot in flight, control unit bench
   * - R6
     - A registered TREADY shows a beat accepted at edge 2 in cycle 2 again,
       so it is taken twice, or TVALID falls without a handshake.
     - medium
     - TREADY reaches only the load enables of the output and skid registers,
       through one gate level, timed against the payload budget.
     - ``test=stream +seed=1`` (random TREADY), payload port budget in sign-off timing
   * - R7
     - A core reset in mid-packet drops TVALID without TLAST, and the next
       burst's beats join the cut packet.
     - medium
     - ``core_rst_n`` is the stream's ARESETn. The stream's receiver is reset
       with it, and a cut packet is not completed.
     - ``test=core_reset``, the bench's receiver reset with the core
   * - R8
     - The macro pin sides were misstated. dout1 is on the north edge and
       addr1[8:7] on the south, so the planned orientations did not turn the
       read ports to their logic.
     - medium
     - Pin sides taken from the LEF. Sample column R0, MX, R0, MX, and the
       decoder read ports facing the SISO, with the addr1[8:7] detour
       budgeted.
     - CI floorplan check (orientations, pin sides), half-period read paths
       in the placement timing report
   * - R9
     - 46% over the core less the keep-out reads as 43.4% over the core
       rectangle, which is what the floorplan and sign-off report.
     - medium
     - Utilization counted over the whole core rectangle, keep-out included.
       The die becomes about 2,980 by 2,128 um.
     - CI floorplan check of the starting utilization (46% +- 1)
   * - R10
     - ``u_seg`` above ``u_sb3`` does not fit the west column. Five macros
       take 2,064 um of the 2,128 um height before any channel.
     - low
     - ``u_seg`` stands at the north end of the front-end band, beside
       ``u_sb3``.
     - floorplan script, CI floorplan check, placed picture
   * - R11
     - Known symbols had no defined positions or values, and on passes 2 to
       4 the estimator read soft fields at known positions that nothing
       wrote. A 32-symbol sync word would leave six segments with no known
       symbol.
     - medium
     - A fixed table of known positions and values. Ingest writes the known
       value into the soft field.
     - model self-test that each segment holds a known symbol, front-end
       unit bench comparing soft fields with the model
   * - R12
     - At K = 2,048 (341 1/3 words) the streams that write a word every six
       values do not write the last partial word, so the next half-iteration
       reads stale values.
     - medium
     - Each six-to-a-word stream writes its last partial word.
     - ``test=small_k`` (K = 40, 2,048), decoder and front-end unit benches
   * - R13
     - A late reciprocal lets the equalizer read the other bank's old
       estimate, and the soft mapper's write-back can meet an ingest write on
       one macro's port 0.
     - low
     - The equalizer waits on a segment-written flag. The soft mapper's
       write-back is held a cycle when ingest writes that macro.
     - RTL assertion on the flag, ``test=workload``, where samples arrive
       during remaps
   * - R14
     - "13/15" read as a fraction swaps feedback and feedforward, and the CRC
       and axis mapping were unstated, so a separate testbench could disagree
       with the RTL.
     - low
     - Feedback 13 and feedforward 15 (octal) as in 3GPP TS 36.212, CRC24A in
       the last 24 bits, and the axis mapping stated.
     - model self-tests (encoder against a direct state machine, CRC two
       ways), ``clean`` case in ``test=stream`` decoded bit for bit
   * - R15
     - The ``u_ext2`` forwarding path does not run at K = 3,072, because no
       two writes within three steps share a word. It runs only at small K.
     - low
     - None needed, the forwarding is correct. The cases that exercise it
       are added to the tests.
     - decoder unit bench at K = 48 (consecutive writes to one word) and
       K = 40 (read and write of one row in one cycle), ``test=small_k``
   * - R16
     - ENABLE cleared, FORMAT rewritten and ENABLE set again while a burst
       decodes. The core copies the new K at the rise, and the burst in
       progress or a queued one decodes with it.
     - high
     - The receiver counts as disabled only once the core reports idle and
       not enabled (CONFIG_OPEN). FORMAT, QPP and ENABLE 0 to 1 are refused
       until then, also after ``presetn`` alone.
     - ``test=config``, control unit bench
   * - R17
     - Pass-1 equalization needs the pooled noise variance, which exists only
       after all known symbols of the burst have been read. Overlapped as
       planned, the equalizer reads a variance not yet written.
     - high
     - Pass 1 writes all gains and the pooled variance before it equalizes,
       about 1,850 cycles more. The budget keeps a margin of about 9%.
     - front-end unit bench, ``FIGURE burst_cycles`` of ``test=workload``
   * - R18
     - An equalizer stall of two cycles turns the 50-symbol lag into 52
       (0 modulo 4), so both sample-buffer readers hit one macro.
     - medium
     - The equalizer stalls only in whole multiples of four cycles, with no
       read issued.
     - RTL assertion on the port-1 macro, front-end unit bench
   * - R19
     - The pilots of segments 0 and 1 fell inside the sync word, so a
       1,664-symbol burst held 126 known symbols and 1,538 data positions
       for 1,536 data symbols.
     - medium
     - The pilots of segments 0 and 1 follow the sync word at positions 24
       and 25, which gives 128 known symbols.
     - model self-test (128 known and 1,536 data at K = 3,072, L(40) = 47)
   * - R20
     - A burst of zero samples gives zero LLRs and all-zero decisions, whose
       CRC passes, so it stops early and is delivered as a good block.
     - high
     - Zero-input flag from the equalizer. No early stop without a non-zero
       systematic LLR, and TUSER reports the flag and a CRC fail.
     - ``test=zero``
   * - R21
     - A command written just after ``presetn`` alone toggles while the
       core's edge detector still reloads, so it is accepted and never
       performed.
     - medium
     - COMMAND writes are refused until the core reports armed again in a
       fresh snapshot.
     - ``test=apb_reset``, control unit bench
   * - R22
     - Spare flops inserted as dont_touch stop the clock tree builder
       (ODB-0370), so neither revision reaches routing.
     - high
     - Only the combinational spares and the tie cells are dont_touch. Spare
       flops are left free, with clock, data, scan and reset tied, so the
       tree builder and scan stitching leave them out.
     - the base built to GDS by ``make signoff`` (run R3), and the clock
       check's sink count, 9,844 on core_clk and 156 on pclk as in release
       1.0
   * - R23
     - The floorplan and scan check requires every flop to be a scan flop on
       a chain, so a plain or tied spare flop fails CI on every landing.
     - high
     - Full scan covers every functional flop. Spares carry the prefix
       ``spare_``, which the check skips for the chain rules, and it asserts
       that each spare's inputs are tied and its flops' clock is off the
       tree.
     - the floorplan and scan check in CI, seen to fail on an untied spare
       flop, a spare in the band and a spare on a chain (record C1)
   * - R24
     - Decaps placed in the space that placement leaves fill the free site
       beside and2_0, recreating the npc.2 notch of run S2 (decap_3 to
       decap_8 beside a mirrored and2_0, decap_12 in either flip), and DRC
       takes no waiver.
     - high
     - No decap abuts an and2_0 or a conb_1. Decap insertion keeps the
       padded sites free, and the route stage stops if any decap touches
       one.
     - DRC in ``make signoff`` on both revisions (run R3), and the route
       stage's decap report, which lists the neighbours of every and2_0 and
       conb_1
   * - R25
     - At 5% droop the derived decap (about 10 nF, 2.7 mm2 of decap_12)
       exceeds the 2.28 mm2 left outside the east band, and decaps that
       enter the band are locked by the payload-east script, leaving it no
       rows for its repeaters and 51 port buffers.
     - medium
     - Decaps stay out of the east band, and the amount is derived against
       the area left outside it.
     - the payload-east revision rebuilt on the new base (run R3): legal
       placement, frozen check, change share and TREADY slack in record R3
   * - R26
     - The SRAM derate derivation used views that are out of family (the old
       macro's 0 C and 100 C views) and understated the cells' ratios
       (dfrtp_1 clock-to-output is 2.03 slow and 0.63 fast), so the read
       budget would be wrong by about 0.5 ns.
     - medium
     - Temperature views dropped, macro process and voltage about 1.23, the
       pessimistic figure (2.03 late, 0.63 early) on the macros' delays and
       checks, the read budget restated with about 1.1 ns of macro delay.
     - sign-off timing on both revisions with the new derates, and the SRAM
       path check's worst read and input path of every macro at ss and ff,
       before and after, in record R3
   * - R27
     - Release 1.1 is not signed off: the sign-off command reads the macros'
       early check derate of 0.63 as easing their hold checks, because it
       takes any check derate under 1 as easing, although the -0.056 ns
       constraint makes the factor 21 ps stricter. The cause is the form of
       one constraint, not the layout.
     - high
     - The hold pessimism is written as a hold uncertainty of 0.106 ns on
       the macros' clock pins, which takes the constraint as zero and is
       56 ps stricter than the view, and the early check derate is removed.
     - sign-off's sdc and timing groups on run R3's layout with the new SDC,
       then ``make signoff`` on both revisions (run R4); the worst macro
       hold check before and after in record R4
   * - R28
     - A check factor on a negative constraint works backwards, so the late
       factor of 2.03 would ease a negative setup constraint, and nothing
       showed whether every macro setup constraint is positive.
     - medium
     - The derate script lists every setup and hold constraint of both
       macros on both ports (all setup +0.103 ns, all hold -0.056 ns) and
       stops on a negative setup constraint; the late factor stays.
     - ``make sram-derate-check`` in CI, seen to stop on a copy of the views
       with a negative setup constraint (record C1)
   * - R29
     - The SRAM path check repeated sign-off's own timing of the macro paths
       as a pass/fail gate once it no longer stood in for an open item.
     - low
     - It is removed from ``make signoff``; its scripts only table the worst
       path of each macro for the run records and judge no slack.
     - ``make signoff`` (run R4), and the per-macro table in record R4
   * - R30
     - A one-sample burst that starts while another burst is open, with the
       core enabled, discards both bursts in one cycle. Release 1.1 raises one
       discard event for the two, so DROP_COUNT[31:16] rises by 1 instead
       of 2.
     - high
     - Ingest flags the second discard in a spare flop, and the sequencer
       adds it a cycle later through a second spare flop. The undercount is
       listed as an erratum of release 1.1.
     - ``test=double_discard`` (the three reachable forms, the core
       disabled, CLEAR_COUNTERS at offsets -3 to +3, a core reset after the
       discard, two double discards one cycle apart, the ID read), seen to
       fail 10 checks on the RTL of release 1.1 and passing on the patched
       RTL, and run R5 on both new levels
   * - R31
     - Rerouting a touched net whole removes its via3 and met4 shapes. A net
       that spans ingest and the sequencer (about 1,000 um) normally uses
       met4, so the check of the held layers fails.
     - high
     - Every touched net keeps its existing wiring. New branches attach on
       met1 to met3, and a removed load is cut at its pin. The ECO stage
       stops on any edit to a held layer.
     - the layers item of the frozen table in sign-off for ``prx_m1`` and
       ``prx_eco_m1`` (via3, met4, via4 and met5 pass in run R5; li1 stays
       open as a 'tool:' row, because the item counts each new contact's li1
       square), the ECO stage's wiring check and its held-mask check, which
       finds the flat XOR of li1, via3, met4, via4 and met5 empty, and the
       per-layer mask table
   * - R32
     - No existing net carries the increment. The discard event feeds both
       the clear arm and the count arm of the counter, and the discard flags
       also feed the interrupt events. Gating the flags changes MALFORMED and
       OVERRUN, and an RTL patch that differs from the gates in one arm fails
       equivalence.
     - medium
     - The patched RTL uses one increment signal in both arms, and the cone
       is cut only at the counter's own loads.
     - sign-off's equiv and rtl items on both new levels, the bench's
       interrupt checks
   * - R33
     - Reusing an existing net can close a loop, because the incrementer's
       carry depends on the event input that the patch replaces.
     - medium
     - An existing net stands in for a gate only when a proof on the patched
       netlist shows its function and it lies outside the fan-out of every
       cut.
     - the ECO stage's net proof (``scripts/eco_nets.py prove``), and
       sign-off's structure and equiv items on both new levels
   * - R34
     - The frozen start is a rebuild, not the taped-out layout. If a change
       of tool or setting moves one cell on rebuild, the frozen check
       compares against the moved start and passes.
     - medium
     - A digest of each revision's base and held layers, taken from the
       release 1.1 layout, is committed with its generator
       (``scripts/layout_digest.py``, ``eco/m1/prx.digest`` and
       ``eco/m1/prx_eco.digest``). The ECO stage stops when the rebuilt start
       differs from it.
     - the ECO stage in ``make signoff``, seen to stop on a start with one
       cell moved
   * - R35
     - ID differs in bit 4 only, and ``apb_prdata`` loads only on a decoded
       read. An identifier term ORed at the register's input sets bit 4 on an
       idle bus and fails equivalence.
     - low
     - Bit 4 takes the identifier's read decode, ORed in ahead of the
       register's hold, as one function with the RTL.
     - sign-off's equiv and rtl items, and the bench's ID read, on both new
       levels
   * - R36
     - The derivative was planned with the payload on the north edge only,
       while the top's move of the link-layer block east is not approved
       either way. If the next spin keeps it east, no compact level is
       signed to the east budgets, and a later change cannot add one, because
       the compact leaves no free band below the keep-out for 51 pins (347 um
       at 6.8 um) and their buffers.
     - high
     - The derivative ships in both forms. ``prx_compact_east`` is made by
       the payload-east script from the compact's routed database with the
       east budgets and the 3% cell limit, and the compact keeps a band of
       742.9 x 330.4 um below the keep-out, sized for 51 pins at 5.44 um and
       their buffers.
     - sign-off of ``prx_compact_east`` (frozen table, changed-cell share,
       east budgets) in run R7, the east form's pin and limit check, and the
       interface manual's pin table of section Compact derivative
   * - R37
     - The sample column has no slack. The die-area limit allows at most
       1,914 um of height, so the five gaps share about 245 um, and turning
       the macros does not fit. About 360 nets leave the column eastwards,
       which would fill met3's tracks in the gaps alone.
     - medium
     - The gaps carry no rows, so met1 and met3 both run through them, and
       the read-capture registers stand at each read channel's mouth east of
       the column. The specification gives each gap's width and the wiring
       of each layer in it. A macro would leave the column if global route
       overflowed there.
     - global route of the compact at placement and at routing (records D1
       and D2), the gap table from the routed layout, and routing, DRC and
       the SRAM read setup in sign-off (runs R6 and R7)
   * - R38
     - Release 1.1's spare and decap rules keep everything out of an east
       band sized for the base. Applied unchanged to the compact, about
       0.41 mm2 of its free rows takes no decap, and a control register under
       the keep-out's shadow lies more than 250 um from any allowed spare
       place, so the 150 um rule fails.
     - low
     - The compact's band is sized for the east form alone and kept free of
       spares and decaps. Spare groups stand everywhere else, within 150 um
       of every control register, and the decap amount (3.0 nF) is derived
       against the remaining free area with its droop bound.
     - the floorplan, scan and spare check on the compact (farthest control
       register from a group), and the decap figures and droop bound of the
       specification's section Compact derivative
   * - R39
     - ID 0x5052_0011 means metal revision 1 on a new mask set that has had
       none, and a first metal fix of the compact would read the same as a
       second one of the base.
     - low
     - ID identifies the function release, not the layout, and the
       interface manual says so. The chip tells a compact instance from a
       base one by its own identification.
     - the interface manual's ID row and section Compact derivative, and the
       testbench's ID reads (``test=small_k`` and ``test=double_discard``) in
       sign-off's bench and gate-level runs on both compact forms, runs R6 and R7
   * - R40
     - Gaps without rows (R37) leave no place for a buffer between a macro's
       read data pin and the column's mouth. dout1 may drive at most
       27.56 fF, and the farthest pin lies about 650 um from the mouth: on the
       first routed compact, 127 read data pins drove up to 98.6 fF, and the
       sample inputs, whose ports are held to 0.5 ns, reached 1.09 ns.
     - high
     - Each read data channel keeps two rows along its middle across the
       column, and the west channel four rows beside the sample pins, under
       soft blockages that leave them to repair buffers, so met1 and met3
       still run through the rest of each gap.
     - sign-off's electrical check on both compact forms (run R7), the
       floorplan check's count of strip rows, records D3 to D5
   * - R41
     - The compact's decaps leave the east form's repair no room to grow the
       payload cells in place. It legalizes each grown cell at once, and in
       run R6 it put 44 of them up to 1,537 um along their rows: the east
       form missed setup by 0.686 ns from ``m_axis_tready`` and failed
       electrical on 15 pins.
     - high
     - On the east form, each cell of the base that the repair put more than
       30 um from its place goes back with the decaps round it removed, and
       the repair and a design repair with margins run again (specification,
       section Compact derivative: East form). 208 decaps go, within the
       east form's allowance of 1%.
     - sign-off's slack and electrical checks on ``prx_compact_east`` (run
       R7), the east form's check with its decap allowance (seen to fail
       with none), record D7
   * - R42
     - The views check shrank the keep-out by a micron for the floorplan's
       rounding and then required every grid point outside it to be closed.
       On the compact, seven grid points fell 0.46 um inside the keep-out,
       where the abstract is rightly open, and the check failed both compact
       forms' views in run R6.
     - low
     - Grid points within a micron of the keep-out's inner edges, on either
       side, are not sampled.
     - the views check on both compact forms in run R7; seen to fail with
       one met2 obstruction taken out of the compact's abstract
   * - R43
     - The first text of the grade's plan scaled the port budgets with the
       period (4.0 / 5.0 ns sample, 4.0 / 5.44 ns payload). The top's wire and
       logic on its side of a port do not shrink with the clock: on the east
       payload the grade would deliver data up to 10.0 - 5.44 = 4.56 ns after
       the mean clock arrival while the top still needs the 6.8 ns that the
       requirements reserve, 11.36 ns against a 10.0 ns period. Held to
       6.8 ns, the east ``m_axis_tready`` path has 2.9 ns inside against
       about 4.5 ns that it used in the base's payload-east revision.
     - high
     - Every port budget stays in nanoseconds (5.0 / 6.25 ns sample, 5.0 /
       6.8 ns payload and TREADY, 9.0 ns APB; specification, section Speed
       grade: Clocks and budgets). The trial judges the east TREADY and
       output paths at ``prx_fast``'s placement against the east budgets; the
       payload unit chooses each register's next value by TREADY through one
       inverting multiplexer, and ``prx_fast`` places the payload registers
       and the gates on the payload paths in a region that the east pins reach
       (sections Payload select and Payload placement), with the north form
       checked against its 5.0 ns.
     - sign-off of ``prx_fast`` against the locked limits and of
       ``prx_fast_east`` against the east budgets (run R8); the class tables
       of records F1 and F2, the east rows judged at ``prx_fast``'s placement
   * - R44
     - The placement gate "within about 5% of the period" accepts about
       -0.5 ns at placement with ideal clocks. A recursion path placed at
       -0.45 ns cannot be pipelined and is already restructured, so after
       placement only sizing can help it; a path between the sequencer and
       the estimator band also loses the 5% derate on up to 3.5 ns of
       unshared clock path. A trial that passes the gate and then fails after
       the clock tree counts as one of the three attempts.
     - medium
     - The recursions and the SRAM reads must be non-negative at placement,
       and the first clock tree is judged with propagated clocks before any
       detailed routing, each class's drop from placement measured against
       the base's. The grade's placement has every class of the plan
       non-negative, and its tree stage writes the first tree before any
       repair for the class report.
     - the class tables of record F1 (the trial, placed and after the tree
       stage) and of record R8 (``runs/f_classes.inc``: placed, first tree,
       after the tree stage and on sign-off's extraction of R8's layouts,
       against the base's); every class of the plan non-negative at
       placement, two failing on the first tree and none after its repairs
   * - R45
     - The grade's unit check proves every patched unit equal to release
       1.2's, with registers and macro pins paired from any start state. A
       wrapper whose macro clock pin is gated differs from release 1.2's in
       any cycle with the port idle, so the check would report it not equal
       and fail CI and the release run's grade check. A register given an
       enable for power would fail the same proof with the enable low and a
       new next value.
     - high
     - The gated wrappers are of release 1.4's third kind, carried by the
       locked bench. ``make fast-equiv`` keeps proving the payload unit and
       leaves the power patch out, with the reason beside its list. Four
       assertions in each wrapper, evaluated in every bench run on RTL, hold
       that each gate is open in every cycle in which its port is accessed
       and, the gates being exact, in no other (specification, section Speed
       grade power: Proof). No register was given an enable for power, so no
       such assertion is needed.
     - sign-off's bench on the grade's RTL and both netlists of both forms
       (run R9); ``make fast-gate-faults``, eight bad copies, each failing on
       the assertion it breaks (record C1); ``make fast-equiv`` in CI and in
       run R9
   * - R46
     - The SRAM wrappers have no ``test_mode`` input, so a patch to the
       wrappers alone must tie the gate's test enable: tied low, shift clocks
       a macro only when its port's enable happens to be high; tied high,
       nothing is gated; left open, the structure check fails on an undriven
       input.
     - low
     - The power patch also patches ``prx.sv`` to bring ``test_mode`` to the
       nine wrapper instances, and each gate's test enable is ``test_mode``;
       ``make fast-macro-gates`` checks on each layout that every gate's test
       enable comes from ``test_mode`` through buffers alone.
     - sign-off's structure check, the scan shift simulation through all
       eight chains and the four-state simulation on both grade forms (run
       R9); ``make fast-macro-gates`` (seen to fail on run R8's grade, record
       C1)
   * - R47
     - The plan allowed a late enable to come from a unit's phase. Over the
       workload's 307,201 cycles ingest's burst phase covers about 245,500,
       so the sample buffer's write gates would open 80% of the time (about
       8.8 mW instead of 0.2 mW), and phase-wide gates on the SISO's memories
       and the sample buffer's reads add about 6.5 mW more: the macros' own
       share would reach about 23.7 mW against the 21.9 mW that the goal
       leaves.
     - low
     - A late enable comes from that port's own request registered one cycle
       earlier, never from a phase. No enable was late: every gate takes its
       port's own enable (``we0``, ``en1``), and the gate enables' class
       stays non-negative from placement to sign-off. The specification
       tables each port's accessed cycles over the workload (section Speed
       grade power: Where the power goes). On the power item's simulation of
       the final netlist, ``u_llr_par``'s ``clk1`` was counted edge by edge:
       it rises at the 196,608 rising edges of ``core_clk`` at which its
       chip select is low, and at no other. ``scripts/power_parts.py`` reads
       every port's counts back from the activity file's six-digit densities
       and gives each within one cycle of its accessed cycles (196,607 for
       that port).
     - sign-off's power figure on both grade forms (run R9);
       ``scripts/power_parts.py``'s table of clocked and accessed cycles per
       port on run R9's sign-off folders; the edge count of record F7; the
       class report's gate-enable class (record R9)
   * - R48
     - The compact's floorplan script solves the outline from the netlist's
       cell area. Release 1.3's 532,936 um2 gives 697.87 rows, rounded to
       698 rows of 5,791 sites; a growth of 5,350 um2 (1.0%) gives 699 rows
       of 5,800 sites, which moves ``u_sb3`` 6.9 um up, the decoder group
       4.14 um east and the keep-out and east pins about 1.9 um. Only the
       east pin table at the end of the release run would catch it.
     - medium
     - The compact passes release 1.3's 698 rows of 5,791 sites to its
       floorplan script (``COMPACT_OUTLINE``), and no other level does;
       utilization floats within the check's 0.25%. The limits hold
       ``die_area_um2`` between 5,104,000 and 5,104,100 um2 (specification,
       section Compact derivative power: Outline).
     - sign-off's die goal on both compact forms and the compact's floorplan
       check, 60.02% (record G1, run R10); the east form's pin comparison
       (run R10)
   * - R49
     - The compact was laid out from metal revision 1's RTL copy and
       netlist, which are also the reference of both metal revisions and the
       start of the grade's copy. Patching that copy would apply the gate
       patch twice in the grade's copy (the patch refuses) and compare the
       ungated metal revisions with gated RTL and netlist.
     - medium
     - The compact has its own RTL copy (metal revision 1's with the gate
       patch) and synthesis folder, named by its netlist setting, both
       sign-off configurations and both design descriptions; the patch is
       one file that both make includes name. CI synthesizes the compact's
       copy in place of metal revision 1's.
     - record G1 (both compact forms); run R10, all eight levels built and
       signed off, the metal revisions and the grade with their R9 figures
       (record T2 found the metal revisions' missing netlist)
   * - R50
     - The plan arranged the release run's schedule from each job's start,
       end and peak memory, but no run recorded them: run R9's record gives
       the whole run's time and the machine's memory once a minute, and the
       recipes recorded neither.
     - low
     - Every synthesis, layout stage, layout check and sign-off run records
       its start, end, minutes and peak memory in the job log
       (``scripts/job_record.py``), and ``make job-table`` tables them by
       level. R9's build folder was gone, so the schedule is arranged from
       a full run in the build folder.
     - the job tables of record T2 and run R10
   * - R51
     - The plan said that the gates free no rows. On the grade the same patch
       cut the free rows at insertion from 2.366 to 2.251 mm2, and the
       compact's 3.0 nF target sat 1.7% below what its rows held in run D1,
       so a loss of about 0.025 mm2 would stop the first gated compact.
     - low
     - The target is derived again from the gated compact's free rows before
       its first full build, with the droop bound from the new capacitance
       and power. The rows held 3.04 nF (1.044 mm2 free, as in release 1.3's
       compact laid out by the same stages), so the target stays 3.0 nF;
       release 1.3's decap rules stand.
     - the route stage's decap report on both compact forms and its trial at
       a 6,000 pF target (record G1, run R10); the droop bound of the specification,
       section Compact derivative power: Decaps and droop
   * - R52
     - Every SDC gave the SRAM macros' clock pins a hold uncertainty alone.
       The kit's rule is that an uncertainty on pins gives both sides; a pin
       with a hold side alone loses its clock's setup uncertainty in the
       timer, which only the separate line from ``core_clk`` to ``core_clk``
       made up for, and sign-off's constraint item did not report it.
     - low
     - The pins carry a setup uncertainty too, at the largest clock setup
       uncertainty of each SDC (0.6 ns in the functional modes, 1.2 ns in
       shift), since a pin's uncertainty stands for every clock at the pin;
       the line from ``core_clk`` to ``core_clk`` still sets the setup checks
       into the macros. The SRAM derate check stops on one side given alone.
     - ``make sram-derate-check`` in CI on every SDC, seen to fail on the
       SDCs of release 1.8; run R18
   * - R53
     - A core reset while the estimator's residual pipeline is busy must
       leave nothing of the cut burst in the next burst's pooled variance.
       No run reset the core at such a cycle, so the lost reset of one of
       the pipeline's valid flags passed every test.
     - medium
     - None needed in the RTL, whose flags all reset; the test was missing.
     - ``make estimator-reset`` (case ``estimator_reset``, 21 resets in the
       estimator's work on burst 1, each followed by a burst that runs every
       pass), also sign-off's extra bench and fault entry; record M5
