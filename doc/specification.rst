===========================
Powellite-RX specification
===========================

Powellite-RX is a burst receiver for VDE-TER 16QAM slots with iterative
channel re-estimation. It is one hard block on sky130hd, with its core logic
at 80 MHz and nine SRAM macros. The chip places two instances, one for each
receive antenna. Each instance takes the valid-only sample stream of its
antenna's timing recovery, decodes the bursts, and sends the information bits
of each burst to the link-layer block on a 32-bit AXI4-Stream. A processor
configures and monitors it over APB4.

The ports, the register map and the rules seen at the ports are given in the
Powellite-RX interface manual. The sizes, counts and figures in this
specification is a planning estimate until RTL freeze, and measured figures
are kept in the run records.

Function and data flow
======================

A burst enters as one complex sample per symbol and is written, sample by
sample, into a circular sample buffer. When its last symbol has arrived, the
sequencer decodes it in up to four outer passes. Each pass estimates the
channel per 16-symbol segment, equalizes the symbols into bit LLRs, and runs
two turbo iterations. Passes 1 to 3 end with a remap that turns the decoder's
a posteriori LLRs into soft symbols, which the next pass's estimator uses as
reference symbols. Decoding stops early when the CRC of the decisions passes. The
output sweep then reads the decisions in natural order and sends them as
payload beats.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Job
   * - ingest
     - ``prx_ingest``
     - checks framing, writes samples and known values into the sample
       buffer, queues a descriptor (base word address, length) for each
       complete burst, counts dropped samples
   * - estimator
     - ``prx_estimator``
     - least-squares complex gain and noise variance per segment, from known
       symbols on pass 1 and from soft symbols on passes 2 to 4
   * - equalizer
     - ``prx_equalizer``
     - linear interpolation of the gains between segment centres, one-tap
       correction and max-log 16QAM LLRs at one symbol a cycle
   * - turbo decoder
     - ``prx_turbo``, ``prx_siso``, ``prx_interleaver``, ``prx_crc``
     - one sliding-window max-log-MAP SISO for both half-iterations, QPP
       addressing, CRC of the decisions
   * - soft mapper
     - ``prx_soft_mapper``
     - a posteriori LLRs of a symbol's four code bits to a 6-bit soft symbol
       per axis
   * - sequencer
     - ``prx_sequencer``
     - passes, half-iterations, early stop, remap and output sweep, status
       towards the register file
   * - payload
     - ``prx_payload``
     - decisions packed into 32-bit beats, CRC over the sent bits, TUSER,
       skid buffer
   * - registers
     - ``prx_apb_regs``
     - APB4 register file and interrupt in the pclk domain

The SRAM macros, clock gates and synchronizers sit behind wrappers
(``prx_sram_512x32``, ``prx_sram_256x32``, ``prx_clock_gate``, ``prx_sync``,
``prx_reset_sync``). The SISO window length is the parameter
``WINDOW_LENGTH``, accepted from 16 to 24 and set to 16.

The window length was chosen from the first full synthesis, at the slow corner
with registers kept and before scan. The plan estimates about 38,000 cells,
and the shortest legal window comes nearest to it.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_LENGTH``
     - Cells
     - Registers
   * - 16
     - 44,410
     - 9,982
   * - 20
     - 45,793
     - 10,531
   * - 24
     - 46,477
     - 11,079

The counts come from synthesis of the RTL at commit e80c3f5. The block is
about 17% over the plan's estimate at every legal window, mostly in the
estimator's multiply-accumulate and divider datapaths and in the SISO's metric
stores, so the outline is derived from the netlist rather than from the
estimate.

Burst format
============

Symbol positions are counted by i from the symbol that carries ``smp_sob``.
Segment s covers positions 16s to 16s + 15, and the last segment may be
partial. A burst of length L has S = ceil(L/16) segments.

Known symbols
-------------

A burst contains a 24-symbol sync word and one pilot for each segment. The
pilots of segments 0 and 1 follow the sync word at positions 24 and 25,
because segment 0 is filled by the sync word. Each later segment starts with
its pilot, so each segment holds at least one known symbol.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Position i
     - Symbols
     - Value
   * - 0 to 23
     - 24
     - sync word symbol i
   * - 24
     - 1
     - pilot of segment 0, +3+3j
   * - 25
     - 1
     - pilot of segment 1, +3+3j
   * - 16s for 2 <= s < S
     - S - 2
     - pilot of segment s, +3+3j

A burst thus holds S + 24 known symbols. The sync word, as (I, Q) axis
values, is:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - i
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - (+3, +3)
     - (-3, +3)
     - (+3, -3)
     - (+3, +3)
     - (-3, -3)
     - (+3, -3)
     - (-3, +3)
     - (-3, -3)
   * - 8
     - (+3, +3)
     - (+3, -3)
     - (-3, +3)
     - (+3, +3)
     - (-3, -3)
     - (-3, +3)
     - (+3, -3)
     - (+3, +3)
   * - 16
     - (-3, +3)
     - (-3, -3)
     - (+3, -3)
     - (-3, +3)
     - (+3, +3)
     - (-3, -3)
     - (+3, -3)
     - (-3, +3)

The other positions hold data symbols, filled in order with data symbols
n = 0, 1, 2 and so on. Data symbols 0 to 5 are at positions 26 to 31. For
n >= 6, with m = n - 6, data symbol n is at position
32 + 16 (m div 15) + 1 + (m mod 15).

Burst length
------------

A block of K information bits is sent as D = K/2 data symbols, and the burst
ends with its last data symbol. Segments 0 and 1 carry 26 known and 6 data
symbols. Each later full segment carries a pilot and 15 data symbols, and a
partial last segment carries a pilot and the r data symbols left over. With
D' = D - 6, f = D' div 15 and r = D' mod 15, the length is

   L(K) = 32 + 16 f + (r + 1 if r > 0, else 0).

.. list-table::
   :header-rows: 1

   * - K
     - D
     - L(K)
     - Segments
     - Known symbols
     - Data symbols
   * - 3,072
     - 1,536
     - 1,664
     - 104
     - 128
     - 1,536
   * - 2,048
     - 1,024
     - 1,118
     - 70
     - 94
     - 1,024
   * - 40
     - 20
     - 47
     - 3
     - 27
     - 20

At K = 3,072, D' = 1,530 gives f = 102 and r = 0, so the burst is
32 + 1,632 = 1,664 symbols in 104 full segments, with 24 + 2 + 102 = 128
known symbols and 1,536 data symbols. This is the largest burst of the
requirements.

Code
====

The information block is c\ :sub:`0` to c\ :sub:`K-1`, with K from
3GPP TS 36.212, Table 5.1.3-3, and 40 <= K <= 3,072.

CRC
---

The last 24 bits c\ :sub:`K-24` to c\ :sub:`K-1` are the CRC24A of
3GPP TS 36.212, section 5.1.1, over c\ :sub:`0` to c\ :sub:`K-25`. The
generator is D^24 + D^23 + D^18 + D^17 + D^14 + D^11 + D^10 + D^7 + D^6 +
D^5 + D^4 + D^3 + D + 1 (0x864CFB without the D^24 term). The register starts
at zero, c\ :sub:`0` enters first and the result is not inverted.
c\ :sub:`K-24` is the coefficient of D^23, so the most significant parity bit
is sent first.

Turbo code
----------

Two 8-state recursive systematic encoders as in 3GPP TS 36.212, section
5.1.3.2, with feedback polynomial 13 and feedforward polynomial 15 (octal).
Encoder 1 takes c\ :sub:`k`, and encoder 2 takes
c'\ :sub:`k` = c\ :sub:`pi(k)`. Each encoder holds (d1, d2, d3), with d1 the
newest bit, and both start at zero. For an input bit u:

- w = u xor d2 xor d3 (feedback 1 + D^2 + D^3)
- z = w xor d1 xor d3 (feedforward 1 + D + D^3)
- (d1, d2, d3) becomes (w, d1, d2), and the state index is 4 d1 + 2 d2 + d3.

Neither trellis is terminated and no tail bits are sent. This is what lets
K = 3,072 fill the 1,536 data symbols of the largest burst.

Each step k sends the systematic bit x\ :sub:`k` = c\ :sub:`k` and one parity
bit. The parity alternates between the encoders, so p\ :sub:`k` is the parity
z\ :sub:`k` of encoder 1 for even k and z'\ :sub:`k` of encoder 2 for odd k.
The rate is 1/2.

Interleaver
-----------

The interleaver is the quadratic permutation polynomial
pi(k) = (f1 k + f2 k^2) mod K. K, f1 and f2 are taken from
3GPP TS 36.212, Table 5.1.3-3, and written over APB with the burst format.
For K = 3,072 the pair is f1 = 47, f2 = 96. The hardware does not check that a
pair is a permutation, and the reference model does.

Mapping
=======

Data symbol n carries four code bits, two on each axis:

.. list-table::
   :header-rows: 1

   * - Axis
     - Sign bit
     - Magnitude bit
   * - I
     - x\ :sub:`2n`
     - p\ :sub:`2n` (encoder 1 parity)
   * - Q
     - x\ :sub:`2n+1`
     - p\ :sub:`2n+1` (encoder 2 parity)

Each axis is Gray mapped from its (sign, magnitude) bit pair:

.. list-table::
   :header-rows: 1

   * - Sign
     - Magnitude
     - Axis value
   * - 0
     - 1
     - +3
   * - 0
     - 0
     - +1
   * - 1
     - 0
     - -1
   * - 1
     - 1
     - -3

Known symbols use the outer points only (pilots +3+3j).

Number formats
==============

An LLR is positive when bit 0 is the more likely value. An integer LLR l
stands for l/2 in natural-log units.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Quantity
     - Width
     - Range and storage
   * - channel LLR (systematic, parity)
     - 5 bits signed
     - saturated to -15 to +15 (-16 is not stored)
   * - stored extrinsic
     - 5 bits signed
     - as channel LLRs
   * - soft symbol, per axis
     - 6 bits signed
     - 8 units per constellation unit (+3 is +24, +1 is +8), saturated to
       -31 to +31
   * - sample, per axis
     - 10 bits signed
     - two's complement as received

LLRs and extrinsics are packed six to a 32-bit word. Value v lives in word
v div 6 at bits [5 (v mod 6) + 4 : 5 (v mod 6)], and bits 31:30 are zero.
K = 3,072 takes 512 words. When K is not a multiple of six, each stream that
writes six values to a word also writes its last partial word.

A sample-buffer word holds sample I in bits [9:0], sample Q in [19:10], soft
I in [25:20] and soft Q in [31:26]. Ingest writes the known value into the
soft field of each known position and 0 into the soft field of each data
position.

Decoding schedule
=================

A burst is decoded in passes p = 1 to 4. Each pass runs these steps:

1. Estimate. On pass 1 the gains come from the known symbols. The gain of
   each segment is fitted over the known symbols of that segment and its two
   neighbours, because most segments hold a single known symbol and leave no
   residual. One noise variance is pooled over all known symbols of the burst
   against the interpolated gains. All gains and the variance are written
   before equalization starts. On passes 2 to 4 each segment gets a gain
   and variance from its 16 soft symbols, and the equalizer runs 50 symbols
   behind the estimator.
2. Equalize. Each data symbol gives a systematic and a parity LLR for each
   axis. The equalizer reports whether any systematic LLR it wrote in the
   pass was non-zero.
3. Half-iterations 1, 2, 1, 2. Type 1 decodes encoder 1 in natural order and
   type 2 decodes encoder 2 in interleaved order. The first half-iteration
   of a burst takes its a priori values as zero and does not read
   ``u_ext2``. In the last iteration of the pass, type 1 replaces the even
   parity LLRs in ``u_llr_par`` by their a posteriori values and type 2 the
   odd ones.
4. Remap, on passes 1 to 3 only. Each symbol's soft fields are rewritten from
   its a posteriori LLRs, and known positions keep their known values.

After each type-1 half-iteration the decoder reports the CRC over the
decisions. A decision is 0 when Lsys + Le1 + Le2 >= 0, with Le1 the new
extrinsic as stored and Le2 the stored extrinsic, or 0 when no type-2
half-iteration has written it for this burst. Decoding stops early when the
CRC passes and the last equalization wrote a non-zero systematic LLR. The
second condition is the zero-input rule. A burst of zero samples gives all-zero
decisions, whose CRC passes, so without the rule it would be delivered as a
good block. Such a burst runs all four passes and is reported with the
zero-input flag set and the CRC failed.

The output sweep follows an early stop, or pass 4 in any case. It first
releases the burst's sample-buffer words to ingest, then reads ``u_llr_sys``,
``u_ext1`` and ``u_ext2`` in natural order, decides each bit by the same rule
and sends the bits. It computes the CRC again over the K bits it sends, and
TUSER reports that result. The CRC that decides the early stop and the
payload therefore judge the same bits.

The sequencer takes the next burst from the queue once the sweep of the
previous one has finished reading the memories.

Memories
========

All nine memories are dual-port kit macros behind wrappers. Port 0 only
writes a full word and port 1 only reads. A read requested in cycle t returns
data in cycle t + 2, and a write presented in cycle t lands at the end of
cycle t.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Instance
     - Macro
     - Words used
     - Contents
   * - ``u_sb0`` to ``u_sb3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2,048 in all
     - circular sample buffer, word address a in ``u_sb(a mod 4)`` at row
       a div 4
   * - ``u_llr_sys``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ceil(K/6)
     - systematic channel LLR of bit k at index k
   * - ``u_llr_par``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ceil(K/6)
     - parity LLR p\ :sub:`k` at index k, a posteriori after the last
       iteration of a pass
   * - ``u_ext1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ceil(K/6)
     - extrinsic of half-iteration 1 for bit k at index k
   * - ``u_ext2``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ceil(K/6)
     - extrinsic of half-iteration 2 for bit k at natural index k
   * - ``u_seg``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2 x 104
     - segment estimates, bank b at rows 128 b + s, word layout in the
       front-end section

The largest burst takes 1,664 of the 2,048 sample-buffer words, and the 384
words left take the start of the next burst while the current one decodes.
The LLR memories are kept in natural order, so the remap and the output sweep
read all three LLR sources sequentially and need no inverse interleaver.

The ports are steered by the sequencer's phase:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Phase
     - Port 1 reads
     - Port 0 writes
   * - any time
     -
     - ``u_sb`` by ingest
   * - estimate, pass 1
     - ``u_sb`` at known positions
     - ``u_seg``
   * - equalize, pass 1
     - ``u_sb``, ``u_seg``
     - ``u_llr_sys``, ``u_llr_par``
   * - estimate and equalize, passes 2 to 4
     - ``u_sb`` by both units on different macros, ``u_seg``
     - ``u_seg``, ``u_llr_sys``, ``u_llr_par``
   * - half-iteration 1
     - ``u_llr_sys``, ``u_llr_par``, ``u_ext2`` (not on the first
       half-iteration of a burst)
     - ``u_ext1``, ``u_llr_par`` in the last iteration of a pass
   * - half-iteration 2
     - ``u_llr_sys`` and ``u_ext1`` at pi(j), ``u_llr_par`` at j, ``u_ext2``
       at pi(j)
     - ``u_ext2`` by read-modify-write, ``u_llr_par`` in the last iteration
       of a pass
   * - remap
     - ``u_sb``, ``u_llr_sys``, ``u_llr_par``, ``u_ext1``, ``u_ext2``
     - ``u_sb`` soft fields
   * - output sweep
     - ``u_llr_sys``, ``u_ext1``, ``u_ext2``
     -

Ingest writes ``u_sb`` whenever samples arrive, in any phase. Where two
requests meet on one port or word, the outcome is stated in the interface
manual under concurrent requests.

.. include:: spec/front_end.rst

.. include:: spec/decoder.rst

.. include:: spec/control.rst

Throughput and cycle budget
===========================

A burst must finish within 72,000 core_clk cycles (0.9 ms) of its last
symbol. The worst case is the largest burst (K = 3,072, L = 1,664) running
all four passes with TREADY held high and the previous burst finished. It is
counted from the cycle after the last symbol to the cycle in which the last
beat is accepted. The figures are for ``WINDOW_LENGTH`` = 16.

Estimation and equalization read one symbol a cycle, so a pass that overlaps
them takes L plus the 50-symbol lag plus the pipeline and the last segment's
reciprocal, about 1,850 cycles. Pass 1 cannot overlap them, because the pooled
variance needs all known symbols of the burst against the interpolated gains.
Its estimate is complete before equalization starts, which adds about 1,850
cycles. A type-1 half-iteration takes one trellis step a cycle, K + 3W + 14
cycles in all, and a type-2 half-iteration 3 cycles more. The remap takes one
symbol a cycle. The
sweep reads one word (six bits) a cycle for 512 words and then drains the
stream. The sequencer spends about 3 cycles between steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Count
     - Total
   * - pass 1 estimate, all gains and the pooled variance
     - 1,850
     - 1
     - 1,850
   * - equalize (pass 1), estimate and equalize (passes 2 to 4)
     - 1,850
     - 4
     - 7,400
   * - half-iteration type 1
     - 3,134
     - 8
     - 25,072
   * - half-iteration type 2
     - 3,137
     - 8
     - 25,096
   * - remap
     - 1,700
     - 3
     - 5,100
   * - output sweep, 96 beats
     - 530
     - 1
     - 530
   * - gaps between steps
     - 3
     - 25
     - 75
   * - total
     -
     -
     - 65,123

The planned total leaves 6,877 cycles (9.6%) under the limit. It holds only
if the SISO takes one trellis step a cycle in both half-iterations. The
measured figure is the largest count over the full bursts of the workload
testbench run (``FIGURE burst_cycles``).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Domain
   * - core_clk
     - ``core_clk``
     - 12.5 ns (80 MHz)
     - 40 ns
     - datapaths, memories, sequencer, payload
   * - pclk
     - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - APB register file, interrupt

The two clocks are asynchronous to each other. Setup uncertainty is 3% of
each period (0.375 ns on core_clk, 0.6 ns on pclk, 1.2 ns in shift) and hold
uncertainty is 50 ps, and 106 ps on the SRAM macros' clock pins, whose
setup checks keep the clock's setup uncertainty; the pins' own setup
uncertainty is the largest clock's. Derates are
5% early and late on cells and nets. The SRAM macros, whose only timing view
is typical, take corner derates of their own on their delays and setup
checks, and the larger hold uncertainty in place of a derate on their hold
checks, as section SRAM corners derives them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Use
   * - ss_100C_1v60, maximum RC
     - setup and hold, with 5% OCV
   * - ff_n40C_1v95, minimum RC
     - hold
   * - tt_025C_1v80
     - power and IR drop

Crossings between the domains are the register file's held configuration, the
command toggles and the status snapshots. Each crossing uses ``prx_sync`` and
is bounded in the constraints by a maximum delay rather than cut by a false
path between the clocks.

.. include:: spec/sram_corners.rst

Resets and test
===============

``core_rst_n`` and ``presetn`` are active low. Each is asserted
asynchronously and released synchronously through ``prx_reset_sync`` in its
own domain. Either may be asserted alone, and what that does at the ports is
given in the interface manual.

All flip-flops are scan flops. There are eight chains, each inside one clock
domain, so that no lockup latch is needed:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
   * - 0 to 6, balanced
     - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - core_clk
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - pclk

No chain ends on the first stage of a synchronizer. The chains are stitched
in the layout, so ``scan_out`` is tied to 0 in the RTL and ``scan_en`` is
used only by the inserted scan flops. Shift runs at 25 MHz on both clocks.

``test_mode`` is static. At 1 it enables all clock gates through its test
enable and takes each reset straight from its port, around the reset
synchronizer. The clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells inside
``prx_clock_gate``, one for each unit's enable and one for each row of the
SISO forward-metric store and window buffers.

Floorplan
=========

The outline is fixed from the netlist at RTL freeze. The planning sizes
below come from the estimate of about 38,000 cells, and the frozen outline
that replaces them follows them.

Outline
-------

The core is a rectangle 1.4 times as wide as it is high, at 46% utilization.
Utilization counts standard cells, taps and macros over the whole core
rectangle with the keep-out included, as the floorplan and sign-off both count
it, and is taken at the floorplan with scan flops in.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - 8 x sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.54 um each
     - 2.276 mm2
   * - 1 x sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.5 um
     - 0.191 mm2
   * - standard cells and taps, estimate
     - 0.45 mm2
   * - total
     - 2.917 mm2
   * - core at 46%
     - 6.34 mm2

With a width of 1.4 h, h = sqrt(6.34 mm2 / 1.4) = 2,128 um and the width is
2,980 um. Counting utilization over the core less the keep-out instead would
read 46% as 43.4% over the rectangle, which is not what sign-off reports.

Frozen outline
--------------

The RTL was frozen at commit bb7bff2. After it an RTL
change needs a reason from a report, a review or a failing test. The frozen
netlist (``WINDOW_LENGTH`` = 16) holds 533,724 um2 of standard cells
with scan flops in, beside 2,467,020 um2 of macros. Taps take one site in every
28 um of row outside the macros and the keep-out. The floorplan script solves
for the height h at which cells, taps and macros fill 46% of the core
rectangle, with the core 1.4 h wide and the die edge margins added, and rounds
the result to whole rows and sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Planning estimate
     - Frozen netlist
   * - standard cells
     - 0.45 mm2 (cells and taps)
     - 0.534 mm2 (cells), taps added by the script
   * - die width x height
     - 2,980 x 2,128 um
     - 3,065.44 x 2,189.60 um
   * - keep-out side
     - 596 um
     - 613 um (west edge on a site edge)
   * - utilization at the floorplan
     - 46%
     - 46.02% (run P2)

The macro column of the west edge then has 2,189.60 um of height, and the
three channels between its four macros grow to about 134 um each, with 60 um at
each die edge.

Keep-out
--------

The north-east corner holds a square keep-out for the chip's process monitor,
a fifth of the width on a side (about 596 um). It takes no cells and no
routing on met1 to met4. Only met5 crosses it.

Macros
------

Each SRAM has pins on all four edges, on met3 and met4, and no signal may
cross a macro below met5. The pin sides below are read from the kit's LEF, and
the floorplan script reads them from there too.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Macro
     - South
     - North
     - West
     - East
   * - 512x32
     - 72: din0, dout0, wmask0, addr0[1:0], addr1[8:7]
     - 35: dout1, addr1[1:0], clk1
     - 10: addr0[8:2], csb0, web0, clk0
     - 6: addr1[6:2], csb1
   * - 256x32
     - 74: din0, dout0, wmask0, addr0[0], addr1[7:4], clk0
     - 34: dout1, addr1[0], clk1
     - 9: addr0[7:1], csb0, web0
     - 4: addr1[3:1], csb1

Port 1 data (dout1) leaves on the north edge in R0. Reads have half a period
and writes a whole one, so each macro is turned to face its dout1 edge
towards the registers that capture it. Each macro keeps a routing channel on
all four sides, at least 40 um against the die edge and about 100 um where a
loaded edge faces a channel.

.. code-block:: text

    y=2128 +--[north pins: payload]------------------------+--------------+
           | u_sb3 (MX)  u_seg (MX)                        |  keep-out    |
           |   read channel   payload registers, sequencer |  596 x 596   |
           | u_sb2 (R0)                                    +--------------+
    [west  |   port 0 channel  estimator      band kept free for east pins
     pins] | u_sb1 (MX)  ingest  equalizer   u_ext1 (MX)  u_ext2 (R180)   |
           |   read channel    soft mapper            SISO                |
           | u_sb0 (R0)                     u_llr_sys (R0)  u_llr_par (MY)|
    y=0    +--[APB, scan, clocks, resets: south pins]---------------------+
           x=0                                                       x=2980

The sample buffer is a column along the west edge, oriented R0, MX, R0, MX
from the bottom. The dout1 edges of ``u_sb0`` and ``u_sb1`` then share one
channel with their capture registers, as do those of ``u_sb2`` and
``u_sb3``, and the channel between ``u_sb1`` and ``u_sb2`` takes port 0,
ingest and the sample pins. Four macros take 1,666 um of the 2,128 um
height. With 60 um at each die edge and three 100 um channels the column
takes about 2,086 um, so the channels cannot grow much. ``u_seg`` does not
fit in the column as well (five macros alone take 2,064 um), so it stands at
the north end of the front-end band beside ``u_sb3``.

The decoder memories form a 2 x 2 group in the south-east below the keep-out,
with the four read ports facing the SISO in the cross between them. Each
interleaved read then has about 700 um of wire at most. The two address bits
addr1[8:7] of each read port sit on the far edge of the macro, and their
detour is budgeted in the full period that addresses have.

Across the die, the column (60 um edge and 683 um macro) and the decoder
group (two 683 um macros and a 60 um edge) leave about 810 um. About 600 um
of it is the front-end band, where the estimator, equalizer and soft mapper
sit with their multipliers next to the sample buffer, and the rest is the
column's east channel and the SISO cross. Up the east side, 1,532 um lie
below the keep-out. The decoder group with its cross and edge channel takes
about 1,100 um of it, which leaves a band of about 430 um for the east pins
of the late change. The payload registers and the sequencer sit north of the
decoder group, where both the north edge and that band can be reached.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - sample inputs, in the port 0 channel between ``u_sb1`` and ``u_sb2``
   * - north
     - payload stream (51 pins), between the sample column and the keep-out
   * - south
     - APB, interrupt, scan, test, clocks and resets, between the sample
       column and the decoder group, with ``core_clk`` near the middle
   * - east
     - none in the base revision

The clock tree starts at the south-centre ``core_clk`` pin. Insertion must be
at most 3.5 ns and skew at most 0.6 ns to every register and macro clock pin.
An estimate from the Liberty gives 2.5 to 3.6 ns of insertion at the slow
corner over this die, so the trunk is planned with wide met3 and met4 wires
and buffers placed by hand if needed, and the figure is measured at the first
clock tree.

Power grid
----------

Signals route on met1 to met4. The grid has met1 rails, met4 straps over the
core and met5 straps across the core and over the macros, with the block's
supply pins on met5. The met4 straps stop at the keep-out.

Static IR drop must stay within 2.5% of the supply on each rail (45 mV at
tt_025C_1v80), fed from the met5 pins. Each macro counts as 6 mW, 54 mW for
the nine, and the logic's power comes from the workload run's activity.

.. include:: spec/spares.rst

.. include:: spec/decoupling.rst

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at ss_100C_1v60
   * - state-metric recursion (add, compare, select)
     - 12.5 ns less 0.375 ns uncertainty, clock-to-output and setup, with 5%
       derate, about 10.8 ns of logic
   * - SRAM read to its capture register
     - 6.25 ns (half a period) less the derated macro delay (about 1.1 ns),
       uncertainty, setup, skew and clock derate, about 3.5 ns of wire and
       buffering with no logic before the register
   * - sample input
     - 5.0 ns outside, 7.5 ns inside
   * - payload output and ``m_axis_tready``
     - 5.0 ns outside, 7.5 ns inside
   * - APB input and output, ``irq``
     - 9.0 ns outside, 11.0 ns inside
   * - all ports in shift mode
     - 16 ns outside of 40 ns

The forward and backward recursions update all eight states every cycle and
cannot be pipelined. Their metrics use modulo normalization, so no
subtraction sits in the loop. The 10-bit loop is planned at about 6.5 ns.

Port budgets count from the mean clock arrival at the block's registers. The
sample inputs meet a register with no logic in front of it, and the payload
outputs leave straight from registers. ``m_axis_tready`` drives the load
enables of the output and skid registers through one gate level, because a
registered TREADY would repeat or drop a beat.

Late change
===========

After base sign-off, the payload bus moves to the east edge in a second
revision, ``prx_eco``, made by a script on the frozen routed database. Its 51
pins (``m_axis_tdata[31:0]``, ``m_axis_tuser[15:0]``, ``m_axis_tlast``,
``m_axis_tvalid``, ``m_axis_tready``) are placed on the east edge south of the
keep-out, in the band above the decoder group. Their order follows the
registers that drive them in the base's placement, from south to north
``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tdata`` and
``m_axis_tready`` last, and the Powellite-RX interface manual gives each pin's
order and position in its section Payload-east revision.

The revision tightens two budgets:

.. list-table::
   :header-rows: 1

   * - Port group
     - Base
     - East-pin revision
   * - sample input
     - 5.0 ns
     - 6.25 ns (6.25 ns inside)
   * - payload output and ``m_axis_tready``
     - 5.0 ns north
     - 6.8 ns east (5.7 ns inside)
   * - APB
     - 9.0 ns
     - 9.0 ns

Function does not change, and the revision's netlist is proved equivalent to
the frozen RTL. The clock tree, macros, keep-out and other pins stay
where they are. At most 3% of the standard cells may be added, resized or
moved, about 1,140 at the planned 38,000 cells. The revision has a separate
sign-off configuration with the same limits and the tighter port targets.

.. include:: spec/compact.rst

.. include:: spec/speed_grade.rst

.. include:: spec/speed_grade_power.rst

.. include:: spec/compact_power.rst
