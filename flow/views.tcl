# Liberty view of sao_top in one mode (MODE=func|shift) at one corner (CORNER=slow|fast|typical)
# Each corner runs in a session of its own: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the next level.
source [file join [file dirname [info script]] load_corners.tcl]
set final_dir $build_dir/final
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $final_dir/$design_top.odb
read_spef $final_dir/$design_top.spef
set ::clock_tree_built 1
read_sdc $flow_dir/views_$mode.sdc

# Input slews
# The port budgets assume a BUFx2 at every input. The view leaves out its delay but keeps the slew
# it gives each data input, since the writer takes each constraint as one value at one slew. The
# clock pin keeps an ideal edge, as the chip's clock tree drives it.
set handle [open $final_dir/${design_top}_${mode}_timing.txt r]
foreach line [split [read $handle] "\n"] {
  lassign $line kind line_corner port rise fall
  if {$kind ne "slew" || $line_corner ne $corner || $port eq "clk"} continue
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
}
close $handle

# The function mode's views keep the plain corner names.
set library ${design_top}_[expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set lib_file $final_dir/$library.lib
write_timing_model -library_name $library $lib_file

# Note, outline area, leakage and supply pins
# The writer gives the area of the cells inside, while the chip places and counts the outline.
# It writes no power and applies no derate, whatever the SDC sets, so the view gets the layout's
# leakage and a note. It also lists VDD and VSS as signal inputs, which a chip netlist would have
# to tie; they become pg_pins.
set die [[ord::get_db_block] getDieArea]
set outline_um2 [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
set leakage_pw [format %.0f [expr {[lindex [sta::design_power [sta::find_scene $corner]] 2] * 1e12}]]
set mode_text [dict get {func "function mode (scan_en low)" shift "shift mode (scan_en free, clk at 10 ns)"} $mode]
set note "$design_top at the $corner corner, from the routed layout and its extracted parasitics\
  in $mode_text. Input constraints hold at the slew of the BUFx2 that the port\
  budgets assume, the clock at an ideal edge. Arcs carry no on-chip-variation derate. Leakage is\
  the layout's, and no dynamic power is given. Arcs and leakage of the register files rest on\
  their typical-only views and placeholder power, and are estimates."
set handle [open $lib_file r]
set text [read $handle]
close $handle
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply_volts
set edits [list \
  {comment\s*:\s*"";} "comment : \"$note\";" \
  {(\n\s*area\s*:\s*)[0-9.]+[ \t]*;?} "\\1$outline_um2 ;" \
  {(\n\s*is_macro_cell\s*:\s*true;)} "\\1\n    cell_leakage_power : $leakage_pw;" \
  {(\n\s*nom_voltage\s*:\s*[0-9.]+;)} "\\1\n  voltage_map (VDD, $supply_volts);\n  voltage_map (VSS, 0.0);" \
  {pin\("VDD"\)\s*\{[^{}]*\}} "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" \
  {pin\("VSS"\)\s*\{[^{}]*\}} "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"]
foreach {pattern replacement} $edits {
  if {![regsub $pattern $text $replacement text]} {
    error "$lib_file: no match for $pattern, where the writer's output was expected"
  }
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
