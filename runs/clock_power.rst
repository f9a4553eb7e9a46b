Clock power: where it goes and the tree trials for release 1.1
==============================================================

Release 1.0 (commit 2dc875e, run12) draws 14.707 mW at full load. Its clock
network, flops left out, is about 41% of that. This record breaks the
clock power down by branch, lists the tree trials chosen from that table,
and follows the one that went on.

How the figures were made
-------------------------

The machine had no build of release 1.0, so we rebuilt it from a clean
checkout of 56baa0b (``make chains NUM_CORES=8``, the same flow inputs as
2dc875e up to that stage). ``make tree-estimate`` (commit 6a59bac) writes a
stage's netlist and a SPEF estimated from its placement, runs the three
power loads on them exactly as ``make power`` does (a gate-level run of the
bench on that netlist, then OpenSTA at TT), and ``scripts/clock_branches.py``
sorts every cell on the clock network by gate level and role. On the
chains-stage database the estimate reads 14.777 mW, 5.9% idle and 43.7%
partial, against run12's routed 14.707 mW, 5.9% and 43.7%, so it tracks the
sign-off figure to half a percent.

Where the power goes
--------------------

Release 1.0 at the chains stage, TT, mW. Toggles are the mean output
transitions a cycle of the class at full, idle and partial load (a free
clock makes 2.0). Pin and wire capacitance is what the class drives.

=====================================  =====  ===========================  ======  =======  ==================  =======  =======  ==========
Branch                                 Cells  Masters                      Pin fF  Wire fF  Toggles a cycle     Full mW  Idle mW  Partial mW
=====================================  =====  ===========================  ======  =======  ==================  =======  =======  ==========
root (ungated): delay chains           47     22 BUFx4f, 8 HB4xp67, ...    96      119      2.00 / 2.00 / 2.00  0.194    0.194    0.194
root (ungated): trunk buffers          22     19 BUFx4f, 2 BUFx12f, ...    100     92       2.00 / 2.00 / 2.00  0.157    0.157    0.157
root (ungated): leaf buffers           8      8 BUFx8                      58      68       2.00 / 2.00 / 2.00  0.100    0.100    0.100
root (ungated): register-file buffers  4      4 BUFx16f                    105     12       2.00 / 2.00 / 2.00  0.094    0.094    0.094
root (ungated): dummy loads            3      1 INVx2, 1 INVx3 SL, ...     0       0        2.00 / 2.00 / 2.00  0.002    0.002    0.002
root (ungated): flops                  112    112 SDFHx1                                                        0.162    0.150    0.178
gate level 1: delay chains             48     25 BUFx4f, 9 BUFx12f, ...    138     66       1.68 / 0.00 / 0.82  0.191    0.000    0.096
gate level 1: trunk buffers            182    141 BUFx12f, 41 BUFx8        1261    496      1.24 / 0.00 / 0.58  1.201    0.001    0.544
gate level 1: leaf buffers             333    238 BUFx12f, 95 BUFx8        1701    780      0.72 / 0.00 / 0.23  1.325    0.002    0.441
gate level 1: register-file buffers    6      6 BUFx16f                    300     4        2.00 / 0.00 / 1.01  0.206    0.000    0.105
gate level 1: dummy loads              206    54 BUFx4f, 40 INVx1 R, ...   0       0        0.71 / 0.00 / 0.26  0.068    0.001    0.026
gate level 1: clock gates              53     53 ICGx1 R                   135     30       0.56 / 0.00 / 0.27  0.062    0.019    0.041
gate level 1: flops                    2832   2832 SDFHx1                                                       2.040    0.008    0.780
gate level 2: trunk buffers            181    181 BUFx12f                  1819    543      0.63 / 0.00 / 0.22  0.610    0.001    0.215
gate level 2: leaf buffers             746    746 BUFx12f                  4534    1966     0.44 / 0.00 / 0.15  1.619    0.006    0.564
gate level 2: dummy loads              476    93 INVx3 SL, 71 BUFx4f, ...  0       0        0.39 / 0.00 / 0.13  0.082    0.005    0.026
gate level 2: clock gates              181    181 ICGx1 R                  441     45       0.63 / 0.00 / 0.22  0.194    0.000    0.109
gate level 2: flops                    7136   7136 SDFHx1                                                       3.097    0.021    1.121
clock network, flops excluded                                                                                   6.106    0.584    2.715
all standard cells                                                                                              14.781   0.876    6.457
=====================================  =====  ===========================  ======  =======  ==================  =======  =======  ==========

Level 1 is behind the 53 coarse gates, level 2 behind the 181 fine gates.
The port-skew stage's five SLVT swaps of run12 come after routing and are
not in this rebuild; they are two BUFx8 leaves and three BUFx12f above
the late port register.

Three things stand out. Below the gates, 1,442 buffers (nearly all
BUFx12f) draw 4.75 mW, a third of the block. Level 2 has 927 BUFx12f for
7,136 registers, about ten registers a leaf, and its leaves drive 6 fF of
clock pins each, a load that a BUFx12f hardly notices. And 685 dummy loads
of the tree builder hang on those nets.

The tree stage's log gives the cause. The tree builder splits every clock
net as an H-tree until a region holds at most 15 sinks, and it always makes
at least one split. A gate's net of six registers got three buffers, one of
17 to 40 registers about 4.5, one of 41 to 100 about 7.6; 1,463 tree
buffers in all for 10,314 sinks. Each branch buffer is the root buffer,
BUFx12f. The ungated root, where run7's chains were, now draws 0.55 mW,
so the partial-load share has little left to gain there.

Trials on release 1.0's placement
---------------------------------

Each trial ran the tree stage (tree, setup and hold repair) on the clean
rebuild's ``placed.odb`` with four threads and one change, then
``make tree-estimate`` on its ``cts.odb``. The figures are at the tree
stage, so their root chains are still the tree builder's buffer chains
(release 1.0 reads 15.83 mW there, and 14.78 once the chains are rebuilt).
The region size has no Tcl option, so a trial sets it through OpenROAD's
Python interface. The trials ran from an uncommitted copy of the tree
stage with the root buffer, buffer list, region size and extra options
taken from the environment; leaf40r8's settings are what
``flow/clock_route_settings.tcl`` now holds, and the committed stage gave
its figures exactly. Hold cells are the ``hold*`` instances in the netlist.

==========  ==========================================  ========  ========  ==========  ================
Trial       Change from release 1.0                     Setup ps  Hold ps   Hold cells  Full mW, idle,
                                                                                        partial
==========  ==========================================  ========  ========  ==========  ================
1.0         regions of 15 sinks, BUFx12f root           +0.41     +6.67     2,036       15.83, 10.3%,
                                                                                        46.6%
leaf24      regions of 24 sinks                         −0.05     +6.62     1,814       14.82, 10.9%,
                                                                                        47.8%
leaf30r8    regions of 30, BUFx8 root                   −0.18     +7.66     1,716       13.30, 8.4%,
                                                                                        46.0%
leaf40      regions of 40                               −2.02     +6.04     1,899       14.62, 10.8%,
                                                                                        47.6%
leaf40s     as leaf40, cluster buffers BUFx4f to BUFx8  +1.57     **−27.0** 1,909       14.52, 10.7%,
                                                                                        47.8%
leaf40nd    as leaf40, no dummy loads                   +4.55     +5.34     1,886       14.26, 10.8%,
                                                                                        47.8%
leaf40bl    as leaf40, levels balanced                  −2.02     +6.04     1,899       14.62, 10.8%,
                                                                                        47.6%
leaf40r4    regions of 40, BUFx4f root                  −1.61     +5.00     1,979       12.88, 8.2%,
                                                                                        45.9%
leaf40r6    regions of 40, BUFx6f root                  −0.72     **−23.6** 1,563       13.15, 8.9%,
                                                                                        46.3%
leaf40r8    regions of 40, BUFx8 root                   −0.78     +8.16     1,462       13.20, 8.5%,
                                                                                        46.0%
leaf40r8nd  as leaf40r8, no dummy loads                 −0.08     **−28.0** 1,511       12.88, 8.4%,
                                                                                        46.3%
==========  ==========================================  ========  ========  ==========  ================

- Region size alone (leaf24, leaf40) takes 400 to 500 tree buffers out
  and 1.0 to 1.2 mW off, but the branches stay BUFx12f.
- The root buffer is the one that matters: the tree builder uses it for
  every branch and every balancing chain. BUFx8 took another 1.4 mW off
  leaf40, with the best hold of all trials and the fewest hold cells.
  BUFx4f took 0.3 mW more but needed a third more hold cells and lost
  setup, as run7's trial t1 did.
- Three trials left hold misses of 23 to 28 ps on scan-in pins that the
  repair could not mend (RSZ-0064): smaller cluster buffers, BUFx6f
  branches, and leaf40r8 without dummy loads. Dummy loads keep the leaves
  of one net at one load, and without them the skew across a scan hop grew
  past what hold repair fixes.
- Balancing levels (``-balance_levels``) changed nothing here.

leaf40r8 went on. Its partial-load share rises, as the table of run7's
trials foresaw, since almost all of the saving is on gated branches.

The chosen tree to sign-off
---------------------------

run13 built leaf40r8 from an empty build folder (``run13.rst``). The
chains stage's estimate and the routed netlist's power agree:

=========================  ===============  ===============  ===============
Figure                     1.0, chains      run13, chains    run13, routed
                           estimate         estimate         (``make power``)
=========================  ===============  ===============  ===============
Full load                  14.777 mW        12.816 mW        12.753 mW
Idle                       5.9%             6.4%             6.4%
Partial load               43.7%            44.6%            44.7%
Clock network, no flops    6.106 mW         4.054 mW
=========================  ===============  ===============  ===============

run13 is 1.95 mW (13.3%) under release 1.0's routed 14.707 mW. The
partial-load share rose by a point, as the trials foresaw, and stays under
its 45% limit, but above the 43% aim. Its tree at the chains stage:

=====================================  =====  ==========================  ======  =======  ==================  =======  =======  ==========
Branch                                 Cells  Masters                     Pin fF  Wire fF  Toggles a cycle     Full mW  Idle mW  Partial mW
=====================================  =====  ==========================  ======  =======  ==================  =======  =======  ==========
root (ungated): delay chains           45     20 BUFx4f, 12 HB4xp67, ...  91      116      2.00 / 2.00 / 2.00  0.172    0.172    0.172
root (ungated): trunk buffers          18     15 BUFx4f, 3 BUFx8          90      68       2.00 / 2.00 / 2.00  0.127    0.127    0.127
root (ungated): leaf buffers           4      4 BUFx8                     62      70       2.00 / 2.00 / 2.00  0.095    0.095    0.095
root (ungated): register-file buffers  4      4 BUFx16f                   105     13       2.00 / 2.00 / 2.00  0.094    0.094    0.094
root (ungated): dummy loads            2      1 INVx13 R, 1 INVx5 SL      0       0        2.00 / 2.00 / 2.00  0.003    0.003    0.003
root (ungated): flops                  112    112 SDFHx1                                                       0.170    0.158    0.186
gate level 1: delay chains             40     18 BUFx4f, 6 HB4xp67, ...   72      45       1.80 / 0.00 / 0.92  0.134    0.000    0.058
gate level 1: trunk buffers            130    130 BUFx8                   710     402      1.19 / 0.00 / 0.71  0.695    0.001    0.394
gate level 1: leaf buffers             231    195 BUFx8, 36 BUFx12f       1591    703      0.48 / 0.00 / 0.16  0.889    0.001    0.268
gate level 1: register-file buffers    6      6 BUFx16f                   300     4        2.00 / 0.00 / 1.01  0.206    0.000    0.105
gate level 1: dummy loads              124    43 BUFx4f, 35 INVx1 R, ...  0       0        0.33 / 0.00 / 0.14  0.027    0.001    0.009
gate level 1: clock gates              53     53 ICGx1 R                  53      29       0.56 / 0.00 / 0.27  0.049    0.019    0.035
gate level 1: flops                    2832   2832 SDFHx1                                                      2.078    0.008    0.798
gate level 2: trunk buffers            181    181 BUFx8                   343     307      0.63 / 0.00 / 0.22  0.320    0.001    0.113
gate level 2: leaf buffers             388    388 BUFx8                   3910    1913     0.59 / 0.00 / 0.21  1.051    0.002    0.364
gate level 2: dummy loads              154    42 INVx5, 30 BUFx4f, ...    0       0        0.55 / 0.00 / 0.19  0.045    0.002    0.014
gate level 2: clock gates              181    181 ICGx1 R                 160     44       0.63 / 0.00 / 0.22  0.147    0.000    0.092
gate level 2: flops                    7136   7136 SDFHx1                                                      3.096    0.021    1.121
clock network, flops excluded                                                                                  4.054    0.516    1.943
all standard cells                                                                                             12.820   0.823    5.719
=====================================  =====  ==========================  ======  =======  ==================  =======  =======  ==========

Level 1's trunk is the one class of the clock network whose partial-load
share (57%) lies above the block's, so it is where power could come off
without raising the partial share. The root has little left: its
chains, trunk, leaves and register-file buffers draw 0.49 mW at any load.

What the tree cost, and what was not done
-----------------------------------------

The leaves are sized by the tree builder on estimated wires, and run13's
extraction put 14 of them over the 60 ps clock-pin slew at TT, up to
116 ps on a BUFx8 with 56 registers (``run13.rst``). Sizing them up in
the ECO made it worse (run13b), so the leaves need less wire or a better
input edge, which only the tree stage can give. The tree stage now splits
every leaf that is slow on the placement estimate, which put 138 buffers
into the tree and took the slowest clock pin to 43.7 ps at TT in run14, for
about 0.19 mW (12.938 mW against run13's 12.753, ``run14.rst``). Merging the two gate levels and placing gates among their
loads were not tried either: the table shows the fine gates and their
trees at 1.52 mW, and most of that is the leaves' load, which merging
would not remove.
