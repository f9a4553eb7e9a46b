# Timing view of sao_top at one corner (CORNER), with the functional constraints
# Each corner runs in a session of its own: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the next level.
source [file join [file dirname [info script]] load_corners.tcl]
set final_dir $build_dir/final
read_db $final_dir/$design_top.odb
read_spef $final_dir/$design_top.spef
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_func.sdc

# The view must not count the port drivers into its arcs, so the inputs are driven ideally.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design_top}_$::env(CORNER) $final_dir/${design_top}_$::env(CORNER).lib
write_sdc $final_dir/${design_top}_func.sdc
