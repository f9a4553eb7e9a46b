run11: the ECO on run9's routed database
========================================

run11 is a fresh clone of main with its build folder copied from run9, so
that ``make signoff NUM_CORES=8`` reused every stage up to detailed route
by their content stamps (the flow's inputs to those stages are unchanged
since ae16bca) and ran the ECO and everything after it. run9's stages are
those of a clean checkout with an empty build folder. A release run would
start from an empty folder; this one does not, because detailed routing
alone takes 3.2 hours on this layout.

Why the ECO rerouted every net
------------------------------

Two probes on run9's routed database each removed the wires of one net and
ran the detailed router for one pass, with four threads:

================================  ==============================
Probe                             Router markers at 30% of pass 0
================================  ==============================
extraction in the same session    586,580
no extraction in the session      395
================================  ==============================

Extraction drops the router's patches from the database it reads, so every
net then carried markers and the router ripped them all up. The ECO now
reads a SPEF written by its own session (``flow/route_rc.tcl``), and routes
in single steps: one pass in the router's incremental mode, which leaves
every net that still has wires alone, then passes that rip up only near
markers. One incremental pass over the die takes about 35 minutes on eight
threads here, whether or not it has anything to route.

The first try of that route (commit c441f58 and earlier) stopped at the end
of its pass::

  [ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_eval.outer_cost\[15\]$_DFF_P_/SE does not have access point

The pin's net was not touched by the ECO. Working out pin access before the
route and rerouting every net with a pin left without an access point
flagged all 1,544 register-file pins and not that one, so that check was
dropped. ``flow/eco.sh`` now reruns the ECO up to three times, with the
named pin's net routed again on the next try.

Threshold swaps on routed parasitics
------------------------------------

A threshold swap keeps a cell's footprint, so its wires stand, but the
timer dropped the annotated parasitics of the swapped cell's nets and then
estimated them from placement. After one round of swaps the ECO read setup
at -1,071 ps, where the layout was at -21.9. The routed SPEF is now read
again after every round.

With that, swaps alone took run9's layout to +16.5 ps of setup in the ECO's
own timing. The sign-off command's timing groups on that layout (finish
stage, then ``signoff run --only slack,electrical,clocks``) read:

==========  ======  ===========================================================
Group       Result  Detail
==========  ======  ===========================================================
slack       pass    36 of 36; setup +16.5 ps, hold +3.8 ps
electrical  fail    ``u_record.ccsao_slot[21][0]/SI`` 328.8 ps against 320 ps,
                    after its driver ``input4316`` was swapped to RVT for hold
clocks      fail    port skew 54.5 ps against 47.15 ps, ``u_ingest.s_axis_tready``
                    clocked at 447.7 ps against a mean of 393.2 ps
==========  ======  ===========================================================

On the unrepaired layout the same groups read setup -35.5 ps (one
endpoint), hold -17.7 ps (22 endpoints at FF), electrical passing, and port
skew already over, at 49.3 ps (``u_record.ccsao_slot[23][0]`` at 442.8 ps
against a mean of 393.5 ps). The swaps that made port skew worse were
buffers near the root of the ungated register tree. The hold loop now leaves alone any clock
buffer above a port register, and gives back a swap whose driven pin then
misses its slew limit. Without those swaps hold stays at -10.2 ps in the
ECO's timing, judged with scan_en held at 0 and at 1 as in the two sign-off
modes, so the ECO adds hold buffers and routes the 26 nets that they touch.

The ECO of a17f41c
------------------

``make signoff`` of a17f41c ran the ECO with its retries, 9,655 s in all:

=====  ================================================================
Try    Result
=====  ================================================================
1      23 setup and 39 hold swaps (one given back for slew), 7 hold
       buffers (hold -10.2 to +5.1 ps in the resizer's view), 26 nets
       touched; the incremental pass stopped with DRT-1231 on the same
       ``outer_cost[15]`` SE pin as before
2      the same edits, with that pin's net (``net4608``, a branch of
       the scan-enable tree) routed again; the incremental pass left
       991 markers, the first marker pass 17 and the second 0
=====  ================================================================

The second try's own extraction read::

  worst slack max 16.75
  worst slack min 4.32
  Design area 10247 um^2 61% utilization.

The router finds markers after an incremental pass even where it routed
one net (395 at 30% of the pass in the probe above), and each pass over
the die, in either rip-up mode, took 35 to 40 minutes. Why a reloaded
routed database shows those markers was not looked into.

Sign-off groups on the ECO's layout
-----------------------------------

A copy of the ECO's database went through the finish stage and
``signoff run --only slack,electrical,clocks,routing,antenna`` while
``make signoff`` went on with the views:

==========  ======  ===========================================================
Group       Result  Detail
==========  ======  ===========================================================
slack       pass    36 of 36; setup +10.6 ps, hold +4.3 ps
electrical  pass    13 of 13
routing     pass    6 of 6, wire length 254,860 µm
antenna     n/a     the kit has no antenna rules
clocks      fail    port skew 50.0 ps against 47.15 ps,
                    ``u_record.ccsao_slot[23][0]`` at 443.0 ps against a mean of
                    392.9 ps; 2 of 153 port registers over
==========  ======  ===========================================================

So the ECO mends setup and hold and keeps slew, but the port skew miss
comes from the routed clock tree of the chains flow and is the same before
and after the ECO. It needs the late port registers' clock brought in, for
example a faster flavour on their leaf buffers within the skew of the
other loads, or the chains stage matching port registers to the mean.
That run was not made.

The full sign-off
-----------------

The full ``signoff run`` of ``make signoff`` then ended::

  SIGNOFF FAIL sao (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed on the ECO's layout, DRC, LVS, IR drop,
equivalence, the RTL comparison, the gate-level runs, mutants and
``record`` among them. Its figures: cell area 8,323.2 µm², wire length
254,860 µm, setup +10.6 ps, hold +4.3 ps. run11's checkout still listed
the ECO's row in signoff/pending, so the command said FAIL; the port skew
miss is now listed under the command's own key, which makes the same
result OPEN, not PASS.

Own scripts
-----------

``make signoff`` then ran the own scripts on the same layout: scan shift
passed on all eight chains (1,260 flops each), and the four-state reset
run passed (the three control outputs 0 or 1 on all 741 cycles from the
first reset edge).

Power at TT from the testbench's activity on run11's routed netlist and
SPEF (``make power``), standard cells only:

=========  ========  =========  =======  =========  =======
Load       Internal  Switching  Leakage  Total      Share
=========  ========  =========  =======  =========  =======
full       9.531     5.031      0.144    14.706 mW  100.0%
idle       0.377     0.327      0.158    0.863 mW   5.9%
partial    3.910     2.368      0.148    6.426 mW   43.7%
=========  ========  =========  =======  =========  =======

The partial load (windows 43.4% and 44.0%) is inside the 45% limit but
0.7 points above the 43% aimed at. With the register files added at their
estimated 8.1 mW, the estimates are 22.81 mW full, 39.3% idle and 63.7%
partial.

The metrics script read SLVT 13.4% of 52,871 cells, utilization 55.99% at
the start and 60.50% at the end, and flops at 373.9 to 511.6 ps of
insertion at SS (skew 137.7 ps). The integration views were read back by
``make views-check``, whose timing checks agreed with the database at SS,
FF and TT; the rest of its output had not been read when this record was
written. ``runs/sao_routed.png`` is this run's layout picture.
