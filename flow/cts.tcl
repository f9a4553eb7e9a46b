# Clock tree of sao_top, then setup and hold repair at the slow and fast corners together
source [file join [file dirname [info script]] load_corners.tcl]
read_db $build_dir/placed.odb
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

# Tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$primary_tag \
  -buf_list [list BUFx4f_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag] \
  -sink_clustering_enable -repair_clock_nets

# Register-file clock pins back on the tree
# Each pin joins the leaf of its own clock net (the coarse gate's output or clk) that clocks most
# of its bank's registers, so that the macro and its pipeline flops see nearly the same clock.
# The bank is the macro's enclosing scope, widened one level at a time until a leaf clocks part
# of it. Only leaves whose buffer lies within 30 um of the pin compete, so that no long leaf wire
# delays the macro; with none that near, the nearest leaf serves.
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
proc leaf_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$term isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
      lappend sinks [plain_name $inst]
    }
  }
  return $sinks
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

set leaf_reach [expr {30 * [$block getDbUnitsPerMicron]}]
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
  set leaves {}
  foreach net [buffer_tree $root] {
    set sinks [leaf_sinks $net]
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  set near {}
  set nearest ""
  foreach leaf $leaves {
    lassign [driver_location [lindex $leaf 0]] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance <= $leaf_reach} {
      lappend near $leaf
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $leaf 0]
      set nearest_distance $distance
    }
  }
  set scope [lrange [split [plain_name $inst] .] 0 end-1]
  set best ""
  while {$best eq "" && [llength $scope]} {
    set prefix "[join $scope .]."
    set best_count 0
    foreach leaf $near {
      lassign $leaf net sinks
      set count 0
      foreach sink $sinks {
        if {[string first $prefix $sink] == 0} {
          incr count
        }
      }
      lassign [driver_location $net] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
      if {$count > $best_count || ($count == $best_count && $count > 0 && $distance < $best_distance)} {
        set best $net
        set best_count $count
        set best_distance $distance
      }
    }
    set scope [lrange $scope 0 end-1]
  }
  if {$best eq ""} {
    set best $nearest
    set best_count 0
    set prefix "no scope within reach"
    set best_distance $nearest_distance
  }
  $term connect $best
  puts [format "%s clock pins on %s with %d sinks in %s, %.1f um from its driver" [plain_name $inst] \
    [plain_name $best] $best_count $prefix [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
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

# Setup, then hold with a margin for the flat extraction at sign-off
repair_timing -setup -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb

# Reports at both corners
estimate_parasitics -placement
utl::teeFileBegin $report_dir/cts_timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_setup_path.rpt
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_hold_path.rpt
