# Port registers' clock arrival, brought towards the mean by threshold swaps in their clock branch
source [file join [file dirname [info script]] load_corners.tcl]
read_db $build_dir/eco.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# A swap drops the annotated parasitics of the cell's nets, and the wires stand after it, so the
# routed parasitics are read again after each swap.
proc read_routed_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/eco_after.spef
  }
}
read_routed_parasitics

# Offsets from the mean arrival of every register (ps), by port register and corner
# The sign-off limit is 5% of the period (47.15 ps) at every corner. The target leaves room for
# the difference between this extraction and the sign-off command's own.
set offset_target 40.0
source $flow_dir/port_registers.tcl
set port_regs [port_registers $block]
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {pin corner_times} $pins {
    set cell [get_full_name [get_cells -of_objects [sta::get_full_name $pin]]]
    if {![dict exists $::port_regs $cell]} continue
    dict for {corner time} $corner_times {
      dict set offsets $cell $corner [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
    }
  }
  return $offsets
}
proc farthest {offsets} {
  set worst {"" "" 0.0}
  dict for {cell corner_offsets} $offsets {
    dict for {corner offset} $corner_offsets {
      if {abs($offset) > abs([lindex $worst 2])} {
        set worst [list $cell $corner $offset]
      }
    }
  }
  return $worst
}
proc excess {offsets} {
  set total 0.0
  dict for {cell corner_offsets} $offsets {
    dict for {corner offset} $corner_offsets {
      set total [expr {$total + max(0.0, abs($offset) - $::offset_target)}]
    }
  }
  return $total
}

# Worst hold slack and total negative hold slack
# The flow's constraints leave scan_en free, as the shift mode does, while the function mode
# holds it at 0. Hold is judged both ways.
proc hold_slacks {} {
  set worst {}
  set total 0.0
  foreach scan_en {0 free} {
    if {$scan_en ne "free"} {
      set_case_analysis $scan_en [get_ports scan_en]
    }
    set slack [sta::worst_slack -min]
    set total [expr {$total + [sta::total_negative_slack -min]}]
    if {$scan_en ne "free"} {
      unset_case_analysis [get_ports scan_en]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total]
}
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
}

# Flavour one step faster (R to L to SL) or slower
proc flavour_step {master direction} {
  set order {_R _L _SL}
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> stem tag]} {
    return ""
  }
  set index [expr {[lsearch $order $tag] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Clock cells from a register's clock pin up towards the root, nearest first
proc clock_branch {inst} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    set term [$inst findITerm clk]
  }
  set branch {}
  for {set level 0} {$level < 16 && $term ne "NULL"} {incr level} {
    set net [$term getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set parent [$driver getInst]
    set master [[$parent getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} break
    lappend branch $parent
    set term [$parent findITerm [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]]
  }
  return $branch
}

set offsets [port_offsets]
set setup_start [sta::worst_slack -max]
set setup_total_start [sta::total_negative_slack -max]
lassign [hold_slacks] hold_start hold_total_start
set slew_start [slew_violations]
utl::teeFileBegin $report_dir/port_skew_before.rpt
puts [format "setup worst %.2f ps, total %.2f ps; hold with scan_en at 0 and free worst %.2f ps, total %.2f ps; slew violations %d" \
  $setup_start $setup_total_start $hold_start $hold_total_start $slew_start]
puts [format "farthest port register %s at %s: %+.1f ps, excess over %.0f ps: %.1f ps" \
  {*}[farthest $offsets] $offset_target [excess $offsets]]
utl::teeFileEnd

# Swaps, one at a time
# The farthest port register's clock branch is walked from its leaf towards the root. A swap stands
# if it lowers the total excess over the target, leaves the worst setup and hold slack no worse
# than they were (or above the margins that the ECO keeps), adds at most 5 ps to either total
# negative slack, and puts no new pin over its slew limit. Cells nearer the root move more
# registers, which these checks judge. What misses stays for the ECO to repair.
set setup_margin 15.0
set hold_margin 5.0
set tried {}
set swaps {}
for {set trial 0} {$trial < 24} {incr trial} {
  lassign [farthest $offsets] cell corner offset
  if {abs($offset) <= $offset_target} break
  set direction [expr {$offset > 0 ? "faster" : "slower"}]
  set candidate ""
  foreach inst [clock_branch [dict get $port_regs $cell]] {
    set name [$inst getName]
    set step [flavour_step [[$inst getMaster] getName] $direction]
    if {$step eq "" || [dict exists $tried $name]} continue
    set candidate [list $inst $name [[$inst getMaster] getName] $step]
    break
  }
  if {$candidate eq ""} {
    puts "no clock cell left to swap above $cell"
    break
  }
  lassign $candidate inst name master step
  dict set tried $name 1
  if {![replace_cell $name $step]} {
    error "$name could not take $step"
  }
  read_routed_parasitics
  set trial_offsets [port_offsets]
  set setup [sta::worst_slack -max]
  set setup_total [sta::total_negative_slack -max]
  lassign [hold_slacks] hold hold_total
  set slew [slew_violations]
  set kept [expr {[excess $trial_offsets] < [excess $offsets] - 0.1
    && $setup >= min($setup_start - 1.0, $setup_margin)
    && $hold >= min($hold_start - 1.0, $hold_margin)
    && $setup_total >= $setup_total_start - 5.0
    && $hold_total >= $hold_total_start - 5.0
    && $slew <= $slew_start}]
  puts [format "%s %s -> %s for %s (%+.1f ps at %s): excess %.1f ps, setup %.2f/%.2f, hold %.2f/%.2f, slew %d, %s" \
    $name $master $step $cell $offset $corner [excess $trial_offsets] $setup $setup_total $hold $hold_total $slew \
    [expr {$kept ? "kept" : "undone"}]]
  if {$kept} {
    set offsets $trial_offsets
    lappend swaps [list $name $master $step]
  } else {
    replace_cell $name $master
    read_routed_parasitics
  }
}

set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
lassign [hold_slacks] hold hold_total
set slew [slew_violations]
utl::teeFileBegin $report_dir/port_skew_after.rpt
puts "clock cells swapped: [llength $swaps]"
foreach swap $swaps {
  puts "  [join $swap { }]"
}
puts [format "setup worst %.2f ps, total %.2f ps; hold with scan_en at 0 and free worst %.2f ps, total %.2f ps; slew violations %d" \
  $setup $setup_total $hold $hold_total $slew]
puts [format "farthest port register %s at %s: %+.1f ps, excess over %.0f ps: %.1f ps" \
  {*}[farthest $offsets] $offset_target [excess $offsets]]
dict for {cell corner_offsets} $offsets {
  dict for {corner offset} $corner_offsets {
    if {abs($offset) > $offset_target - 5} {
      puts [format "  %s at %s: %+.1f ps" $cell $corner $offset]
    }
  }
}
utl::teeFileEnd

write_db $build_dir/skew.odb
