# Scan shift mode of sao_top, clk at 10 ns
set clock_period 10000
source [file join [file dirname [info script]] sao_clocks.sdc]

# scan_en is left free, so that its own paths to the scan flops and the clock gates' test
# enables are timed against its budget below. Setup and hold are then checked on the D and SI
# paths alike at the shift clock, which covers both shift and a capture at that clock.

source [file join [file dirname [info script]] sao_ports.sdc]
source [file join [file dirname [info script]] sao_streams.sdc]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
