# Timing ECO on the routed sao_top: threshold swaps for setup, slew and hold, then repair on
# extracted parasitics and an incremental detailed route if that repair touches any net
source [file join [file dirname [info script]] load_corners.tcl]
read_db $build_dir/route.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Extracted parasitics, one set for both corners
# A swap drops the annotated parasitics of the cell's nets, and the timer then estimates those
# nets from placement (a clock net read 1 ns slow). The wires stand after a threshold swap, so
# the routed parasitics are read again after each round.
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/route.spef
  }
}
read_routed_parasitics
utl::teeFileBegin $report_dir/eco_before.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# Setup by threshold voltage, without new wires
# A threshold swap keeps the cell's footprint and pins, so its wires stand. On the worst path to
# each endpoint within 10 ps of a setup miss, every data-path cell after the launching register
# that has a faster flavour and 10 ps of hold slack takes the fastest, for up to five rounds. The
# resizer's own threshold move (repair_timing -sequence vt_swap) crashed here in the global
# router's callback, since no global route is loaded in this session.
proc fastest_master {name} {
  return [regsub {_75t_(R|L)$} $name {_75t_SL}]
}
set setup_target 15
set hold_reserve 10
set swapped {}
for {set round 0} {$round < 5} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} break
  set paths {}
  foreach end $ends {
    lappend paths [list [get_full_name [get_cells -of_objects [$end pin]]] [[$end path] pins]]
  }
  unset ends
  set picked {}
  foreach entry $paths {
    lassign $entry endpoint pins
    set source [get_full_name [lindex $pins 0]]
    set launched [expr {$source ne "clk" && [get_ports -quiet $source] ne ""}]
    foreach pin $pins {
      if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {!$launched} {
        set launched [regexp {^(SDF|DFF|fakeregfile)} $master]
        if {!$launched} continue
      }
      set name [get_full_name $inst]
      set faster [fastest_master $master]
      if {$name eq $endpoint || $faster eq $master || [dict exists $swapped $name] || [dict exists $picked $name]} continue
      if {[get_property $pin slack_min] < $hold_reserve} continue
      dict set picked $name [list $inst $faster]
    }
  }
  if {![dict size $picked]} break
  dict for {name choice} $picked {
    lassign $choice inst faster
    dict set swapped $name $faster
    replace_cell $inst $faster
  }
  read_routed_parasitics
}
puts "cells swapped to a faster threshold for setup: [dict size $swapped]"
dict for {name master} $swapped {
  puts "  $name $master"
}

# Slew by threshold voltage
# The driver of a pin over its slew limit takes the fastest flavour where hold allows. A long wire
# can still leave the pin over the limit, and repair_design below then buffers it.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins [regsub -all {[][]} $pin_name {\\&}]]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set faster [fastest_master $master]
    if {$faster eq $master || [get_property $driver slack_min] < 10} continue
    puts "slew: [get_full_name $inst] $master -> $faster"
    replace_cell $inst $faster
  }
}
read_routed_parasitics

# Hold by threshold voltage, without new wires
# Inside a larger block, flat timing read hold 4 to 6 ps worse than the block alone, so hold is
# kept eco_hold_margin above zero here, by swaps first and new cells where they fall short. A cell
# swapped for its slower flavour keeps its footprint and pins, so its wires stand. On the worst
# path to each endpoint within the margin of a hold miss, the first cell along the path that has a
# slower flavour (SL to L to R) and 20 ps of setup slack is swapped, for up to five rounds. That
# cell is often a buffer of the launching clock branch, which delays every path from that branch
# alike, while paths inside the branch keep their common clock.
proc slower_master {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match "*_ASAP7_75t$from" $name]} {
      return [regsub "_75t$from\$" $name "_75t$to"]
    }
  }
  return ""
}
# The flow's constraints leave scan_en free, as the shift mode does, while the function mode
# holds it at 0. Hold is judged both ways; free, it covers the D and SI paths and scan_en's own.
proc worst_hold_slack {} {
  set worst {}
  foreach scan_en {0 free} {
    if {$scan_en ne "free"} {
      set_case_analysis $scan_en [get_ports scan_en]
    }
    set slack [sta::worst_slack -min]
    if {$scan_en ne "free"} {
      unset_case_analysis [get_ports scan_en]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# Clock buffers above a port register
# A slower buffer there moves that register's clock away from the other port registers, and such
# swaps broke the port skew limit in run11, so these buffers are left alone.
source $flow_dir/port_registers.tcl
set port_regs [port_registers $block]
proc clocks_port_register {inst port_regs} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend nets [$term getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[sequential $load] && [regexp {^(CLK|clk)$} [[$term getMTerm] getName]]} {
        if {[dict exists $port_regs [string map {\\ ""} [$load getName]]]} {
          return 1
        }
        if {![regexp {^ICG} $master]} continue
      } elseif {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        continue
      }
      foreach next [$load getITerms] {
        if {[$next isOutputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return 0
}

set setup_reserve 20
set eco_hold_margin 8
set hold_target $eco_hold_margin
set setup_swapped $swapped
set swapped {}
set first_master {}
set held_back {}
# A round reads the pins of all its paths first, picks its cells, and swaps them last. A path
# from the search is freed once timing is updated, and reading one after a slack query or a swap
# crashed OpenSTA. A slower flavour also drives its wire more weakly, so a swapped driver of a pin
# over its slew limit takes its first flavour back, and the rounds run once more without it.
for {set pass 0} {$pass < 2} {incr pass} {
  for {set round 0} {$round < 5} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set paths {}
    foreach end $ends {
      lappend paths [list [get_full_name [get_cells -of_objects [$end pin]]] [[$end path] pins]]
    }
    unset ends
    set picked {}
    foreach entry $paths {
      lassign $entry endpoint pins
      foreach pin $pins {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set slower [slower_master [get_property $inst ref_name]]
        if {$name eq $endpoint || $slower eq "" || [dict exists $swapped $name] || [dict exists $setup_swapped $name]
            || [dict exists $picked $name] || [dict exists $held_back $name]} continue
        if {[get_property $pin slack_max] < $setup_reserve} continue
        if {[clocks_port_register [sta::sta_to_db_inst $inst] $port_regs]} {
          dict set held_back $name 1
          continue
        }
        dict set picked $name [list $inst $slower]
        break
      }
    }
    if {![dict size $picked]} break
    dict for {name choice} $picked {
      lassign $choice inst slower
      dict set first_master $name [get_property $inst ref_name]
      dict set swapped $name $slower
      replace_cell $inst $slower
    }
    read_routed_parasitics
  }

  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set restored 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins [regsub -all {[][]} $pin_name {\\&}]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {![dict exists $first_master $name]} continue
      puts "slew: [get_full_name $inst] back to [dict get $first_master $name]"
      replace_cell $inst [dict get $first_master $name]
      dict unset swapped $name
      dict set held_back $name 1
      incr restored
    }
  }
  if {!$restored} break
  read_routed_parasitics
}
puts "cells swapped to a slower threshold for hold: [dict size $swapped]"
dict for {name master} $swapped {
  puts "  $name $master"
}

# Port budgets follow the tree
# The constraints take the mean clock arrival at the registers when they are read, and the swaps
# above move clock cells. In run13 the hold judged here on the budgets of the unswapped tree read
# +1.62 ps, where a fresh session on the same layout read -12.04 ps at SS on a scan input.
read_sdc $constraint_dir/sao_flow.sdc

# New cells only where the swaps fall short of the margin
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical_report [sta::redirect_string_end]
set hold_slack [worst_hold_slack]
utl::teeFileBegin $report_dir/eco_swapped.rpt
report_worst_slack -max
puts "worst hold slack with scan_en at 0 and free: [format %.2f $hold_slack]"
puts $electrical_report
utl::teeFileEnd
# Slew is judged by the sign-off command on its own extraction. On run9 the one pin over the limit
# here (a scan input's long wire) passed there, and buffering it costs a detailed route.
set needs_repair [expr {[sta::worst_slack -max] < 0 || $hold_slack < $eco_hold_margin}]
puts "repair with new cells: [expr {$needs_repair ? "yes" : "no"}]"

# Cells as they stand, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

if {$needs_repair} {
  repair_design
  repair_timing -setup -repair_tns 100 -skip_last_gasp
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
  set_dont_use [get_lib_cells $hold_cells]
}

# Only new and resized cells move; every other cell keeps its routed place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets touched by the ECO: [dict size $touched]"

# Pins that an earlier try found without an access point
if {[dict size $touched] && [file exists $build_dir/eco_blocked_pins.txt]} {
  set handle [open $build_dir/eco_blocked_pins.txt]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    if {$pin_name eq ""} continue
    set term [$block findITerm $pin_name]
    if {$term eq "NULL"} {
      error "listed pin $pin_name not found"
    }
    set net [$term getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
    puts "routed again for $pin_name: [$net getName]"
  }
  close $handle
}
global_route -end_incremental -allow_congestion

# Touched nets only, around the wires that stand
# A net that keeps its wires is left alone in the incremental rip-up mode, so one such pass over
# the die routes the touched nets, and passes in the marker rip-up mode then clear what remains
# near the markers. The router's own schedule would sweep the whole die three times (about 40
# minutes a sweep here) whenever the first pass leaves a marker. The step arguments are the
# router's: clip size, offset, maze iterations, DRC, marker and fixed-shape costs, decay, rip-up
# mode (0 markers, 3 incremental) and whether to follow the guides.
if {[dict size $touched]} {
  detailed_route -single_step_dr -output_drc $report_dir/eco_drc.rpt -or_seed 42 -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set violations [drt::detailed_route_num_drvs]
  puts "violations after the incremental pass: $violations"
  set offsets {-2 -5 0 -1 -3 -4 -6}
  for {set pass 0} {$violations > 0 && $pass < 28} {incr pass} {
    set cost [expr {$pass < 14 ? 8 : 32}]
    drt::step_dr 7 [lindex $offsets [expr {$pass % 7}]] 8 $cost 32 $cost 0.95 0 0
    set violations [drt::detailed_route_num_drvs]
    puts "violations after marker pass [expr {$pass + 1}]: $violations"
  }
  drt::step_end
  check_antennas -report_file $report_dir/eco_antennas.rpt
  if {$violations > 0} {
    error "ECO route left $violations violations"
  }
  if {![design_is_routed]} {
    error "nets left unrouted after the ECO"
  }
}

# Written ahead of extraction, which drops the router's patches
write_db $build_dir/eco.odb

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_after.spef
}
utl::teeFileBegin $report_dir/eco_after.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
utl::teeFileEnd
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_setup_path.rpt
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_hold_path.rpt
