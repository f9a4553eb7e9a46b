# Detailed route of sao_top
source [file join [file dirname [info script]] load_corners.tcl]
read_db $build_dir/grt.odb
source $flow_dir/rc.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/reports
file mkdir $report_dir

# A fixed seed and thread count make the result repeat exactly.
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 42 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}

write_db $build_dir/route.odb
