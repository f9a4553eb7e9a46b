# Clock arrival by branch and hold cells by branch pair of one sao_top database
source [file join [file dirname [info script]] .. flow load_corners.tcl]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set odb_file    [setting TABLES_ODB $build_dir/final/$design_top.odb]
set spef_file   [setting TABLES_SPEF ""]
set report_file [setting TABLES_REPORT build/clock_tables.rst]
set title       [setting TABLES_TITLE $odb_file]

if {![file readable $odb_file]} {
  error "cannot read $odb_file"
}
read_db $odb_file
source $flow_dir/rc.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/sao_flow.sdc
if {$spef_file ne ""} {
  if {![file readable $spef_file]} {
    error "cannot read $spef_file"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "extracted ($spef_file)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}
proc master_of {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""
}

# Tree from the clock port
# Each tree cell records its input net; each net its driver (a tree cell, or the port).
set net_driver {}
set cell_input {}
set tree_cells {}
set sinks {}
set clock_net [[$block findBTerm clk] getNet]
set pending [list $clock_net]
dict set net_driver $clock_net port
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict set sinks $term [list macro $net]
      continue
    }
    if {[string match ICG* $name]} {
      if {[[$term getMTerm] getName] ne "CLK"} continue
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|HB|INV)} $name]} {
      set output [$inst getFirstOutput]
    } elseif {[regexp {^(DFF|SDF)} $name] && [[$term getMTerm] getName] eq "CLK"} {
      dict set sinks $term [list flop $net]
      continue
    } else {
      continue
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict set cell_input $inst $term
    lappend tree_cells $inst
    dict set net_driver [$output getNet] $inst
    lappend pending [$output getNet]
  }
}

# Cells from the port to a net
proc path_to {net} {
  set path {}
  while {[dict get $::net_driver $net] ne "port"} {
    set inst [dict get $::net_driver $net]
    set path [linsert $path 0 $inst]
    set net [[dict get $::cell_input $inst] getNet]
  }
  return $path
}

# Late arrival of the rising clock edge at a pin, in ps
proc arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {[regexp -line {^\(clk \^\) r (\S+) f (\S+)$} $text -> rise fall]} {
    foreach value [list $rise $fall] {
      if {[regexp {^[-0-9.e]+:([-0-9.e]+)$} $value -> late]} {
        return $late
      }
    }
  }
  error "no arrival of clk at $pin: [string trim $text]"
}
proc term_name {term} {
  return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}
# The database keeps a name's brackets escaped, as get_pins wants them.
proc sta_pin {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Branch of a sink: its gates on the way from the port
# Coarse gates are the sao_clock_gate wrappers' cells, fine gates those that synthesis made.
proc gate_kind {inst} {
  expr {[string match *u_icg [plain [$inst getName]]] ? "coarse" : "fine"}
}
proc branch_of {kind path} {
  if {$kind eq "macro"} {
    return "register files"
  }
  set gates [lmap inst $path {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    gate_kind $inst
  }]
  if {![llength $gates]} {
    return "ungated"
  }
  return [join $gates " + "]
}
proc gate_name {path} {
  set gate clk
  foreach inst $path {
    if {[string match ICG* [[$inst getMaster] getName]] && [gate_kind $inst] eq "coarse"} {
      set gate [regsub {\.u_icg$} [plain [$inst getName]] ""]
    }
  }
  return $gate
}

source $flow_dir/port_registers.tcl
set port_registers [port_registers $block]

# Arrival at every sink at both corners
set rows {}
dict for {term entry} $sinks {
  lassign $entry kind net
  set path [path_to $net]
  set pin [sta_pin $term]
  set times [lmap corner {slow fast} {arrival $pin $corner}]
  set cell [plain [[$term getInst] getName]]
  set branch [branch_of $kind $path]
  lappend rows [list $term $kind $branch [gate_name $path] [dict exists $port_registers $cell] {*}$times $path]
}
puts "clock sinks: [llength $rows], tree cells: [llength $tree_cells]"

# Stage delays along a path, with the net that each stage drives
proc stage_lines {path} {
  set lines {}
  set chain {0.0 0.0}
  foreach inst $path {
    set input [sta_pin [dict get $::cell_input $inst]]
    set output_term [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
    set output [sta_pin $output_term]
    set delays [lmap corner {slow fast} {expr {[arrival $output $corner] - [arrival $input $corner]}}]
    set wires [lmap corner {slow fast} {expr {[arrival $input $corner]}}]
    set net [$output_term getNet]
    set loads 0
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] ok x y
      if {!$ok} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    set name [plain [$inst getName]]
    if {[regexp {^(delaybuf|HB)} $name] || [string match HB* [master_of $inst]]} {
      set chain [list [expr {[lindex $chain 0] + [lindex $delays 0]}] [expr {[lindex $chain 1] + [lindex $delays 1]}]]
    }
    lappend lines [format "  %-44s %-10s %6.1f %6.1f  %4d loads, %5.1f um" \
      [string range $name end-43 end] [master_of $inst] {*}$delays $loads $span]
  }
  return [list $lines $chain]
}

set handle [open $report_file w]
puts $handle "Clock arrival by branch: $title"
puts $handle "[string repeat = [string length "Clock arrival by branch: $title"]]\n"
puts $handle "Parasitics $parasitics, late rising arrival of clk at each clock pin in ps, slow (SS) and fast (FF) corners.\n"

# Summary by branch and by coarse gate
proc summary {rows index} {
  set groups {}
  foreach row $rows {
    dict lappend groups [lindex $row $index] $row
  }
  return $groups
}
proc range_row {label group} {
  set slow [lmap row $group {lindex $row 5}]
  set fast [lmap row $group {lindex $row 6}]
  format "%-34s %6d  %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f" $label [llength $group] \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
}
set rule "[string repeat = 34] ======  ====== ====== ======  ====== ====== ======"
set header [format "%-34s %6s  %6s %6s %6s  %6s %6s %6s" Branch Sinks "SS min" "SS max" skew "FF min" "FF max" skew]
foreach {heading index} {"By gate level" 2 "By coarse gate" 3} {
  puts $handle "$heading\n[string repeat - [string length $heading]]\n\n$rule\n$header\n$rule"
  dict for {label group} [summary $rows $index] {
    puts $handle [range_row $label $group]
  }
  set flops [lsearch -all -inline -index 1 $rows flop]
  puts $handle [range_row "all flops" $flops]
  set ports [lsearch -all -inline -index 4 $rows 1]
  puts $handle [range_row "port registers" $ports]
  puts $handle "$rule\n"
}

# Paths of the earliest and latest sink of each gate level at SS
puts $handle "Stages\n------\n"
puts $handle "Each stage: cell, size, delay at SS and FF from its input pin to its output pin (ps), and the net\nthat it drives (loads, half-perimeter of its pins). Chain cells are the delaybuf and HB cells.\n"
dict for {label group} [summary $rows 2] {
  set sorted [lsort -real -index 5 $group]
  foreach {which row} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    lassign $row term kind branch gate port slow fast path
    lassign [stage_lines $path] lines chain
    puts $handle "$label, $which at SS: [term_name $term], $slow ps at SS, $fast ps at FF,\n[llength $path] stages, chain cells [format "%.1f ps at SS, %.1f at FF" {*}$chain]::\n"
    puts $handle [join $lines \n]
    puts $handle ""
  }
}

# Chain delay ahead of each coarse gate and of the ungated leaves
puts $handle "Chains by branch\n----------------\n"
set chain_rule "[string repeat = 34] ======  ====== ======  ======"
puts $handle "$chain_rule\n[format "%-34s %6s  %6s %6s  %6s" "Branch (coarse gate)" Sinks "SS max" "FF max" Cells]\n$chain_rule"
dict for {label group} [summary $rows 3] {
  set worst {0.0 0.0 0}
  set seen {}
  foreach row $group {
    set path [lindex $row 7]
    set key [join [lmap inst $path {$inst getName}] /]
    set prefix [lmap inst $path {
      if {![regexp {^(delaybuf|HB)} [plain [$inst getName]]] && ![string match HB* [master_of $inst]]} continue
      set inst
    }]
    if {[dict exists $seen $prefix]} continue
    dict set seen $prefix 1
    if {[llength $prefix] < [lindex $worst 2]} continue
    set sum {0.0 0.0}
    foreach inst $prefix {
      set input [sta_pin [dict get $cell_input $inst]]
      set output [sta_pin [$inst getFirstOutput]]
      set sum [lmap corner {slow fast} total $sum {expr {$total + [arrival $output $corner] - [arrival $input $corner]}}]
    }
    if {[lindex $sum 0] >= [lindex $worst 0]} {
      set worst [list {*}$sum [llength $prefix]]
    }
  }
  puts $handle [format "%-34s %6d  %6.1f %6.1f  %6d" $label [llength $group] {*}$worst]
}
puts $handle "$chain_rule\n"

# Hold cells by branch pair
# A hold cell is an HB delay cell, or a buffer that hold repair named hold*, off the clock tree.
# Each counts towards the launch and capture branch of the worst hold path through it at FF.
set branch_of_cell {}
foreach row $rows {
  dict set branch_of_cell [plain [[[lindex $row 0] getInst] getName]] [lindex $row 2]
}
set tree_set {}
foreach inst $tree_cells {
  dict set tree_set $inst 1
}
proc is_hold_cell {inst} {
  if {[dict exists $::tree_set $inst]} {
    return 0
  }
  set master [master_of $inst]
  expr {[string match HB* $master] || ([string match BUF* $master] && [string match hold* [plain [$inst getName]]])}
}
proc branch_of_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return "[get_property $pin direction] port"
  }
  set name [plain [get_full_name $cell]]
  if {[dict exists $::branch_of_cell $name]} {
    return [dict get $::branch_of_cell $name]
  }
  return "register files"
}
set hold_count 0
set pairs {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr hold_count
  set paths [find_timing_paths -path_delay min -through [sta_pin [$inst getFirstOutput]] -corner fast]
  if {![llength $paths]} {
    set key {none none none}
  } else {
    set path [lindex $paths 0]
    set end [get_property $path endpoint]
    set mode [expr {[get_property $end lib_pin_name] in {SI SE} ? "shift" : "func"}]
    set key [list [branch_of_pin [get_property $path startpoint]] [branch_of_pin $end] $mode]
  }
  dict incr pairs $key
}
puts $handle "Hold cells by branch pair\n-------------------------\n"
puts $handle "$hold_count hold cells off the clock tree, by the launch and capture branch of the worst hold path\nthrough each at FF. Shift where that path ends on a scan input.\n"
set pair_rule "[string repeat = 26] [string repeat = 26] =====  ======"
puts $handle "$pair_rule\n[format "%-26s %-26s %-5s  %6s" Launch Capture Mode Cells]\n$pair_rule"
foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $pairs {list $key $count}]] {
  lassign $entry key count
  puts $handle [format "%-26s %-26s %-5s  %6d" {*}$key $count]
}
puts $handle "$pair_rule"
close $handle
puts "TABLES DONE $report_file"
