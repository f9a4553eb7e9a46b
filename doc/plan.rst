Leadwork-SAO design plan
========================

Leadwork-SAO is the SAO and CCSAO estimation unit of our VVC encoder core. It
sits between the deblocking filter and the entropy coder, sees every sample
of a 128x128 CTU once, and decides the SAO parameters of each component and
the best CCSAO candidate of each chroma component before the next CTU
arrives. The transcoding chip carries eight encoder cores, so the block is
built as one flat ASAP7 macro, level ``sao``, top module ``sao_top``, and
every square micron counts eight times. This page is the specification of the
implementation: units, pipeline, clocking, floorplan and power grid, with the
budgets behind them. What is seen at the ports is in the interface
specification (Leadwork-SAO interface).

Units
-----

=================  ==========================================  ==========================
Unit               Contents                                    Memories
=================  ==========================================  ==========================
ingest             input register, flow control, pending and   luma and chroma line
                   active configuration, pass and column       buffers, two-port 128x64
                   counters, line buffers, 3-column windows,   each
                   CCSAO broadcast
SAO classifiers    edge category in four directions for two    none
                   luma lanes and one chroma lane, band index
CCSAO lanes        one per candidate: classifier, statistics   one 128x64 each
                   bank and class evaluator
statistics         edge classes in flops, luma band banks per  2 x 32x46, 1 x 64x64
                   lane, chroma band bank
decision           sequencer, SAO class evaluator, type,       none
                   direction, band and candidate selection
record             20-beat record buffer, two-entry output     none
                   buffer
=================  ==========================================  ==========================

The candidate count is the parameter ``CCSAO_CANDIDATES``. The architects
accept 3 to 5 (eight to ten SRAMs) once trial synthesis gives the area. The
first full synthesis gave about 67,500 cells with 4 candidates, each lane
being about 8,800 of them, so we build 3 (about 58,700 cells and eight
SRAMs), the count closest to the planned 48,000. The lanes and the decision
came out larger than the plan's estimate, mainly because every class
evaluator divides, multiplies and compares one class per cycle at 943 ps.
runs/ has the counts per unit.

Data flow
~~~~~~~~~

Each input beat carries two luma samples (rows 2j and 2j+1 of one column)
and one chroma sample. The luma line buffer holds, per luma column, the
reconstructed rows 2j-2 and 2j-1 and the original of row 2j-1 (30 of its 64
bits). Together with the beat this gives a four-row column, so luma lane 0
classifies row 2j-1 and lane 1 row 2j in pass j. The chroma line buffer holds,
per component and chroma column, rows j-2 and j-1 reconstructed and row j-1
original, so the chroma lane classifies row j-1 while row j arrives. Each
line-buffer word is read one cycle before it is rewritten, once per pass, so a
word is never read and written in the same cycle.

Three-column windows follow the line buffers. The centre column of a window
is classified when its right-hand column arrives, the last column of a pass
when the next pass starts, and the last column of the CTU by a flush of up
to three cycles after its last beat. Band statistics and CCSAO classes are
taken on arrival. The CCSAO classifiers need the co-located luma's right-hand
column, so the Cb and Cr samples of one chroma column are broadcast to the
lanes on consecutive cycles once that column has arrived.

Bin update pipeline
~~~~~~~~~~~~~~~~~~~

Any luma band bin or CCSAO bin can be hit on consecutive cycles, so every
bank runs the same read-modify-write with forwarding, three cycles from class
index to write-back against a limit of four:

=====  =====================================================================
Stage  Work
=====  =====================================================================
U0     class index and error registered, read address driven, match flags
       against U1 and U2 computed and registered
U1     read data, or the U2 or U3 value by the registered flags, plus the
       error; count plus one
U2     result registered, drives write address and data; the write lands at
       the next edge
U3     copy of the last written value, for a read that met its write on the
       same edge
=====  =====================================================================

The loop that must close in one cycle is U2 register, 3:1 mux, 24-bit adder,
U2 register, placed at the macro's pin edge. Clock-gate and isolation enables
are registered in U0, so no enable logic sits on that loop. The SRAM model
returns a scrambled word when a read meets a write to the same address on the
same edge, so a missing forward fails the testbench. Edge classes live in
flops, with one adder per direction and lane and a category select.

Bank addresses are the band for a luma lane bank, {component, band} for the
chroma bank and {component, class} for a CCSAO bank. A word holds a signed
sum and a count (s24 + u14 for luma, s23 + u13 for chroma and CCSAO).

Decision
~~~~~~~~

When the CTU has drained, the decision runs two passes. In pass 1 each CCSAO
lane reads its 128 entries through its own evaluator, and the SAO evaluator
reads 144 classes (16 luma edge classes with the lanes summed, 32 chroma
edge, 32 luma bands with the lanes summed, 64 chroma bands). Band positions
are searched on the fly with a window of four band costs plus the first three
for the wrap. In pass 2 the chosen SAO classes are read again and their
offsets recomputed into the record, and every bank is read and cleared, the
clear landing two cycles behind the read of the same entry. Only the choices
are kept between the passes, which costs about 140 cycles and saves the 3,400
flops that a stored offset per class would need.

Cycle budget
~~~~~~~~~~~~

====================================  ======
Step                                  Cycles
====================================  ======
sample beats of a 128x128 CTU         8,192
full reconfiguration, 3 + N beats     7
drain (window flush, lane and bank    about 12
pipelines, wait before pass 1)
pass 1                                about 160
pass 2                                about 140
total                                 about 8,510
====================================  ======

This is 5% inside the 9,000-cycle limit. At 1.06 GHz, 9,000 cycles a CTU
allow 117,800 CTUs a second, and 8K at 50 fps needs 60 x 34 x 50 = 102,000.
The workload run measures the real figure (``FIGURE ctu_cycles``).

Widths
~~~~~~

A luma lane sees 8,192 samples a CTU, so its count needs 14 bits and its sum
8,192 x 1,023 = 8,380,416 needs a signed 24-bit word. A chroma component
sees 4,096 samples, giving s23 and u13. The largest cost term is a CCSAO
candidate of 64 classes, below 2^40 in units of 1/64, so 48-bit signed costs
leave margin for lambda times the bits.

Clocking and reset
------------------

There is one clock domain, ``clk``, at 943 ps in function mode and 10 ns in
scan shift. ``rst_n`` is synchronous. It is registered once near the south
edge, and the internal reset is fanned out from a small tree of registers.
The two handshake registers (``s_axis_tready`` and ``m_axis_tvalid``) also
take ``rst_n`` straight from the pin, so both ports close at the first edge
at which it is sampled low, before the internal reset arrives. They open
again only once the internal reset has ended, because they are held by it
too.
Only control state is reset. Datapath state is cleared by the post-reset
clear (every bank entry and edge register, whatever the enables say, because
SRAM contents are unknown after power-up) and by pass 2 of every decision.

Clock gating has two levels. Coarse gates (the ``sao_clock_gate`` wrapper
around the ICG cell) sit on each unit and each candidate lane. Every gate,
the fine gates that synthesis makes included, takes its test enable from
``scan_en``, so that every chain shifts whatever the functional enables say. Their enable is a register that is set for any clear or the
registered reset, so a bank that is disabled at reset is still cleared and
synchronous reset reaches every flop. Otherwise it is the unit's enable
while its decision is in progress, and a lane's enable for the whole CTU.
While a CTU streams in, the classifier, edge statistics and band banks are
clocked only at edges where one of their stages holds a beat or a valid bit
must clear, as seen one cycle ahead in the valid bits upstream. Note that
with the input valid in every other cycle each of these units has a beat in
some stage on every cycle, so their gates close only in longer gaps.

The input register, the configuration registers and the record and output
buffers are on fine gates only, because a stalled record must be delivered
once the sink is ready, however long the block has been idle. Fine gates
come from the register enables in synthesis. A register whose synchronous
reset overrides its enable is mapped to an enable flop that also loads on
reset, so that it keeps its fine gate. The SRAM clock pins are taken
off the tree during clock tree synthesis and hung on the register tree with
their bank's pipeline flops, so a bank's SRAM and its U0 to U2 registers see
nearly the same clock. Each macro hangs on its own clock net's tree (its
coarse gate's output, or ``clk`` for the line buffers) at the depth of the
registers that capture its read data. For a register on a leaf of that
tree we take the net that feeds the leaf's buffer, and for one behind a
fine gate the tree net that clocks the gate. The macro then gets a BUFx16f
of its own beside its pins, fed from that net. Its two clock pins load
50 fF, as much as about a hundred flop clock pins, and on a shared leaf they
slowed the clock edge of every flop there past the 60 ps limit at TT. Where
the feeding buffer is more than 30 µm away, a second BUFx16f repeats the
clock halfway. Where the capture registers sit behind a fine gate, the
macro skips that gate and its subtree, so its clock comes before theirs and
the write and address paths lose setup rather than gain hold. Where they
hang on a leaf of the macro's own net, one or two BUFx16f (about 43 to 76 ps
at SS) stand in for a leaf buffer of about 45 ps, so the clock comes a
little later. The latency balance below then sets the macro's clock against
the flops'. Neither path has a window of its own, and both are timed by
the sign-off at each corner. The channels beside the line buffers keep 2 µm over the minimum
row width, so that they keep their rows and the buffer can stand next to
the pins.

The clock tree follows the gating. Each fine gate whose registers number
at most 120 and lie within 50 µm stands at the middle of its registers and
drives them itself, or through one level of BUFx8 leaves where they are
more than 16 or spread over more than 20 µm. Each leaf stands at the middle
of its group, and the gate at the middle of its leaves. A gate takes the
next size up, to ICGx5 at most, until its registers' clock pins are within
the leaf limit below (38 ps at SS on the placement estimate) or its leaves'
inputs within 50 ps. A gate that is still too slow for its registers drives
them through one leaf buffer. In run14 the tree builder had grown an H-tree
of at least three buffers under every gate's net, for six registers as for
forty, and a fine branch passed two buffer levels below its gate. The tree
builder now builds only the trunk from ``clk``, the eight coarse gates' nets
and the fine gates' nets that are larger than the above (35 nets in all). It
splits each as an H-tree until a region holds at most 40 sinks, with BUFx12f
and BUFx16f, on estimated M5 wires. The estimate takes the M5 values for
the trunk nets only. A net that drives register clock pins is estimated with
the signal wire values (32 against 19 Ω/µm), which errs on the slow side
for the leaves. The coarse gates are ICGx5 at the middle of their loads,
because an ICGx1 took 68 to 81 ps to reach the root of its tree 35 to 42 µm
away.

The tree builder sizes a leaf from its load alone, and in run13 some of its
leaves of 17 to 56 registers spread over up to 74 µm and routed 362 register
clock pins over the 60 ps limit at TT, 116 ps at worst. So after the tree,
every clock net whose slowest register clock pin is over 38 ps at SS on the
placement estimate, or which reaches a register more than 40 µm from its
buffer, is split in two along the longer side of its loads, the far part on
a new buffer of the leaf's size, each buffer at the middle of its part, for
up to four rounds. A net over the reach is cut at the widest gap between
neighbouring loads when that gap is 10 µm or more, so that a far register
gets a buffer beside it, and any other net is cut in the middle. The reach
rule came from run15, whose only slew miss (68.6 ps at TT) and its five
next-slowest pins sat on leaves that reached 69 to 79 µm from their buffer
and read within 38 ps in the estimate. Only a net driven by a buffer is
split, since the new buffer joins the buffer's input net, and a net driven
by a clock gate or left over the limit after four rounds is listed in the
stage's log, as is every net over the limit or the reach once the tree is
balanced. On run13's tree no leaf at or below 39 ps in that estimate routed
above 37.2 ps at TT. The tree's buffers and nets are made through the
database, and the timer in that session kept stale slews and left hold 35 ps
short, so setup and hold are repaired in a second session that reads the
saved tree.

The tree builder balances its branches with chains of delay buffers near the
root, matched to the mean arrival of its deepest net, and with dummy loads
on its leaves. In run14 that left the ungated and root-gated registers up to
140 ps later than the deepest gated ones, and the registers were clocked 385
to 541 ps after the ``clk`` pin at SS. So it adds no dummy loads (159 cells
and 0.1 mW in run15), its delay buffers are taken out, and the branches are
balanced at the gates instead. Every register's clock arrival is read at SS
and at FF on the placement estimate. From the root down, each buffer above
the fine gates first steps down through BUFx12f, BUFx8, BUFx6f, BUFx4f,
BUFx3 and BUFx2 while the delay that it adds fits what its latest register
lacks at both corners and its loads' edges stay within 38 ps (registers) or
50 ps (cells) at SS. That delay is read right after the swap, while the
timer has dropped the estimated parasitics of the buffer's nets, so the
checks pass steps that they should refuse. In trial gt10f the latest
register moved from 411.9 to 433.7 ps at SS that way (the root buffer went
from BUFx12f to BUFx4f), and the pads still aim at the latest register from
before the steps, so those registers stand up to 22 ps late. Trial gt10i
judges each step of a level on a fresh estimate. A smaller buffer on an
early branch saves power where a pad would add its own. Buffers below a fine
gate keep their size, since they switch only with their registers, and
sizing them down as well left the partial load at the same share of a lower
full load (trial gt10e). Then, from the root down, each cell of the tree,
buffer or gate, gets a pad at its input for what its latest register lacks
against the latest register of the whole tree. A pad is a run of HB delay
cells, longest first, ending in a BUFx2 that drives the tree cell. It fits
what the branch lacks at both corners (an HB4 counts 75 ps at SS and 37.5 ps
at FF), so that no branch is pushed past the latest register at either
corner, and a pad placed high serves every register below it. The delay
cells keep the pads' power low, which counts on the ungated root, where
BUFx2 pads alone drew about 0.4 mW (trial gt5). The BUFx2 hands on a clean
edge, since a pad of delay cells alone slowed the cell after it. A pad's
delay depends on the cell that it drives (a lone BUFx2 gave 21 to 38 ps at
SS for its 25), so each round pads only the first level from the root at
which a pad is added, and the next round times the tree again before it goes
deeper, for up to sixteen rounds. A cell that lacks less than the smallest
pad (25 ps at SS and 13 ps at FF) takes none and does not hold up the levels
below it. A gate whose net drives at most two tree cells and no register,
and whose enable has at least 200 ps of setup slack at SS, leaves its pad to
the cells below it, where the pad switches only while the gate is on. The
slack covers the later clock of the enable's registers once they are padded.
The register files count 5 ps late at FF, which puts them at the early side
of the flops' window. A larger lead saves hold cells on their write and
address inputs (37 at a 25 ps lead against 390 at 5 ps, trials gt2c and
gt5), but put them outside the flops' window.

Setup and hold are then repaired at the slow and fast corners together,
hold with a 10 ps margin and the HB delay cells. The flow's constraints
leave ``scan_en`` free, so every hold repair sees the shift paths too. The
global-route stage routes the whole block and repairs setup and hold as
before. The ECO repairs what is left on the extracted wires and judges hold
with ``scan_en`` held at 0, as the function mode does, and free, as the
shift mode does. It keeps
hold 8 ps above zero, first by swapping cells to a slower threshold flavour
and then with new cells, because hold inside a larger block read 4 to 6 ps
worse in flat timing than in the block alone, and hand-off wants 5 ps on
the sign-off figures.

The extracted wires move the branches against each other, which can leave
registers on port paths outside the port skew limit of 5% of the period
around the mean arrival (47.15 ps), as in run9 and run11, where two of them
sat 49 to 50 ps late at SS. So after detailed
routing, on the extracted wires, the port-skew stage walks the clock branch
of the farthest port register from its leaf towards the root and swaps one
cell at a time to the next faster (or slower) threshold flavour, until
every port register is within 40 ps of the mean. A swap keeps the cell's
footprint and wires. It stands only if it brings the port registers closer,
keeps the worst setup and hold slack, adds at most 5 ps to either total
negative slack and puts no pin over its slew limit. The ECO's hold repair
then leaves every clock buffer above a port register alone.

Operand isolation holds the inputs of disabled CCSAO classifiers, idle bank
adders and the idle decision datapath. The edge statistics keep each
direction's class select between events, and zero the read adder inputs
outside a read. With every candidate off the CCSAO broadcast registers hold.

Scan uses mux-D flops (SDFH, QN output only) in eight chains balanced to one
flop. The chains are stitched after global placement in placement order,
with the flops of one clock net kept together, because a hop between two
branches of the tree sees their skew as hold time. The
scan ports are in the RTL with ``scan_out`` tied low and are listed as
inserted in the sign-off configuration.

Timing budgets
--------------

=====================  =====================================================
Budget                 Value
=====================  =====================================================
per stage              943 - 25 uncertainty - about 30 skew, less SDFH
                       clock-to-Q (106 ps) and setup (33 ps) and 5% OCV:
                       about 700 ps of logic at SS with RVT scan flops, 740
                       with LVT
SRAM read loop         218 ps x 1.1 (typical-only view) + 3:1 mux + 24-bit
                       adder + setup is about 700 ps, against 888
inputs                 943 - 375 - 25 = 543 ps to the first register
outputs                943 - 470 - 25 = 448 ps from the last register
=====================  =====================================================

The port budgets count from the clock edge as it reaches the registers, not
from the ``clk`` pin. The constraints take the mean clock arrival at the
registers as the latency of the clock outside the block, so the tree's
insertion delay does not come out of them. That holds only while every
register on a port path is clocked within 5% of the period (47.2 ps) of that
mean, which the clock report checks after each stage and the sign-off command
checks on the layout.

Every input reaches a register through a few gates at most, and every output
comes straight from a register. ``s_axis_tready`` comes from the registered
beat count and ``m_axis_tready`` only steers the two-entry output buffer.

Floorplan
---------

With four candidates the macro area would be 6 x 280.9 (128x64,
8.36 x 33.6 µm) + 234.1 (64x64, 8.36 x 28.0 µm) + 2 x 102.1 (32x46,
6.08 x 16.8 µm) = 2,124 µm², and at the planned 48,000 cells of 0.13 µm² the
core would be (6,240 + 2,124) / 0.56 = 14,940 µm², about 150 x 100 µm. With
three candidates the macros take 1,843 µm², and the synthesized cell area
sets the core (runs/ gives the figures). The floorplan script sets the outline from
the scan-inserted netlist's cell area, and the outline is frozen at RTL
freeze.

Macros stand upright, flush with the north or south core edge, all nine in
orientation MY, so their west-edge M4 pins face east into their own logic and
stay on horizontal tracks. The order from west to east is:

=====  ========  ==========  ======  ============  ========  ======  ========  ======
Row    Macro     Logic       Macro   Logic         Macro     Logic   Macro     Logic
=====  ========  ==========  ======  ============  ========  ======  ========  ======
north  LB luma   ingest      L0/L1   SAO classif.  CCSAO 0   lane 0  CCSAO 2   lane 2
south  LB chr.   ingest      CHROMA  edge stats    CCSAO 1   lane 1  (none)    lane 1
=====  ========  ==========  ======  ============  ========  ======  ========  ======

L0 and L1 are the two 32x46 banks stacked (33.6 µm together) and CHROMA is
the 64x64. The middle band, about 31 µm high after the halos, carries the
stream from west to east: input, windows, SAO classifiers and edge
statistics, CCSAO broadcast, selection and record. The positions come from
the LEF sizes plus a 1 µm halo. No row beside a macro is narrower than
14 µm, because such rows get no taps.

Pins: ``s_axis_*`` on the west edge between the line buffers, ``m_axis_*``
in the middle of the east edge, and ``clk``, ``rst_n`` and the scan ports on
the south edge in the gaps between macros, with ``clk`` near the centre.

Power grid and layers
---------------------

Signals use M1 to M7, and M8 and M9 carry only supply. The rails are on M1
and M2, with sparse M5 to M7 straps. M5 straps also run over each macro to
reach its M4 supply pins. One M5 strap along a 33.6 µm macro has about
130 Ω and, fed from one end, would drop about 111 mV under the SRAM
estimate, so M6 crosses the macro straps at most every 20 µm. Over the
macros the grid is denser than over the logic (M5 at 1.08 µm, M6 at 5.4 µm
and an own M7 at 2.72 µm, against 5.4, 10.8 and 21.6 µm over the core),
because the sparse grid alone gave 3.55% drop at the SRAMs in the flow's
estimate. A dense M8 and M9 mesh spreads the current, and the block's supply pins are on the M9
straps. Static IR drop must stay within 3% per rail at TT, with the SRAM
power estimates of 1.2 mW per 128x64, 0.9 mW per 64x64 and 0.6 mW per 32x46.

Power
-----

Standard-cell power at TT, from the testbench's own activity, must meet:
idle (clock running, no stream) at most 15% of full load, partial load (half
input rate, CCSAO off) at most 45% of full load, and at least 90% of flops
behind clock gates. The CCSAO lanes are about 40% of the logic, so with them
off and half the beats, partial load is estimated at about 0.41 of full load.
SRAM figures rest on the estimates above and are marked as estimates.
