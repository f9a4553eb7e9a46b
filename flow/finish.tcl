# Fill, final database, netlist, abstract and parasitics of sao_top
source [file join [file dirname [info script]] load_corners.tcl]
read_db $build_dir/skew.odb
set final_dir $build_dir/final
file mkdir $final_dir

# Fill every row gap; taps stay where they are
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Database and DEF are written ahead of extraction, which drops the router's patches.
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells [list TAPCELL* FILLER*] $final_dir/$design_top.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design_top.lef

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_top.spef
if {![file exists $final_dir/$design_top.spef]} {
  error "no parasitics written"
}
