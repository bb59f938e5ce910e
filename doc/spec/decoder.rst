Turbo decoder
=============

The turbo decoder runs one half-iteration for each ``start``. It contains
the half-iteration control and memory ports (``prx_turbo``), one
sliding-window max-log-MAP SISO (``prx_siso``) that serves both half-iteration
types at one trellis step a cycle, two QPP address generators
(``prx_interleaver``) and a CRC24A checker (``prx_crc``). A type-1
half-iteration decodes the trellis of encoder 1 in natural order. A type-2
half-iteration decodes the trellis of encoder 2 in interleaved order. Every
memory holds its values in natural order, so type 2 reads at the interleaved
address and writes its extrinsics back there.

Ports
-----

The parameters are held from ``start`` until ``done``. Read data arrives two
cycles after the request cycle, as the memory wrappers deliver it.

.. list-table:: Ports of ``prx_turbo``
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and synchronized core reset
   * - ``test_mode``
     - in
     - 1
     - test enable of every row clock gate
   * - ``start``, ``done``
     - in, out
     - 1 each
     - one-cycle pulses. ``done`` follows the last memory write of the
       half-iteration
   * - ``half_kind``
     - in
     - 1
     - 0 for type 1, 1 for type 2
   * - ``first_of_burst``
     - in
     - 1
     - type 1 only. The a priori values are taken as 0 and ``u_ext2`` is not
       read
   * - ``last_iteration``
     - in
     - 1
     - write a posteriori parity LLRs into ``u_llr_par``
   * - ``k_length``, ``f1``, ``f2``
     - in
     - 12, 10, 10
     - block size K and QPP coefficients
   * - ``crc_ok``
     - out
     - 1
     - CRC24A result of the decisions, updated with ``done`` of a type-1
       half-iteration and held until the next one
   * - ``llr_sys_rd_en``, ``_addr``, ``_data``
     - out, out, in
     - 1, 9, 32
     - port 1 of ``u_llr_sys``
   * - ``llr_par_rd_*``, ``llr_par_wr_en``, ``_addr``, ``_data``
     - out, in
     - 1, 9, 32
     - ports 1 and 0 of ``u_llr_par``
   * - ``ext1_rd_*``, ``ext1_wr_*``
     - out, in
     - 1, 9, 32
     - ports 1 and 0 of ``u_ext1``
   * - ``ext2_rd_*``, ``ext2_wr_*``
     - out, in
     - 1, 9, 32
     - ports 1 and 0 of ``u_ext2``

The parameter ``WINDOW_LENGTH`` (W) is passed to ``prx_siso``. Values outside
16 to 24 stop elaboration with an error.

Step inputs
-----------

Each trellis step j (0 to K-1) of a half-iteration takes a systematic LLR Ls,
an a priori LLR La and a parity LLR. Only the steps whose parity belongs to
the decoded encoder use the parity LLR in the metrics. The other steps carry
it through the SISO unchanged, so that a parity word can be written back
whole.

.. list-table:: Step inputs by half-iteration type
   :header-rows: 1
   :widths: 16 28 28 28

   * - Type
     - Ls and La
     - parity LLR
     - parity used
   * - 1
     - ``u_llr_sys`` and ``u_ext2`` at j (La = 0 on the first half-iteration
       of a burst)
     - ``u_llr_par`` at j
     - j even
   * - 2
     - ``u_llr_sys`` and ``u_ext1`` at pi(j)
     - ``u_llr_par`` at j
     - j odd

Integer formats
---------------

Every LLR is an integer, positive for bit 0. The SISO works on two sums per
step. A = Ls + La, and P is the parity LLR on a used step and 0 otherwise.

.. list-table:: Integer formats
   :header-rows: 1
   :widths: 34 16 50

   * - Quantity
     - Bits
     - Range or rule
   * - Ls, La, parity LLR, stored extrinsic
     - 5
     - -15 to +15
   * - A
     - 6
     - -30 to +30
   * - P
     - 5
     - -15 to +15
   * - branch metric
     - 7
     - one of A + P, A, P, 0
   * - state metric
     - 10
     - two's complement, modulo 1024
   * - relative state metric, forward-metric store entry
     - 10
     - metric minus the metric of state 0, modulo 1024, signed
   * - transition sum and candidates
     - 12
     - exact
   * - raw extrinsic
     - 13
     - exact
   * - raw a posteriori parity
     - 14
     - exact

Trellis and branch metrics
--------------------------

The state is s = 4 d1 + 2 d2 + d3, with d1 the newest register of the
encoder. From state s an input bit u gives w = u xor d2 xor d3, the parity
bit z = w xor d1 xor d3 and the next state s' = 4 w + 2 d1 + d2. Note that
z = u xor d1 xor d2, so the two branches that leave a state carry different
parity bits.

The branch metric of a transition is

   gamma(u, z) = (A if u = 0, else 0) + (P if z = 0, else 0).

This differs from the symmetric form (plus or minus half of each LLR) by a
constant per step, which cancels in every comparison and output. The four
values A + P, A, P and 0 are computed from the buffered step inputs and
registered one cycle ahead of the recursions.

State metrics
-------------

The forward recursion starts from state 0, with metric 0 for state 0 and -256
for the seven others. For every state s', the recursion adds the branch
metric to the metric of each of its two predecessors (d3 = 0 first) and keeps
the larger sum. The backward recursion does the same over the two successors
(u = 0 first). Steps past K are not applied.

Metrics are 10-bit two's-complement values that wrap. Two candidates are
compared by the sign bit of their wrapped difference, and the first candidate
is kept when the difference is zero or positive. No metric is ever
normalized. The comparison is right while the true candidates differ by less
than 512. Every branch metric lies within 45 of the others in its step, and
every state can be reached from every other in three steps, so after three
steps the metrics of one recursion span at most 3 x 45 = 135. The start
value adds at most 256 in the first three forward steps. Candidates therefore
differ by at most 256 + 135 + 45 = 436. The start value is larger than 135,
so a path from a state other than 0 never wins, as with minus infinity.

The two branches into a state, and the two out of it, differ in both u and
z, so the difference of their branch metrics is one of A + P, A - P and their
negatives. These four values are registered with the branch metrics. The
compare takes the sign of the difference of the two metrics plus the branch
difference, a three-input 10-bit sum that does not wait for the two candidate
sums, and the select then takes one of those sums. The sign comes out the
same as from the difference of the wrapped sums. Nothing else sits in the
loop. In the last cycle of each slot the warm-up result is loaded into the
output recursion and the warm-up metrics are set to zero. That select is
decoded one cycle early and acts after the add-compare-select, so its large
fan-out stays out of the loop.

Window schedule
---------------

The block is cut into windows of W steps. Window n holds steps nW to
nW + W - 1, and the last window holds what remains. The steps enter the SISO
one a cycle, window by window, and each window arrives from its last step
down to its first. The last window is padded to W steps with steps at K and
above, which arrive first in their slot and are marked not valid. Time is
counted in slots of W cycles from the first input, and in slot t the SISO
works on four windows at once.

.. list-table:: Work in slot t
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Window
     - Order and start
   * - input, into the input buffer
     - t
     - reverse step order
   * - warm-up backward recursion
     - t
     - on the input as it arrives, from all metrics 0 at the end of the
       window
   * - forward recursion
     - t - 1
     - step order, read back from the buffer, continuing from window t - 2
   * - output backward recursion
     - t - 2
     - reverse step order, read from the buffer, starting from the result
       of the warm-up in slot t - 1
   * - output LIFO read
     - t - 3
     - step order

The input buffer holds three windows of step inputs. The forward metrics of
each step are copied into a register one cycle after the recursion, and from
there the metrics of states 1 to 7 less that of state 0 are written into the
forward-metric store (W rows of 70 bits). The recursion registers thus drive
only the loop. The output recursion reads the store back in reverse order in
the next slot. The LIFO holds W results. The store and the LIFO change their
row order every slot, so that the row read in a cycle is the row written in
the same cycle, and W rows are enough. The recursions skip steps that are not
valid, so the backward recursions over the last window start from all metrics
0 at step K, because the trellis is not terminated.

For a model this means the following. The output for step k of window n
uses the forward metrics of step k, and backward metrics that start with
zeros at the end of window n + 1 (or at K, whichever comes first) and run
back over window n + 1 and then over window n down to step k + 1.

Outputs
-------

For step k, the forward metrics alpha(s) before the step and the backward
metrics beta(s') after it are made relative to state 0, and every transition
(s, u) gets the sum m = alpha_rel(s) + beta_rel(s').

.. list-table:: Output of one step
   :header-rows: 1
   :widths: 26 74

   * - Output
     - Rule
   * - raw extrinsic Le
     - max over u = 0 of (m + P if z = 0) minus max over u = 1 of the same
   * - raw a posteriori parity Lq
     - P + max over z = 0 of (m + A if u = 0) minus max over z = 1 of the same
   * - stored extrinsic E
     - floor((3 Le + 2) / 4), saturated to -15 to +15
   * - parity output
     - Lq saturated to -15 to +15 on a used step, the input parity LLR
       otherwise
   * - decision
     - 1 when A + E < 0, 0 otherwise

The scaling by 3/4 with rounding takes a share of the max-log overestimate
out of the extrinsic. The decision uses exactly the values that are stored,
so in a type-1 half-iteration it is the sign of Lsys + Le1 + Le2 as the output
sweep later sees it (Le2 = 0 on the first half-iteration of a burst). The
output computation is pipelined over six cycles.

Interleaver addressing
----------------------

Type 2 needs pi(j) = (f1 j + f2 j\ :sup:`2`) mod K for j = 0 to K-1, one a
cycle, as a word (pi div 6) and a lane (pi mod 6). ``prx_interleaver`` uses
the recursion

   pi(0) = 0, pi(j+1) = (pi(j) + g(j)) mod K,

   g(0) = (f1 + f2) mod K, g(j+1) = (g(j) + 2 f2) mod K.

All values are kept in mixed radix, as a signed word and a lane from 0 to 5.
Two values are added by adding the lanes, carrying one word when the lane sum
reaches 6, and adding the words with that carry. The generator keeps g and
g - K, and 2 f2 and 2 f2 - K. Each cycle it forms pi + g and pi + (g - K) in
parallel and takes the second when its word is not negative, and it updates g
and g - K the same way. Neither a divider nor a multiplier is used.

At ``start`` a generator converts K, f1 and f2 from binary in 12 cycles,
one bit a cycle from the most significant (the lane is doubled and the bit
added, and the carry enters the doubled word). It then forms f1 + f2 and
2 f2 and subtracts K from each, one subtraction a cycle, until both are below
K. The table pairs need no subtraction, so set-up takes 14 cycles. A start
with the same K, f1 and f2 as the last completed set-up skips it. Both
generators start on every half-iteration, so a type-2 half-iteration finds
the set-up of the type-1 half-iteration before it.

The read addresses follow the order in which the steps are fed, window by
window from the last step of each window down. The read generator therefore
holds a second, backward recursion

   pi(j-1) = (pi(j) - g(j-1)) mod K, g(j-2) = (g(j-1) - 2 f2) mod K,

in which each difference is brought back below K by adding K when it is
negative. Its forward recursion runs one window ahead. In the last cycle of
each window the backward recursion takes pi and g of the last step of the
next window from the forward one. For the first window, set-up runs the
forward recursion to step W - 1, which takes W - 1 cycles more and is cached
with the rest. The write generator runs in natural order and steps with the
SISO outputs.

Memory schedule
---------------

A half-iteration issues its steps in the order the SISO takes them, one a
cycle, from the cycle after ``start`` (type 1) or from the cycle after set-up
has finished (type 2). Padding steps read nothing. The read data of a step is
taken from the wrapper two cycles later, its lane is selected and registered,
and the step enters the SISO in the next cycle. Every memory sustains one step
a cycle.

.. list-table:: Memory use per half-iteration
   :header-rows: 1
   :widths: 14 12 36 38

   * - Type
     - Memory
     - Read (port 1)
     - Write (port 0)
   * - 1
     - ``u_llr_sys``
     - word j div 6 every step
     -
   * - 1
     - ``u_llr_par``
     - word j div 6 every step
     - last iteration only, whole words in natural order
   * - 1
     - ``u_ext2``
     - word j div 6 every step, not on the first half-iteration of a burst
     -
   * - 1
     - ``u_ext1``
     -
     - whole words in natural order
   * - 2
     - ``u_llr_sys``, ``u_ext1``
     - word pi(j) div 6 every step
     -
   * - 2
     - ``u_llr_par``
     - word j div 6 every step
     - last iteration only, whole words in natural order
   * - 2
     - ``u_ext2``
     - word pi(j) div 6 for each output
     - read-modify-write of lane pi(j) mod 6

Outputs leave the SISO in step order. A whole word (``u_ext1`` in type 1,
``u_llr_par`` in the last iteration) is written one cycle after its lane 5
output. When K is not a multiple of 6, the word of the last output is written
one cycle after that output, with the lanes past K set to 0. Bits 31:30 of
every written word are 0.

In the last iteration a parity word keeps the lanes of the other encoder.
They hold the values read at the same steps, carried through the SISO, so
type 1 replaces the even lanes and type 2 the odd lanes.
A parity word is written about 3W cycles after the reads of its steps, and
the reads move on by one word in six cycles, so a read and a write never meet
on one row.

``u_ext2`` is updated in type 2 as follows. The word of output j is read on
port 1 in the cycle the output leaves the SISO (cycle c). The lane is merged
in cycle c + 2, and the word is written on port 0 in cycle c + 3. The read
does not see the writes of cycles c, c + 1 and c + 2, and a write in cycle c
to the same row makes the read data undefined. The merge therefore takes its
word from the newest of the three previous merges with the same word address,
and from the read data only when there is none. At K = 48 consecutive outputs
share a word. At K = 40 and K = 104 outputs three cycles apart share a word,
and the read and the write of that row fall in one cycle. Lanes past K keep
their contents.

CRC
---

In a type-1 half-iteration the decisions enter ``prx_crc`` one a cycle in
natural order. After the last step, ``crc_ok`` is 1 when the remainder is
zero, which is the case exactly when c\ :sub:`K-24` to c\ :sub:`K-1` of the
decisions are the CRC24A of the bits before them.

``prx_crc`` divides by the CRC24A generator (0x864CFB) with the register
starting at zero. It takes up to six bits a cycle, so that a sweep of
six-value words can use it too.

.. list-table:: Ports of ``prx_crc``
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and asynchronous reset (remainder 0)
   * - ``clear``
     - in
     - 1
     - sets the remainder to 0 at the next edge, and takes priority over
       ``data_valid``
   * - ``data_valid``
     - in
     - 1
     - take ``data_count`` bits of ``data`` at the next edge
   * - ``data``
     - in
     - 6
     - ``data[0]`` is the earliest bit in block order
   * - ``data_count``
     - in
     - 3
     - 1 to 6 bits, ``data[0]`` to ``data[count-1]``. 0 and 7 take nothing
   * - ``remainder``
     - out
     - 24
     - the register. Bit 23 is the coefficient of D\ :sup:`23`
   * - ``remainder_zero``
     - out
     - 1
     - remainder = 0, a CRC pass when all K bits have been taken

Each bit b updates the register r as f = r[23] xor b, r = (r << 1) mod
2\ :sup:`24`, then r = r xor 0x864CFB when f = 1. Fed with c\ :sub:`0` to
c\ :sub:`K-25` the register ends holding the CRC24A, and fed with all K
bits of a good block it ends at zero.

Cycle count
-----------

A type-1 half-iteration takes K + 3W + 14 cycles from the ``start`` cycle to
the ``done`` cycle. The input of all windows, the last one padded, takes K
cycles plus the padding. Two more slots pass before the LIFO starts on the
last window, and the LIFO then returns the valid steps of that window, which
adds up to K + 3W. The 14 cycles are pipeline fill, made of the read path,
the buffer and branch registers, the output pipeline and the last write. A type-2 half-iteration
takes 3 cycles more (set-up check and the read-modify-write), and W + 13 more
again when its set-up is not cached.

.. list-table:: Cycles per half-iteration at W = 20
   :header-rows: 1

   * - K
     - Type 1
     - Type 2
     - Type 2, set-up not cached
   * - 40
     - 114
     - 117
     - 150
   * - 104
     - 178
     - 181
     - 214
   * - 2,048
     - 2,122
     - 2,125
     - 2,158
   * - 3,072
     - 3,146
     - 3,149
     - 3,182

Clock gating
------------

The input buffer (3W rows), the forward-metric store (W rows) and the LIFO
(W rows) are written one row a cycle. Each row has its own ``prx_clock_gate``,
enabled in the cycle its row is written, so 5W gates in all (100 at W = 20).
``test_mode`` drives the test enable of each gate. These rows have no reset,
and every read of them is qualified by the slot count since the first input,
so no row is used before it has been written.
