Front end
=========

The front end turns a burst of 10-bit samples into channel LLRs for the turbo
decoder and, between outer passes, turns the decoder's a posteriori LLRs back
into soft symbols. Four units share the work. Ingest frames the sample stream
and writes the sample buffer. The estimator fits a complex gain and a noise
variance to every 16-symbol segment and writes them to ``u_seg``. The equalizer
interpolates the gains, corrects each symbol and writes the LLRs of its four
code bits. The soft mapper writes a soft symbol into the sample word of every
data symbol. Every rule below is integer arithmetic, and the reference model
(``model/prx_model/front_end.py``) computes exactly the same values as the RTL.

Throughout, ``>>`` is an arithmetic shift (floor division by a power of two),
``sat(v, m)`` clamps ``v`` to ``[-m, m]``, and ``S = ceil(L/16)`` is the number
of segments of a burst of ``L`` symbols. Every intermediate sum and product is
wide enough for its full range, so the saturations and shifts written here
are the only places where bits are lost.

Known symbols
-------------

Symbol positions ``i`` count from the first symbol of the burst. Positions 0 to
25 and every position ``16s`` for ``s >= 2`` are known. Positions 0 to 23 carry
the sync word of the design contract, and the pilots (positions 24, 25 and
``16s``) are +3+3j. Every segment therefore holds at least one known symbol.

.. table:: Known symbols per segment

   ======== ============================= ======
   segment  known positions               count
   ======== ============================= ======
   0        0 to 15                       16
   1        16 to 25                      10
   s >= 2   16s                           1
   ======== ============================= ======

Every known axis value is +3 or -3, so every known soft value is +24 or -24
and ``|x|^2 = 1152`` for every known symbol.

Sample buffer word
------------------

.. table:: Sample buffer word

   ======= ========================================================
   bits    field
   ======= ========================================================
   9:0     sample I, signed
   19:10   sample Q, signed
   25:20   soft I, signed, 8 units per constellation unit
   31:26   soft Q, signed
   ======= ========================================================

The soft field holds the known value (8 times the axis value) at known
positions and 0 at data positions when ingest writes the word. Only the soft
mapper changes it later, and only at data positions.

Ingest
------

The sample port is registered with no logic in front of the register. One
sample a cycle can be taken. The registered sample is then judged by the
framing rules, and a stored sample is written at the write pointer one cycle
later. Ingest has priority on port 0 of the sample buffer.

Framing follows the design contract. A burst opens with ``smp_valid`` and
``smp_sob`` and closes with the sample that carries ``smp_eob``. A burst is good
when exactly ``burst_length`` samples arrived. A sample that arrives after
``burst_length`` samples is not stored, and its burst ends malformed. A start
while a burst is open discards the open burst and opens the new one. A start
while ``enable`` is low opens nothing, but a burst already open finishes.

Space is counted in words. The free count starts at 2048, falls by one for
every stored sample and rises by ``release_length`` on ``release_words``. The
released words count already for the registered sample of the cycle in which
``release_words`` is high, and not for the sample of the cycle before. A
discarded burst gives its stored words back and rewinds the write pointer to
its base, so the next burst starts there. The descriptor queue holds four
waiting bursts beside the one being decoded, as the interface manual states in
section Sample stream. A burst that opens while four are waiting stores
nothing. A sample
that finds no free word is dropped, and from then on every sample of its burst
is dropped and the burst is discarded as an overrun.

.. table:: Ingest events (one-cycle pulses, for the counters)

   ================== ==========================================================
   output             pulse
   ================== ==========================================================
   event_drop         a sample of an open burst was not stored for lack of space
                      or of a queue entry
   event_malformed    a burst was discarded for its length or for a new start
   event_overrun      a burst that dropped samples has ended or was cut by a
                      new start
   ================== ==========================================================

Two discards in one cycle (a burst cut by a start that is itself a one-sample
burst) give a single ``event_malformed`` pulse.

.. table:: Ingest ports besides clk and rst_n

   ============================ ===== =========================================
   port                         dir   use
   ============================ ===== =========================================
   enable                       in    core enable, a new burst is taken only
                                      while high
   burst_length[10:0]           in    L(K), held
   smp_valid, smp_sob, smp_eob  in    sample strobes
   smp_i[9:0], smp_q[9:0]       in    sample
   sb_wr_en, sb_wr_addr[10:0],  out   sample buffer write, port 0
   sb_wr_data[31:0]
   desc_valid, desc_base[10:0], out   head of the descriptor queue
   desc_length[10:0]
   desc_pop                     in    takes the head
   release_words,               in    frees words of a finished burst
   release_length[10:0]
   burst_open                   out   a burst is being received
   event_drop, event_malformed, out   see above
   event_overrun
   ============================ ===== =========================================

Segment estimate
----------------

The estimator reads sample words on port 1 of the sample buffer and forms
three sums over a set of symbols, with ``y`` the sample and ``x`` the soft
field of each word::

   Sxy  = sum of conj(x) * y       (I: xI*yI + xQ*yQ, Q: xI*yQ - xQ*yI)
   Sxx  = sum of xI^2 + xQ^2
   Syy  = sum of yI^2 + yQ^2

Gain
~~~~

The gain ``g`` of a segment is stored in quarter sample units per
constellation unit (``g = 4 * y / a`` for a noiseless symbol of axis value
``a``), which is ``32 * Sxy / Sxx``. It is computed through a reciprocal of
``Sxx``, which is never 0 and below 2^15 in every pass::

   p   = position of the leading one of Sxx      (10 to 14)
   Dn  = Sxx << (14 - p)                          (2^14 <= Dn < 2^15)
   R   = floor((2^26 - 1) / Dn)                   (2048 to 4095)
   gI  = sat((SxyI * R + 2^(6+p)) >> (7+p), 1023)
   gQ  = sat((SxyQ * R + 2^(6+p)) >> (7+p), 1023)

``R`` comes from a restoring divider that finds two quotient bits a cycle, so
it takes six cycles. The product ``Sxy * R`` is split at bit 11 of ``Sxy``
into two products of 12 by 13 bits.

Inverse noise variance
~~~~~~~~~~~~~~~~~~~~~~

The LLRs need ``W = 1/sigma^2``, with ``sigma^2`` the complex noise variance in
sample units squared. It is kept as a 6-bit mantissa ``m`` (32 to 63) and a
shift ``e`` (0 to 31) with ``W = m * 2^-(e+10)``, computed from a numerator
``M`` and a denominator ``D`` by ``inverse(M, D)``::

   if D <= 0:  e = 0, m = 63
   pM, pD     = positions of the leading ones of M and D
   Mn, Dn     = M and D shifted so that their leading one is bit 15
                (low bits of D shifted out are dropped)
   q          = floor(64 * Mn / Dn)                      (32 to 127)
   if q >= 64: m = q >> 1, e = pD - pM - 5
   else:       m = q,      e = pD - pM - 4
   if e < 0:   e = 0,  m = 63
   if e > 31:  e = 31, m = 32

``q`` comes from eight restoring steps, two a cycle, whose top seven bits are
``q``. A saturated ``W`` at the low end only makes the LLRs smaller, and at the
high end the LLRs saturate anyway.

Segment word
~~~~~~~~~~~~

.. table:: u_seg word, bank b at row 128 b + s

   ======= ==========================================
   bits    field
   ======= ==========================================
   10:0    gI, signed
   21:11   gQ, signed
   26:22   m - 32
   31:27   e
   ======= ==========================================

Pass 1
~~~~~~

Pass 1 uses only the known symbols. The fitted gain of segment ``s`` uses the
sums of segments ``s-1``, ``s`` and ``s+1``, those that exist, so the first
and last segments use two. The noise variance is pooled over all known
symbols of the burst, each measured against the gain that the equalizer will
interpolate at its position (see below). For a known symbol the residual is
taken in integer form as::

   r = |32 y - g x|^2 = 1024 |y|^2 - 64 (gI zI + gQ zQ) + 1152 |g|^2

with ``z = conj(x) * y``. With ``N`` known symbols and ``E`` the sum of ``r``,
``W = inverse(1024 N, E)``, which is the same for every segment of the pass.

The estimator does this in two sweeps over the known positions, because the
gains cannot be kept for a second look. The first sweep forms the per-segment
sums, fits the gains in order and adds the residual of the pilot of every
segment from 2 on as soon as its two neighbouring gains exist (the sums of a
single pilot are its ``z`` and ``|y|^2``). The gains of segments 0, 1 and 2
are held, positions 0 to 25 are read again and their residuals added, and
``inverse`` gives ``W``. The second sweep fits the gains again, bit for bit
the same, and writes every segment word with that ``W``. All ``S`` words are
written before ``done``, and the sequencer starts the equalizer of pass 1
only after it.

Passes 2 to 4
~~~~~~~~~~~~~

Each segment is fitted alone over all its positions (16, or fewer in a last
partial segment), with the soft fields as ``x``. With ``n`` the number of
positions::

   E = 32 Syy - (gI SxyI + gQ SxyQ)
   W = inverse(32 n, E)

``E / 32`` is the least-squares residual energy of the segment. The estimator
reads one position a cycle from the start of the pass. A segment's word is
written 23 cycles after the read request of its last position, and
``seg_count`` (segments written in this pass, cleared by ``start``) rises
with the write.

.. table:: Estimator ports besides clk, rst_n and test_mode

   ============================ ===== =========================================
   port                         dir   use
   ============================ ===== =========================================
   start, done                  in,   one-cycle pulses
                                out
   base[10:0], length[10:0]     in    burst in the sample buffer, held
   pass_index[2:0]              in    1 to 4, held
   bank                         in    u_seg bank, held
   seg_count[6:0]               out   segment words written in this pass
   sb_rd_en, sb_rd_addr[10:0],  out,  sample buffer port 1
   sb_rd_data[31:0]             in
   seg_wr_en, seg_wr_addr[7:0], out   u_seg port 0
   seg_wr_data[31:0]
   ============================ ===== =========================================

Equalizer
---------

Interpolation
~~~~~~~~~~~~~

The centre of segment ``s`` lies between positions ``16s+7`` and ``16s+8``. The
gain at position ``i`` (segment ``s``, offset ``o``) comes from the two centres
around it, with an integer weight ``w`` out of 32 on the later one::

   o <= 7, s = 0:        g = g(0)
   o <= 7, s > 0:        a = s-1, b = s,   w = 2o + 17
   o >= 8, s = S-1:      g = g(S-1)
   o >= 8, s < S-1:      a = s,   b = s+1, w = 2o - 15
   g = ((32 - w) g(a) + w g(b) + 16) >> 5    (each axis)

The mantissa and shift of segment ``s`` are used for every position of
segment ``s``. Pass 1 uses the same interpolation for its residuals.

LLRs
~~~~

For a data symbol with sample ``y`` and interpolated gain ``g``::

   zI = yI gI + yQ gQ          zQ = yQ gI - yI gQ        (y conj(g))
   Q  = gI^2 + gQ^2

and for each axis, with ``v = 2z``::

   sign metric       Fs = v                  if |v| <= Q
                     Fs = 2v - Q sign(v)     otherwise
   magnitude metric  Fm = Q - |v|

These are the max-log metrics of the Gray mapping of the design contract
(sign bit 0 for a positive axis value, magnitude bit 0 for 1), and no divider
is needed. Because ``g`` holds 4 times the gain ``h``, ``F / sigma^2`` is the
LLR in units of 0.5 nat. As a check, a noiseless +3 gives ``Fs = 32 |h|^2``,
and the max-log LLR of its sign bit is ``16 |h|^2 / sigma^2`` nat. Each metric
becomes an LLR as::

   t = sat(F >> e, 1023)
   l = sat((t * m + 512) >> 10, 15)

The I axis gives systematic LLR ``2n`` (sign) and parity LLR ``2n`` (magnitude),
and the Q axis gives index ``2n+1``, for the ``n``-th data symbol of the burst.
Six values go to a word as the design contract lays out. A word is written
to ``u_llr_sys`` and ``u_llr_par`` after every third data symbol and after the
last one, so the last partial word is written with its unused fields at 0
when K mod 6 is not 0. ``nonzero`` is set when any systematic LLR written in
the pass is not 0, and is held until the next ``start``.

Lag and stalls
~~~~~~~~~~~~~~

The equalizer steps through every position of the burst, one a cycle, and
reads the sample word of data positions only. It reads the segment word of
segment 0 at position 0 and the word of segment ``s+1`` at position ``16s+8``.
Before each of these reads it requires ``seg_count`` to show that word as
written. If it does not, the equalizer issues no read for four cycles and
looks again.

On passes 2 to 4 the sequencer starts the estimator and the equalizer in the
same cycle. The equalizer then holds its first read back by 50 cycles, so
both units read port 1 of the sample buffer in the same cycles, 50 positions
apart. A difference of 2 mod 4 puts the two reads on different macros, and
stalls of four cycles keep that difference. The equalizer reads the word of
segment ``s+1`` 27 cycles after the estimator's read request of the last
position of that segment, and the word is written 23 cycles after it, so the
equalizer does not stall when both start together.

Three assertions hold these rules. The estimator asserts that it never waits
for a record slot in passes 2 to 4. The equalizer asserts that its read and
the estimator's never address one macro in a cycle, and that it reads no
segment word before ``seg_count`` shows it written.

.. table:: Equalizer ports besides clk, rst_n and test_mode

   ================================ ===== =====================================
   port                             dir   use
   ================================ ===== =====================================
   start, done                      in,   one-cycle pulses
                                    out
   base[10:0], length[10:0]         in    burst, held
   pass_index[2:0], bank            in    held, pass 1 starts without the lag
   seg_count[6:0]                   in    from the estimator
   nonzero                          out   a systematic LLR of the pass was not 0
   sb_rd_en, sb_rd_addr[10:0],      out,  sample buffer port 1
   sb_rd_data[31:0]                 in
   estimator_rd_en,                 in    the estimator's read request, for
   estimator_rd_addr[10:0]                the assertion only
   seg_rd_en, seg_rd_addr[7:0],     out,  u_seg port 1
   seg_rd_data[31:0]                in
   llr_sys_wr_en, llr_sys_wr_addr,  out   u_llr_sys port 0
   llr_sys_wr_data
   llr_par_wr_en, llr_par_wr_addr,  out   u_llr_par port 0
   llr_par_wr_data
   ================================ ===== =====================================

Soft mapper
-----------

For data symbol ``n`` the soft mapper reads value ``2n`` (I axis) and ``2n+1``
(Q axis) of ``u_llr_sys``, ``u_ext1``, ``u_ext2`` and ``u_llr_par``. The
a posteriori LLR of the sign bit is ``Ls = Lsys + Le1 + Le2``, with ``Le2``
taken as 0 when ``ext2_valid`` is low (``u_ext2`` is then not read). The
magnitude bit uses the a posteriori parity LLR ``Lm`` that the turbo decoder
left in ``u_llr_par``. The soft value is 8 times the expected axis value
``tanh(Ls/4) (2 - tanh(Lm/4))``, with the LLRs in half nats, and in integer
form::

   Ts = T[min(|Ls|, 31)]
   Tm = T[|Lm|] with the sign of Lm
   soft = sign(Ls) ((Ts (128 - Tm) + 256) >> 9)

The result lies in -24 to +24. ``T[k] = round(64 tanh(k/4))`` is the table
below, and ``T[k] = 64`` for ``k >= 12``.

.. table:: Soft mapper table

   ===== == == == == == == == == == == == ==
   k     0  1  2  3  4  5  6  7  8  9  10 11
   ===== == == == == == == == == == == == ==
   T[k]  0  16 30 41 49 54 58 60 62 63 63 63
   ===== == == == == == == == == == == == ==

The soft mapper reads every data position once, one a cycle, and writes the
word back with the new soft fields and the sample unchanged. Known positions
are neither read nor written, so they keep their known values. A write-back is
held in an eight-entry queue in any cycle where ingest writes the same macro,
and reads are issued only while the queue has room for every read in flight.

.. table:: Soft mapper ports besides clk, rst_n and test_mode

   ================================= ===== ====================================
   port                              dir   use
   ================================= ===== ====================================
   start, done                       in,   one-cycle pulses
                                     out
   base[10:0], length[10:0]          in    burst, held
   ext2_valid                        in    u_ext2 written for this burst, held
   sb_rd_en, sb_rd_addr[10:0],       out,  sample buffer port 1
   sb_rd_data[31:0]                  in
   sb_wr_en, sb_wr_addr[10:0],       out   sample buffer port 0, after ingest
   sb_wr_data[31:0]
   ingest_wr_en, ingest_wr_addr      in    ingest's write request
   llr_sys_rd_*, ext1_rd_*,          out,  port 1 of the four LLR memories
   ext2_rd_*, llr_par_rd_*           in
   ================================= ===== ====================================

Clocks and timing
-----------------

The estimator, equalizer and soft mapper each clock their registers through a
``prx_clock_gate`` enabled by ``start``, their busy flag and ``done``, with
``test_mode`` on the test enable. Ingest is not gated, because its input
register takes a sample in any cycle.

Every read data bus is registered before any logic. Every multiplier has
registered inputs and outputs, and the widest (the gain product of the
estimator) is split in two. The equalizer takes one symbol a cycle through
a pipeline of 15 stages.

.. table:: Cycles from start to done, measured in the unit bench

   ==================================== =========== ===========
   step                                 L = 1664    L = 47
   ==================================== =========== ===========
   pass 1, estimator then equalizer     3671        236
   passes 2 to 4, both together         1729        112
   remap, no samples arriving           1546        not run
   remap, one sample a cycle arriving   1570        30 to 32
   ==================================== =========== ===========

Verification
------------

The unit bench in ``tests/units/front_end`` runs the four units against
vectors from the reference model, with behavioural memories of two-cycle read
latency in place of the wrappers. It covers a noiseless and a noisy burst at
K = 3072, bursts at K = 2048 and K = 40 (partial last segment), every pass,
remaps with and without ``u_ext2``, samples arriving at one a cycle during
remaps, equalizer stalls, bursts that wrap round the end of the buffer and
the framing rules of ingest. Its README gives the commands.
