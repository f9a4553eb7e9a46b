run12: the port-skew stage and the release run
==============================================

run12 is a fresh clone of main with ``build/`` linked to an empty folder
on this machine. It ran in steps with the same clone and build folder:
``make route NUM_CORES=8`` on commit 17edc1c, ``make eco`` on f486b01,
then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on fbf6ecb and
again on 2dc875e, the release commit. Each step reused the stages before
it by their content stamps, so every stage of the flow ran once, from
synthesis on, with the inputs that 2dc875e gives it.

==================  ==========  =============================================
Stage               Wall time   Result
==================  ==========  =============================================
synthesis           158 s
floorplan, grid     42 s
global placement    363 s
scan stitch         6 s
place               101 s
clock tree          126 s
chains              689 s
global route        353 s       WNS +0.17 ps, hold +10.0 ps, one SI pin at
                                388 ps against its 320 ps limit, as run9
detailed route      5,538 s     17,929 markers after the first pass, then
                                2,145, 44, 9, 9 and 0, as run9; 20.7 GB
==================  ==========  =============================================

The machine is faster than run9's (detailed route 5,538 s against
11,608 s), and every figure up to detailed route repeats run9's.

Why the port registers were counted wrong
-----------------------------------------

The first version of the port-skew stage (commit 2f24fd1, between
detailed route and the ECO) read the routed database and found the
farthest port register at +34.5 ps, inside its 40 ps target, so it swapped
nothing. The sign-off command had read the same layout (run9) at +49.3 ps.
A probe with the flow's timing and the sign-off command's arrival
measurement on run12's routed database gave exactly the command's figures
(mean 393.5 ps, ``u_record.ccsao_slot[23][0]`` at 442.8 ps), but that
register was not in the flow's list of port registers. The list left out
every scan port and the reset, although ``scan_in``, ``scan_out`` and
``rst_n`` carry budgets in the functional mode, and the register is the end
of a scan chain. The list found 139 registers, the command 153. Leaving out
only ``clk`` and ``scan_en`` it finds 156 (commit f486b01). The ECO's hold
loop reads the same list, so the ECO was started again with it.

The stage now runs after the ECO, on its routed database and its own
extraction, since it changes no wire (commit 1213874).

The port-skew stage on the routed layout
----------------------------------------

Before the ECO ran, the corrected stage was tried on a copy of run12's
routed database with its extraction::

  farthest port register u_record.ccsao_slot[23][0]$_DFF_P_ at slow: +49.3 ps, excess over 40 ps: 16.6 ps
  clkbuf_leaf_51__39749_ BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL ... kept
  clkbuf_leaf_50__39749_ BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL ... kept
  clkbuf_3_1__f__39749_ BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL ... kept
  clkbuf_3_5__f__39749_ BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL ... kept
  farthest port register u_record.ccsao_slot[23][0]$_DFF_P_ at slow: +39.5 ps, excess over 40 ps: 0.0 ps

Setup, hold and their totals did not move in the flow's timing (369 s on
four threads). That copy went through the finish stage and ``signoff run
--only clocks``:

==========================  =========  ======================================
Item                        Result     Detail
==========================  =========  ======================================
port_skew/func/SS/clk       pass       39.5 ps against 47.15 ps, 0 of 153 port
                                       registers over
port_skew/func/TT/clk       pass       26.6 ps
port_skew/func/FF/clk       pass       19.8 ps
slew/func/TT                pass       45.1 ps against 60 ps
==========================  =========  ======================================

The pending row for port skew was then reported as having nothing under
it, and it was removed (commit b551d97).

The ECO and the port-skew stage
-------------------------------

The ECO, with the corrected list, made exactly run11's edits: 23 setup and
39 hold swaps (``input4316`` given back for slew), 7 hold buffers and 26
nets touched. Its first try stopped with DRT-1231 on the same
``outer_cost[15]`` SE pin as run11's, and the second routed clean (991,
17, then 0 markers), 3,945 s in all. Its extraction read setup +16.75 ps
and hold +4.32 ps. The port-skew stage then read the ECO's database and
extraction (327 s)::

  farthest port register u_record.ccsao_slot[23][0]$_DFF_P_ at slow: +50.0 ps, excess over 40 ps: 18.1 ps
  clock cells swapped: 5
    clkbuf_leaf_51__39749_ BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
    clkbuf_leaf_50__39749_ BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
    clkbuf_3_1__f__39749_ BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    clkbuf_3_5__f__39749_ BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    clkbuf_0__39749_ BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
  setup worst 16.75 ps, total 0.00 ps; hold with scan_en held worst 4.32 ps, total 0.00 ps; slew violations 0
  farthest port register u_record.head_data[9]$_DFF_P_ at slow: +35.5 ps, excess over 40 ps: 0.0 ps

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on fbf6ecb ran the
port-skew stage, finish, GDS and views, then ``signoff run`` with the
release bars (about 12 minutes), then the own scripts. The command passed,
but ``make`` ended with ``Error 1`` on the metrics self-test::

  [metrics] layout_metrics.tcl failed without naming clock_tree

Its bad copy bypassed the clock buffers only, and the 25 HB delay cells of
the latency-balancing chains still formed a tree, so the clock_tree figure
passed on it. The copy now bypasses the delay cells too (2dc875e), and the
check is unchanged. ``make signoff`` on 2dc875e reused every stage of the
flow and ran the command and the own scripts again. The command's last
line::

  SIGNOFF PASS sao: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its report holds ``"release": true``. ``record`` passed (15 of 15), so
runs/signoff.csv still stands for this layout.

================================  ============  ============  ============
Figure                            run7          run11         run12
================================  ============  ============  ============
setup slack (SS)                  +10.8 ps      +10.6 ps      +12.3 ps
hold slack (FF)                   +5.7 ps       +4.3 ps       +4.3 ps
clock-pin slew at TT              46.1 ps       not kept      45.1 ps
port skew (limit 47.15 ps)        40.7 ps       **50.0 ps**   35.5 ps
cell area                         8,354 µm²     8,323 µm²     8,323 µm²
wire length                       254,754 µm    254,860 µm    254,863 µm
IR drop, worse rail               1.77%         not kept      1.49%
partial load (limit 45%)          **47.7%**     43.7%         43.7%
================================  ============  ============  ============

Hold at FF is 1.4 ps thinner than run7's. The chains flow's routed tree
left 22 endpoints missing hold by up to 17.7 ps before the ECO, and the ECO
repairs hold only up to its own targets (swaps to +3 ps, then new cells
with a 5 ps margin in the resizer's view), so it stops close to zero rather
than at run7's margin. Its own extraction read +4.32 ps afterwards, as the
command did. The port-skew stage left hold where the ECO put it.

The worst setup path runs from ``rst_n`` to ``u_record.tail_valid`` and
the worst hold path from ``u_ingest.ctu_flags[2]`` to
``u_record.header_word[34]`` at FF; both are kept as report excerpts in
``run12_setup_path.txt`` and ``run12_hold_path.txt``. The mutant check drew
the same eight survivors as before and caught 27 of 30 and 15 of 20.

Own scripts
-----------

In the run on 2dc875e every own script and self-test passed, and ``make
signoff`` ended without an error:

- scan shift: PASS on all eight chains, 1,260 flops each;
- reset four-state: PASS, the three control outputs 0 or 1 on all 741
  cycles from the first reset edge;
- power at TT on the final netlist and SPEF: full 14.707 mW, idle 0.863 mW
  (5.9%), partial 6.426 mW (43.7%, windows 43.4% and 44.0%), PASS; with
  the register files at their estimated 8.1 mW, 22.81 mW, 39.3% and 63.7%
  (estimates); the three self-tests rejected their bad inputs;
- metrics: SLVT 13.4% of 52,871 cells, utilization 55.99% at the start and
  60.50% final, 98.9% of flops behind a clock gate, flops at 373.9 to
  511.6 ps of insertion at SS (skew 137.7 ps) and 205.1 to 273.8 ps at FF,
  register files 360.0 to 404.9 ps at SS; the self-test rejected its bad
  copies (clock_tree among them) and the missing database;
- views-check: the abstract (outline, 154 signal pins on M4 and M5,
  obstructions over M1 to M8, VDD and VSS on 49 M9 straps), both netlists,
  the SDC of each mode, the SPEF by corner and the Liberty views at SS, FF
  and TT passed, and plain OpenSTA with the written views gave the
  database's setup and hold in both modes at all three corners;
- the layout picture, ``runs/sao_routed.png``.

Not done in this run: the flat timing with a chip's clock tree, which is
the chip team's, and any analysis of why detailed routing needs 17,929
markers' worth of repair (most of them on M2).
