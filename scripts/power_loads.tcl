# Power of one load at TT from its simulated activity; driven by scripts/power_loads.py
set prefix $::env(POWER_PREFIX)
set wires  $::env(POWER_WIRES)

# Libraries, standard cells first so that the session takes their units (ps, fF)
foreach lib [concat $::env(POWER_LIBS) $::env(POWER_MACRO_LIBS)] {
  read_liberty $lib
}

# Design and wires
if {$wires eq "estimate"} {
  read_db $::env(POWER_WIRE_FILE)
  set platform_dir $::env(POWER_PLATFORM)
  source $::env(POWER_PROJECT)/flow/rc.tcl
  estimate_parasitics -placement
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design sao_top
  if {$wires eq "spef"} {
    read_spef $::env(POWER_WIRE_FILE)
    sta::redirect_file_begin $prefix.parasitics.rpt
    report_parasitic_annotation
    puts "drivers [llength [get_pins -hierarchical * -filter {direction == output}]]"
    sta::redirect_file_end
  }
}

create_clock -name clk -period $::env(POWER_CLOCK_PS) [get_ports clk]

# Only a routed netlist has its clock tree. Before that the port drives every clock gate
# and ungated flop over one estimated net, and its slew would inflate their internal power.
if {$wires eq "spef"} {
  set_propagated_clock [all_clocks]
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_file_begin $prefix.annotation.rpt
report_activity_annotation
sta::redirect_file_end

# Power by group
sta::redirect_file_begin $prefix.power.json
report_power -format json -digits 6
sta::redirect_file_end
sta::redirect_file_begin $prefix.power.rpt
report_power -digits 5
sta::redirect_file_end

puts "POWER DONE"
