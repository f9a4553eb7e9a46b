# Clock-pin slew and port-register arrival of one database at one corner (CORNER=typical|slow|fast)
source [file join [file dirname [info script]] load_corners.tcl]
set odb_file  $::env(CLOCK_ODB)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report    $::env(CLOCK_REPORT)
set slew_limit_ps  [expr {[info exists ::env(CLOCK_SLEW_PS)] ? $::env(CLOCK_SLEW_PS) : 60}]
set arrival_limit_ps 47.2

read_db $odb_file
source $flow_dir/rc.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set handle [open $report w]
puts $handle "corner $corners, parasitics [expr {$spef_file eq {} ? {estimated from placement} : $spef_file}]"

# Register clock pins over the slew limit, by driver
set over {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $slew_limit_ps} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter {direction == output}]
  set label [expr {$driver eq "" ? "port" : "[get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]"}]
  dict lappend over $label [format "%s %.1f" [get_full_name $pin] $slew]
}
puts $handle [format "clock pins over %.0f ps: %d, worst %.1f ps" $slew_limit_ps \
  [tcl::mathop::+ 0 {*}[lmap {key pins} $over {llength $pins}]] $worst]
dict for {driver pins} $over {
  set net [get_nets -of_objects [lindex [lindex $pins 0] 0]]
  puts $handle "  driver $driver, net [get_full_name $net], [llength [get_pins -of_objects $net -filter {direction == input}]] loads"
  foreach entry [lrange $pins 0 4] {
    puts $handle "    $entry"
  }
}

# Registers on port paths against the mean arrival
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk] name pins means
source $flow_dir/port_registers.tcl
set port_registers [port_registers [ord::get_db_block]]
set arrivals {}
dict for {pin corner_times} $pins {
  set cell [get_full_name [get_cells -of_objects [sta::get_full_name $pin]]]
  dict for {corner time} $corner_times {
    set offset [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
    dict lappend arrivals $corner [list $cell $offset]
  }
}
dict for {corner entries} $arrivals {
  set offsets [lmap entry $entries {lindex $entry 1}]
  puts $handle [format "%s: %d registers, mean %.1f ps, from %.1f to %.1f ps about it" $corner [llength $entries] \
    [sta::time_sta_ui [dict get $means $corner]] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  set outside 0
  set worst {none 0.0}
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry cell offset
    if {![dict exists $port_registers $cell]} continue
    if {abs($offset) > abs([lindex $worst 1])} {
      set worst $entry
    }
    if {abs($offset) <= $arrival_limit_ps - 5} continue
    incr outside
    puts $handle [format "  port register %s %+.1f ps" $cell $offset]
  }
  puts $handle [format "  port registers within 5 ps of the %.1f ps limit or past it: %d of %d, farthest %s %+.1f ps" \
    $arrival_limit_ps $outside [dict size $port_registers] {*}$worst]
}
close $handle
