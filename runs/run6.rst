run6: port buffers, register-file clock buffers and array words by name
========================================================================

run6 took the RTL of run5 with four flow changes from an empty build
folder to GDS and a full sign-off, at eight threads throughout. The stages
were run by several ``make`` calls, each rerunning the stages whose scripts
had changed, so no single call built it all; ``make flow`` at the final
commit finds nothing to redo. The changes:

- every port gets one buffer in placement, and the repair after global
  routing keeps a 10% slew and load margin;
- each register file gets a BUFx16f of its own beside its pins, fed from
  the tree net that clocks the registers capturing its read data
  (runs/clock_tree.rst);
- the channels beside the line buffers keep 2 µm over the minimum row
  width, so that they keep their rows;
- synthesis maps every register array to flops word by word before
  ``synth``, so that each flop keeps its RTL element's name. Before, the
  memory passes folded four words into one (``chroma_count[1][0]`` held
  the RTL's ``chroma_count[4]``), and the sign-off ``rtl`` check, which
  pairs registers by name, compared flops of different elements.

================  ==========  =============================================
Stage             Wall time   Result
================  ==========  =============================================
synthesis         162 s       47,254 cells, 8,600.9 µm²
global placement  305 s
place             98 s        WNS 0, 78 input and 75 output port buffers
clock tree        140 s       WNS 0, hold +6.7 ps, 612 hold buffers
global route      369 s       WNS +1.5 ps, TNS 0, hold +10.0 ps,
                              no overflow, 10,278 µm²
detailed route    5,277 s     0 violations, 22.8 GB
================  ==========  =============================================

The first tree of this run hung each register file on the leaf that
clocked most of its bank's registers. In lane 2 that leaf lay on the
ungated register branch, about 100 ps later than the gated U2 registers
that capture the read data, and the tree stage ended at WNS -47 ps on
``rdata_out`` to ``u2_sum``. Following the read-data registers instead
put the macro a clock gate and a buffer ahead of them, which met setup
and cost hold buffers on the read paths (612, against 75 in run5).

ECO
---

Extraction of the routed database read setup +12.2 ps and one hold miss,
-0.75 ps from ``scan_in[7]`` to the first flop of chain 7. The repair would
have added one hold buffer, and with it a full detailed route, since the
router does not keep untouched wires (runs/run5.rst). The ECO now first
swaps cells on hold-missing paths to a slower threshold flavour, which
keeps every footprint and wire::

  cells swapped to a slower threshold for hold: 1
    input4316 BUFx2_ASAP7_75t_R
  worst slack min 5.74
  worst slack max 12.24

The first sign-off of this run found the router's patches gone: the ECO
had extracted its database before writing it, and sign-off counted 5,122
corner-spacing markers on M2 to M5, 11,994 V1 enclosure markers and seven
database shapes missing from the GDS. The ECO now keeps a second,
unextracted copy of the routed database and applies threshold swaps to
it when no wire changes. ``make signoff`` then ran the ECO (129 s),
finishing, GDS, views, the sign-off command and the own scripts.

Sign-off
--------

``make signoff`` ended ``SIGNOFF OPEN``: 28 checks passed, and ``record``
was open because the figures had moved from run2's. ``signoff run
--record`` wrote them to runs/signoff.csv, and a second full run on the
same layout ended::

  SIGNOFF PASS sao: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ============  ============
Figure                            run5          run6
================================  ============  ============
setup slack (SS)                  +4.9 ps       +12.2 ps
hold slack (FF)                   +1.9 ps       +5.7 ps
clock-pin slew at TT              84.5 ps       45.3 ps
port skew (limit 47.15 ps)        47.8 ps       42.4 ps
ports without a buffer            7             0
slew misses                       2             0
rtl: registers that differ        893           0
cell area                         8,631 µm²     8,354 µm²
wire length                       264,171 µm    254,785 µm
IR drop                           1.95%         1.77%
================================  ============  ============

``rtl`` rests 36 of 32,336 compare points (``u_eval.inner``) on 20,000
random cycles rather than a proof.

Own scripts
-----------

Scan shift passes on all eight chains (1,260 flops each), and no control
output is unknown after reset. SLVT is 13.4% of the cells, 98.9% of the
flops are behind a clock gate, utilization is 55.99% at the start and
60.68% at the end, and the flops see 400 to 509 ps of insertion delay at
SS (skew 109 ps), the register files 368 to 403 ps.

============  ==========  ==========  ========
Load          Total       Share       Limit
============  ==========  ==========  ========
full          15.78 mW    100%
idle          1.62 mW     10.3%       15%
partial       7.53 mW     **47.7%**   45%
============  ==========  ==========  ========

The partial load misses. Its clock network takes 3.54 mW, sequential cells
2.08 mW and combinational cells 1.90 mW, and the clock network alone
draws 1.33 mW at idle. The next step is either per-stage gating in the
RTL or a tree with shorter delay chains at its ungated root.
