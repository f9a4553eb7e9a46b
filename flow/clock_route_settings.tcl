# Clock tree and global-route settings of sao_top, read by the tree, chains, global-route and
# estimate stages (kept apart from settings.tcl, which every stage from synthesis reads)

# Clock tree
# The tree builder splits each clock net as an H-tree until a region holds at most this many
# sinks (its default is 15). At 15, a fine gate's 40 registers got a tree of about seven
# buffers, most of them driving eight registers or fewer; at 40 a region is one leaf buffer's
# load. Its root buffer is also the buffer of every H-tree branch and balancing chain, and a
# BUFx8 there, against the BUFx12f of release 1.0, took the estimated full load from 14.62 to
# 13.20 mW on the same placement (runs/clock_power.rst).
set cts_leaf_sinks   40
set cts_root_buffer  BUFx8_ASAP7_75t_$primary_tag
set cts_buffers      [list BUFx4f_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag]

# Leaf split
# The tree builder sizes a leaf by its load alone. With regions of 40, leaves of 17 to 56
# registers spread over up to 74 um, and run13 left 362 register clock pins over the 60 ps limit
# at TT (116 ps at worst) behind 14 of them. After the tree, every leaf whose worst register clock
# pin, estimated from placement at the slow corner, is slower than this limit is split in two
# along its longer side, each half with its own buffer of the leaf's size. On run13's tree
# stage, no leaf at or below 39 ps in this estimate routed above 37.2 ps at TT (runs/run14.rst).
set cts_leaf_slew_limit 38
set cts_leaf_split_rounds 3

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
