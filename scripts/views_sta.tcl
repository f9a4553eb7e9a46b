# Timing of the delivered views in plain OpenSTA, one corner and one step (VIEWS_STEP) a session
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/port_slack.tcl
set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEWS_STEP)
set corner    $::env(CORNER)
set report    [open $::env(VIEWS_REPORT) w]

# Kit and register-file libraries
# The kit names its corners in the file names, so the slow list gives the other two.
set corner_tags {slow _SS_ fast _FF_ typical _TT_}
define_corners $corner
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Slack at each port register, and for outputs the spread between late and early arrival
proc report_ports {report step corner map_file} {
  set handle [open $map_file r]
  foreach {port direction instance} [read $handle] {
    if {$direction eq "input"} {
      set slacks [port_slack -from [get_pins $instance/CLK] $corner]
      set spread 0.000
    } else {
      set pin [get_pins $instance/D]
      set slacks [port_slack -to $pin $corner]
      set late [[[lindex [find_timing_paths -to $pin -path_delay max -scenes $corner] 0] path] arrival]
      set early [[[lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0] path] arrival]
      set spread [format %.3f [sta::time_sta_ui [expr {$late - $early}]]]
    }
    puts $report "port $step $corner $port [join $slacks] $spread"
  }
  close $handle
}

# Drivers without parasitics, less the outputs that drive nothing and the wrapper's own (skip, as patterns)
proc unannotated_drivers {skip} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set count 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![string match " *" $line]} continue
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} continue
    set net [[get_pins $name] net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr count
    }
  }
  return $count
}

# Wrapper constraints
# Both sides of the comparison get the same clock and nothing else: the Liberty view carries no
# derate, and uncertainty would only shift both.
proc wrapper_constraints {} {
  create_clock -name clk -period $::env(WRAPPER_PERIOD) [get_ports {clk register_clk}]
  set_propagated_clock [all_clocks]
  if {$::env(WRAPPER_MODE) eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

switch $step {
  netlist {
    set mode $::env(MODE)
    read_verilog $views_dir/$design_top.v
    link_design $design_top
    read_spef $views_dir/${design_top}_$corner.spef
    read_sdc $views_dir/${design_top}_$mode.sdc

    puts $report "unannotated $mode $corner [unannotated_drivers {}]"
    set scene [sta::find_scene $corner]
    puts $report [format "worst %s %s %.3f %.3f" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    foreach port [lsort [lmap pin [all_inputs] {get_full_name $pin}]] {
      if {$port eq "clk"} continue
      puts $report "port $mode $corner $port [join [port_slack -from [get_ports $port] $corner]]"
    }
    foreach port [lsort [lmap pin [all_outputs] {get_full_name $pin}]] {
      puts $report "port $mode $corner $port [join [port_slack -to [get_ports $port] $corner]]"
    }
  }
  # The netlist wrapper is flat, with the block's port nets driven by the registers in its SPEF.
  # Read into an instance, the SPEF leaves every net that meets the top without parasitics.
  wrapper_netlist {
    read_verilog $::env(WRAPPER_FLAT)
    link_design ${design_top}_wrapper
    read_spef $::env(WRAPPER_SPEF)
    puts $report "unannotated wrapper $corner [unannotated_drivers {data register_clk wrapper_*}]"
    wrapper_constraints
    report_ports $report $step $corner $::env(WRAPPER_MAP)
  }
  wrapper_liberty {
    read_liberty $::env(WRAPPER_LIBERTY)
    read_verilog $::env(WRAPPER_NETLIST)
    link_design ${design_top}_wrapper
    wrapper_constraints
    report_ports $report $step $corner $::env(WRAPPER_MAP)
  }
  default {
    error "unknown VIEWS_STEP $step"
  }
}

puts $report "complete $step $corner"
close $report
