Integration notes
=================

Leadwork-SAO is delivered as one hard macro per encoder core. It abuts the
deblocking filter on its west edge and drives the entropy coder from its east
edge. This page lists what chip integration needs beyond the interface
specification (Leadwork-SAO interface).

Views
-----

=========================  ==================================================
View                       Made by
=========================  ==================================================
GDS                        ``make gds``, streamed with KLayout using the
                           platform layer map; the register files are black
                           boxes
LEF abstract               ``make finish``, with the pins, the M9 supply pins
                           and obstructions over the occupied layers
Liberty (SS, FF, TT)       ``make views``, one OpenROAD session per mode and
                           corner, from an SDC without a driving cell
                           (``sao_top_<corner>.lib`` for ``func``,
                           ``sao_top_shift_<corner>.lib`` for ``shift``)
Netlist                    ``make finish`` (logic cells) and ``make views``
                           (with taps, fill and supply pins)
SPEF                       ``make views``, one file per corner
SDC                        ``make views``, one file per mode (``func``,
                           ``shift``), with the port budgets as numbers and
                           nothing sourced
=========================  ==================================================

All of them land in ``build/sao/final/``.

Figures that rest on the SRAM power estimates (1.2 mW per 128x64, 0.9 mW per
64x64, 0.6 mW per 32x46) or on their typical-only timing views are
estimates.

Outline and pins
----------------

The die is 165.240 x 110.160 µm (18,203 µm²) and holds the logic and the
eight register files. Pins sit on the edges that face the block's
neighbours. Their exact positions are in the LEF abstract.

=====  =====  ===========================================  ==================
Edge   Layer  Ports                                        Neighbour
=====  =====  ===========================================  ==================
west   M4     ``s_axis_*`` (68 pins)                       deblocking filter
east   M4     ``m_axis_*`` (67 pins)                       entropy coder
south  M5     ``clk`` near the middle, ``rst_n``,          chip clock, reset
              ``scan_en``, ``scan_in``, ``scan_out``       and test
=====  =====  ===========================================  ==================

The streams run straight across the block from west to east, so the
deblocking filter should abut the west edge and the entropy coder the east
edge, with their stream pins facing ours. Inside the block, signals use M1
to M7 and M8 and M9 carry only the supply mesh. The abstract obstructs M1
to M9 over the whole block, so the top does not route over it.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. An
input budget is the part of the cycle used outside the block before the
edge, and an output budget the part used outside after the data leaves.

=================  ==========  ===========  ================================
Ports              ``func``    ``shift``    Comment
=================  ==========  ===========  ================================
``s_axis_*``       375 ps      375 ps       inputs and ``s_axis_tready``
``m_axis_*``       470 ps      470 ps       outputs and ``m_axis_tready``
``rst_n``          470 ps      470 ps
``scan_in``,       470 ps      3 ns         held static in function mode
``scan_out``
``scan_en``        held at 0   3 ns         timed in shift mode only
=================  ==========  ===========  ================================

Inputs are modelled as driven by BUFx2_ASAP7_75t_R and outputs as loaded by
4 fF. Every port meets exactly one buffer inside the block, and every
output is driven from a register through that buffer. The written SDC of
each mode carries these budgets as numbers.

Clock
-----

``clk`` enters on the south edge near the middle and is the only clock. It
is timed at 943 ps in function mode and at 10 ns in scan shift, with 25 ps
of setup and 8 ps of hold uncertainty and 5% on-chip variation. The chip's
tree should deliver ``clk`` to the pin so that the block's registers see
the latency that the Liberty view states, since the port budgets count
from there.

Clock arrival at the block's clock pins, from run17, the release run of
1.3 (``make metrics`` on the final layout and its extraction).

================  ==================  ========  ====================
Corner            Flops               Skew      Register files
================  ==================  ========  ====================
SS                322.7 to 391.9 ps   69.2 ps   322.4 to 361.6 ps
FF                174.3 to 218.3 ps   44.0 ps   177.6 to 199.0 ps
================  ==================  ========  ====================

The worst register clock pin reads 44.3 ps at TT, and every register on a
port path lies within 27.7 ps of the mean arrival over the registers, which
the port budgets count from (the limit is 47.15 ps). The Liberty views
carry the clock's insertion inside their port arcs, timed from the ``clk``
pin with an ideal edge, so the chip's tree sees the block as a set of arcs
from its own clock pin. run17 leaves +7.9 ps of hold at FF and +8.8 ps at
SS inside the block in both modes, which is the margin the chip's flat
timing has to keep. Setup at SS is +17.1 ps, an estimate, since the worst
path starts at a register file's read arc (239.8 ps, its typical-only view
of 218 ps times the 1.10 derate). That loop closes as long as the read takes
at most 256.9 ps at SS, 1.18 times the typical view. The thinnest hold path at FF
runs from ``u_decision.u_ccsao_select.cb_cost[27]`` to the record buffer.
Release 1.1 left +1.1 ps and 1.0 +4.3 ps. No run of this project has timed
the block flat inside a chip, so how much of that margin flat timing leaves
is not known here; the chip team should time the block flat with its own
tree.

Reset
-----

``rst_n`` is synchronous and registered inside the block. Reset the
deblocking filter's output stage and the entropy coder's input stage
together with this block. A beat offered at the edge where ``rst_n`` is
first sampled low is lost, and a record that was being sent is cut without
its last beat. After reset, allow 160 cycles before the first beat is
accepted.

Scan
----

Eight chains, balanced to one flop, run from ``scan_in[i]`` to
``scan_out[i]`` with ``scan_en`` high, shifted at 100 MHz (10 ns). The scan
flops have only a QN output, so a chain inverts its data an odd or even
number of times, and the chain report of the scan-shift simulation gives
the length and inversion of each chain. Every clock gate opens while
``scan_en`` is high.

Sign-off times the shift mode with ``scan_en`` free, at the 10 ns clock
and at SS and FF. That covers ``scan_en`` itself, from its pin to the SE
pins of the 10,080 scan flops and the test enables of the clock gates,
with its 3 ns budget, so it must settle within 3 ns of a clock edge and
stay stable until the next one. It also covers the shift paths (SI) and
the capture paths (D) at the shift clock. Capture is not timed at speed.
The shift-mode Liberty views carry ``scan_en``'s setup and hold arcs, and
the function-mode views carry none, since in function mode the chip must
tie ``scan_en`` low.

Supply
------

``VDD`` and ``VSS`` are pins on the block's vertical M9 straps, 1.6 µm wide, the two
nets alternating at a pitch of 6.48 µm across the whole block. The top must
connect its grid to every strap it crosses, with enough bumps or straps
that its own drop leaves room for the block's.

The block's static drop in run17 is 1.60% of the supply on VSS and 1.04%
on VDD, at TT with the register-file estimates and with ideal supplies on
every M9 pin shape, so the top has about 1.4% of the 3% limit for its own
grid and bumps.

Power
-----

Standard-cell power at TT from the testbench's own activity on run17's
final netlist and extraction. The testbench drives ``s_axis_tdata``,
``s_axis_tuser`` and ``s_axis_tlast`` to zero between beats by default. The
held-lines row assumes instead that the deblocking filter keeps the last
beat on them, which AXI4-Stream does not require.

=======================  ===========  =====================================
Load                     Cells only   With register files (estimate)
=======================  ===========  =====================================
full                     12.28 mW     20.38 mW
idle                     0.79 mW      8.89 mW
partial                  5.58 mW      13.68 mW
partial, lines held      5.49 mW      13.59 mW
=======================  ===========  =====================================

The partial load is 45.4% of full load with the lines zeroed, over the
specification's 45%, and 44.7% with them held. The difference comes from
the hold cells and input buffers on the 66 data, user and last lines.

The register files are added at their estimated 1.2, 0.9 and 0.6 mW each
(8.1 mW for the eight), since their views carry placeholder power.

Not checked, and estimates
--------------------------

* The register files are black boxes in the GDS, DRC and LVS. Their
  timing views are typical-only and carry twice the cell derate, and their
  power tables are placeholders, so every figure that rests on them (macro
  timing arcs, the power totals with the register files, the IR drop under
  the SRAM estimates) is an estimate.
* ASAP7's technology LEF has no antenna rules and no current limits, so
  antennas and electromigration are not checked.
* There is no crosstalk or dynamic-drop analysis.
* The hold margin left at the block's ports assumes the chip's clock
  arrives as the Liberty view states. Flat timing with the chip's own tree
  is the chip team's.
