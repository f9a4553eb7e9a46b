# Constraints that placement, repair and the clock tree work to, clk at 943 ps
set clock_period 943
source [file join [file dirname [info script]] sao_clocks.sdc]

# scan_en has no case analysis here, as in the shift mode. The flow then times the D and SI
# paths of every scan flop together and scan_en's own paths, so that all of them get hold
# repair, and clock gates stay open for shift timing.

source [file join [file dirname [info script]] sao_ports.sdc]
source [file join [file dirname [info script]] sao_streams.sdc]

# Scan ports, at the functional clock
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable, with the shift budget
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The shift mode times scan_en at the 10 ns shift clock with a 3 ns budget, and the function
# mode holds it at 0. Here ten functional cycles (9.43 ns) stand in for one shift period, 0.57 ns
# stricter than the shift mode, with hold kept at the launch edge as there.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
