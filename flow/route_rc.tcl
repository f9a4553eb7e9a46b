# Extracted parasitics of the routed sao_top, for the ECO
# Extraction drops the router's patches from the database that it reads, so it runs in a session
# of its own and the ECO reads the routed database untouched.
source [file join [file dirname [info script]] load_corners.tcl]
read_db $build_dir/route.odb
source $flow_dir/rc.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
if {![file exists $build_dir/route.spef]} {
  error "no parasitics written"
}
