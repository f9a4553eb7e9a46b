# Clock tree and global-route settings of sao_top, read by the tree, global-route and estimate
# stages (kept apart from settings.tcl, which every stage from synthesis reads)

# Tree builder
# It builds the trunk from clk, the shallow branch, the coarse gates' nets and the few fine gates'
# nets that are too large for one leaf level, and splits each as an H-tree until a region holds
# at most this many sinks (its default is 15). It uses its root buffer for every branch. When it
# still built every gate's net, BUFx8 there took the estimated full load from 14.62 to 13.20 mW
# against BUFx12f (runs/clock_power.rst). On the few nets that it builds now, a BUFx12f root took
# 52 ps off the latest register against BUFx8 (trials gt8a and gt8b). BUFx16f is left out: with
# it, the coarse gates' trees and their leaves drew 0.46 mW more, pads included (gt5 against gt6,
# runs/run15.rst).
set cts_leaf_sinks   40
set cts_root_buffer  BUFx12f_ASAP7_75t_$primary_tag
set cts_buffers      [list BUFx8_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag]

# Gates
# A fine gate with registers within these loads and span drives them through at most one leaf
# level, a leaf for each group within the next two limits. It takes the next size up until its
# registers' clock pins meet the leaf limit below, or its leaves' inputs the buffer limit, and one
# still over drives its registers through a leaf buffer. Coarse gates stand at the middle of their
# loads and take ICGx5, since an ICGx1 took 68 to 81 ps to reach its tree's root 35 to 42 um away.
set cts_gate_max_loads 120
set cts_gate_max_span 50
set cts_gate_leaf_loads 16
set cts_gate_leaf_span 20
set cts_gate_buffer_slew_limit 50
set cts_coarse_gate ICGx5_ASAP7_75t_R
set cts_gate_leaf_buffer BUFx8_ASAP7_75t_$primary_tag
set cts_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set cts_shallow_buffer BUFx12f_ASAP7_75t_$primary_tag

# Latency balance
# Pad cells with their delay at SS and FF in ps, each driving its like, and the BUFx2 that ends
# every pad, with its delay after a delay cell. The delay cells draw a small part of a buffer's
# power for their delay, which counts on the ungated root, and a BUFx2 after them hands on a clean
# edge, where an HB1 pad alone slowed the cell after it and overshot the target by 40 ps at SS
# (runs/run15.rst). The register files' lead is at FF.
set cts_pad_cells {HB4xp67 {75.0 37.5} HB3xp67 {57.0 29.0} HB2xp67 {37.0 18.5} HB1xp67 {20.5 10.5}}
set cts_pad_tail {BUFx2 {25.0 13.0}}
set cts_macro_lead_ps 5.0
set cts_pad_rounds 16
# A gate whose net drives at most this many tree cells, and whose enable has this much setup slack
# at SS, leaves its pad to those cells (55 gates on run14's placement). The slack covers the pads
# of the enable's own registers, up to about 150 ps.
set cts_pad_below_cells 2
set cts_pad_below_slack 200.0
# Sizes that buffers on early branches step down through, before any pad
set cts_downsize_buffers {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}

# Leaf split
# The tree builder sizes a leaf by its load alone. With regions of 40, leaves of 17 to 56
# registers spread over up to 74 um, and run13 left 362 register clock pins over the 60 ps limit
# at TT (116 ps at worst) behind 14 of them. After the tree, every leaf whose worst register clock
# pin, estimated from placement at the slow corner, is slower than this limit is split in two
# along its longer side, each half with its own buffer of the leaf's size. On run13's tree
# stage, no leaf at or below 39 ps in this estimate routed above 37.2 ps at TT (runs/run14.rst).
set cts_leaf_slew_limit 38
set cts_leaf_reach 40
set cts_leaf_gap 10
set cts_leaf_split_rounds 4

# Global-route capacity adjustment by layer
# With 0.25 on every layer, release 1.0 routed 39% of M2's capacity and 4 to 6% of M5 to M7,
# and detailed routing began from 17,929 markers, most of them on M2. M2 and M3 keep more room
# for pin access here.
set grt_layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
proc set_grt_layer_adjustments {} {
  foreach {layer adjustment} $::grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
