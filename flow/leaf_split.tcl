# Leaf split after the tree; sourced by cts.tcl
#
# A clock net is split when its worst register clock pin is slower than cts_leaf_slew_limit (ps,
# slow corner, placement estimate) or when a register lies farther than cts_leaf_reach (um) from
# its driver. It gets a second buffer of its size: its loads are sorted along the longer side of
# their bounding box and cut, for a leaf over the reach, at the widest gap between neighbours where
# that gap is at least cts_leaf_gap (um), else at the middle; the far part moves to the new buffer,
# and each buffer stands at the centre of its part. The estimate is taken again after each round. The reach rule
# is there because the estimate missed the far registers of run15's leaves: leaves reaching 69
# to 79 um read within 38 ps at SS and routed at 50 to 69 ps at TT (runs/run16.rst).
proc leaf_reach {net} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    return 0.0
  }
  lassign [$driver getAvgXY] found x0 y0
  set reach 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    }
  }
  return [expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc slow_leaves {} {
  estimate_parasitics -placement
  # Buffers and nets made through the database leave the timer's delays as they were.
  sta::delays_invalid
  set worst {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $net] || $slew > [lindex [dict get $worst $net] 0]} {
      dict set worst $net [list $slew [get_nets -of_objects $pin]]
    }
  }
  set slow {}
  dict for {net entry} $worst {
    lassign $entry slew sta_net
    # The register files' clock pins are off the tree until after the split.
    if {$net eq "NULL"} continue
    set reach [leaf_reach $net]
    if {$slew > $::cts_leaf_slew_limit || $reach > $::cts_leaf_reach} {
      lappend slow [list $net $slew $sta_net $reach]
    }
  }
  return $slow
}
proc split_leaves {round slow} {
  set block [ord::get_db_block]
  set count 0
  foreach entry $slow {
    lassign $entry net worst sta_net reach
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal]} {
        set box [[$term getInst] getBBox]
        lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} {
      puts [format "leaf %s at %.1f ps, %.1f um is not split: no buffer with two loads drives it" [$net getName] $worst $reach]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut [expr {[llength $loads] / 2}]
    set widest 0
    for {set i 1} {$i < [llength $loads]} {incr i} {
      set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set widest_at $i
      }
    }
    set how "middle"
    if {$reach > $::cts_leaf_reach && $widest >= $::cts_leaf_gap * [$block getDbUnitsPerMicron]} {
      set cut $widest_at
      set how [format "gap of %.1f um" [expr {$widest / double([$block getDbUnitsPerMicron])}]]
    }
    set near [lrange $loads 0 [expr {$cut - 1}]]
    set far [lrange $loads $cut end]
    set index [incr ::leaf_split_count]
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$index"]
    set leaf [odb::dbNet_create $block "clknet_split_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach load $far {
      set term [lindex $load 0]
      $term disconnect
      $term connect $leaf
    }
    foreach {inst half_loads} [list $driver $near $buffer $far] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $half_loads {lindex $load 1}]] / double([llength $half_loads]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $half_loads {lindex $load 2}]] / double([llength $half_loads]))}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
    }
    puts [format "leaf split %d: %s at %.1f ps, %.1f um, cut at the %s: %d loads to %s and %d to %s" $round \
      [$net getName] $worst $reach $how [llength $near] [$driver getName] [llength $far] [$buffer getName]]
    # Reading the halves' slews here brings the timer's graph up to date with the new buffer; the
    # next round's estimate went on reading the slews from before the split without it.
    set now [lmap half_net [list $sta_net [get_nets [$leaf getName]]] {
      tcl::mathfunc::max 0 {*}[lmap pin [get_pins -of_objects $half_net -filter "direction==input"] {
        get_property $pin slew_max
      }]
    }]
    puts [format "leaf split %d: now %.1f and %.1f ps before the next estimate" $round {*}$now]
    incr count
  }
  return $count
}
