=========================
Powellite-RX interface
=========================

The block ``prx`` has three functional ports: a sample stream in the
core_clk domain, a payload stream in the same domain, and an APB4 register
port with an interrupt in the pclk domain. The two clocks are asynchronous.
This manual states what is seen at the ports and what a testbench checks.
The burst format, the code and the meaning of the payload bits are given in
the Powellite-RX specification.

Ports
=====

Budgets are the outside delays at the slow corner, counted from the mean
clock arrival at the block's registers. Where the east-pin revision differs,
its budget follows the slash. In shift mode all ports have 16 ns of 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget and notes
   * - ``core_clk``
     - in
     - 1
     -
     - 12.5 ns (80 MHz)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, also ARESETn of the payload stream
   * - ``pclk``
     - in
     - 1
     -
     - 20 ns (50 MHz), asynchronous to core_clk
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core_clk
     - 5.0 / 6.25 ns
   * - ``smp_sob``, ``smp_eob``
     - in
     - 1 each
     - core_clk
     - 5.0 / 6.25 ns
   * - ``smp_i``, ``smp_q``
     - in
     - 10 each
     - core_clk
     - 5.0 / 6.25 ns, signed two's complement
   * - ``m_axis_tdata``
     - out
     - 32
     - core_clk
     - 5.0 / 6.8 ns
   * - ``m_axis_tuser``
     - out
     - 16
     - core_clk
     - 5.0 / 6.8 ns
   * - ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 1 each
     - core_clk
     - 5.0 / 6.8 ns
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - 5.0 / 6.8 ns
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 9.0 ns, byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - 9.0 ns
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 9.0 ns
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - 9.0 ns
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - 9.0 ns, no effect
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 9.0 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - 9.0 ns
   * - ``irq``
     - out
     - 1
     - pclk
     - 9.0 ns, level, from a register
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - shift
     - 16 ns, used only by the inserted scan flops
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - shift
     - 16 ns, chains 0 to 6 on core_clk, chain 7 on pclk, ``scan_out`` is 0
       in the RTL

The parameter ``WINDOW_LENGTH`` sets the SISO window, 16 by default and
accepted from 16 to 24. It changes decoding results, so the reference model
takes the same value.

Sample stream
=============

The sample stream is valid-only and has no back-pressure. A sample is
transferred in each core_clk cycle in which ``smp_valid`` is 1, at most one
a cycle. ``smp_sob``, ``smp_eob``, ``smp_i`` and ``smp_q`` are looked at only
with ``smp_valid``. A burst starts with a sample that has ``smp_sob`` set,
the later samples belong to it, and the sample with ``smp_eob`` set ends it.
Samples may arrive with any number of idle cycles between them, and the next
burst may start in the cycle after the previous one ends.

A burst is taken only while the core is enabled (STATUS.CORE_ENABLED = 1). A
well-formed burst has exactly L(K) samples for the configured K.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Case
     - Outcome
   * - well-formed burst with buffer space and a queue entry
     - decoded and delivered as one packet
   * - ``smp_eob`` after fewer or more than L(K) samples
     - malformed, discarded
   * - ``smp_sob`` and ``smp_eob`` on one sample
     - a burst of length 1, malformed, discarded
   * - ``smp_sob`` while a burst is open
     - the open burst is malformed and discarded, and the new ``smp_sob``
       starts a new burst if the core is enabled
   * - valid sample outside a burst
     - ignored, not counted
   * - ``smp_sob`` while the core is not enabled
     - ignored with the rest of its burst, not counted
   * - burst open when ENABLE is cleared
     - completes, and is decoded and delivered if well formed
   * - descriptor queue full at ``smp_sob``, or no free buffer word for a
       sample
     - from then on every sample of the burst within its first L(K) is
       dropped and counted, and the burst is discarded as an overrun, even
       when it is also malformed

A discarded burst sends nothing on the payload stream. It adds 1 to
DROP_COUNT[31:16] and raises MALFORMED or OVERRUN. Dropped samples add to
DROP_COUNT[15:0]. A discarded burst frees the words it had written for the
sample that discards it and every later one. A burst that overruns for lack
of a word has freed them already with its first dropped sample.
When a one-sample burst starts while another burst is open and the core is
enabled, both bursts are discarded in one cycle and each adds 1 to
DROP_COUNT[31:16]. Release 1.1 adds only 1 for the pair (see Metal revision).

The sample buffer holds 2,048 words, one a sample. The descriptor queue holds
four complete bursts waiting beside the one being decoded, which has left the
queue, so a ``smp_sob`` that finds four bursts waiting overruns. A burst's words are freed when its output
sweep starts. The largest burst (1,664 samples) therefore leaves 384 words for
the next burst while it decodes. A full-size burst that arrives while another
full-size burst decodes overruns if more than 384 of its samples come before
the sweep of the decoding burst starts.

The freed words are counted from a fixed core_clk edge. Let edge t be the
edge at which ``m_axis_tvalid`` rises with the first beat of the burst. The
first sample that can be stored in the burst's freed words is the one
transferred at edge t - 11 (``smp_valid`` high at that edge). A sample
transferred at edge t - 12 or earlier still finds them held, and is dropped
if no other word is free. This holds for every K and whatever
``m_axis_tready`` does, because the sweep starts only when the previous packet
has been sent and ``m_axis_tvalid`` is low.

Payload stream
==============

The payload is an AXI4-Stream master with ``m_axis_tdata``,
``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid`` and ``m_axis_tready``.
There are no byte qualifiers, and each beat is a full 32-bit word. Each
delivered burst is one packet of ceil(K/32) beats, sent in the order in which
the bursts arrived. Beat b carries information bit c\ :sub:`32b+j` in
``m_axis_tdata[j]``, so c\ :sub:`0` is bit 0 of beat 0. Bits past K in the
last beat are 0. ``m_axis_tlast`` marks the last beat.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - TUSER bits
     - Field
     - Value
   * - [15:8]
     - sequence number
     - number of bursts taken for decoding since the core reset, modulo
       256, from 0
   * - [7:4]
     - half-iterations
     - half-iterations run for the burst, minus 1 (even after an early stop,
       15 after four full passes)
   * - [3]
     - zero input
     - all systematic channel LLRs of the last equalization were 0
   * - [2]
     - early stop
     - decoding stopped after a type-1 half-iteration
   * - [1]
     - reserved
     - 0
   * - [0]
     - CRC pass
     - on the TLAST beat, 1 when the CRC24A over the K bits sent is right
       and the zero-input flag is clear, and 0 on the other beats

Bits [15:1] are the same on all beats of a packet. Discarded bursts take no
sequence number, so the numbers of delivered packets run without gaps.

``m_axis_tready`` may be held low for any time. While it is low the output
sweep stalls, and the next burst cannot start decoding until the sweep has
read its last word. Samples keep arriving meanwhile, so a long stall can end
in an overrun. With ``m_axis_tready`` held high, a burst's last beat is
accepted within 72,000 core_clk cycles of its ``smp_eob`` when the previous
burst has been delivered. The workload run of the testbench measures this as
``FIGURE burst_cycles``.

Registers
=========

The register file is an APB4 slave on pclk. Only ``apb_paddr[11:2]`` is
decoded, and ``apb_paddr[1:0]`` and ``apb_pprot`` have no effect. A write
changes only the bytes whose ``apb_pstrb`` bit is set. Reserved bits read as
0 and ignore writes. ``apb_pready`` is 1 in the access phase, so accesses
take no wait state, except while the register file is in reset (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0000
     - [0] CORE_READY, [1] CORE_ENABLED, [2] CORE_IDLE, [3] COMMAND_BUSY,
       [4] CONFIG_OPEN
   * - 0x008
     - FORMAT
     - RW
     - 0x0000_0000
     - [11:0] K
   * - 0x00C
     - QPP
     - RW
     - 0x0000_0000
     - [9:0] F1, [25:16] F2
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - [0] BURST_DONE, [1] OVERRUN, [2] MALFORMED, [3] CRC_FAIL
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [3:0] one enable for each IRQ_STATUS bit
   * - 0x018
     - COMMAND
     - WO
     - reads 0
     - [0] CLEAR_COUNTERS, write 1
   * - 0x01C
     - BURST_COUNT
     - RO
     - 0x0000_0000
     - [15:0] bursts delivered
   * - 0x020
     - DROP_COUNT
     - RO
     - 0x0000_0000
     - [15:0] samples dropped for lack of buffer space, [31:16] bursts
       discarded (malformed or overrun)
   * - 0x024
     - LAST_STATUS
     - RO
     - 0x0000_0000
     - [15:0] ``m_axis_tuser`` of the last TLAST beat
   * - 0x028
     - ID
     - RO
     - 0x5052_0011 (releases 1.2 and 1.3), 0x5052_0001 (release 1.1)
     - identification of the function release, [7:4] metal revision (see
       Metal revision and Compact derivative)
   * - 0x02C to 0xFFC
     -
     -
     - reads 0
     - not mapped

STATUS fields
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - CORE_READY
     - the core is out of reset and armed, as seen by the latest status
       snapshot
   * - CORE_ENABLED
     - the core has taken the configuration and accepts bursts
   * - CORE_IDLE
     - no burst is open in ingest, queued, decoding or draining on the stream
   * - COMMAND_BUSY
     - a command has been written and its handshake with the core has not
       yet ended. From the assertion of ``core_rst_n`` until CORE_READY
       returns it reads 1 only while a command written before the reset is
       still in its handshake, which the core then ends without performing
       the command, before CORE_READY returns.
   * - CONFIG_OPEN
     - CTRL.ENABLE is 0 and the latest snapshot says ready, not enabled and
       idle, so configuration writes are accepted

CORE_READY, CORE_ENABLED, CORE_IDLE, BURST_COUNT, DROP_COUNT and LAST_STATUS
are copies of a status snapshot that the core sends whenever something has
changed. A count, LAST_STATUS and the IRQ_STATUS bit of an event reach the
APB side within 6 core_clk plus 12 pclk cycles of the event at the ports (the
transfer of the TLAST beat, or of the sample that causes the discard or the
drop), and a flag within the same time of the change in the core. The bound
covers a snapshot transfer in flight, its acknowledge, the next request and
its capture. Software polls these fields rather than counting cycles. All fields of one read
come from one snapshot. The counters are kept in the core and wrap modulo
65,536. CLEAR_COUNTERS sets BURST_COUNT and both DROP_COUNT fields to 0, and
leaves LAST_STATUS and the sequence number as they are.

Error responses
---------------

``apb_pslverr`` is 1, and the access changes nothing, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Refused when
   * - read or write outside the map
     - always (a read returns 0)
   * - write to STATUS, BURST_COUNT, DROP_COUNT, LAST_STATUS or ID
     - always
   * - write to FORMAT or QPP
     - CONFIG_OPEN is 0, whatever the strobes
   * - write to CTRL that sets ENABLE from 0 to 1 (``apb_pstrb[0]`` and
       ``apb_pwdata[0]`` set)
     - CONFIG_OPEN is 0
   * - write to COMMAND
     - COMMAND_BUSY is 1 or CORE_READY is 0, whatever the data

Any other access is accepted with ``apb_pslverr`` = 0. Clearing ENABLE is
always accepted, and so is a write of CTRL with ENABLE already 1. A read of
COMMAND returns 0 without an error. An accepted COMMAND write with bit 0 clear
or byte 0 not strobed does nothing. The refusal is decided from the state at
the end of the setup phase.

Configuration and enable
------------------------

K, F1 and F2 must be a row of 3GPP TS 36.212, Table 5.1.3-3 with
40 <= K <= 3,072. The registers take any value. With any other setting the
payload bits and TUSER[7:2] and [0] are undefined. L(K) and the packet follow
the formulas for an even K of at least 12 and are undefined for other K. The
register rules hold for any setting.

1. Wait for CONFIG_OPEN = 1.
2. Write FORMAT and QPP.
3. Write CTRL.ENABLE = 1.
4. Wait for CORE_ENABLED = 1 before the first ``smp_sob``.

The core copies K, F1 and F2 when it sees ENABLE rise while it is idle and
armed, derives L(K) in at most 110 core_clk cycles, and then reports
CORE_ENABLED. Counted from the pclk edge that ends the write that sets ENABLE,
with CONFIG_OPEN = 1 before the write, a ``smp_sob`` transferred
6 + max(3, floor((K/2 - 6)/15)) or more core_clk edges later is taken, and an
earlier one may be ignored. The count is 9 for K up to 130 and 108 for
K = 3,072. It covers the two-flop synchronizer with one edge for
metastability, the edge detection and the derivation.

To change the configuration, clear ENABLE and wait for CONFIG_OPEN = 1. A
``smp_sob`` transferred 4 or more core_clk edges after the pclk edge that ends
the write that clears ENABLE is ignored, and an earlier one may be taken. The
core decodes and delivers the bursts already queued or open, and then reports
idle and not enabled. Configuration writes are refused until then. A burst
left open keeps CONFIG_OPEN at 0 until its ``smp_eob``, a new ``smp_sob`` or
``core_rst_n`` ends it.

Commands
--------

An accepted write of 1 to COMMAND.CLEAR_COUNTERS sets COMMAND_BUSY from the
next cycle. The core clears the counters and sends a snapshot with the
cleared values, and COMMAND_BUSY falls only after that snapshot has been
taken. When COMMAND_BUSY reads 0, the counters read 0 plus whatever has been
counted since. Outside a reset, each accepted command is performed once.

Interrupt
=========

IRQ_STATUS bits are set by events that arrive with a status snapshot.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bit
     - Set when
   * - BURST_DONE
     - the TLAST beat of a packet is transferred
   * - OVERRUN
     - ingest discards a burst because the buffer or the queue was full
   * - MALFORMED
     - ingest discards a malformed burst
   * - CRC_FAIL
     - the TLAST beat of a packet is transferred with ``m_axis_tuser[0]`` = 0

A bit stays set until software writes 1 to it with byte 0 strobed. ``irq``
is 1 in the cycle after any bit of IRQ_STATUS AND IRQ_ENABLE is set, and
returns to 0 in the cycle after the last such bit is cleared or disabled.
BURST_COUNT counts the same transfers as BURST_DONE, and LAST_STATUS takes
the TUSER of each.

Resets
======

``core_rst_n`` and ``presetn`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. Either can be asserted
alone. No port accepts a transfer while the logic behind it is in reset:

- samples are ignored while ``core_rst_n`` is asserted,
- ``m_axis_tvalid`` is 0 from the assertion of ``core_rst_n``,
- the APB port is itself in reset while ``presetn`` is asserted, with
  ``apb_pready`` at 0.

``core_rst_n`` is the ARESETn of the payload stream, so the stream's receiver
must be reset with it. A packet cut by the reset is never completed, and the
next packet starts with its first beat.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - The burst being decoded is aborted, the sample buffer and queue are
       emptied, and the packet on the stream is cut. The core forgets its
       configuration and is not enabled, although CTRL.ENABLE still reads 1.
       The counters and the sequence number restart from 0, and a command not
       yet performed is dropped. On the APB side a read decided at the
       third pclk edge after the assertion or later returns 0 for
       CORE_READY, CORE_ENABLED and CORE_IDLE, and from the fourth for
       BURST_COUNT, DROP_COUNT and LAST_STATUS (each one edge later when the
       assertion meets an edge's setup window), until the armed core sends a
       snapshot. COMMAND writes and ENABLE 0 to 1 writes decided from the
       third edge on are refused until then. The other registers keep their
       values.
   * - ``presetn``
     - All registers clear, ENABLE included, and ``irq`` falls. The core
       sees ENABLE low, finishes the open burst and the queued ones with the
       configuration it took, delivers them, and goes idle. The counters in
       the core are kept and reappear with the first snapshot. COMMAND,
       FORMAT, QPP and ENABLE 0 to 1 writes are refused until that snapshot
       reports the core ready.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access
     - Outcome
   * - APB access begun in the first pclk cycles after ``presetn`` rises
     - ``apb_pready`` is 0 at the first three pclk edges after ``presetn``
       rises (at four when the rise meets the setup window of the first
       edge), because it is a register cleared by the synchronized reset, and
       the access then completes normally. Reads return reset values. A COMMAND write is refused until
       CORE_READY = 1.
   * - APB access right after ``core_rst_n`` rises
     - completes without wait states. CORE_READY reads 0, and COMMAND and
       ENABLE 0 to 1 writes are refused, until the core arms (31 core_clk
       cycles after its reset and its view of the APB reset end) and its
       snapshot arrives.
   * - ``smp_sob`` in the first core_clk cycle after ``core_rst_n`` rises
     - ignored with its burst, because the core is not enabled. Software
       clears ENABLE, waits for CONFIG_OPEN, writes the configuration if
       needed and enables again.
   * - stream after ``core_rst_n`` rises
     - ``m_axis_tvalid`` stays 0 until the first beat of the next delivered
       burst

Concurrent requests
===================

Where two requests meet on one port, register or memory word, the outcome is
fixed as below, or the order is free and both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ingest and soft-mapper write-back on port 0 of one sample-buffer
       macro in one cycle
     - ingest writes, and the write-back is held and repeated in the next
       cycle without loss. Writes to different macros both go ahead.
   * - estimator and equalizer reads on port 1 of the sample buffer (passes
       2 to 4)
     - always different macros, because the equalizer runs 50 symbols
       (2 modulo 4) behind and stalls only in whole multiples of four cycles
       with no read issued. An assertion in the RTL checks it.
   * - equalizer read of a segment estimate not yet written for this pass
     - the equalizer waits for the segment-written flag and does not read the
       other bank's old estimate
   * - ``u_ext2`` read-modify-write with a write to the same word still in
       flight
     - the word in flight is forwarded into the merge, so no lane is lost.
       Consecutive writes to one word occur at K = 48, and a read and write of
       one row in one cycle at K = 40.
   * - read and write of one row of any macro in one cycle
     - the macro's read data is not used. Each unit avoids the case or
       forwards the written word.
   * - FORMAT or QPP write while a burst is open, queued or decoding
     - refused with ``apb_pslverr``, and the burst keeps the configuration it
       was taken with
   * - ENABLE cleared while bursts remain
     - accepted. The remaining bursts are decoded with their configuration,
       and configuration writes stay refused until CONFIG_OPEN = 1.
   * - COMMAND write while the previous command is busy
     - refused
   * - command in flight when ``core_rst_n`` is asserted
     - dropped. The counters read 0 afterwards in any case, and
       COMMAND_BUSY is 0 once CORE_READY returns.
   * - command in flight when ``presetn`` is asserted
     - performed once or not at all (order free), not twice
   * - COMMAND write in the first cycles after ``presetn``
     - refused until CORE_READY = 1, so it cannot be accepted and lost
   * - counter event in the core cycle in which CLEAR_COUNTERS is performed
     - order free: the event is counted before or after the clear
   * - double discard (release 1.2) within a few core cycles of
       CLEAR_COUNTERS
     - the clear sets DROP_COUNT[31:16] to the increment of its own cycle,
       and the second discard is added in the next cycle. With the clear's
       cycle in the core as 0 and the cycle of the discard events in the
       sequencer as d, the pair adds 0 to the cleared count for d <= -2,
       1 for d = -1 (the first discard is cleared and the second is counted)
       and 2 for d >= 0.
   * - IRQ_STATUS clear in the cycle its event arrives
     - the event wins and the bit stays set
   * - event shortly before or during ``presetn``
     - its IRQ_STATUS bit is either set after the reset or cleared by it
       (order free). The counters count it in either case.
   * - status snapshot arriving during a register read
     - the read returns the previous or the new snapshot (order free), not
       a mix
   * - ``m_axis_tready`` low while the next burst waits
     - the waiting burst is decoded once the sweep has read its last word,
       and its sweep starts when all beats of the previous packet have been
       sent
   * - sweep release and ingest
     - the freed words are available to ingest from the release on: a sample
       transferred 11 core_clk edges before ``m_axis_tvalid`` rises with the
       burst's first beat is stored in them, one transferred an edge earlier
       is not (see Sample stream)
   * - ``core_rst_n`` during a packet
     - the packet is cut without TLAST, and the next packet is whole

Payload-east revision
=====================

The revision ``prx_eco`` has the ports, function and registers of the base.
Its 51 payload pins lie on the east edge, south of the keep-out, on met3 at a
pitch of 6.8 um, and its budgets are the second figures of the port table.
The table numbers the pins from south to north and gives the y coordinate of
each pin's centre. Every centre lies at x = 3,065.04 um, and each pin is
0.8 um long and 0.3 um wide. All other pins are where the base has them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 26

   * - Pin
     - Edge
     - Order
     - Position (um)
   * - ``m_axis_tuser[0]``
     - east
     - 1
     - 1,216.18
   * - ``m_axis_tuser[1]``
     - east
     - 2
     - 1,222.98
   * - ``m_axis_tuser[2]``
     - east
     - 3
     - 1,229.78
   * - ``m_axis_tuser[3]``
     - east
     - 4
     - 1,236.58
   * - ``m_axis_tuser[4]``
     - east
     - 5
     - 1,243.38
   * - ``m_axis_tuser[5]``
     - east
     - 6
     - 1,250.18
   * - ``m_axis_tuser[6]``
     - east
     - 7
     - 1,256.98
   * - ``m_axis_tuser[7]``
     - east
     - 8
     - 1,263.78
   * - ``m_axis_tuser[8]``
     - east
     - 9
     - 1,270.58
   * - ``m_axis_tuser[9]``
     - east
     - 10
     - 1,277.38
   * - ``m_axis_tuser[10]``
     - east
     - 11
     - 1,284.18
   * - ``m_axis_tuser[11]``
     - east
     - 12
     - 1,290.98
   * - ``m_axis_tuser[12]``
     - east
     - 13
     - 1,297.78
   * - ``m_axis_tuser[13]``
     - east
     - 14
     - 1,304.58
   * - ``m_axis_tuser[14]``
     - east
     - 15
     - 1,311.38
   * - ``m_axis_tuser[15]``
     - east
     - 16
     - 1,318.18
   * - ``m_axis_tlast``
     - east
     - 17
     - 1,324.98
   * - ``m_axis_tvalid``
     - east
     - 18
     - 1,331.78
   * - ``m_axis_tdata[0]``
     - east
     - 19
     - 1,338.58
   * - ``m_axis_tdata[1]``
     - east
     - 20
     - 1,345.38
   * - ``m_axis_tdata[2]``
     - east
     - 21
     - 1,352.18
   * - ``m_axis_tdata[3]``
     - east
     - 22
     - 1,358.98
   * - ``m_axis_tdata[4]``
     - east
     - 23
     - 1,365.78
   * - ``m_axis_tdata[5]``
     - east
     - 24
     - 1,372.58
   * - ``m_axis_tdata[6]``
     - east
     - 25
     - 1,379.38
   * - ``m_axis_tdata[7]``
     - east
     - 26
     - 1,386.18
   * - ``m_axis_tdata[8]``
     - east
     - 27
     - 1,392.98
   * - ``m_axis_tdata[9]``
     - east
     - 28
     - 1,399.78
   * - ``m_axis_tdata[10]``
     - east
     - 29
     - 1,406.58
   * - ``m_axis_tdata[11]``
     - east
     - 30
     - 1,413.38
   * - ``m_axis_tdata[12]``
     - east
     - 31
     - 1,420.18
   * - ``m_axis_tdata[13]``
     - east
     - 32
     - 1,426.98
   * - ``m_axis_tdata[14]``
     - east
     - 33
     - 1,433.78
   * - ``m_axis_tdata[15]``
     - east
     - 34
     - 1,440.58
   * - ``m_axis_tdata[16]``
     - east
     - 35
     - 1,447.38
   * - ``m_axis_tdata[17]``
     - east
     - 36
     - 1,454.18
   * - ``m_axis_tdata[18]``
     - east
     - 37
     - 1,460.98
   * - ``m_axis_tdata[19]``
     - east
     - 38
     - 1,467.78
   * - ``m_axis_tdata[20]``
     - east
     - 39
     - 1,474.58
   * - ``m_axis_tdata[21]``
     - east
     - 40
     - 1,481.38
   * - ``m_axis_tdata[22]``
     - east
     - 41
     - 1,488.18
   * - ``m_axis_tdata[23]``
     - east
     - 42
     - 1,494.98
   * - ``m_axis_tdata[24]``
     - east
     - 43
     - 1,501.78
   * - ``m_axis_tdata[25]``
     - east
     - 44
     - 1,508.58
   * - ``m_axis_tdata[26]``
     - east
     - 45
     - 1,515.38
   * - ``m_axis_tdata[27]``
     - east
     - 46
     - 1,522.18
   * - ``m_axis_tdata[28]``
     - east
     - 47
     - 1,528.98
   * - ``m_axis_tdata[29]``
     - east
     - 48
     - 1,535.78
   * - ``m_axis_tdata[30]``
     - east
     - 49
     - 1,542.58
   * - ``m_axis_tdata[31]``
     - east
     - 50
     - 1,549.38
   * - ``m_axis_tready``
     - east
     - 51
     - 1,556.18

Metal revision
==============

Release 1.2 is metal revision 1 of both release 1.1 revisions. It corrects the
count of a double discard and changes the metal revision field of ID. The
level ``prx_m1`` is made from the base ``prx``, and ``prx_eco_m1`` from the
payload-east revision ``prx_eco``. Ports, registers, timing budgets, clocks
and the decoder do not change, and each level keeps the pin edges and budgets
of the revision it is made from.

Release 1.2 made the change in the metal layers alone. Since release 1.7
changes every level's base layers, both levels are laid out in full from the
corrected RTL, and every mask is new. Each level places its pins within the
edges and regions of the revision that it is made from, so their positions
differ from that revision's (the payload-east pins stand where section
Payload-east revision tables them); the integration notes give the
figures.

Double discard
--------------

A one-sample burst (``smp_sob`` and ``smp_eob`` on one valid sample) that
arrives while another burst is open, with the core enabled, discards two
bursts in one cycle. The open burst is discarded as malformed, or as an
overrun when it was dropping samples. The one-sample burst is discarded as
malformed, or as an overrun when the descriptor queue is full or no buffer
word is free for it. Each discard
adds 1 to DROP_COUNT[31:16]. The second is added one core_clk cycle after the
first, or in the first later cycle without a discard, and reaches the APB
side within the bound of section STATUS fields counted from that cycle. MALFORMED, OVERRUN,
``irq``, DROP_COUNT[15:0] and every other behaviour are as in release 1.1.
Where the pair meets CLEAR_COUNTERS, the outcome is given under Concurrent
requests.

While the core is not enabled, the start of the one-sample burst is ignored.
Only the open burst is then discarded, and 1 is counted, as in release 1.1.

Erratum of release 1.1
----------------------

Both revisions of release 1.1 (``prx`` and ``prx_eco``) raise one discard
event for the two bursts of a double discard, and DROP_COUNT[31:16] rises by 1
instead of 2. The field is then one short for each double discard. Both bursts are still discarded, and the
IRQ_STATUS bits are set as in release 1.2. Three forms occur:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Open burst
     - One-sample burst
   * - malformed
     - malformed
   * - overrun
     - overrun
   * - overrun
     - malformed

The fourth form, an open burst discarded as malformed with a one-sample burst
that overruns, cannot occur. The descriptor queue fills only when a burst
closes, and an open burst that is not dropping holds at least one word of the
sample buffer, which its discard frees for the one-sample burst.

Identification
--------------

ID reads 0x5052_0011 in both levels of release 1.2 and 0x5052_0001 in
release 1.1. Bits [7:4] count metal revisions, and the two values differ in
bit 4 alone.

Compact derivative
==================

Release 1.3 adds a compact derivative of release 1.2 in two levels, laid out
in 5.10 mm2 instead of 6.71 mm2. ``prx_compact`` has the base's pin sides and
budgets, with its pins where the compact's own ranges put them.
``prx_compact_east`` has the payload-east revision's budgets, and its 51
payload pins lie on the east edge south of the keep-out, on met3 at a pitch of
5.44 um. Ports, function, registers and timing budgets are release 1.2's, so
the double discard is counted twice.

ID reads 0x5052_0011 in both compact levels, as in release 1.2, because ID
identifies the function release and not the layout. Bits [7:4] count
revisions of the function, whichever layout carries them, so a later fix made
in both layouts reads the same value in both. The chip tells a compact instance
from a base one by its own identification, not by this register.

The east form's pins are numbered from south to north, in the order of the
payload-east revision. Every centre lies at x = 2,672.66 um, and each pin is
0.8 um long and 0.3 um wide.

.. include:: compact_payload_pins.inc

Speed grade
===========

Release 1.4 adds a 100 MHz speed grade of release 1.2 in two levels on the
base's die: ``prx_fast``, whose every pin stands where the base's stands, and
``prx_fast_east``, whose 51 payload pins stand where the payload-east
revision's stand (section Payload-east revision) and every other pin as in the
base. ``core_clk`` runs at 10.0 ns (100 MHz); ``pclk``, the shift clock and
every port budget in nanoseconds are the base's and the payload-east
revision's, as the table at the top of this manual gives them. Ports,
function, registers, ID (0x5052_0011) and every rule of this manual are
release 1.2's, and every count in core_clk cycles, the 72,000-cycle burst
latency among them, holds as written, so at 100 MHz each takes 0.8 times the
time. ``m_axis_tready`` still meets only the load choice of the output, skid
and delivered-status registers, through one cell, and no register holds it.
The chip tells a grade instance from a base one by its own identification,
not by ID.
