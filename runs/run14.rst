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
