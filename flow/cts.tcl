# Clock tree of sao_top: gates at their registers, the tree builder's trunk, leaf split,
# register-file clock buffers and the latency balance at the gates
# Timing repair on the tree follows in a session of its own (flow/cts_repair.tcl).
# flow/cts.py has read the libraries and the database already, since the tree builder's leaf size
# can only be set once a database is loaded.
if {![info exists ::cts_preloaded]} {
  source [file join [file dirname [info script]] load_corners.tcl]
  read_db $build_dir/placed.odb
}
source $flow_dir/clock_route_settings.tcl
source $flow_dir/rc.tcl
read_sdc $constraint_dir/sao_flow.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Register-file clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of the bank flops, which
# costs hold buffers on every macro input. The pins rejoin the register tree afterwards.
# Each pin keeps the name of its net's driver, since the tree builder may replace the net.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    set driver {}
    foreach port [$net getBTerms] {
      set driver [list port [$port getName]]
    }
    foreach net_term [$net getITerms] {
      if {[$net_term isOutputSignal]} {
        set driver [list pin [[$net_term getInst] getName] [[$net_term getMTerm] getName]]
      }
    }
    lappend macro_clock_pins [list $inst $pin $driver]
    $term disconnect
  }
}
puts "register-file clock pins taken off the tree: [llength $macro_clock_pins]"

# Gates at their registers
source $flow_dir/clock_gates.tcl
source $flow_dir/clock_balance.tcl
set own_gates [own_gates $block $cts_gate_max_loads $cts_gate_max_span]
set tree_nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $own_gates $inst] >= 0} continue
  set net [[$inst findITerm GCLK] getNet]
  lappend tree_nets $net
  if {![fine_gate $inst]} {
    $inst swapMaster [[ord::get_db] findMaster $cts_coarse_gate]
    place_at_centre $inst [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [term_centre $term] : [continue]}}]
  }
}
lassign [shallow_root_branch $block $cts_shallow_buffer] shallow_net moved
lappend tree_nets $shallow_net
puts "shallow branch of clk: $moved sinks"
puts "fine gates driving their registers: [llength $own_gates], clock nets left to the tree builder: [llength $tree_nets]"

# Tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -dont_use_dummy_load \
  -sink_clustering_enable -repair_clock_nets -clk_nets [join [lmap net $tree_nets {$net getName}] " "]
puts "tree builder's latency buffers taken out: [remove_balance_buffers $block]"
lassign [build_gate_leaves $block $own_gates $cts_gate_leaf_loads $cts_gate_leaf_span $cts_gate_leaf_buffer] direct leaves
puts "fine gates: $direct drive their registers, the rest $leaves leaf buffers"
lassign [size_gates $block $own_gates $cts_gate_sizes $cts_leaf_slew_limit $cts_gate_buffer_slew_limit] resized left
puts "fine gates: $resized size steps, [llength $left] still over the limit, [buffer_slow_gates $block $left $cts_gate_leaf_buffer] of them given a leaf buffer"

# Leaf split (flow/leaf_split.tcl)
source $flow_dir/leaf_split.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc
set ::leaf_split_count 0
for {set round 1} {$round <= $cts_leaf_split_rounds} {incr round} {
  set split [split_leaves $round [slow_leaves]]
  puts "leaf split round $round: $split leaves over $cts_leaf_slew_limit ps split"
  if {$split == 0} break
}
set left [slow_leaves]
puts "leaf split: $::leaf_split_count buffers added, [llength $left] leaves still over $cts_leaf_slew_limit ps or $cts_leaf_reach um"
foreach entry $left {
  puts [format "leaf split left: %s at %.1f ps, %.1f um" [[lindex $entry 0] getName] [lindex $entry 1] [lindex $entry 3]]
}

# Register-file clock pins back on the tree
# Each macro hangs on its own clock net's tree (the coarse gate's output or clk) at the depth of
# the registers that capture its read data, so that the read path keeps its cycle. Both clock
# pins of a macro load 50 fF, as much as sixty flops, which on a shared leaf slowed the clock
# edge of every flop there past the typical-corner limit. So the macro gets a buffer of its own
# beside its pins, with a repeater halfway when the feeding net's driver lies beyond 30 um.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}
proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach term [[lindex $nets $i] getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      # Dummy loads from latency balancing drive nothing.
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}
proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Net of the macro's own clock tree that each read-data register hangs from
# A register on a leaf of that tree counts the net that feeds its leaf buffer, so that the macro
# buffer stands in for the leaf buffer. A register behind a clock gate counts the tree net that
# clocks the gate, which leaves the macro a gate and a buffer early, on the safe side for the
# read path.
proc capture_feeds {macro tree} {
  set pending {}
  foreach term [$macro getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend pending [$term getNet]
    }
  }
  set seen {}
  set counts {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        set feed [clock_feed [[$inst findITerm CLK] getNet] $tree]
        if {$feed ne ""} {
          dict incr counts $feed
        }
      } elseif {![regexp {^(ICG|fakeregfile)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $counts
}
proc clock_feed {net tree} {
  set gated 0
  while {$net ne "NULL" && ![dict exists $tree $net]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  if {!$gated} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        return [[[$term getInst] findITerm A] getNet]
      }
    }
  }
  return $net
}

set leaf_reach [expr {30 * [$block getDbUnitsPerMicron]}]
set macro_clock_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_tag]
set macro_buffer_offset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach entry $macro_clock_pins {
  lassign $entry inst pin driver
  set term [$inst findITerm $pin]
  if {[lindex $driver 0] eq "port"} {
    set root [[$block findBTerm [lindex $driver 1]] getNet]
  } else {
    set root [[[$block findInst [lindex $driver 1]] findITerm [lindex $driver 2]] getNet]
  }
  if {$pin eq "wclk"} {
    $term connect [[$inst findITerm rclk] getNet]
    continue
  }
  set box [$term getBBox]
  set tree {}
  foreach net [buffer_tree $root] {
    dict set tree $net 1
  }
  set counts [capture_feeds $inst $tree]
  set feed ""
  set best_count 0
  dict for {net count} $counts {
    if {$count > $best_count} {
      set feed $net
      set best_count $count
    }
  }
  if {$feed eq ""} {
    error "no register on the clock tree of [plain_name $inst] captures its read data"
  }
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [plain_name $inst] _]"
  lassign [driver_location $feed] feed_x feed_y
  # Outside the macro, on the edge that holds its pins (mirrored macros have them on the right)
  set outline [$inst getBBox]
  if {[$box xMin] - [$outline xMin] > [$outline xMax] - [$box xMax]} {
    set pin_x [expr {[$box xMax] + $macro_buffer_offset}]
  } else {
    set pin_x [expr {[$box xMin] - $macro_buffer_offset - [$macro_clock_buffer getWidth]}]
  }
  set pin_y [$box yMin]
  set stages [list [list $pin_x $pin_y]]
  if {abs($feed_x - $pin_x) + abs($feed_y - $pin_y) > $leaf_reach} {
    set stages [linsert $stages 0 [list [expr {($feed_x + $pin_x) / 2}] [expr {($feed_y + $pin_y) / 2}]]]
  }
  set input $feed
  foreach stage $stages {
    set buffer [odb::dbInst_create $block $macro_clock_buffer "${name}_[llength $stages]_[lsearch $stages $stage]"]
    $buffer setLocation {*}$stage
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "[$buffer getName]_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $leaf
    set input $leaf
  }
  $term connect $leaf
  puts [format "%s clock pins on %d buffers fed from %s, the feed of %d of %d read-data registers" \
    [plain_name $inst] [llength $stages] [plain_name $feed] $best_count [tcl::mathop::+ {*}[dict values $counts]]]
}
global_connect

# Latency balance at the gates
write_db $build_dir/cts_unbalanced.odb
set latest [tree_latest $block]
puts [format "balance: latest register %.1f ps at SS, %.1f ps at FF before" {*}$latest]
lassign [downsize_early_buffers $block $latest] resized steps
puts [format "balance: %d buffers on early branches %d size steps smaller, latest register now %.1f ps at SS, %.1f ps at FF" \
  $resized $steps {*}[tree_latest $block]]
set ::pad_below_gates [gates_padded_below $block]
puts "balance: [dict size $::pad_below_gates] gates leave their pad to the cells below"
for {set round 1} {$round <= $cts_pad_rounds} {incr round} {
  lassign [balance_at_gates $block $latest] added padded
  puts [format "balance round %d: %d pad cells at %d tree cells, latest register now %.1f ps at SS, %.1f ps at FF" \
    $round $added $padded {*}[tree_latest $block]]
  if {$added == 0} break
}
global_connect
set left [slow_leaves]
puts "leaf check after the balance: [llength $left] leaves over $cts_leaf_slew_limit ps or $cts_leaf_reach um"
foreach entry $left {
  puts [format "leaf check after the balance: %s at %.1f ps, %.1f um" [[lindex $entry 0] getName] [lindex $entry 1] [lindex $entry 3]]
}

# Constraints with the tree in place
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc
estimate_parasitics -placement
detailed_placement

utl::teeFileBegin $report_dir/cts_tree.rpt
report_clock_skew -setup
report_clock_skew -hold
utl::teeFileEnd
utl::teeFileBegin $report_dir/cts_before_repair.rpt
report_tns
report_wns
report_worst_slack -min
utl::teeFileEnd
write_db $build_dir/cts_tree.odb
