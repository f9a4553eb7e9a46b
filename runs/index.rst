Runs
====

===========  =======  ==================  ======  ======  =======  ========  ===  ========
Run          Commit   Stage reached       WNS ps  TNS ps  Hold ps  Overflow  DRC  Area µm²
===========  =======  ==================  ======  ======  =======  ========  ===  ========
synth-n4     e180291  synthesis           -       -       -        -         -    -
early-1      a640042  global placement    -       -       -        -         -    -
run1         d550199  detailed placement  0       0       -        -         -    9,782
run2         18c80be  GDS, sign-off       -4.4    -4.4    -8.3     0         0    10,950
run3         01103a6  global route        -16     -81     +9.4     0         -    10,582
run4         f0f3160  detailed route      -7.9    -17     +9.6     0         -    10,542
run5         7a6aac0  GDS, sign-off       +4.9    0       +1.9     0         0    10,474
run6         ccbc16e  GDS, sign-off       +12.2   0       +5.7     0         0    10,197
run7         3d659b0  GDS, sign-off       +10.8   0       +5.7     0         0    10,197
trees t0-t6  3af9d7d  clock tree          +3.6    0       +5.5     -         -    10,217
run8         3af9d7d  detailed route      -14.1   -14.1   -25.8    0         0    10,225
eco-m15      3d659b0  ECO reroute         -0.25   -0.25   +12.5    -         0    10,410
t1           3d659b0  clock tree          -3.0    -4.9    +7.2     -         -    10,095
t2           3d659b0  clock tree          -2.2    -11.9   -141     -         -    10,143
g1           c022d53  detailed route      -28.7   -28.7   -19.9    0         0    10,254
g2           c022d53  global route        -2.4    -6.9    +10.0    0         -    10,106
g3           c022d53  chains stage        -       -       -        -         -    -
g4           c022d53  global route        +0.17   0       +10.0    0         -    10,246
run9         ae16bca  detailed route      -21.9   -21.9   -17.7    0         0    10,246
run11        a17f41c  ECO, finish         +10.6   0       +4.3     -         0    10,247
run12        2dc875e  GDS, sign-off       +12.3   0       +4.3     0         0    10,166
base-1.0     56baa0b  clock tree          +0.41   0       +6.67    -         -    10,271
leaf24       56baa0b  clock tree          -0.05   -0.05   +6.62    -         -    10,142
leaf30r8     56baa0b  clock tree          -0.18   -0.18   +7.66    -         -    10,009
leaf40       56baa0b  clock tree          -2.02   -2.02   +6.04    -         -    10,094
leaf40s      56baa0b  clock tree          +1.57   0       -27.0    -         -    10,091
leaf40nd     56baa0b  clock tree          +4.55   0       +5.34    -         -    10,042
leaf40bl     56baa0b  clock tree          -2.02   -2.02   +6.04    -         -    10,094
leaf40r4     56baa0b  clock tree          -1.61   -2.43   +5.00    -         -    9,966
leaf40r6     56baa0b  clock tree          -0.72   -0.72   -23.6    -         -    9,961
leaf40r8     56baa0b  clock tree          -0.78   -0.88   +8.16    -         -    9,969
leaf40r8nd   56baa0b  clock tree          -0.08   -0.08   -28.0    -         -    9,923
run13        489bd5d  GDS, sign-off       +20.3   0       -1.8     0         0    9,896
run13b       a7a8f82  GDS, sign-off       +20.3   0       -7.1     0         0    9,984
split-38     3a6b689  global route        -1.26   -2.31   +9.89    0         -    10,001
split-38h    3a6b689  clock tree          +1.67   0       -34.5    -         -    9,988
run14        3a6b689  GDS, sign-off       +18.1   0       +1.1     0         0    9,920
gt-bl        6493d32  clock tree          +1.37   0       +0.45    -         -    9,998
gt1          6493d32  clock tree          +2.63   0       +8.76    -         -    10,092
gt2c         6493d32  clock tree          +3.13   0       +7.99    -         -    10,035
gt3          6493d32  clock tree          +3.15   0       +9.08    -         -    10,049
gt4          6493d32  clock tree          -       -       -        -         -    -
gt5          6493d32  global route        -1.89   -1.89   +10.03   0         -    10,021
gt6          6493d32  global route        -1.96   -2.75   +10.01   0         -    10,022
gt7          6493d32  global route        -2.28   -2.28   +10.01   0         -    10,011
gt8a         6493d32  global route        -1.86   -1.95   +10.01   0         -    9,992
gt8b         5a46ece  global route        -7.90   -9.26   +10.00   0         -    9,985
gt9          5a46ece  clock tree          -       -       -        -         -    -
run15        5a46ece  GDS, sign-off       +16.2   0       +7.8     0         0    9,904
gt10a        0224ce2  global route        -7.99   -7.99   +9.01    0         -    9,950
gt10b        0224ce2  global route        -4.73   -14.70  +10.02   0         -    9,953
gt10c        3a7480f  global route        -8.45   -8.45   +10.03   0         -    9,950
gt10d        e88f111  global route        -5.24   -17.22  +9.66    0         -    9,947
gt10e        12ca5f5  global route        -8.54   -23.43  +10.01   0         -    9,866
gt10f        903ceee  global route        -4.34   -6.47   +8.55    0         -    9,930
gt10g        903ceee  global route        -4.26   -4.26   +10.02   0         -    9,926
gt10h        2a4e2be  clock tree          -       -       -        -         -    -
gt10i        1c15d2c  global route        -5.60   -5.60   +10.04   0         -    9,945
run16        903ceee  GDS, sign-off       +17.1   0       +7.9     0         0    9,849
run17        834c64f  GDS, sign-off       +17.1   0       +7.9     0         0    9,849
run19        c7eea91  GDS, sign-off       +17.1   0       +7.9     0         0    9,849
===========  =======  ==================  ======  ======  =======  ========  ===  ========

run2, run5, run6 and run7 figures are the sign-off command's (extracted,
worst setup and hold over both corners), area is standard cells and macros, and
DRC is the router's count. run3 and run4 figures are at global route with
estimated parasitics. run4 carries the activity-gated RTL; its detailed
route ended with 0 router violations in 5,798 s. run5 took the same design
from an empty build folder to GDS and a full sign-off (``run5.rst``).
run6 adds port buffers, a clock buffer for each register file, array
words mapped one by one in synthesis and a threshold-swap ECO, and passes
every check of the sign-off command (``run6.rst``, ``clock_tree.rst``).
run7 is one ``make signoff`` of run6's commit from a clean checkout
(``run7.rst``). The tree-stage trials t0 to t6 ran on run6's placement;
their row gives t6, the variant that run8 took to detailed routing
(``delay_chains.rst``). run8's figures are the ECO's extraction of its
routed database, with the area at global route; its ECO crashed, and the
flow went back to run7's tree (``run8.rst``). eco-m15 ran the ECO's
full reroute on run7's routed database with a 15 ps hold margin
(``eco_reroute.rst``). t1, t2 and g1 to g4 are the clock-tree attempts on
run7's placement and tree (``clock_chains.rst``). t1 and t2 change the tree
builder's root buffer in commit 3d659b0's flow. g1 to g3 are variants of
the chains stage on its way to commit c022d53, and g4 is that commit's
flow. g1's figures are the ECO's extraction of its routed database, with
the area at global route. run9 is a clean run of commit ae16bca through detailed route;
its figures are the ECO's extraction, with the area at global route, and
its ECO did not finish (``run9.rst``). run11 is the ECO on run9's routed database,
with the sign-off command's slack on it; its clocks group failed on port skew (``run11.rst``). run12 is the
release run of 1.0: one clone and build folder from an empty start, with
the port-skew stage after the ECO, and ``SIGNOFF PASS`` under the release
bars (``run12.rst``). base-1.0 and the leaf* rows are the tree trials
for release 1.1 on release 1.0's placement, each at its tree stage with the
flow's own timing (``clock_power.rst``). run13 is the run of the chosen tree
from an empty build folder; the command failed it on clock-pin slew and on
hold at SS, and run13b, its ECO again with the leaves sized up, on slew and
hold at FF (``run13.rst``). split-38 is the leaf split of commit 3a6b689
on run13's placement, through global route, and split-38h a variant of it
whose halves took the next smaller buffer, at its tree stage; it was not
kept. run14 is the release run of 1.1 from an empty build folder; its
command failed only on the pending rows that nothing failed under, and
the release run of commit 4569aa6 on its build folder passed
(``run14.rst``). The gt rows are the tree trials for release 1.2 on run14's
placement, with four threads: variants of the tree stage on top of 6493d32,
of which 5a46ece keeps gt8b's; gt4 overshot its target and gt9 stopped in
the tree builder (CTS-0065), so neither has figures. run15 is the run of
release 1.2 from run14's placement; the command failed it on one clock
pin's slew at TT, and ``make power`` on the partial-load share
(``run15.rst``). The gt10 rows are the tree trials of
``run16.rst`` on the same placement, each through global route with four
threads: gt10b, gt10c and gt10g changed a setting or a line of the commit
named in the trial's clone (``run16.rst``), and gt10h was stopped once its tree stage had shown what it
was for. gt10i is on the branch ``gt10i`` and not in 1.2. run16 is the
release run of 1.2 from an empty build folder; the command failed it only
on the two pending rows that nothing failed under, and the release run of
commit 6d23922 on its build folder passed (``run16.rst``). run17 is the
release run of 1.3 from an empty build folder, with the flow of 834c64f and
the views and checks of 7d7f50d; it gave run16's layout, and ``make power``
missed the partial-load share with the testbench's default activity
(``run17.rst``). run19 is the same design from an empty build folder with
the RTL scan-output bench added to the configuration; the release run of
the command passed and ran that bench on no netlist (``run19.rst``). Records: ``synthesis.rst`` (synth-n4 and the
candidate count), ``early_constraints.rst`` (early-1),
``placement.rst`` (run1), ``mutants.rst``, ``gatesim.rst`` and ``clock_tree.rst`` (run2, run3).
