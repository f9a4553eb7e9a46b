run12: the port-skew stage and the release run
==============================================

run12 is a fresh clone of main with ``build/`` linked to an empty folder
on this machine. It ran in steps with the same clone and build folder:
``make route NUM_CORES=8`` on commit 17edc1c, then ``make eco``, ``make
flow`` and ``make signoff`` on the later commits named below. Each step
reused the stages before it by their content stamps, so every stage ran
once, from synthesis on, and ran with the inputs of the release commit.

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
