# Scan chains of sao_top, stitched in placement order after global placement
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/place_global.odb

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_in*]]

# Clock gates open in shift
# Placement may have buffered scan_en already, so its whole buffer tree counts.
set enable_tree [list $scan_enable]
for {set i 0} {$i < [llength $enable_tree]} {incr i} {
  foreach term [[lindex $enable_tree $i] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_tree [[$inst getFirstOutput] getNet]
    }
  }
}
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm SE]
  if {[$term getNet] ni $enable_tree} {
    $term disconnect
    $term connect $scan_enable
    incr rewired
  }
}
puts "clock gates moved onto scan_en: $rewired"

# Reset register, whose D follows rst_n through buffers or inverters only
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
set pending [list [[$block findBTerm rst_n] getNet]]
set first_stages {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend pending [[$inst getFirstOutput] getNet]
    } elseif {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
      lappend first_stages $inst
    }
  }
}
puts "reset register first stages: [lmap inst $first_stages {plain_name $inst}]"

# Flops grouped by their clock net, groups and the flops inside each in a serpentine order
# (strips 10 um wide, west to east, alternately up and down). A hop between two branches of the
# clock tree sees their skew as hold time and costs delay cells, so grouping by the net at CLK,
# which the tree builder clusters locally, keeps nearly every hop inside one branch.
set strip [expr {10 * [$block getDbUnitsPerMicron]}]
proc serpentine_key {x y} {
  set column [expr {int($x) / $::strip}]
  return [list $column [expr {$column % 2 ? -int($y) : int($y)}]]
}
proc serpentine_sort {keyed} {
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set keyed_groups {}
dict for {clock members} $groups {
  set keyed {}
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend keyed [concat [serpentine_key $x $y] [list $inst]]
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  lappend keyed_groups [concat [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    [list [serpentine_sort $keyed]]]
}
set flops [concat {*}[serpentine_sort $keyed_groups]]
puts "clock nets at scan flops: [dict size $groups]"
set total [llength $flops]
puts "scan flops: $total in $chain_count chains"

# Chain boundaries, balanced to one flop
set bounds {0}
for {set chain 1} {$chain <= $chain_count} {incr chain} {
  lappend bounds [expr {($total * $chain) / $chain_count}]
}
# A chain must not end on the reset register's first stage.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
  if {[lindex $flops $last] in $first_stages} {
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
  }
}

# Stitching
# SDFH has only QN, so every chain inverts at each stage.
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  if {![[lindex [$net getITerms] 0] isOutputSignal]} return
  set driver [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain flops inverts first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    set term [$flop findITerm SI]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $previous
    set previous [output_net $flop]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  puts $report [format "%-6d %6d %8s  %-40s %s" $chain [llength $members] \
    [expr {[llength $members] % 2 ? "yes" : "no"}] [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
}
close $report

write_db $build_dir/scan.odb
