# Shift-mode constraints of sao_top for its Liberty views, clk at 10 ns
# scan_en is left free, as in the shift mode, so that the views carry its setup and hold arcs.
# The port drivers are left out for the reason given in the function mode's file.
set clock_period 10000
set constraint_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
source $constraint_dir/sao_clocks.sdc

set_load 0 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source $constraint_dir/sao_streams.sdc

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
