Control
=======

The control part of the receiver contains the sequencer (``prx_sequencer``), the payload sweep and stream (``prx_payload``), the register file (``prx_apb_regs``) and the top (``prx``), which holds the nine memory wrappers, the reset synchronizers and the steering of every memory port. The sequencer and the payload run on ``core_clk``. The register file runs on ``pclk``, which is asynchronous to ``core_clk``.

Burst schedule
--------------

The sequencer takes one burst at a time from the descriptor queue of ingest. A descriptor holds the base word address of the burst in the sample buffer and its length L. The burst is decoded in up to four passes, and its output sweep follows. Every unit is run by a one-cycle ``start`` pulse and answers with a one-cycle ``done`` pulse, and the parameters of the unit are held from ``start`` until ``done``.

.. table:: Steps of one pass p (1 to 4)

   ====  ====================================  =============================================
   step  unit                                  notes
   ====  ====================================  =============================================
   1     estimator, then equalizer (p = 1)     the equalizer starts after the estimator is done, so every segment gain and the pooled noise variance are written before it reads them
   1     estimator and equalizer (p >= 2)      both start in the same cycle, and the equalizer keeps 50 symbols behind the estimator
   2     turbo, half-iteration type 1          early stop check after it
   3     turbo, half-iteration type 2
   4     turbo, half-iteration type 1          last iteration of the pass, early stop check after it
   5     turbo, half-iteration type 2          last iteration of the pass
   6     soft mapper (p < 4)                   remap of the soft symbols for the next pass
   ====  ====================================  =============================================

The turbo decoder receives K, F1, F2, the half-iteration type and two flags with each start. The first-of-burst flag is set for the first half-iteration of pass 1 only, and the decoder then takes every a priori value as zero and reads nothing of ``u_ext2``. The last-iteration flag is set for steps 4 and 5, in which the decoder replaces the parity LLRs in ``u_llr_par`` by a posteriori values (even k in step 4, odd k in step 5) for the remap that follows.

The estimator and the equalizer receive the pass number, and pass p uses bank (p - 1) mod 2 of ``u_seg`` for both. The estimator, equalizer and soft mapper receive the base word address and the length L of the burst from its descriptor.

Early stop
~~~~~~~~~~

After every type-1 half-iteration the decoder reports ``crc_ok``, and the equalizer reports with its ``done`` whether any systematic LLR it wrote in the pass was non-zero. Decoding stops early, and the output sweep starts, when both are true. No other step of the pass runs after an early stop.

A burst whose systematic LLRs of the last equalization were all zero (the zero-input case) never stops early, runs all four passes, and is delivered with the zero-input flag set and the CRC flag clear, whatever its CRC gives. The decisions of such a burst carry nothing from the channel, and the flag keeps it from being reported as a pass when its CRC happens to be right (an all-zero block has a zero CRC).

After pass 4 the sweep runs whether or not the CRC passed.

Output sweep
~~~~~~~~~~~~

The sweep starts with a one-cycle ``release`` pulse to ingest, which frees the burst's words in the sample buffer. The payload unit then reads ``u_llr_sys``, ``u_ext1`` and ``u_ext2`` on port 1 in natural order, one word of six values a cycle whenever its output queue has room. Bit k is decided as 1 when the sum of the systematic LLR and the two extrinsics is negative and as 0 otherwise. The extrinsic of ``u_ext2`` is taken as zero when no type-2 half-iteration has run for the burst, which is the case after an early stop in the first half-iteration. Decisions are packed into 32-bit beats, and a CRC24A is computed over the K bits sent.

The ``release`` pulse and the payload unit's ``start`` pulse are the same cycle, the first of the sweep. Ingest adds the burst's length L to its free count in that cycle, so the sample that ingest has registered in that cycle (transferred at the ``core_clk`` edge that begins it) already finds the words free, and a sample transferred one edge earlier does not. The sweep starts only when the payload unit is idle, with ``m_axis_tvalid`` low, and the first beat is packed from words 0 to 5 of ``u_llr_sys`` (every K is at least 40). ``m_axis_tvalid`` therefore rises for the burst's first beat at the 11th ``core_clk`` edge after the edge at which the release pulse begins, whatever K and ``m_axis_tready``. Seen at the ports, the first sample that can be stored in the burst's freed words is the one transferred 11 edges before the edge at which ``m_axis_tvalid`` rises with the burst's first beat.

The sequencer takes the next burst from the queue once the payload unit has read the last word of the current one. The payload unit holds the beats it has not yet sent, so the next burst can start decoding while the stream drains. A sweep starts only when the payload unit has sent every beat of the previous burst.

Burst status
~~~~~~~~~~~~

.. table:: Fields of ``m_axis_tuser``

   =======  =====================  ===============================================================
   bits     field                  value
   =======  =====================  ===============================================================
   [15:8]   sequence number        count of bursts taken from the queue since core reset, modulo 256, starting at 0
   [7:4]    half-iterations        number of half-iterations run for the burst, minus 1 (0 to 15)
   [3]      zero input             every systematic LLR of the last equalization was 0
   [2]      early stop             the burst stopped after a type-1 half-iteration
   [1]      reserved               0
   [0]      CRC pass               on the TLAST beat only, 1 when the CRC24A over the K bits sent is right and the zero-input flag is clear, 0 on every other beat
   =======  =====================  ===============================================================

Bits [15:1] are the same on every beat of a burst. An early stop always follows a type-1 half-iteration, so a burst that stopped early reports an even value in [7:4] (0, 2, 4 up to 14), and a burst that ran all four passes reports 15.

Payload stream
--------------

A delivered burst is ceil(K/32) beats. Beat b carries bit 32b + j in ``m_axis_tdata[j]``, and the bits past K in the last beat are 0. ``m_axis_tlast`` is set on the last beat. ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and ``m_axis_tdata`` come straight from registers. ``m_axis_tready`` reaches only the load enables of the output and skid registers, through one gate level. A beat is transferred in a cycle in which both ``m_axis_tvalid`` and ``m_axis_tready`` are high, and ``m_axis_tvalid`` is never withdrawn before that.

``core_rst_n`` is the ARESETn of the stream. ``m_axis_tvalid`` falls as soon as ``core_rst_n`` is asserted, and the beats of a burst cut by the reset are never sent. The receiver of the stream must be reset together with the core.

Memory ports
------------

Each unit drives its own memory requests, and the top connects them to the macro ports by the phase of the sequencer. Ingest owns port 0 of the sample buffer in every phase, and a request of a unit outside its phase is not connected.

.. table:: Port owners by phase

   ==========  ============================  ===================  ==================  ==============
   memory      front (estimate, equalize)    decode               remap               sweep
   ==========  ============================  ===================  ==================  ==============
   u_sb0..3    port 1 estimator and          none                 ports 0 and 1       none
               equalizer                                          soft mapper
   u_seg       port 0 estimator,             none                 none                none
               port 1 equalizer
   u_llr_sys   port 0 equalizer              port 1 turbo         port 1 soft mapper  port 1 payload
   u_llr_par   port 0 equalizer              ports 0 and 1 turbo  port 1 soft mapper  none
   u_ext1      none                          ports 0 and 1 turbo  port 1 soft mapper  port 1 payload
   u_ext2      none                          ports 0 and 1 turbo  port 1 soft mapper  port 1 payload
   ==========  ============================  ===================  ==================  ==============

The sample buffer is addressed by an 11-bit word address a at unit level. Word a is held in macro ``u_sb`` (a mod 4) at row a div 4. The top sends a read to the macro that holds the word and returns the read data of that macro to the unit two cycles later. In passes 2 to 4 the estimator and the equalizer read in the same cycles. Their distance of 50 symbols is 2 modulo 4, so the two reads always fall on different macros.

On port 0 of the sample buffer, ingest has priority. The soft mapper sees the write request of ingest and holds its own write-back in a cycle when ingest writes the same macro.

Configuration and enable
------------------------

K, F1 and F2 are written into FORMAT and QPP while the receiver is disabled. The core copies them when it sees ENABLE rise while it is idle and armed, and it then derives the burst length L(K) by repeated subtraction, which takes at least 4 and at most 110 core cycles. The core reports CORE_ENABLED, and ingest accepts bursts, once L(K) is ready. A burst whose first symbol arrives before then is ignored.

A rise of ENABLE seen while the core is busy or not yet armed is kept, and the copy is made once the core is idle and armed, provided ENABLE is still 1. When ENABLE is cleared, the core leaves the enabled state as soon as the cleared level has crossed, with the latency given in the interface manual, section Configuration and enable. Ingest accepts no new burst but completes one that is open, and the sequencer decodes and delivers every burst already queued. The core reports idle when the queue is empty, no burst is open in ingest, the sequencer has nothing to decode and the payload unit has sent every beat.

After ``core_rst_n`` alone, the core is not enabled although CTRL.ENABLE still reads 1, because the core takes only a rising ENABLE. Software clears ENABLE and sets it again.

Register file
-------------

The register file is an APB4 slave in the ``pclk`` domain. Only ``apb_paddr[11:2]`` is decoded, and ``apb_pprot`` has no effect. ``apb_pready`` is 0 while the APB side is in reset and 1 otherwise, so every access takes no wait state, except that ``apb_pready`` is 0 at the first three ``pclk`` edges after ``presetn`` rises (at four when the rise meets the setup window of the first edge), which extends an access begun then. Read data and the error response are decided at the end of the setup phase (or of a wait cycle) and held in registers for the access phase. A write takes effect at the end of its access phase.

``apb_pslverr`` is 1 for an access to an address outside the map, a write to a read-only register, or a refused write. A refused write changes nothing. A read of an address outside the map returns 0. A write to a register changes only the bytes whose ``apb_pstrb`` bit is set. Bits not listed read as 0.

.. table:: Registers

   ======  ============  ======  ===============================================================
   offset  name          access  fields
   ======  ============  ======  ===============================================================
   0x000   CTRL          RW      [0] ENABLE
   0x004   STATUS        RO      [0] CORE_READY, [1] CORE_ENABLED, [2] CORE_IDLE, [3] COMMAND_BUSY, [4] CONFIG_OPEN
   0x008   FORMAT        RW      [11:0] K
   0x00C   QPP           RW      [9:0] F1, [25:16] F2
   0x010   IRQ_STATUS    RW1C    [0] BURST_DONE, [1] OVERRUN, [2] MALFORMED, [3] CRC_FAIL
   0x014   IRQ_ENABLE    RW      [3:0], one enable per IRQ_STATUS bit
   0x018   COMMAND       WO      [0] CLEAR_COUNTERS, reads as 0
   0x01C   BURST_COUNT   RO      [15:0] bursts delivered
   0x020   DROP_COUNT    RO      [15:0] samples dropped, [31:16] bursts discarded
   0x024   LAST_STATUS   RO      [15:0] ``m_axis_tuser`` of the last TLAST beat
   0x028   ID            RO      0x5052_0011 in metal revision 1 (release 1.2), 0x5052_0001 in release 1.1
   ======  ============  ======  ===============================================================

Every register resets to 0 on ``presetn``, ID aside. ID is a constant whose bits [7:4] count metal revisions. Metal revision 1 (release 1.2) reads 0x5052_0011 and release 1.1 reads 0x5052_0001, so the two differ in bit 4 alone.

Write rules
~~~~~~~~~~~

CONFIG_OPEN is 1 when ENABLE is 0 and the latest core status says that the core is ready, not enabled and idle. The rules below are decided from the state at the end of the setup phase.

.. table:: Refused writes

   ===========  =================================================================================
   register     refused when
   ===========  =================================================================================
   CTRL         the write sets ENABLE from 0 to 1 (``apb_pstrb[0]`` and ``apb_pwdata[0]`` set) and CONFIG_OPEN is 0
   FORMAT, QPP  CONFIG_OPEN is 0, whatever the strobes
   COMMAND      COMMAND_BUSY is 1 or CORE_READY is 0, whatever the data
   ===========  =================================================================================

Clearing ENABLE is always accepted. A write of IRQ_STATUS clears each bit whose written value is 1 (byte 0 strobed). A bit set by the core in the same cycle stays set. IRQ_ENABLE is always writable.

A COMMAND write that is accepted with ``apb_pstrb[0]`` and ``apb_pwdata[0]`` set starts CLEAR_COUNTERS, and COMMAND_BUSY reads 1 from the next cycle. The core clears BURST_COUNT and both fields of DROP_COUNT (LAST_STATUS and the sequence number are kept), sends a status snapshot with the cleared values, and acknowledges the command only after the register file has taken that snapshot. When COMMAND_BUSY reads 0 again, the counters therefore read their cleared values, plus whatever has been counted since. An accepted COMMAND write with bit 0 clear does nothing.

Counters wrap modulo 65536.

Interrupt
~~~~~~~~~

``irq`` is a register output. It is 1 in the cycle after any bit of IRQ_STATUS AND IRQ_ENABLE is set, and falls in the cycle after the last such bit is cleared.

.. table:: Events

   ===========  =============================================================
   bit          set when
   ===========  =============================================================
   BURST_DONE   the TLAST beat of a burst is transferred on the stream
   OVERRUN      ingest discards a burst because the sample buffer or the queue was full
   MALFORMED    ingest discards a malformed burst
   CRC_FAIL     the TLAST beat of a burst is transferred with ``m_axis_tuser[0]`` = 0
   ===========  =============================================================

BURST_COUNT counts transferred TLAST beats, and DROP_COUNT[31:16] counts every burst that ingest discards, malformed or overrun. DROP_COUNT[15:0] counts the samples that ingest dropped for lack of buffer space. Events and counts reach the register file with the next status snapshot, within the bound given in the interface manual, section STATUS fields.

Double discard count
~~~~~~~~~~~~~~~~~~~~

This applies to metal revision 1 (release 1.2). A sample with both ``smp_sob`` and ``smp_eob`` that arrives while a burst is open, with the core enabled, discards two bursts in one cycle, the open burst and the one-sample burst itself. Ingest sets ``event_malformed`` or ``event_overrun`` for both at once, so the two discards arrive at the sequencer as one event. Ingest therefore flags the second discard in a register of its own, ``event_double``, which it sets from the same registered sample and in the same cycle as the other event registers. The flag is the AND of that sample's valid, start and end with the open burst and the core's enable. No term for the one-sample burst's own outcome is needed, because such a burst is always discarded (L is 0 until it is derived and always more than 1 after).

The flag enters the sequencer as ``burst_double``, and the sequencer adds the second discard one cycle after the first through a pending bit, ``drop_pending``. The discard event ``burst_discard`` is the OR of the malformed and overrun flags, and the increment of DROP_COUNT[31:16] is one signal, ``drop_increment``, the OR of ``burst_discard`` and ``drop_pending``. The clear arm of the counter loads it and the count arm adds it, so a pending count is added in the same way whether or not the counter is being cleared. The outcome of a double discard near CLEAR_COUNTERS is given in the interface manual under concurrent requests.

.. table:: Increment and pending bit

   =================  ================  ================  ==================  =====================
   ``burst_discard``  ``burst_double``  ``drop_pending``  ``drop_increment``  next ``drop_pending``
   =================  ================  ================  ==================  =====================
   0                  0                 0                 0                   0
   0                  0                 1                 1                   0
   1                  0                 0                 1                   0
   1                  1                 0                 1                   1
   1                  0                 1                 1                   1
   =================  ================  ================  ==================  =====================

A pending count that meets another discard is not added in that cycle, because the increment is a single bit, and it stays pending until the first cycle without a discard. At most one count is ever pending. A double discard needs an open burst. After a double discard no burst is open, and the start that opens the next one causes no discard, so the pending count has been added before another double discard can arrive. ``core_rst_n`` clears ``drop_pending`` together with the counter.

``burst_double`` reaches only the pending bit. The events of the status snapshot (MALFORMED and OVERRUN), ``irq`` and DROP_COUNT[15:0] are those of release 1.1.

Clock domain crossings
----------------------

The enable, the configuration, commands and status cross between ``core_clk`` and ``pclk``, and each reset is also seen in the other domain (see below). Every synchronizer is a ``prx_sync`` of two flops with one foreign signal each, reset to 0 by the reset of its own domain.

.. table:: Crossings

   ===================  =========  ============================================================
   signal               direction  structure
   ===================  =========  ============================================================
   ENABLE               to core    synchronized level, edge-detected in the core
   K, F1, F2            to core    held data, copied on the synchronized rise of ENABLE
   command request      to core    synchronized level, rise detected in the core
   command acknowledge  to APB     synchronized level
   status request       to APB     synchronized toggle, two flops more, edge-detected in the APB domain
   status snapshot      to APB     held data, copied on the synchronized edge of the request
   status acknowledge   to core    synchronized level, compared with the request
   ===================  =========  ============================================================

Commands
~~~~~~~~

Commands use a four-phase handshake. An accepted CLEAR_COUNTERS write sets the command request in the APB domain. The core performs the command on the rise of the synchronized request and raises its acknowledge once the snapshot with the cleared counters has been taken. The APB side clears the request when it sees the acknowledge, and the core lowers the acknowledge when it sees the request fall. COMMAND_BUSY is 1 while the request or the synchronized acknowledge is 1. A fall of the request is never a command, so a request cleared by ``presetn`` is followed without one, however the crossings of the request and of the reset indicator fall against each other.

Status
~~~~~~

The core holds a snapshot of its status, and the snapshot registers do not change while a transfer is open. They have no reset, so that ``core_rst_n`` cannot change them while the APB side copies them.

.. table:: Snapshot

   =================  ============================================================
   field              content
   =================  ============================================================
   ready              the core is out of reset and armed
   enabled            the core is enabled
   idle               as described under configuration and enable
   counters           BURST_COUNT, both DROP_COUNT fields, LAST_STATUS
   events             BURST_DONE, OVERRUN, MALFORMED and CRC_FAIL since the last snapshot
   =================  ============================================================

The core opens a transfer by inverting its status request. The request passes two more ``pclk`` flops after its synchronizer, so that a request cleared by ``core_rst_n`` reaches the APB side after the indicator of that reset and never copies the snapshot, or raises its events, a second time. The APB side copies the snapshot on the synchronized edge of the request, ORs the events into IRQ_STATUS, and returns the request value as its acknowledge. The transfer is closed when the synchronized acknowledge equals the request. The core sends a new snapshot, after the previous transfer is closed, whenever a flag or counter differs from the last snapshot sent, an event is pending, a command waits for its snapshot, or a reset asks for one.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a ``prx_reset_sync`` chain of two flops in its own domain. When ``test_mode`` is 1, every reset is taken straight from its port.

Each domain also has an indicator of the other domain's reset. It is a ``prx_reset_sync`` chain clocked by its own clock and cleared asynchronously by the other domain's reset port, followed by a ``prx_sync`` of the same domain, because the chain falls at any moment and one edge must not be split between the flops that use it. The indicator is therefore active from the second edge after the other reset is asserted (the third when the assertion meets an edge's setup window) until four edges after it is released. While a domain's own reset or its indicator is active, and for 4 cycles after both have ended, every edge detector of the domain loads its synchronizer's output, so no command, enable or status transfer is created by the reset. In the APB domain CORE_READY, CORE_ENABLED and CORE_IDLE read 0 over the same cycles, and the captured counters and LAST_STATUS are cleared on the first ``pclk`` edge of that time.

``presetn`` also clears K, F1 and F2 at any moment, and the core may be copying them. A derivation of L(K) therefore lasts at least four ``core_clk`` cycles, by which time ENABLE, cleared by the same reset, has crossed and stopped it, so the core is never enabled with a configuration copied while it was being cleared.

The core arms 31 ``core_clk`` cycles after its own reset and its indicator of the APB reset have ended. Until then it reports not ready and sends no snapshot. At armed time it sends a snapshot whether or not anything changed, and that snapshot brings CORE_READY to 1 on the APB side. The delay is longer than the 8 ``pclk`` cycles that the APB side takes to resume after either reset, with room for the synchronizers, at the specified clock frequencies, so the first request of the core is never lost in the APB side's hold-off.

.. table:: Reset of one domain alone

   ============  ==========================================================================================
   reset         effect
   ============  ==========================================================================================
   core_rst_n    the burst being decoded is aborted, the sample buffer and the queue are emptied, and ``m_axis_tvalid`` falls at once. The core forgets its configuration and is not enabled. BURST_COUNT, DROP_COUNT, LAST_STATUS and the sequence number restart from 0. A command not yet performed is dropped. The APB side reads CORE_READY = 0 and refuses COMMAND writes and ENABLE 0 to 1 writes until a snapshot of the armed core arrives. Register contents are kept.
   presetn       every register clears, so ENABLE is 0 and the core, seeing ENABLE low, finishes its queued bursts with the configuration it copied and then goes idle. The APB side refuses COMMAND, FORMAT, QPP and ENABLE 0 to 1 writes until a fresh snapshot of the armed core arrives. A command written before the reset is performed at most once, and a command written after it is refused until then, so it is never lost silently. The core counters are kept and reappear with that snapshot.
   ============  ==========================================================================================

Cycle budget
------------

The largest burst (K = 3072, L = 1664) with all four passes and ``m_axis_tready`` held high is counted from the cycle after its last symbol to its last beat. The figures of the front-end and decoder steps are estimates for ``WINDOW_LENGTH`` = 20, and the testbench measures the whole.

.. table:: Worst-case burst

   ==========================================  ======  =====  ======
   step                                        cycles  count  total
   ==========================================  ======  =====  ======
   estimate and equalize                       1,850   4      7,400
   half-iteration (3,072 steps, fill, drain)   3,152   16     50,432
   remap                                       1,700   3      5,100
   output sweep (512 words, then the stream)   520     1      520
   sequencer gaps (3 cycles per step)          3       24     72
   total                                                      63,524
   ==========================================  ======  =====  ======

The total leaves 8,476 cycles (12%) under the limit of 72,000 cycles.
