# Tree stage of sao_top, second session: setup and hold repair at the slow and fast corners
# together, on the tree that flow/cts.py saved
# The tree stage makes buffers and nets through the database (leaf split, register-file clock
# buffers). Repaired in the session that made them, hold stopped 35 ps short of its margin on a
# tree that a new session then repaired with four buffers, so repair reads the saved tree anew.
source [file join [file dirname [info script]] load_corners.tcl]
read_db $build_dir/cts_tree.odb
source $flow_dir/clock_route_settings.tcl
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc
set report_dir $build_dir/reports
estimate_parasitics -placement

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
