Leadwork-SAO interface
======================

Leadwork-SAO takes one 128x128 CTU of 4:2:0 10-bit video at a time from the
deblocking filter, collects SAO and CCSAO statistics on it, and sends one
fixed-length record of SAO parameters, CCSAO choices and costs to the entropy
coder. This page states what is seen at the ports: the streams, the
configuration registers, the classification and cost rules, the record, and
the outcome wherever two requests meet on one resource. The reference model
(``model/sao_model.py``) follows it bit for bit.

``N`` below is the parameter ``CCSAO_CANDIDATES`` (3 to 5, built with 3).

Ports
-----

=================  ===  =====  ====  ==============================================
Port               Dir  Width  Edge  Use
=================  ===  =====  ====  ==============================================
``clk``            in   1      S     clock, 943 ps in function mode
``rst_n``          in   1      S     synchronous reset, active low
``s_axis_tdata``   in   64     W     sample or configuration beat
``s_axis_tuser``   in   1      W     1 marks a configuration beat
``s_axis_tlast``   in   1      W     last sample beat of a CTU
``s_axis_tvalid``  in   1      W     input handshake
``s_axis_tready``  out  1      W     input handshake, a register output
``m_axis_tdata``   out  64     E     record beat
``m_axis_tlast``   out  1      E     last beat of a record
``m_axis_tvalid``  out  1      E     output handshake, a register output
``m_axis_tready``  in   1      E     output handshake
``scan_en``        in   1      S     scan enable, 0 in function mode
``scan_in``        in   8      S     scan chain inputs
``scan_out``       out  8      S     scan chain outputs
=================  ===  =====  ====  ==============================================

Both streams follow AXI4-Stream. A beat moves at a rising edge of ``clk`` at
which TVALID and TREADY are both high. ``s_axis_tready`` never depends on
``s_axis_tvalid`` in the same cycle, and ``m_axis_tvalid`` never depends on
``m_axis_tready`` in the same cycle. Once ``m_axis_tvalid`` is high it stays
high, with the same data, until the beat moves.

``scan_en`` is 0 in function mode. The RTL has no scan chains: there
``scan_out`` is 0 in every cycle, from the first edge and through reset,
whatever ``scan_in`` does. The flow stitches the eight chains after
placement, and in the layout netlist ``scan_out[i]`` is the output of the
last flop of chain ``i``, with no defined value in function mode (Scan in
the integration notes).

Reset
-----

``rst_n`` is sampled at every rising edge. At an edge where it is low the
block is reset: every control register returns to its reset value, the
configuration registers return to the defaults below, and a record that was
being sent is abandoned without its last beat. From the first edge at which
``rst_n`` is sampled low, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
A beat offered at that edge is not accepted, so the sender must be reset with
the block or treat the beat as lost.

After ``rst_n`` is sampled high again the block clears every statistics bank
and edge register, whatever the enables say, because SRAM contents and
datapath registers are unknown after power-up. ``s_axis_tready`` stays low
during this clear and rises between 129 and 160 cycles after the first edge
at which ``rst_n`` is sampled high. No beat is accepted earlier, including
one offered in the first cycle after reset ends. ``m_axis_tvalid`` stays low
until the first record is ready.

The record header carries an *unconfigured* flag that is set by reset and
cleared once every configuration register (``SIZE``, ``ENABLE``, ``LAMBDA``
and ``CANDIDATE`` 0 to N-1) has been written with an accepted value.

Input stream
------------

Sample beats
~~~~~~~~~~~~

A beat with ``s_axis_tuser`` = 0 carries samples, 10 bits each:

=========  ==========  ========================================
Bits       Field       Sample
=========  ==========  ========================================
9:0        ``y0_rec``  reconstructed luma, row 2j
19:10      ``y0_org``  original luma, row 2j
29:20      ``y1_rec``  reconstructed luma, row 2j+1
39:30      ``y1_org``  original luma, row 2j+1
49:40      ``c_rec``   reconstructed chroma
59:50      ``c_org``   original chroma
63:60      (zero)      ignored
=========  ==========  ========================================

A CTU of width W and height H (both multiples of 8 from 8 to 128) is sent as
H/2 passes over luma row pairs. Pass j (0 to H/2-1) sends beats for luma
columns x = 0 to W-1, and beat x of pass j carries Y(x, 2j) as ``y0`` and
Y(x, 2j+1) as ``y1``. Its chroma sample is Cb(x/2, j) for even x and
Cr((x-1)/2, j) for odd x. Beat index b = j·W + x counts the CTU's sample
beats from 0, so a CTU has W·H/2 sample beats (8192 for 128x128) and the last
one carries ``s_axis_tlast`` = 1.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A beat with ``s_axis_tuser`` = 1 writes one configuration register:
bits 63:56 hold the register index and bits 31:0 the value. Bits 55:32 are
ignored, and so is ``s_axis_tlast``, except that a configuration beat with
TLAST ends a drop (see Malformed streams). An index not in the table is
ignored and does not count as a write.

=============  =============  ======================================  ==================
Index          Register       Value fields                            Reset value
=============  =============  ======================================  ==================
0x00           ``SIZE``       7:0 width W, 15:8 height H              W = 128, H = 128
0x01           ``ENABLE``     0 luma SAO, 1 chroma SAO,               0x003
                              2+k CCSAO candidate k (k < N)
0x02           ``LAMBDA``     15:0 lambda, unsigned, 6 fraction bits  0
0x10 + k       ``CANDIDATE``  3:0 luma bands - 1 (NY = 1 to 16),      0
                              5:4 chroma bands - 1 (NC = 1 to 4),
                              6 edge comparison on,
                              8:7 direction d, 15:9 threshold T,
                              one register for each candidate k < N
=============  =============  ======================================  ==================

Value bits not listed are ignored, and ``ENABLE`` keeps only bits 1+N to 0,
so the record shows the others as 0. A ``SIZE`` write whose W or H is outside 8
to 128 or not a multiple of 8 is rejected: the previous size is kept and the
next CTU's record is flagged. A ``CANDIDATE`` write is rejected in the same
way when NY·NC·NE exceeds 64, where NE is 9 with the edge comparison on and
1 with it off.

Every register has a pending copy, written by configuration beats, and an
active copy, which the CTU uses. The pending copies are copied to the active
ones when a CTU's first sample beat is accepted, so configuration beats may
arrive at any time outside a CTU's sample beats and take effect from the next
CTU. A full change takes 3 + N beats.

Flow control
~~~~~~~~~~~~

``s_axis_tready`` is a register. It is high while the block is idle,
receiving a CTU or dropping beats after a missing TLAST, with two exceptions
that keep the next CTU's beats out of the current one:

* In the cycle after any cycle in which ``s_axis_tready`` was high and the
  next sample beat would be the CTU's last expected one (beat W·H/2-1), it is
  low. If that beat was not accepted, it rises again in the following cycle,
  so while the source waits it is high in every other cycle.
* From the acceptance of the CTU's last sample beat (the expected last one,
  or an earlier beat with TLAST) it stays low up to and including the cycle
  in which the CTU's decision ends, apart from the cycle described below.

Because ``s_axis_tready`` is registered, it is still high in the cycle right
after an early TLAST is accepted, so one more beat can be accepted then. That
beat is held in the input register and is processed only after the decision
ends: a configuration beat then updates the pending registers, and a sample
beat starts the next CTU with the active settings copied at that time.

The decision ends in the cycle in which beat 0 of the CTU's record is first
presented on ``m_axis``. From the last sample beat of a CTU until then, no
beat is accepted apart from the one held beat above. The decision waits, and
the input stays stalled, while the previous record has not yet left the
block's record buffer (see Shared resources).

As AXI4-Stream allows, ``s_axis_tdata``, ``s_axis_tuser`` and
``s_axis_tlast`` are free while ``s_axis_tvalid`` is low, and the block
ignores them then. The power figures are given for the testbench's default,
which drives these lines to zero between beats (the judged figures), and for
held lines (the last beat kept between beats), which only the figures given
with that condition assume.

Statistics
----------

Error is the original sample minus the reconstructed one (-1023 to 1023).
Every statistic is a signed sum of errors and a count of samples.

Band statistics
~~~~~~~~~~~~~~~

Every accepted sample of the CTU counts in its band, the reconstructed value
shifted right by 5 (bands 0 to 31). Luma ``y0`` samples go to lane 0 and
``y1`` samples to lane 1. Chroma bands are kept per component.

Edge statistics
~~~~~~~~~~~~~~~

The edge category of a sample c with neighbours a and b in direction d is
taken from s = sign(c - a) + sign(c - b) on reconstructed values: s = -2 is
category 1, -1 category 2, +1 category 3, +2 category 4, and s = 0 gives no
edge class. The neighbours of (x, y) are:

===  ==========  ===================  ===================
d    Direction   a                    b
===  ==========  ===================  ===================
0    horizontal  (x-1, y)             (x+1, y)
1    vertical    (x, y-1)             (x, y+1)
2    135°        (x-1, y-1)           (x+1, y+1)
3    45°         (x+1, y-1)           (x-1, y+1)
===  ==========  ===================  ===================

A CTU may end early, so the rules below are stated with k, the beat index of
the CTU's last accepted sample beat (W·H/2-1 in a complete CTU).

A luma sample (x, y) is classified in pass p(y) = floor((y+1)/2), with
y < H-1. It is an edge centre when p(y)·W + x <= k. It counts in direction d
when both neighbours (x', y') have 0 <= x' < W, 0 <= y' < H and
p(y)·W + x' <= k. Lane 0 holds the odd rows and lane 1 the even rows, and the
decision sums the lanes.

A chroma sample (x, y) of component c (0 for Cb, 1 for Cr) is classified in
pass y+1, with y < H/2-1. It is an edge centre when (y+1)·W + 2x + c <= k.
It counts in direction d when both neighbours (x', y') have 0 <= x' < W/2,
0 <= y' < H/2 and (y+1)·W + 2x' + c <= k.

So the last luma row and the last chroma row are never centres, samples in
the first row or column count only in the directions that stay inside the
CTU, and a line-buffer word or window register left from an earlier CTU or
from reset is never used.

CCSAO classes
~~~~~~~~~~~~~

Every accepted chroma sample (x, y) gets a class from each enabled candidate.
Let C be its reconstructed value and Yc the reconstructed luma Y(2x, 2y). With
the candidate's NY, NC, d and T:

* bandY = (Yc·NY) >> 10 and bandC = (C·NC) >> 10.
* With the edge comparison on, take the neighbours a and b of Yc in direction
  d from the table above. A neighbour (x', y') is used when 0 <= x' < W,
  0 <= y' < H and y·W + x' <= k, and Yc takes its place otherwise. For each
  neighbour n, e(n) is 0 when n - Yc < -T, 2 when n - Yc > T, and 1 otherwise.
  Then edge = 3·e(a) + e(b) and the class is (bandY·NC + bandC)·9 + edge.
* With it off, the class is bandY·NC + bandC.

The statistics are kept per component and class. Candidates that are disabled
for the CTU collect nothing.

Widths
~~~~~~

=======================  =======================  =====================
Statistic                Sum                      Count
=======================  =======================  =====================
luma band, per lane      signed 24 bits           unsigned 14 bits
luma edge, per lane      signed 24 bits           unsigned 14 bits
chroma band and edge     signed 23 bits           unsigned 13 bits
CCSAO                    signed 23 bits           unsigned 13 bits
=======================  =======================  =====================

These cover a full CTU (8192 samples a lane, 4096 a chroma component), so no
statistic can wrap.

Decision
--------

Offsets and cost
~~~~~~~~~~~~~~~~

For a class with count n and sum s (lanes summed for luma), the mean offset
is m = sign(s)·floor((2|s| + n) / (2n)), which rounds half away from zero,
and m = 0 when n = 0. It is clipped to [-31, 31] for SAO band classes,
[0, 31] for edge categories 1 and 2, [-31, 0] for edge categories 3 and 4,
and [-15, 15] for CCSAO. With the clipped value o, the class tests 0,
o - sign(o) and o, and the cost of an offset v is

  cost(v) = 64·(n·v² - 2·v·s) + lambda·bits(v)

kept as a signed 48-bit value. A class with no samples still costs
lambda·bits(0), so an empty band or CCSAO class is not free. The class takes the candidate of lowest cost,
testing them in the order above with a strict comparison, so ties go to the
smaller magnitude. The bits of an offset are:

=================  ===================================================
Offset             bits(v)
=================  ===================================================
SAO edge           min(\|v\| + 1, 31)
SAO band           min(\|v\| + 1, 31), plus 1 when v is not 0
CCSAO              min(\|v\| + 1, 15), plus 1 when v is not 0
=================  ===================================================

The cost of a choice is the sum of its classes' costs plus lambda times its
own bits:

=========================================================  ========
Choice                                                     Own bits
=========================================================  ========
luma SAO off                                               1
luma band offset, position p                               7
luma edge offset, direction d                              4
chroma SAO off                                             1
chroma band offset, positions p and q                      12
chroma edge offset, direction d                            4
CCSAO none (per chroma component)                          1
CCSAO candidate k (per chroma component) 1 + ceil(log2 N)
=========================================================  ========

A band offset at position p takes bands p, p+1, p+2 and p+3, each modulo 32.
An edge offset in direction d takes categories 1 to 4 of that direction.

Selection
~~~~~~~~~

Choices are compared in the order given here, and a later one wins only with
a strictly lower cost, so ties go to the earlier one.

* Luma, when luma SAO is enabled: off, band positions 0 to 31, edge
  directions 0 to 3. When it is disabled, the luma type is off and its cost 0.
* Chroma, when chroma SAO is enabled: Cb and Cr share the SAO type and the
  edge direction, as VVC codes them once. Each component first takes its own
  best band position (lowest position on a tie). The choices are then off,
  band (Cb and Cr each at their own position), and edge directions 0 to 3,
  each costed on the sum of both components with the shared bits counted
  once. When chroma SAO is disabled, the type is off and the cost 0.
* CCSAO, for Cb and for Cr separately, when at least one candidate is
  enabled: none, then each enabled candidate k in increasing k. A
  candidate's cost sums its classes 0 to NY·NC·NE-1 of that component. When
  no candidate is enabled, CCSAO is off with cost 0.

Record
------

Each CTU yields one record of 20 beats on ``m_axis``, with ``m_axis_tlast``
on beat 19. Bits not listed are 0. Offsets are two's complement.

=====  ======  =============================================================
Beat   Bits    Field
=====  ======  =============================================================
0      15:0    CTU sequence number, 0 for the first CTU after reset, counting
               every decided CTU (malformed ones too) and wrapping at 16 bits
0      23:16   width W used for the CTU
0      31:24   height H used for the CTU
0      32      unconfigured (see Reset), as it stood at the CTU's first beat
0      33      TLAST came before beat W·H/2-1
0      34      beat W·H/2-1 came without TLAST
0      35      a configuration beat arrived inside the CTU and was ignored
0      36      a ``SIZE`` write was rejected since the previous CTU started
0      37      a ``CANDIDATE`` write was rejected since the previous CTU
               started
0      47:40   active ``ENABLE`` bits 7:0
0      63:48   active ``LAMBDA``
1      1:0     luma type: 0 off, 1 band, 2 edge
1      3:2     luma edge direction (0 unless edge)
1      8:4     luma band position (0 unless band)
1      39:16   four 6-bit offsets at 21:16, 27:22, 33:28 and 39:34, for
               categories 1 to 4 or bands p to p+3 (0 when off)
2      39:0    Cb, laid out as beat 1 (type and direction shared with Cr)
3      39:0    Cr, laid out as beat 1
4      47:0    luma cost, sign-extended to bit 63
5      47:0    chroma SAO cost, sign-extended to bit 63
6      0       Cb CCSAO on
6      3:1     Cb CCSAO candidate (0 when none)
6      63:16   Cb CCSAO cost
7      63:0    Cr CCSAO, laid out as beat 6
8-13   59:0    Cb CCSAO offsets, 5 bits each: beat 8+i bits 5m+4:5m hold
               class 12i+m (0 for classes the candidate lacks, or when none)
14-19  59:0    Cr CCSAO offsets, laid out as beats 8 to 13
=====  ======  =============================================================

Malformed streams
-----------------

In every case the block recovers by the next TLAST and flags the record.

=====================================  ==================================================
Case                                   Outcome
=====================================  ==================================================
TLAST on a beat before W·H/2-1         the CTU ends at that beat (k is its index), bit 33
No TLAST on beat W·H/2-1               the CTU ends at that beat and is decided, bit 34.
                                       After the decision every beat, sample or
                                       configuration, is dropped up to and including the
                                       next beat with TLAST = 1
Configuration beat inside a CTU        ignored, bit 35 in that CTU's record
Illegal width or height                write rejected, previous size kept, bit 36 in
                                       the next CTU's record
Candidate with more than 64 classes    write rejected, previous setting kept, bit 37 in
                                       the next CTU's record
Unknown register index                 ignored, no flag (inside a CTU it sets bit 35
                                       like any configuration beat)
=====================================  ==================================================

Shared resources
----------------

The cases below are where two requests can meet on one address or resource.

=========================================  ===============================================
Requests                                   Outcome
=========================================  ===============================================
Two updates of one statistics bin at       both count: each update sees the sum of all
distance 1, 2 or 3 cycles                  earlier ones (forwarded from the write-back
                                           stages), so the order is free
Line-buffer read and rewrite of one word   never in the same cycle: a word is read one
                                           cycle before it is rewritten, once per pass,
                                           and read again a pass later (at least 8 beats)
Decision read and clear of one bank entry  the clear lands two cycles after the read of the
                                           same entry, so the read sees the CTU's value
Configuration beat and a CTU's first       a beat accepted before the first sample beat
sample beat                                takes effect for that CTU. One accepted inside
                                           the CTU is ignored (bit 35), and one accepted
                                           after its last sample beat takes effect from
                                           the next CTU
Reset and a transfer on either stream      reset wins: the beat is neither accepted nor
                                           delivered (see Reset)
Back-pressure on ``m_axis`` during a       the record is held in the record buffer; the
record                                     next CTU is received, but its decision waits
                                           until the previous record has left the record
                                           buffer, and the input stays stalled meanwhile
``m_axis_tready`` low after the last beat  the two-entry output buffer keeps its clock, so
of the last record                         each beat is delivered exactly once when
                                           ``m_axis_tready`` rises, however long the block
                                           has been idle
=========================================  ===============================================

Throughput
----------

With the input always valid and ``m_axis_tready`` high, a full CTU takes at
most 9,000 cycles from its first sample beat to the next CTU's first sample
beat, including a full reconfiguration of 3 + N beats in between. The
workload run of the testbench prints the longest such interval as
``FIGURE ctu_cycles N``.
