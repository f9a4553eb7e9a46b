run7: one make signoff from a clean checkout
============================================

run7 is a fresh clone of commit 3d659b0 (run6's RTL and flow), with
``build/`` linked to an empty folder and one call, ``make signoff
NUM_CORES=8``: synthesis to GDS and views, the full ``signoff run``, then
the own scripts. It changes nothing in the design; it shows that the
repository builds and signs off on its own.

================  ==========  =============================================
Stage             Wall time   Result
================  ==========  =============================================
synthesis         147 s
floorplan, grid   40 s
global placement  267 s
scan stitch       6 s
place             96 s        the same placed database as run6, byte for byte
clock tree        118 s
global route      384 s
detailed route    4,582 s     0 violations, 20.5 GB
ECO               135 s       one threshold swap (``input4316``), no net
                              touched
finish, GDS       43 s
views             53 s        slow and fast Liberty, one session each
================  ==========  =============================================

The ECO read, after extraction of the routed database::

  worst slack max 10.79
  worst slack min -0.64
  cells swapped to a slower threshold for hold: 1
    input4316 BUFx2_ASAP7_75t_R
  nets touched by the ECO: 0
  worst slack min 5.66

Sign-off
--------

The sign-off command's last line::

  SIGNOFF PASS sao: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed (15 of 15), so run6's recorded figures in
runs/signoff.csv still stand for this layout.

================================  ============  ============
Figure                            run6          run7
================================  ============  ============
setup slack (SS)                  +12.2 ps      +10.8 ps
hold slack (FF)                   +5.7 ps       +5.7 ps
clock-pin slew at TT              45.3 ps       46.1 ps
port skew (limit 47.15 ps)        42.4 ps       40.7 ps
cell area                         8,354 µm²     8,354 µm²
wire length                       254,785 µm    254,754 µm
IR drop                           1.77%         1.77%
================================  ============  ============

The placed databases of the two runs are equal, byte for byte; the routed
results differ a little (setup +10.8 against +12.2 ps). Where the two
diverge after placement was not looked into.

Own scripts
-----------

``make signoff`` then ran the own scripts and ended with ``Error 1``,
because the power script failed on the partial load:

- scan shift: PASS on all eight chains, 1,260 flops each;
- reset four-state: PASS, the three control outputs 0 or 1 on all 741
  cycles from the first reset edge;
- power: idle 10.3% (1.62 of 15.78 mW), PASS; partial load 47.7%
  (7.53 mW), FAIL against 45%;
- the power script's three self-tests rejected their bad inputs;
- metrics: SLVT 13.4% of 52,847 cells, 98.9% of the flops behind a clock
  gate, utilization 55.99% at the start and 60.68% at the end, flops at
  400 to 510 ps of insertion at SS (skew 109 ps), register files 369 to
  403 ps; the self-test rejected its bad copies;
- the layout picture was drawn.

Coverage in the same sign-off run: 100% of lines and 99.8% of branches;
mutants 90% over all modules and 75% in control logic, with eight
survivors (runs/mutants.rst).
