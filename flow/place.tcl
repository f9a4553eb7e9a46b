# Repair and detailed placement of sao_top, reports at the slow corner
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/scan.odb
source $flow_dir/rc.tcl
read_sdc $constraint_dir/sao_flow.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

# Tie cells, one for each load
foreach tie [list $tie_low_cell $tie_high_cell] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 [get_lib_pins */$cell/$port]
}

# Port buffers
# Every switching port meets exactly one buffer, scan ports included, so that the block presents a
# known load and drive at its edge and hold repair has a cell to size on each input.
buffer_ports -inputs -outputs

# Electrical and setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/placed.odb
write_def $build_dir/placed.def

# Supplies and static drop at SS
foreach net $supply_nets {
  check_power_grid -net $net
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $slow_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
utl::teeFileBegin $report_dir/place_ir.rpt
foreach net $supply_nets {
  analyze_power_grid -net $net
}
utl::teeFileEnd

# Layout picture
exec klayout -zz -r $flow_dir/layout_image.py -rd design=$build_dir/placed.def \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd image=$build_dir/placed.png

# Timing at SS, clocks ideal
estimate_parasitics -placement
report_tns > $report_dir/place_timing.rpt
report_wns >> $report_dir/place_timing.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_timing.rpt
utl::teeFileAppendBegin $report_dir/place_timing.rpt
report_design_area
utl::teeFileEnd

# Worst path per top-level unit
# A generate scope (g_*) and the instance inside it count as one unit.
set units {}
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] .]
  if {[llength $path] < 2} {
    set unit top
  } elseif {[string match g_* [lindex $path 0]] && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] .]
  } else {
    set unit [lindex $path 0]
  }
  dict lappend units $unit $cell
}
dict for {unit cells} $units {
  group_path -name $unit -to $cells
}
file delete $report_dir/place_unit_paths.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report_dir/place_units.rpt
foreach unit [lsort [dict keys $units]] {
  report_checks -path_delay max -path_group $unit -digits 1 >> $report_dir/place_unit_paths.rpt
}

# Threshold-voltage mix
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag
  dict incr flavours $tag
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set handle [open $report_dir/place_vt.rpt w]
dict for {tag count} $flavours {
  puts $handle [format "%-3s %7d %6.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
close $handle
set super_low [expr {[dict exists $flavours SL] ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
if {$super_low > $slvt_limit_pct} {
  error [format "SLVT is %.1f%% of the cells, over %s%%" $super_low $slvt_limit_pct]
}
