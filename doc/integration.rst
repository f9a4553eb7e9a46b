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
                           platform layer map; the SRAMs are black boxes
LEF abstract               ``make finish``
Liberty (SS, FF)           ``make views``, one OpenROAD session per corner,
                           with ideal input drivers
Netlist                    ``make finish``, the final netlist with scan
SPEF                       ``make finish``, extracted from the final layout
SDC                        ``constraints/sao_func.sdc`` and
                           ``constraints/sao_shift.sdc``
=========================  ==================================================

All of them land in ``build/sao/final/``.

Figures that rest on the SRAM power estimates (1.2 mW per 128x64, 0.9 mW per
64x64, 0.6 mW per 32x46) or on their typical-only timing views are
estimates.

Clock and reset
---------------

``clk`` enters on the south edge, near the middle. The block is timed at
943 ps in function mode and 10 ns in scan shift. Port budgets count from the
mean clock arrival at the block's registers, so the chip's clock tree should
deliver ``clk`` to the pin with the latency that the Liberty view states.

``rst_n`` is synchronous and registered inside the block. Reset the
deblocking filter's output stage and the entropy coder's input stage
together with this block. A beat offered at the edge where ``rst_n`` is
first sampled low is lost, and a record that was being sent is cut without
its last beat. After reset, allow 160 cycles before the first beat is
accepted.

Port budgets
------------

=================  ===============  ==============================
Ports              External delay   Comment
=================  ===============  ==============================
``s_axis_*``       375 ps           inputs and ``s_axis_tready``
``m_axis_*``       470 ps           outputs and ``m_axis_tready``
``rst_n``          470 ps
scan ports         3 ns             shift mode only
=================  ===============  ==============================

Inputs are modelled as driven by BUFx2 and outputs as loaded by 4 fF.
Every port meets exactly one buffer inside the block, and every output is
driven from a register through that buffer.

Scan
----

Eight chains, balanced to one flop, run from ``scan_in[i]`` to
``scan_out[i]`` with ``scan_en`` high, at 100 MHz. The scan flops have only
a QN output, so a chain inverts its data an odd or even number of times; the
chain report in runs/ gives the length and inversion of each chain. Every
clock gate opens while ``scan_en`` is high.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on the M9 straps. M8 and M9 are used
only for supply inside the block, and signals stay on M1 to M7, so the chip
can route over the block on M8 and above only where its own grid allows.
