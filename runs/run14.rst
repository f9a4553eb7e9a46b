run14: split slow clock leaves
==============================

run13 failed sign-off on clock-pin slew at TT: 362 register clock pins
over 60 ps, 116.4 ps at worst, behind 14 leaves of 17 to 56 registers.
The placement estimate of run13's own tree stage already showed it
(114.7 ps at TT on the worst leaf), but the tree stage loads only the slow
and fast corners and nothing looked at the leaves' edges. On that leaf the
extraction reads 1.74 kΩ from the buffer to the farthest register and
48 fF, so the wire sets the edge, and a larger buffer makes it worse
(run13b).

Leaf split
----------

After the tree, every clock net driven by a buffer whose slowest register
clock pin is over 38 ps at SS on the placement estimate is split in two:
the loads are sorted along the longer side of their box, the far half
moves to a new buffer of the same size on the same input net, and each
buffer stands at the middle of its half. Up to three rounds are made
(``flow/cts.tcl``). The limit comes from run13, comparing its tree stage's
estimate with the sign-off extraction for all 683 clock nets with register
loads:

=====================  ==============  ================================
Limit at SS, estimate  Nets over it    Worst routed TT slew of the rest
=====================  ==============  ================================
36 ps                  150             37.2 ps
38 ps                  123             37.2 ps
40 ps                  104             52.5 ps
45 ps                  63              59.3 ps
=====================  ==============  ================================

The ratio of routed TT slew to the SS estimate had a median of 0.74 and a
worst of 1.38 on run13.

Two faults showed on the way. With the database edits made in the tree
builder's session, the timer went on giving each split net its old slew:
round two found 188 nets over, round three 355, and the stage added 665
buffers. Reading the halves' slews right after each split brings the timer
up to date (122, 11 and 5 nets split, 138 buffers). The same session's hold
repair then stopped at −34.5 ps (RSZ-0064) on a scan hop that a fresh
session mended with four buffers, so setup and hold repair now read the
saved tree in a session of their own (``flow/cts_repair.tcl``).

Trials
------

Both ran the tree stage on run13's placement with eight threads.

=========  =============================================  ========  ========  ==============================
Trial      Change                                         Setup ps  Hold ps   Estimate at TT, slowest clock
                                                                              pin
=========  =============================================  ========  ========  ==============================
run13      none (tree stage of run13)                     −0.78     +8.16     114.7 ps
split-38   halves keep the leaf's size (commit 3a6b689)   +1.37     +0.45     43.4 ps
split-38h  halves take the next smaller size, and a half  +1.67     −34.52    107.7 ps left after round 3
           over the limit gets the size back (not kept)
=========  =============================================  ========  ========  ==============================

split-38 went on through global route: WNS −1.26 ps, hold +9.89 ps, no
overflow, area 10,001 µm² (run13 −0.14 ps, +9.89 ps, 9,977 µm²). Its power
estimate read 13.444 mW, 8.7% idle and 46.2% partial at the tree stage
(13.20 mW, 8.5% and 46.0% without the split) and 13.038 mW, 6.6% and
44.7% after the chains stage (run13 12.816 mW, 6.4% and 44.6%), with 1,499
hold cells against 1,462. On its global-route database the placement
estimate at TT gave 43.4 ps at the slowest register clock pin.
split-38h saved buffers' power in principle, but its halves came back over
the limit, the rounds ran out with 13 nets over (up to 107.7 ps) and hold
repair stopped at −34.5 ps again, so it was dropped.

run14 to sign-off
-----------------

run14 is a fresh clone of commit 3a6b689 with ``build/`` linked to an
empty folder, run as one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release``. Its tree stage repeated split-38 exactly.

==================  ==========  =============================================
Stage               Wall time   Result
==================  ==========  =============================================
synthesis           186 s
floorplan, grid     43 s
global placement    428 s
scan stitch         9 s
place               139 s
clock tree          103 s       122, 11 and 5 leaves split, 138 buffers
tree repair         98 s        setup +1.37 ps, hold +0.45 ps
chains              646 s
global route        364 s       WNS −1.26 ps, hold +9.89 ps, no overflow,
                                area 10,001 µm²
detailed route      5,078 s     15,718 markers after the first pass, then
                                1,903, 1,308, 49, 8, 8, 2 and 0; 20.0 GB
ECO                 301 s       53 setup and 25 hold swaps, no new cells,
                                no DRT-1231; setup +18.13 ps, hold +1.36 ps
port-skew stage     112 s       no swap, farthest port register +31.6 ps
==================  ==========  =============================================

The command ended ``SIGNOFF FAIL sao (not signed off): 27 passed; failed:
slack, clocks``, on the six rows of ``signoff/pending`` alone::

  fail pending/slew/func/TT: nothing fails under the pending row sao:clocks:slew/func/TT: remove the row
  fail pending/hold/func/FF: nothing fails under the pending row sao:slack:hold/func/FF: remove the row

and the same for the shift mode and for hold at SS. Every other item
passed, and so did every own script and self-test. Commit 36038ba empties
the pending list. ``signoff run --record`` on run14's build folder at that
commit ended ``SIGNOFF PASS sao: 28 passed`` and wrote its figures to
``runs/signoff.csv`` (commit 4569aa6). ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` of a fresh clone of 4569aa6, with ``build/``
linked to run14's folder, found every stage's inputs unchanged by content,
so it ran the command and the own scripts again on the same database. It
ended ``SIGNOFF PASS sao: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` under the release bars, and every own script and
self-test passed.

Against run12
-------------

=============================  ==============  ==============  =================
Figure                         run12 (1.0)     run13           run14 (1.1)
=============================  ==============  ==============  =================
Full-load power, TT            14.707 mW       12.753 mW       12.938 mW
Idle, partial share            5.9%, 43.7%     6.4%, 44.7%     6.5%, 44.7%
Setup at SS                    +12.3 ps        +20.3 ps        +18.1 ps
Hold, worst corner             +4.3 ps (FF)    −1.8 ps (SS)    +1.1 ps (FF)
Clock-pin slew at TT           45.1 ps         116.4 ps        43.7 ps
Port skew at SS                35.5 ps         38.2 ps         31.6 ps
Insertion at the flops, SS     374 to 512 ps   389 to 514 ps   385 to 541 ps
SLVT share                     13.4%           13.5%           13.4%
Static IR drop, worst rail     1.49%           1.41%           1.41%
Cell area                      8,323 µm²       8,053 µm²       8,077 µm²
Wire length                    254,863 µm      248,010 µm      249,469 µm
=============================  ==============  ==============  =================

split-38's chains-stage estimate (13.038 mW) came within 0.8% of the routed
figure. The split cost about 0.19 mW against run13, and the full load is
12.0% below release 1.0's, under the 13.2 mW goal.

The slowest register clock pin at TT is 43.7 ps
(``u_ingest.edge_chroma_component``), against 43.4 ps in split-38's
placement estimate of its global-route database, so on this tree the
estimate and the extraction agree.

Hold is the thin figure. The worst path runs from ``scan_in[3]`` to
``u_edge_stats.luma_count[26][4]`` SI at FF (+1.1 ps, in both modes), the
same path that missed by 1.8 ps at SS in run13, and hold at SS is +3.1 ps
on ``scan_in[7]``. The ECO judged hold on the port budgets read again after
its swaps, found +1.36 ps and, since nothing missed, added no cells. The
excerpts are in ``run14_setup_path.txt`` and ``run14_hold_path.txt``.

What was not done
-----------------

- Hold at FF is +1.1 ps, thinner than release 1.0's +4.3 ps and short of
  the +5 ps aim. An ECO that adds hold cells up to a margin, not only on a
  miss, was not tried: each added cell costs an incremental route and a
  new extraction, and no second run fitted in this session.
- The partial-load share (44.7%) is above the 43% aim, as in run13.
- Why the tree stage's hold repair stopped at −34.5 ps in split-38h, in a
  session of its own, is not known.
- The estimate-to-extraction ratio behind the 38 ps limit rests on run13
  and run14 only.
- The reviewer's tests E3 (buffers for each original leaf and the input
  nets' slew) and E10 (a planted single-load leaf) were not made.
