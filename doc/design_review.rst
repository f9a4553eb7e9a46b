Design review
=============

The plan was reviewed in independent passes that saw only the requirements
and the plan, each working concrete cases through it. Every fault found is
listed below with the fix made in the plan and the test or run that covers
it. A second reading of the plan and the requirements added case S1.

Every test and run named below for R1 to R11 and S1 has passed. For the
clock section, C1 to C7, the tree and global-route trials passed. The
routed layout of the chains flow (run9, and run12 again) missed setup by
21.9 ps and hold by 17.7 ps before its ECO, as C4 expected, and left two
port registers 49 to 50 ps from the mean clock arrival. In run12, the
release run, the ECO and the port-skew stage after it brought the same
layout to setup +12.3 ps, hold +4.3 ps and port skew 35.5 ps in the
sign-off command, which passed (runs/run12.rst). The bench runs pass on the RTL
and, in the sign-off gate simulation of run7 (one ``make signoff`` from a
clean checkout), on the synthesized and the routed netlist from random and
all-ones starts (R3). In the same sign-off run the routed layout met setup
(+10.8 ps at SS) and hold (+5.7 ps at FF) with extracted parasitics (R4),
and the static drop was 1.77% of the supply (R11). The records of that run
and of run6, which passed the same checks, are runs/run7.rst and
runs/run6.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Cb prefers edge class 1 and Cr edge class 0. Choosing per component
       sends two edge classes, which VVC cannot code, because the chroma SAO
       type and edge class are shared, and the shared bits are counted twice.
     - serious
     - The chroma type and direction are chosen on the sum of the Cb and Cr
       costs (per direction, band with each component at its own position,
       and off), with the shared bits counted once.
     - Bench run ``test=config`` with content where Cb and Cr prefer
       different directions, and where one prefers band and the other edge;
       model tests pin the joint choice.
   * - R2
     - With the input always valid, TREADY falls only after the last beat is
       seen, so beats of the next CTU enter during the drain and are decided
       and cleared with the wrong CTU.
     - serious
     - TREADY comes from the registered beat count and is low in the cycle
       after any cycle in which the last expected beat could have been
       accepted. A beat accepted after an early TLAST is held in the input
       register until the decision ends.
     - Every bench run checks that no beat is accepted between a CTU's last
       beat and its record's first beat (one held beat after an early TLAST);
       ``test=workload`` has the input always valid and a configuration
       change on every boundary, ``test=malformed`` an early TLAST followed
       by a good CTU.
   * - R3
     - A candidate that is off at reset keeps its bank closed by its coarse
       gate during the post-reset clear, so its first CTU adds to power-up
       contents.
     - serious
     - Coarse gate enable is any clear or the registered reset, or else the
       unit enable while the unit has work. The post-reset clear covers every
       bank and edge register.
     - Gate-level runs from random starts (sign-off gate simulation);
       ``test=config`` enables each unit and candidate for the first time
       in the first CTU after a reset.
   * - R4
     - A per-stage budget of 780 ps of logic fails at SS with RVT scan flops
       (-75 ps).
     - serious
     - About 700 ps of logic per stage with RVT scan flops, 740 ps with LVT.
       The decision pipeline is cut to that.
     - Placed timing at SS with scan flops, clock gates, OCV and
       uncertainty, worst path per unit (runs/placement.rst), and the
       routed sign-off timing of run6 and run7.
   * - R5
     - The line-buffer pins would face the core boundary in R0.
     - minor
     - All nine macros in MY. The floorplan check accepts MY only.
     - Floorplan check in CI, seen to fail on an R0 macro.
   * - R6
     - Fixed x positions in the sketch leave out macro widths and halos.
     - minor
     - Positions derived by the floorplan script from LEF sizes and a 1 µm
       halo.
     - Floorplan check (keep-outs, overlap) in CI and the sign-off placement
       and macro checks.
   * - R7
     - CCSAO neighbours of the first row and column come from stale
       line-buffer words or window registers.
     - minor
     - A CCSAO luma neighbour outside the CTU takes the co-located value.
       Stale words are never used.
     - ``test=config``: every CCSAO direction on the first CTU after reset
       and on a CTU after one with different content.
   * - R8
     - W = 136 passes the TLAST check, wraps the line-buffer address and
       overflows a lane sum.
     - minor
     - A width or height outside 8 to 128 or not a multiple of 8 is
       rejected, the previous size kept and the record flagged. Beats past
       W·H/2 are dropped until TLAST.
     - ``test=malformed`` with illegal sizes and a late TLAST.
   * - R9
     - A reset of the block alone mid-record cuts the record, and settings
       return to their defaults unnoticed.
     - minor
     - The interface specification defines both, and the record header
       carries the unconfigured flag from reset until every register has
       been written.
     - ``test=reset_ctu`` and ``test=reset_record``, each with a transfer
       offered in the first cycle after reset.
   * - R10
     - "Up to 6 configuration beats" is short of a full change.
     - minor
     - The cycle budget uses 3 + N beats.
     - ``test=workload`` with a full reconfiguration before every CTU
       (``FIGURE ctu_cycles``).
   * - R11
     - One M5 strap along a 33.6 µm macro drops about 111 mV fed from one
       end.
     - note
     - M6 crosses the macro straps at most every 20 µm.
     - Sign-off IR drop at 3% per rail.
   * - S1
     - The record buffer's coarse gate closes after the decision while the
       last beats wait for ``m_axis_tready``; a beat is then repeated or
       never ends. Gated control flops also miss the synchronous reset.
     - serious
     - The input register, configuration registers and record and output
       buffers are on fine gates only, and every gate is open while the
       registered reset is asserted.
     - ``test=stall_final``: the last record is stalled for 5,000 cycles
       with the block idle, and every beat must arrive exactly once.

Clock section, second review
----------------------------

The clock section was reviewed again once the latency-balancing chains were
rebuilt from delay cells, by a reviewer who saw only the requirements and
the plan. The cases C1 to C7 came out of it. Their figures are the
reviewer's, from OpenSTA on the ASAP7 Liberty views with lumped loads.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Output budgets of 448 ps from the ``clk`` pin leave nothing once the
       output registers are clocked 400 to 470 ps after it at SS
       (−50 to −124 ps), and ``s_axis_tready`` misses by 29 ps.
     - none as stated
     - The budgets count from the mean clock arrival at the registers, as
       the port constraints have always set them. The plan now says so,
       with the window that this needs (C2).
     - Sign-off timing in both modes on every full run.
   * - C2
     - Nothing in the plan keeps the registers on port paths within 5% of
       the period (47.2 ps) of the mean arrival, and a chain rebuilt from
       HB cells can move its branch by +11 ps at SS and −12 ps at FF.
     - major
     - The plan states the window. The clock report checks it after each
       stage and the sign-off command on the layout.
     - Sign-off port skew. ``flow/clock_report.tcl`` at the chains stage
       (farthest port register +30.0 ps at TT on run7's tree).
   * - C3
     - A chain matched at its own output misses the slew it hands on. HB2
       plus a BUFx2 tail matches a six-BUFx12f chain to 0.4 ps at SS, yet
       its 93 ps edge slows the BUFx12f below by 19 ps, and with 12 fF of
       wire the BUFx2 edge is 75 ps at TT.
     - major
     - A chain's last buffer is now BUFx4f at the smallest, and each chain
       is matched at the first clock gate or the last buffer below it, so
       the slower edge is counted.
     - The chains report (``chains.rpt``) and the sign-off clock-pin slew
       check at TT.
   * - C4
     - The chains are matched on global-route wires, but the block is
       routed again. An HB cell gains 8 to 10 ps per fF at SS against
       0.6 ps for a BUFx12f, so 1 fF more on each net moves a two-cell
       chain by about 18 ps.
     - major
     - None in the flow beyond timing on global-route wires, the ECO's
       repair on extracted wires and the port-skew stage after it. The case holds: on g1 the chain ends
       came out 3.6 to 56.0 ps earlier at SS once extracted, and the
       layout missed setup by 28.7 ps and hold by 19.9 ps before its ECO.
     - g1 (``runs/clock_chains.rst``), and sign-off setup, hold and port
       skew on run12's layout (``runs/run12.rst``).
   * - C5
     - The handshake registers leave reset one cycle before the units
       behind them, so a beat offered at once would be lost.
     - none as stated
     - The handshake registers are held by the internal reset too, so they
       open only after it. The plan now says so.
     - ``test=reset_ctu``, with a beat offered in the first cycle after
       reset.
   * - C6
     - The plan gives the coarse gates a test enable but says nothing of
       the fine gates, whose enables may be low in shift.
     - minor
     - Synthesis connects the test enable of every gate to ``scan_en``.
       The plan now says so.
     - The scan-shift simulation of all eight chains (``make scan-shift``).
   * - C7
     - The register files' clock is not "a gate and a buffer early": two
       BUFx16f take about 76 ps at SS against 36 ps for a leaf BUFx12f, so
       a macro can be 41 ps late. The 50 fF of its clock pins is about a
       hundred flop clock pins, not sixty.
     - minor
     - The plan's text is corrected. The read path keeps its margin in the
       sign-off timing, with no window of its own.
     - Sign-off setup and hold at both corners.

Clock section, third review
---------------------------

The clock section was reviewed a third time once the tree changed to
H-tree regions of up to 40 sinks with BUFx8 branches, again by a reviewer
who saw only the requirements and the plan. The cases D1 to D7 came out of
it. The reviewer's figures are from OpenSTA on the ASAP7 Liberty views
with lumped loads and no wire resistance, on one assumed branch.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The HB chains are matched to the delay of the tree builder's chains,
       not to the branches that those chains balance, so an error of the
       builder's balancing at one corner stays in the rebuilt chain. With a
       BUFx8 chain matched at SS the reviewer found the rebuilt chain 15 ps
       late at SS and 7 ps at FF, a third of the port-skew window.
     - major
     - None in the chains stage. The case holds as a source of skew. The
       port-skew stage after the ECO moves the late port registers on
       extracted wires, and hold and setup are repaired on the rebuilt
       tree.
     - The chains report (``chains.rpt``, largest error from the port)
       and sign-off port skew, setup and hold on run13.
   * - D2
     - Sibling fine gates get different tree depths, so a gate with 161
       registers is clocked up to 89 ps later at SS than one with 40, and
       the plan's example of a 40-register gate with a BUFx8 and two
       leaves contradicts a rule of 40 sinks a region.
     - major
     - The tree builder balances the gated subtrees of one net with delay
       buffers, which the chains stage rebuilds, so siblings are not left
       at their own depth. The builder always makes at least one split, so
       a 40-register gate does get a branch buffer and two leaves; the plan
       now says so.
     - Sign-off setup and hold on run13, and the tree trials' hold cells
       (``runs/clock_power.rst``).
   * - D3
     - A scan hop between two coarse-gate branches can miss hold at FF once
       uncertainty and OCV on the unshared clock are counted, and the plan
       did not say that hold repair covers the shift paths.
     - major
     - The flow's constraints leave ``scan_en`` free, so every hold repair
       (tree stage, global route, ECO) sees the shift paths, and the ECO
       judges hold with ``scan_en`` held at 0 and free, as the function and
       shift modes do. The plan says so. Chains are stitched by clock net.
     - Sign-off hold in the shift mode at FF passed on run13 (+0.7 ps), and
       ``make scan-shift`` passed. Hold at SS failed by 1.8 ps on the path
       from ``scan_in[3]`` to the first register of its chain, which sits
       83 ps after the mean arrival; the ECO had judged it on stale port
       budgets (``runs/run13.rst``).
   * - D4
     - A BUFx4f leaf with 40 sinks reaches 60 ps at TT with about 10 fF
       of wire.
     - minor
     - The case held on larger leaves too. run13's leaves are BUFx8 and
       BUFx12f, and on its extraction 14 of them, with 18 to 56 registers,
       left 362 clock pins at 61 to 116 ps at TT. Sizing those leaves up in
       the ECO (run13b) made it worse (129 ps), since the edge is set by
       the leaf's wire and input edge. Open: the cure is in the tree stage.
     - Sign-off clock-pin slew at TT: failed on run13 (116.4 ps) and
       run13b (129.0 ps), listed in ``signoff/pending``
       (``runs/run13.rst``).
   * - D5
     - The insertion delay is longer than the plan's 400 to 470 ps, which
       costs setup on paths between units through OCV.
     - minor
     - The plan gives the measured insertion of the new tree, 389 to
       514 ps at SS in run13.
     - The layout metrics' clock arrivals and sign-off setup on run13
       (+20.3 ps at SS, passed).
   * - D6
     - A register file whose capture registers sit behind a fine gate is
       now clocked before them, not after, so its write and address paths
       lose setup instead of gaining hold.
     - minor
     - The plan's text is corrected. Both paths are timed by sign-off.
     - Sign-off setup and hold at both corners on run13.
   * - D7
     - None as stated. The idle and partial shares should meet their limits,
       but must be measured again.
     - none as stated
     - None. run13 reads 6.4% idle and 44.7% partial, within the limits.
     - ``make power`` on run13.

Clock section, fourth review
----------------------------

The clock section was reviewed a fourth time once slow leaves were split
after the tree and timing repair moved to a second session, by a reviewer
who saw only the requirements and the plan. The cases E1 to E10 came out of
it. The reviewer worked them by hand, with 0.5 fF a clock pin. The trial
split-38 is the tree stage of the split on run13's placement, taken through
global route (``runs/run14.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A net driven by a clock gate has no leaf size, and a new buffer on
       the gate's input net would take half of its registers off the gate.
     - major
     - Only a net driven by a buffer is split. The new buffer joins that
       buffer's input net, which lies behind the same gates. A net driven
       by a gate is named in the stage's log and left alone. The plan now
       says so.
     - The stage's log of split-38 names every split with its driver, all
       of them ``clkbuf_*`` buffers. The power run's gated share
       (``make power``) on run14.
   * - E2
     - Rounds two and three read slews from a timer that keeps stale
       values after database edits.
     - major
     - This happened. Without a fresh reading after each split, round two
       found 188 leaves over the limit and round three 355, all at their
       first slews, and the stage added 665 buffers. Each split now reads
       its halves' slews at once, which brings the timer up to date, and
       the rounds found 122, 11 and 5.
     - split-38 in a fresh session: worst register clock pin 54.8 ps at SS
       and 43.4 ps at TT on the placement estimate, against 54.0 ps at SS
       in the loop's own last reading.
   * - E3
     - A spread leaf of few registers behind a weak buffer can end as up
       to eight buffers, and the input net's own slew is not checked.
     - minor
     - The check is made at the register clock pins, so a slow input edge
       counts. Leaves still over the limit after three rounds are listed.
       The input nets' length and fanout were not reported.
     - Sign-off clock-pin slew at TT on run14. Buffers for each original
       leaf, counted from the stage's log of gt10f (run16's tree): 26
       leaves were split, 23 into two buffers and 3 into three, none into
       more (``runs/run16.rst``). The input nets' edges were not reported.
   * - E4
     - A compact leaf of 56 registers may take a split where a larger
       buffer would do.
     - minor
     - Sizing up was tried in run13b and made the edge slower (116 to
       129 ps), since the edge is set by the wire and the input edge.
     - run13b (``runs/run13.rst``).
   * - E5
     - A split leaf is lighter, so its registers and its siblings move by
       10 to 20 ps, and the register files' write and address hold paths
       lose margin at FF.
     - major
     - Setup and hold are repaired after the split, and again at global
       route and in the ECO. The chains stage matches its chains to the
       tree as it stands after the split.
     - Sign-off setup and hold at every corner on run14, which time the
       register-file pins.
   * - E6
     - A split leaf of port registers can move them outside the port-skew
       window.
     - major
     - The port-skew stage after the ECO moves port registers towards the
       mean on the extracted wires, as before.
     - Sign-off port skew at SS, TT and FF on run14.
   * - E7
     - A scan hop inside one leaf becomes a hop between two buffers, and
       shift hold at FF takes their skew.
     - major
     - Hold repair sees the shift paths (``scan_en`` free). In split-38
       the worst hold path before repair was such a hop (−107.8 ps), as it
       was without the split. Repair in the tree builder's session left it
       at −34.5 ps and a fresh session mended it, so repair now runs in a
       second session (+0.45 ps in split-38). In split-38h the second
       session also stopped at −34.5 ps on the same hop, so the session is
       not the whole cause. Global-route repair mended it in split-38
       (+9.89 ps).
     - Sign-off hold in the shift mode at FF on run14 and
       ``make scan-shift``.
   * - E8
     - The 38 ps limit at SS on the estimate rests on one tree of unsplit
       leaves.
     - minor
     - The sign-off limits judge clock-pin slew at TT only. run14 gives a
       second tree, with split leaves, to compare against.
     - The estimate of split-38 against run14's extraction at TT
       (``runs/run14.rst``).
   * - E9
     - The plan gives no buffer count or power for the split.
     - minor
     - split-38 adds 138 buffers, most of them on gated branches.
     - Estimates of split-38: 13.444 mW, 8.7% idle and 46.2% partial at the
       tree stage (13.20 mW, 8.5% and 46.0% without the split), 13.038 mW,
       6.6% and 44.7% after the chains stage (run13 12.816 mW, 6.4% and
       44.6%). ``make power`` on run14.
   * - E10
     - The plan leaves open a net still over the limit after three rounds,
       a net of one load and how the halves are cut.
     - minor
     - A net with fewer than two loads is not split. Halves are cut by count
       along the longer side of the loads' box. A net still over the limit
       after three rounds is listed in the log and the stage goes on, since
       sign-off judges the routed edge. In split-38, six nets were left at
       38.3 to 54.0 ps at SS.
     - The stage's log. Since gt10a the cut at the widest gap makes nets of
       one register (five in gt10f), and none of them was over the limit in
       the next round or after the balance. A planted single-load leaf over
       the limit was not built, since it would be a test of the flow script
       itself.

Clock section, fifth review
---------------------------

The clock section was reviewed a fifth time once the tree followed the
gating and the branches were balanced at the gates, by a reviewer who saw
only the requirements and the plan and worked the cases by hand from the
plan's figures. The cases F1 to F14 came out of it. The trials gt1 to gt9
are tree stages on run14's placement (``runs/run15.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A fine gate of 130 registers within 40 µm goes to the tree builder
       and gets two buffer levels, which can set the balance target.
     - major
     - This happened. In gt8b the latest register before the balance
       (425.3 ps at SS) sits behind ``u_ingest._1444_``, a fine gate of
       127 registers over 141 µm that the tree builder gave two levels, and
       every other branch was padded to it. Not changed in run15: a limit
       counted in leaves, or a second leaf level of our own, was not tried.
       With the reach split (gt10a) the latest register before the balance
       is still behind that gate, at 411.6 ps (``u_ingest.luma_org[84]``,
       through the gate as ICGx1, a BUFx12f over 122.5 µm and a leaf of
       40 registers). Not changed in run16 either.
     - gt8b's and gt10a's tree stages before the balance (``make
       clock-tables`` on ``cts_unbalanced.odb``).
   * - F2
     - A gate of 20 registers over 60 µm goes to the tree builder, which
       splits nothing at 20 sinks, and a slow net left by the split is only
       listed.
     - major
     - The tree builder always makes at least one split, so such a gate
       drives a root buffer and leaves, not its registers. A net still over
       the limit is listed and the stage goes on, since sign-off judges the
       routed edge at TT.
     - The stage's log (gt8b: no leaf left over 38 ps). Sign-off clock-pin
       slew at TT on run15.
   * - F3
     - A split adds inputs to a gate's net after the gate was sized.
     - minor
     - The split works on buffer-driven nets only, so the new buffer joins
       the leaf's input net, not the gate's output.
     - The stage's log names every split with its driver.
   * - F4
     - A gate still over the limit at ICGx5 gets a leaf buffer, which can
       become the latest branch; the corner of the 60 ps limit is not said.
     - minor
     - The limit is the sign-off's, at TT. Seven gates took a leaf buffer
       in gt8b, and the latest branch was not one of them.
     - Sign-off clock-pin slew at TT on run15.
   * - F5
     - A register file hung late on its coarse gate's tree cannot be pulled
       earlier by pads, and its inputs lose hold at FF.
     - major
     - The register files count in the balance, 5 ps late at FF, so a pad
       above them is sized for them too. They are never the latest sink.
     - gt8b: register files 389 to 406 ps at SS, flops 392 to 422. Sign-off
       hold at FF on run15.
   * - F6
     - A pad at a leaf delays the flops but not a register file fed from
       the leaf's input net, and the pads' steps exceed the 5 ps lead.
     - minor
     - Holds as described: the lead only shifts the target, the step sets
       the result. The hold cells on the register files' inputs are counted.
     - ``make clock-tables`` hold pairs on run15.
   * - F7
     - A branch 3 ps short at SS and 15 ps short at FF gets no pad and stays
       early at FF.
     - minor
     - Holds by design: no pad pushes a branch past the latest register at
       either corner. Hold repair covers what is left.
     - gt8b: 28 ps of skew at FF. Hold cells counted on run15.
   * - F8
     - The skew at SS (37 ps in gt5) is above the 30 ps of the per-stage
       budget.
     - minor
     - The budget was written for release 1.0's tree. gt8b read 30 ps at SS;
       setup is timed by the sign-off on the extracted tree.
     - Sign-off setup at SS on run15.
   * - F9
     - The split and the balance read timing in the session that edits the
       tree, which kept stale slews before.
     - major
     - Each round runs a new placement estimate and marks all delays invalid
       before it reads. A fresh session reads the saved tree again.
     - gt5: the stage's last round read 450.0 ps at SS and 248.5 ps at FF,
       the repair session's tree 448.7 and 247.9 on a fresh reading.
   * - F10
     - The leaves' signal-wire estimate biases the balance between branches.
     - major
     - None at the tree stage. The port-skew stage and the ECO work on the
       extracted wires.
     - run15's routed clock tables against gt8b's estimate.
   * - F11
     - Port registers on shallow branches carry most pads and may sit far
       from the mean; the port-skew stage cannot take a pad out.
     - minor
     - The port-skew stage swaps threshold flavours on the branch, pads
       included, as before.
     - Sign-off port skew on run15.
   * - F12
     - Pads on the ungated root switch in every cycle and count against the
       idle share.
     - major
     - This happened. gt5's BUFx2 pads, 258 on the root, took idle to 9.1%
       and partial to 46.7%. Pads are now HB delay cells ending in a BUFx2,
       and the shallow sinks of ``clk`` share one pad behind one buffer.
     - gt6, gt8b and run15: ``make tree-estimate`` and ``make power``.
   * - F13
     - Scan hops between two gates' branches see their skew as hold time.
     - minor
     - Holds: hold repair sees the shift paths, as before.
     - Sign-off hold in the shift mode and ``make scan-shift`` on run15.
   * - F14
     - The ECO's hold margin matches the 4 to 6 ps seen in another block
       with nothing to spare, and "ECO" means a change after freeze in the
       requirements.
     - minor
     - The margin is 8 ps. The stage is the flow's last repair on the
       routed database, named ECO since release 1.0, not a change after
       freeze.
     - Sign-off hold at FF and SS in both modes on run15.

Clock section, sixth review
---------------------------

The clock section was reviewed a sixth time once the leaf split took a reach
rule and the balance took smaller buffers, one level a round and pads below
some gates. The reviewer saw only the requirements and the plan and worked
the cases G1 to G11 by hand from the plan's figures. The trials gt10a to
gt10h are tree stages on run14's placement taken through global route, and
run16 is the release run of their result (``runs/run16.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - A level whose cells lack less than the smallest pad could hold up
       every later round, and twelve levels may need more than sixteen
       rounds.
     - major
     - A round stops below the first level at which it added a pad, not at
       the first that lacks, so a cell that lacks less than a pad takes none
       and the pass goes deeper. The round limit was reached: gt10d and
       gt10f still added pads at 15 and 2 cells in round 16. run16 keeps 16
       rounds, and gt10h takes 24. A stage failure on a branch left outside
       a tolerance was not added.
     - The stage's log of run16, one line a round.
   * - G2
     - A smaller buffer slows the cells below it by more than it adds at
       its own output, so the branch ends past the latest register.
     - major
     - This happened. In gt10f the latest register moved from 411.9 to
       433.7 ps at SS on the estimate once 97 buffers were sized down, and
       the pads still aim at 411.9 ps. Reading one stage further down
       (gt10h) did not cure it. The cause is that a swap drops the
       estimated parasitics of the buffer's nets until the next estimate,
       so each step was judged on wires with no load. gt10i judges every
       step of a level on a fresh estimate, at the cells and registers
       below, and kept the latest register at 409.6 ps with the same power
       at global route. run16 keeps gt10f's flow.
     - gt10f, gt10h and gt10i's tree stages, and run16's clock tables.
   * - G3
     - A split adds inputs to a net whose driver is already at its largest
       size, whose edge can then pass 50 ps at the cells it drives.
     - major
     - A split buffer joins its leaf's input net, which is a tree net or a
       fine gate's net of BUFx8 leaves. The leaf check after the balance
       lists register clock nets over 38 ps, and it does not look at the
       inputs of tree cells. Not done: a report of tree-cell inputs over
       50 ps.
     - Sign-off slew on every clock pin at TT on run16.
   * - G4
     - A branch early at FF but on time at SS keeps its lead at FF, since
       the pads fit both corners, and costs hold cells.
     - major
     - Not changed. The pads fit both corners so that no branch passes the
       latest register at either.
     - run16's clock tables at SS and FF, and its hold cell count.
   * - G5
     - A gate that is on in a few percent of cycles and drives registers,
       or more than two cells, keeps its pad on the ungated root.
     - major
     - Not changed. The rule is structural and does not read the
       testbench's activity. In gt10c it moved the pads of 55 gates below
       them and took the pads from 0.500 to 0.442 mW at full load and
       0.300 to 0.255 mW at partial load on global-route wires.
     - ``make tree-estimate`` on gt10a and gt10c, ``make power`` on run16.
   * - G6
     - A fine gate of a unit that is on in nearly every streaming cycle
       doubles its pads below itself and saves nothing.
     - minor
     - Not changed. gt10c carried 422 pad cells against gt10a's 346, for
       less pad power at both loads.
     - ``make tree-estimate`` on gt10a and gt10c.
   * - G7
     - The widest gap can cut off one far register and give it a buffer of
       the leaf's size, where a cut nearer the group would serve three.
     - minor
     - This happened. gt10a's log shows five cuts of one register, each on
       a BUFx12f. The new buffer is not sized from its own load. The centre
       of a part is the mean of its loads' positions.
     - The stage's log of run16 (``runs/run16.rst``).
   * - G8
     - A gate that left its pad below can lose its enable's setup slack once
       the enable's own register is padded later.
     - minor
     - The enable pins are setup endpoints of the sign-off at SS in both
       modes. A separate report for the gates that left their pads was not
       written.
     - Sign-off setup on run16.
   * - G9
     - The 40 µm reach is not calibrated against routed leaves between
       40 and 69 µm.
     - minor
     - On run15's routed database, the leaves that reached 38 to 43 µm
       routed at 30.5 to 37.0 ps at TT, one at 59.7 µm at 32.1 ps, and the
       four at 69 to 79 µm at 49.9 to 68.6 ps. The reach is set below the
       misses.
     - run15's routed leaves (``runs/run16.rst``) and run16's sign-off slew.
   * - G10
     - The register files' 5 ps lead at FF can end anywhere up to 25 ps
       ahead, outside the flops' window.
     - minor
     - Not changed. run15 had them 19 ps ahead of the flops at SS and
       inside the window at FF.
     - run16's clock tables.
   * - G11
     - A net over the limit after the split is only listed, and the miss
       shows at sign-off hours later.
     - minor
     - Not changed. The stage lists every such net after the balance as
       well, and sign-off judges the routed edge at TT.
     - The stage's log and sign-off slew on run16.
