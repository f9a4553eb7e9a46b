run16: release 1.2 from an empty build folder
=============================================

run15 missed sign-off on one register clock pin (68.6 ps at TT against 60)
and ``make power`` on the partial-load share (45.3% against 45%), and its
full load (13.046 mW) was over 1.1's 12.938 mW. This record finds the cause
of the slow pin, tries changes to the tree stage on run14's placement
(gt10a to gt10h), and takes the chosen one to sign-off as run16, from a
fresh clone with an empty build folder.

The slow clock pin
------------------

On run15's routed database and its TT extraction, the six slowest register
clock pins (49.9 to 68.6 ps) hang on four leaves that the leaf split had
made under the fine gates ``u_ingest._1444_`` (127 registers) and
``u_ingest._1445_`` (156), which went to the tree builder and whose
registers spread over up to 141 µm. In ``clknet_split_24`` one register sat
at (64.3, 46.7) µm, and its fourteen other registers and a dummy load of the
tree builder within 13 to 24 µm in x and 3 to 24 µm in y. Reach is the
largest distance from a leaf's buffer to one of its registers (Manhattan, placed pins). By leaf, with its slowest pin::

   TT slew  reach    loads  leaf
   68.6 ps  76.6 um  16     clknet_split_24   u_ingest.chroma_odd[0]
   55.1 ps  68.8 um  16     clknet_split_20   u_ingest.chroma_first[0]
   54.1 ps  75.2 um  19     clknet_split_23   u_ingest.chroma_last[1]
   49.9 ps  79.0 um  14     clknet_split_21   u_ingest.chroma_first[1]
   42.8 ps  18.3 um  30     clknet_3_7_0_g_lane[1].u_lane.lane_clk_regs

The next slowest leaves are slow from their load, not their reach. Leaves
that reached 38 to 43 µm routed at 30.5 to 37.0 ps, and one at 59.7 µm at
32.1 ps. The wire of ``clknet_split_24`` ran 47 µm on M3 and 48 µm on M4,
and the placement estimate had read the leaf within 38 ps at SS. The split
cut each leaf at the middle of its loads, so the far registers stayed on a
buffer that stood at the middle of the far half, far from them. The leaf
split now also splits a leaf that reaches a register beyond 40 µm, and cuts
such a leaf at the widest gap between neighbouring loads along its longer
side when that gap is 10 µm or more (``flow/leaf_split.tcl``).

Attempts
--------

Each trial ran the tree stage on run14's placement with four threads and
went on through global route and ``make tree-estimate`` on the global-route
wires. The placement that ``make place NUM_CORES=8`` gave from an empty build
folder was identical to it (same DEF, same stage stamps), so these trials
start from run16's own placement. On the same wires gt8b, which became
run15, read 13.326 mW and 45.3%, and run15 then measured 13.046 mW and 45.3%
on its routed extraction.

=======  ==============================================  =====  ======  ======  ======  ======  =======
Trial    Change against the row above                    Pads   Hold    WNS ps  Full    Idle    Partial
                                                                cells           mW
=======  ==============================================  =====  ======  ======  ======  ======  =======
gt10a    reach split, no dummy loads in the tree         346    1,413   -7.99   13.020  7.3%    45.2%
         builder
gt10b    as gt10a, pads aimed 10 ps (SS) and 5 ps (FF)   440    1,355   -4.73   13.092  7.1%    45.5%
         short of the latest register
gt10c    as gt10a, 55 gates leave their pad to the       422    1,329   -8.45   12.975  7.0%    45.2%
         cells below
gt10d    as gt10c, one tree level padded a round         336    1,374   -5.24   12.965  7.0%    45.2%
gt10e    as gt10d, every early tree buffer sized down    311    1,461   -8.54   12.077  6.8%    45.2%
gt10f    as gt10e, only buffers above the fine gates     310    1,391   -4.34   12.564  6.5%    44.7%
gt10g    as gt10f, only buffers above every gate         197    1,265   -4.26   12.818  6.5%    44.9%
gt10h    as gt10f, the delay read one stage down, 24     -      -       -       -       -       stopped
         rounds
gt10i    as gt10f, each size step judged on a fresh      291    1,614   -5.60   12.584  6.6%    44.7%
         estimate, one level at a time
=======  ==============================================  =====  ======  ======  ======  ======  =======

Every trial that reached global route had no overflow and worst hold +8.6
to +10.0 ps there. The leaf split made 29 or 30 buffers in each, and no original leaf
ended as more than three buffers (review case E3). It cut 11 leaves at a
gap, five of them around a single register, which each took a BUFx12f
(review case G7).

The dummy loads (gt10a)
  The tree builder hung 159 cells on its leaves to even their load, which
  the balance at the gates does not need. They drew 0.100 mW at full load
  in run15. ``-dont_use_dummy_load`` leaves them out.

Aiming short (gt10b)
  Most pads are a lone BUFx2 for 25 to 45 ps. Aiming 10 ps short took more
  pads, not fewer, since the old balance then topped up more branches in
  its later rounds. Dropped.

Pads below gates (gt10c)
  A pad in front of a gate switches with the gate's input. A gate whose net
  drives at most two tree cells and no register, with 200 ps of setup slack
  on its enable at SS, leaves its pad to those cells. Pad power fell from
  0.500 to 0.442 mW at full load and 0.300 to 0.255 mW at partial load.

One level a round (gt10d)
  In gt10a the second and third rounds put a BUFx2 at 102 and 43 cells. A
  pad's delay depends on the cell that it drives: on gt10a's tree an HB4 and
  BUFx2 pad gave 89.7 to 93.2 ps at SS for 100, and a lone BUFx2 21.4 to
  37.7 ps for 25, and the cells below had counted the table delays. Each
  round now pads the first level at which it adds a pad and times the tree
  again before it goes deeper. Pad power fell to 0.369 mW, but the partial
  share stayed at 45.2%, and the sixteenth round still padded 15 cells.

Smaller buffers on early branches (gt10e to gt10g)
  The share did not move with the pads because they are a small part of
  what switches in both loads. Where a branch is early anyway, a smaller
  buffer gives delay that a pad would otherwise add. Sized down everywhere
  (gt10e), the full load fell by 0.89 mW, most of it off buffers below fine
  gates, which switch with their registers, so the share stayed at 45.2%.
  Sized down only above the fine gates (gt10f), the full load fell by
  0.40 mW and the partial share to 44.7%. Above every gate only (gt10g), it
  fell less. gt10f became the release.

In gt10f the latest register moved from 411.9 to 433.7 ps at SS on the
estimate once the buffers were sized down, and the pads aim at the latest
register from before. The root buffer ``clkbuf_0_clk`` went from BUFx12f to
BUFx4f. A probe on gt10f's tree found the cause: after ``swapMaster`` the
timer reads the buffer's output net without its estimated parasitics until
the next ``estimate_parasitics``, so the root's arrival read 36.5 ps at SS
after the swap against 81.6 ps before, and 86.7 ps once estimated again.
The size steps were judged on those readings, and the delay and slew checks
passed steps that they would have refused on estimated wires. The balance
after it reads the tree afresh, so the pads and the leaf check are right,
but the registers behind the slowed root and trunk stand up to 22 ps past
the pads' target. gt10h read the delay one stage further down and still
moved the latest register to 428.6 ps, since the parasitics were missing
there too, and it was stopped at the balance. gt10i takes every step of a
tree level together, estimates the wires again, reads each buffer's delay
at the cells and registers that it drives, and takes back the steps that do
not fit. It sized 62 buffers down by 387 steps and left the latest register
at 409.6 ps, with the same power and share as gt10f at global route but 223
more hold cells. It came after run16 had started and is not in release 1.2
(commit 1c15d2c on the branch ``gt10i``).

run16 to sign-off
-----------------

gt10f's flow is commit 903ceee. run16 is a fresh clone of it with an empty
build folder, run as one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release``. Its stages up to global route gave exactly
gt10f's figures. CI (``.ci/run`` from a fresh clone of 903ceee with an
empty HOME) passed in 891 s beside it.

==================  ==========  =============================================
Stage               Wall time   Result
==================  ==========  =============================================
synthesis to        about 20    the same placement as run14 (same DEF)
placement           minutes
clock tree          603 s       29 leaf-split buffers, 97 buffers sized down
                                by 399 steps, 310 pad cells in 16 rounds
tree repair         85 s        1,336 hold cells, setup +0.33 ps, hold
                                +8.58 ps
global route        419 s       WNS -4.34 ps, hold +8.55 ps, no overflow
detailed route      2,583 s     14,508 markers after the first pass, then 0;
                                20.0 GB
ECO                 3,201 s     23 setup and 75 hold swaps; hold read
                                +5.73 ps with ``scan_en`` held, so 2 hold
                                cells; the router stopped once on DRT-1231
                                and the second try routed clean; setup
                                +17.06 ps, hold +7.86 ps; 23.5 GB
==================  ==========  =============================================

The command ended ``SIGNOFF FAIL sao (not signed off): 28 passed; failed:
clocks``, and the clocks group failed only on the pending rows::

  fail pending/slew/func/TT: nothing fails under the pending row sao:clocks:slew/func/TT: remove the row
  fail pending/slew/shift/TT: nothing fails under the pending row sao:clocks:slew/shift/TT: remove the row

The slowest register clock pin reads 44.3 ps at TT. Every own script
passed: scan shift (8 of 8 chains), reset four-state, ``make metrics``,
``make views-check`` and every self-test, and ``make power``::

  PASS idle share: 6.4% of full load, within the 15% limit
  PASS partial share: 44.7% of full load, within the 45% limit

Commit 6d23922 then emptied ``signoff/pending``, which no flow stage
reads. ``signoff run signoff/sao.toml --release`` of that commit on run16's
build folder ended ``SIGNOFF PASS sao: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. The whole ``make signoff`` took 178
minutes. ``runs/signoff.csv`` was not written
again, since ``--record`` cannot be given with ``--release``.

Against run14 and run12
-----------------------

=============================  ==============  =================  =================
Figure                         run12 (1.0)     run14 (1.1)        run16 (1.2)
=============================  ==============  =================  =================
Full-load power, TT            14.707 mW       12.938 mW          12.283 mW
Idle, partial share            5.9%, 43.7%     6.5%, 44.7%        6.4%, 44.7%
Setup at SS                    +12.3 ps        +18.1 ps           +17.1 ps
Hold at FF, at SS              +4.3 ps         +1.1, +3.1 ps      +7.9, +8.8 ps
Clock-pin slew at TT           45.1 ps         43.7 ps            44.3 ps
Port skew at SS                35.5 ps         31.6 ps            27.7 ps
Insertion at the flops, SS     374 to 512 ps   385 to 541 ps      323 to 392 ps
Insertion at the flops, FF                     209 to 287 ps      174 to 218 ps
Register files, SS                             374 to 429 ps      322 to 362 ps
Hold cells                                     1,692              1,393
SLVT share                     13.4%           13.4%              13.3%
Static IR drop, worst rail     1.49%           1.41%              1.60%
Cell area                      8,323 µm²       8,077 µm²          8,006 µm²
Wire length                    254,863 µm      249,469 µm         248,210 µm
Detailed route                                 5,078 s            2,583 s
=============================  ==============  =================  =================

The routed clock tables (``make clock-tables`` on the final database and
its extraction) are in ``run16_clock_tables.rst``. The latest flop is
``u_record.ccsao_slot[66][1]`` (391.9 ps at SS), behind a fine gate on
``clk``. The register
files' earliest pin is 0.3 ps ahead of the earliest flop at SS. The worst
setup path at SS is the lane 2 register file's read into
``u_bank.u2_sum[22]`` (``run16_setup_path.txt``), and the worst hold path at
FF runs from ``u_decision.u_ccsao_select.cb_cost[27]`` to the record buffer
(``run16_hold_path.txt``).

The hold repair that stopped at -34.5 ps (RSZ-0064) on a scan hop in
split-38h did not recur: no stage's log of run16 has that message, so its
cause was not looked into again.

Not done
--------

- The size steps are judged on wires that the timer has dropped (above).
  gt10i's fix is on its branch and not in 1.2.
- The balance's sixteenth round still added pads at 2 cells (G1).
- Review cases F1, G3, G4, G5, G8 and G11 have no change
  (``doc/design_review.rst``).
- The partial share meets its limit, not the 43% aim.
