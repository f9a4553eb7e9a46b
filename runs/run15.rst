run15: a clock tree that follows the gating
==========================================

Release 1.1 (run14) clocked its registers 385 to 541 ps after the ``clk``
pin at SS, with 155 ps of skew, and hold at FF ended at +1.1 ps. This record
reads where that insertion delay went, tries trees of two kinds on run14's
placement, and takes the chosen one to sign-off as run15.

Where the insertion delay goes
------------------------------

``make clock-tables`` (``scripts/clock_tables.tcl``) walks the tree from
``clk`` and times every clock pin on a database. On run14's routed layout and
its extraction, rebuilt from commit 5103a9c with eight threads (the rebuild
gave the same sign-off figures as run14), it reads, in ps:

==================  =====  ======  ======  =====  ======  ======  =====
Branch              Sinks  SS min  SS max  Skew   FF min  FF max  Skew
==================  =====  ======  ======  =====  ======  ======  =====
ungated             112    453.4   481.0   27.5   235.6   257.7   22.1
coarse gate only    690    408.2   484.3   76.1   221.9   259.1   37.1
coarse + fine gate  7136   385.1   489.4   104.4  209.3   263.3   54.0
fine gate only      2142   432.1   540.5   108.3  230.2   286.9   56.7
register files      16     373.9   429.0   55.1   201.9   239.3   37.4
all flops           10080  385.1   540.5   155.4  209.3   286.9   77.7
port registers      153    420.4   478.1   57.6   228.0   255.3   27.3
==================  =====  ======  ======  =====  ======  ======  =====

The deepest branch carries no chain at all. Its earliest register
(``g_lane[1].u_lane.u_eval.sum[2][1]``, 385.1 ps) sits behind ten stages:
the trunk's three BUFx8 (40, 33 and 31 ps at SS), the lane's coarse ICGx1
(48.5 ps into a 25 µm net), the tree builder's three-level H-tree under it
(42, 28 and 33 ps), the fine gate (27 ps) and two levels of H-tree under the
fine gate (31 and 34 ps, the second a leaf-split buffer). The latest
registers are the shallow ones, padded. ``u_decision.luma_access_address[1]``
(540.5 ps, behind a fine gate on ``clk``) passes 16 stages, of which chain
cells make 307 ps at SS, and the ungated registers pass a chain of three HB4
cells and a BUFx2 worth 302 ps. The tree builder matches each branch to the
mean arrival of its deepest net and rounds up by up to a buffer, so the
shallow branches came out 50 to 150 ps later than the deepest one needs.
The chains ahead of each coarse gate read 108 to 307 ps at SS.

Run14 carries 1,692 hold cells. Counted by the launch and capture branch of
the worst FF hold path through each:

==================  ==================  =====  =====
Launch              Capture             Mode   Cells
==================  ==================  =====  =====
fine gate only      fine gate only      func   269
register files      fine gate only      func   266
coarse + fine gate  coarse + fine gate  func   152
coarse gate only    fine gate only      func   134
fine gate only      fine gate only      shift  127
coarse + fine gate  coarse + fine gate  shift  84
coarse + fine gate  fine gate only      shift  71
all others                                     589
==================  ==================  =====  =====

About half of them lie inside one branch class, and another 266 on the
register files' read data. The skew between classes accounts for fewer
cells than the 155 ps suggested, which the attempts below bear out: with
20 to 30 ps of skew, hold repair still placed 1,361 to 1,703 cells. The full
tables, with the stages of the earliest and latest register of each branch,
are in ``run14_clock_tables.rst``.

The clock wire setting
----------------------

``set_wire_rc -clock -layer M5`` does reach the estimate and the tree
builder. On run14's tree stage, the estimate applies the clock values only
to clock nets that drive no register clock pin (the trunk): the trunk net
``clknet_0_clk_regs`` read 23.9 fF of wire with the platform's clock values,
28.4 fF with M5 and 30.5 fF with M2, and its loads' slew 207.7, 128.7 and
217.0 ps. Every net that drives register clock pins takes the signal values
(32.3 Ω/µm, 0.173 fF/µm) whatever the clock setting says, so the slowest
register clock pin moved by under 0.3 ps between M2 and M5, which is what
run14's session saw. The tree builder reads the clock values for the slow
corner when it starts. Ten times M5's resistance gave it 1,117 clock
buffers and 716 delay buffers against 943 and 125, so the setting is used.
The order in the flow (``rc.tcl``, then the clock setting, then the tree)
is right and was not changed. The leaves' estimate errs on the slow side,
which the leaf split's 38 ps limit was calibrated against.

Attempts
--------

Each ran the tree stage on run14's placement with four threads, judged on
the placement estimate after the tree stage's repair (arrival window, hold
cells, setup), and the promising ones went on through global route and
``make tree-estimate`` on the global-route wires. On those wires run14
reads 13.228 mW, 6.6% idle and 44.7% partial (routed: 12.938 mW, 6.5% and
44.7%).

The tree builder's own balance
  ``-balance_levels`` (gt-bl) is obsolete in this OpenROAD and does nothing
  (CTS-0132); the tree came out identical to run14's. The tree builder has
  no other balancing setting.

Balance at the gates (gt1)
  The tree builder's delay buffers taken out and BUFx8 pads put at the input
  of each tree cell for what its latest register lacks at SS, from the root
  down. Skew at SS fell to 37 ps, but the latest register moved to 564 ps,
  since some of the taken-out buffers also drove branches, and the register
  files, left out of the balance, sat 200 ps early and cost 1,868 hold
  cells.

The tree follows the gating (gt2a to gt8b)
  Fine gates with at most 120 registers within 50 µm stand at the middle of
  their registers and drive them directly or through one leaf level; the
  tree builder builds only the trunk, the coarse gates' nets and the larger
  fine nets; coarse gates take ICGx5 at the middle of their loads; then the
  balance at the gates. The steps:

========  ==============================================  ==========  =====  =====  ======  ======
Trial     Change against the row above                    SS window   SS     FF     Hold    Setup
                                                          ps          skew   skew   cells   ps
========  ==============================================  ==========  =====  =====  ======  ======
run14     tree stage of run14                             411 to 552  141    99     1,499   +1.37
gt2a      own fine gates, ICGx1 coarse gates, BUFx8       unbalanced: latest 553 (lane 1's coarse
          trunk                                           ICGx1, 42 µm to its tree's root, 81 ps)
gt2b      coarse ICGx5, span limit 50 µm, BUFx12f and     515 to 555  41     49     2,086   -
          BUFx16f trunk, balance at SS
gt2c      pads legalized each round, balance at FF,       408 to 460  53     25     1,094   +3.13
          register files 25 ps early
gt3       pad count the smaller of SS and FF, register    390 to 443  53     20     1,333   +3.15
          files 10 ps early
gt4       HB1 pads                                        overshot to 486 at SS; stopped
gt5       BUFx2 pads, register files 5 ps early           412 to 449  37     23     1,515   +0.75
gt6       HB pads ending in a BUFx2, BUFx8 trunk          474 to 508  35     19     1,703   -
gt7       BUFx12f root, BUFx8 and BUFx12f leaves          latest 464  -      -      1,519   -
gt8a      shallow sinks of ``clk`` behind one buffer,     latest 476  -      -      1,531   +2.20
          BUFx8 trunk
gt8b      as gt8a with a BUFx12f root                     392 to 422  30     28     1,361   +0.08
gt9       as gt8b, the shallow branch's tree built in a   stopped: the second call failed on its
          second call with BUFx4f and BUFx8               characterization (CTS-0065)
========  ==============================================  ==========  =====  =====  ======  ======

The hold cells of gt6, gt7 and gt8b are counted after global route (run14:
1,692 there). gt2b's pads stood at one site and spread on legalization,
which put 40 to 90 ps on each branch after the balance had read it; the
balance now legalizes before each reading. gt2c's register files, 25 ps
early at FF, needed only 37 hold cells on their inputs but sat outside the
flops' window (375 to 401 ps against 408); at 5 ps early (gt5) they sat
inside it and took 390. gt4's HB1 pads handed a slow edge to the cell after
them and overshot the target by 40 ps. On the ungated root each branch
took its own pad, 258 BUFx2 in gt5, so gt8a and gt8b put the 112 ungated
registers and the 45 fine gates on ``clk`` behind one buffer at the port,
whose branch then needs one pad.

At global route:

======  ======  =======  ========  ======  ========  =====  =======
Trial   WNS ps  Hold ps  Overflow  Area    Power mW  Idle   Partial
======  ======  =======  ========  ======  ========  =====  =======
run14   -1.26   +9.89    0         10,001  13.228    6.6%   44.7%
gt5     -1.89   +10.03   0         10,021  14.065    9.1%   46.7%
gt6     -1.96   +10.01   0         10,022  13.394    7.7%   45.4%
gt7     -2.28   +10.01   0         10,011  -         -      -
gt8a    -1.86   +10.01   0         9,992   -         -      -
gt8b    -7.90   +10.00   0         9,985   13.326    7.5%   45.3%
======  ======  =======  ========  ======  ========  =====  =======

gt5's tree builder in BUFx12f and BUFx16f and its 600 BUFx2 pads drew
0.8 mW more than run14's tree. gt8b's worst setup path at global route is
the lane 0 register file's read into ``u_bank.u2_sum[22]`` (240 ps of read
and 22 stages of adder, with 5 ps of skew after the common path), the SRAM
read loop of the plan's timing budgets.

The kind not tried
------------------

Merging the coarse and fine gates into one gate with the combined enable
(an RTL change) was weighed on the tables and not made. The fine gate
costs 25 to 35 ps of the deepest branch, less than the trunk's stages, and
a gate moved up the tree meets its enable earlier: the setup paths that
bound release 1.1 end on clock-gate enables (``run14_setup_path.txt``).

run15 to sign-off
-----------------

gt8b became commit 5a46ece. run15 is a fresh clone of it, run as one ``make
signoff NUM_CORES=7 SIGNOFF_FLAGS=--release``, with its stages up to
placement copied from the rebuild of run14 (same inputs by content). A
second clone of eb15268 (BUFx4f back in the tree builder's list) ran beside
it to global route, where it read the same 45.3% partial share, and was
stopped. run15's detailed route was stopped once by hand after 15 minutes and
started again from the saved global route.

==================  ==========  =============================================
Stage               Wall time   Result
==================  ==========  =============================================
clock tree          229 s       200 fine gates at their registers, 36 nets to
                                the tree builder, 31 leaf-split buffers
tree repair         80 s        setup +0.08 ps, hold +7.80 ps
global route        415 s       WNS -7.90 ps, hold +10.00 ps, no overflow,
                                1,435 hold cells
detailed route      2,621 s     14,606 markers after the first pass, then 0;
                                19.7 GB
ECO                 2,554 s     10 setup and 44 hold swaps; hold read +6.15 ps
                                with ``scan_en`` held, under the 8 ps margin,
                                so 2 hold cells; the router stopped once on
                                DRT-1231 and the second try routed clean;
                                setup +16.17 ps, hold +7.82 ps
==================  ==========  =============================================

The command ended ``SIGNOFF FAIL sao (not signed off): 28 passed; failed:
clocks``::

  fail slew/func/TT: 68.633 ps (at most 60), u_ingest.chroma_odd[0]$_DFF_P_/CLK; 1 of 10080 pins over

and the same in the shift mode. That register hangs at the far end of the
leaf ``clkbuf_split_24`` (BUFx12f, 16 registers, 32 fF) under the fine gate
``u_ingest._1444_``, whose 127 registers spread over 141 µm and went to the
tree builder. At TT the leaf's output edge is 26 ps and the far pin's 68.6 ps
after 22 ps of wire. The leaf split had read the leaf within 38 ps at SS on
the placement estimate, before the balance put a pad in front of it and
legalized the tree again. Both rows stand in ``signoff/pending``. Every other
item passed: setup +16.2 ps at SS, hold +7.8 ps at FF and +16.7 ps at SS in
both modes, port skew 19.1 ps, IR drop 1.48% (VSS) and 1.18% (VDD).
Of the own scripts, scan shift (8 of 8 chains), reset four-state,
``make metrics``, ``make views-check`` (22 of 22) and every self-test
passed, and ``make power`` failed on the partial-load share::

  PASS idle share: 7.4% of full load, within the 15% limit
  FAIL partial share: 45.3% of full load, over the 45% limit

It stands in ``signoff/pending`` too.

Against run14
-------------

=============================  ==============  =================  =================
Figure                         run12 (1.0)     run14 (1.1)        run15 (1.2)
=============================  ==============  =================  =================
Full-load power, TT            14.707 mW       12.938 mW          13.046 mW
Idle, partial share            5.9%, 43.7%     6.5%, 44.7%        7.4%, 45.3%
Setup at SS                    +12.3 ps        +18.1 ps           +16.2 ps
Hold at FF, at SS              +4.3 ps         +1.1, +3.1 ps      +7.8, +16.7 ps
Clock-pin slew at TT           45.1 ps         43.7 ps            68.6 ps (1 pin)
Port skew at SS                35.5 ps         31.6 ps            19.1 ps
Insertion at the flops, SS     374 to 512 ps   385 to 541 ps      354 to 398 ps
Insertion at the flops, FF                     209 to 287 ps      193 to 225 ps
Register files, SS                             374 to 429 ps      335 to 375 ps
Hold cells                                     1,692              1,437
Clock buffers and pads                                            1,408
SLVT share                     13.4%           13.4%              13.3%
Static IR drop, worst rail     1.49%           1.41%              1.48%
Cell area                      8,323 µm²       8,077 µm²          8,062 µm²
Wire length                    254,863 µm      249,469 µm         249,325 µm
Detailed route                                 5,078 s            2,621 s
=============================  ==============  =================  =================

The mean clock arrival over the registers, which the port budgets count
from, is 349.8 ps at SS, 250.6 ps at TT and 194.8 ps at FF. Every register
lies within 21.6 ps of it at SS and the farthest port register at +19.1 ps
(``flow/clock_report.tcl``). The routed
clock tables of run15 are in ``run15_clock_tables.rst``. Against gt8b's
tree-stage estimate (392 to 422 ps at SS), the routed tree came out 38 ps
earlier and 14 ps wider.

What was not done
-----------------

- The one slow clock pin was not mended. A split of that leaf on the routed
  database, as a scripted ECO, or a leaf check after the balance, are the
  next steps; neither fitted in the session.
- The partial-load share stays above 45% for every tree of this kind
  (45.2% to 46.7% on global-route wires). The fine gates' trees, which the
  change made cheaper, switch mostly at full load, and the pads and the
  BUFx12f trunk on the ungated root switch at every load. Padding the
  shallow branch once at its root, or after the gates, was not tried.
- The register files sit up to 19 ps ahead of the earliest flop at SS
  (inside the flops' window at FF), since the lead that saves their input
  hold cells is counted at FF.
- The fine gate of 127 registers over 141 µm sets the balance target
  through the tree builder's two levels (review case F1), and was left so.
- Review cases E3 and E10 of the fourth review (buffers for each original
  leaf, a planted single-load leaf) were not made; the leaf split stays.
- The second call of the tree builder for the shallow branch (gt9) failed
  on its characterization (CTS-0065) and was not looked into. ``cts.py``
  now fails when the tree stage writes no tree, as it did there, where the
  error had not reached the exit status before; that check was seen to fail
  on gt9's stage.
