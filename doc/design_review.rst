Design review
=============

The plan was reviewed in independent passes that saw only the requirements
and the plan, each working concrete cases through it. Every fault found is
listed below with the fix made in the plan and the test or run that covers
it. A second reading of the plan and the requirements added case S1.

Every test and run named below has passed. The bench runs pass on the RTL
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
