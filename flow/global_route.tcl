# Global route of sao_top, repair on routed parasitics and antenna check
source [file join [file dirname [info script]] load_corners.tcl]
read_db $build_dir/cts.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc

set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

# Signals on M2 to M7, M8 and M9 carry only the supply
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/clock_route_settings.tcl
set_grt_layer_adjustments
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Repair with global-route parasitics
# Each repair moves cells, so the moved nets are routed again before the next estimate.
# Slew and load keep a margin, since extraction reads long nets a little worse than this estimate.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use [get_lib_cells $hold_cells]
# Hold cells strung along a long scan hop left a 388 ps edge on an SI pin against its 320 ps limit,
# so slew is repaired once more. On trial g4 this repair met the limit on its own estimate, and the
# incremental route after it brought the edge back in the stage report; the ECO repairs slew again
# on extracted wires.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt
check_placement -verbose

# Antennas
# ASAP7's technology LEF carries no antenna rules, so this is expected to find nothing.
check_antennas -report_file $report_dir/grt_antennas.rpt

write_db $build_dir/grt.odb

estimate_parasitics -global_routing
utl::teeFileBegin $report_dir/grt_timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/grt_setup_path.rpt
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 > $report_dir/grt_hold_path.rpt
