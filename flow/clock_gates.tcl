# Fine clock gates that drive their registers through one leaf level; sourced by cts.tcl
#
# The tree builder grows an H-tree under every gate's net, at least a root buffer and two leaves,
# even for six registers. A fine gate's registers lie within about 26 um (median, run14), so here
# each fine gate stands at the middle of its registers and drives them itself, or through one
# level of leaf buffers where they are many or spread. Nets larger than cts_gate_max_loads stay
# with the tree builder.

proc fine_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_icg [string map {\\ ""} [$inst getName]]]}
}

proc term_centre {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fine gates whose nets we build, each moved to the centre of its loads
proc own_gates {block max_loads max_span} {
  set gates {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![fine_gate $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set points [lmap term $loads {term_centre $term}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $loads] > $max_loads || $span > $max_span} continue
    place_at_centre $inst $points
    lappend gates $inst
  }
  return $gates
}

proc place_at_centre {inst points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Loads cut in halves along the longer side until each group is small and close enough
proc load_groups {loads max_loads max_span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $max_loads && $width + $height <= $max_span} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  concat [load_groups [lrange $loads 0 [expr {$half - 1}]] $max_loads $max_span] \
    [load_groups [lrange $loads $half end] $max_loads $max_span]
}

# Leaf buffers under each owned gate where its loads form more than one group
proc build_gate_leaves {block gates max_loads max_span leaf_master} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $leaf_master]
  set direct 0
  set leaves 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap term [$net getITerms] {
      if {![$term isInputSignal]} continue
      list $term {*}[term_centre $term]
    }]
    set groups [load_groups $loads $max_loads [expr {$max_span * $dbu}]]
    if {[llength $groups] == 1} {
      incr direct
      continue
    }
    set centres {}
    foreach group $groups {
      set index [incr ::gate_leaf_count]
      set buffer [odb::dbInst_create $block $master "clkbuf_gate_$index"]
      set leaf [odb::dbNet_create $block "clknet_gate_$index"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach load $group {
        set term [lindex $load 0]
        $term disconnect
        $term connect $leaf
      }
      place_at_centre $buffer [lmap load $group {lrange $load 1 2}]
      lappend centres [term_centre [$buffer findITerm A]]
      incr leaves
    }
    place_at_centre $gate $centres
  }
  return [list $direct $leaves]
}

# Each owned gate a size up until its slowest load is within the leaf limit at SS
proc gate_limit {gate leaf_limit_ps buffer_limit_ps} {
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return $buffer_limit_ps
    }
  }
  return $leaf_limit_ps
}
proc size_gates {block gates sizes limit_ps buffer_limit_ps} {
  set resized 0
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    estimate_parasitics -placement
    sta::delays_invalid
    set slow 0
    foreach gate $gates {
      set net [get_nets -of_objects [get_pins "[$gate getName]/GCLK"]]
      set worst 0.0
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= [gate_limit $gate $limit_ps $buffer_limit_ps]} continue
      set size [lsearch -exact $sizes [regsub {_ASAP7_75t_.*} [[$gate getMaster] getName] ""]]
      if {$size < 0 || $size == [llength $sizes] - 1} continue
      set tag [regsub {.*_ASAP7_75t_} [[$gate getMaster] getName] ""]
      $gate swapMaster [[ord::get_db] findMaster "[lindex $sizes [expr {$size + 1}]]_ASAP7_75t_$tag"]
      incr resized
      incr slow
    }
    if {$slow == 0} break
  }
  set left {}
  estimate_parasitics -placement
  sta::delays_invalid
  foreach gate $gates {
    set net [get_nets -of_objects [get_pins "[$gate getName]/GCLK"]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property $pin slew_max] > [gate_limit $gate $limit_ps $buffer_limit_ps]} {
        lappend left [list $gate [get_property $pin slew_max]]
        break
      }
    }
  }
  return [list $resized $left]
}

# A gate still too slow for its registers at its largest size drives them through one leaf
# buffer, which the leaf split can then divide
proc buffer_slow_gates {block slow master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach entry $slow {
    set gate [lindex $entry 0]
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength [lmap term $loads {expr {[string match BUF* [[[$term getInst] getMaster] getName]] ? $term : [continue]}}]]} continue
    set index [incr ::gate_leaf_count]
    set buffer [odb::dbInst_create $block $master "clkbuf_gate_$index"]
    set leaf [odb::dbNet_create $block "clknet_gate_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach term $loads {
      $term disconnect
      $term connect $leaf
    }
    place_at_centre $buffer [lmap term $loads {term_centre $term}]
    incr count
  }
  return $count
}

# Shallow sinks of the root on a branch of their own
# The ungated registers and the fine gates on clk sit about 100 ps shallower than the coarse
# gates' registers. Behind one buffer at the port they share one pad at its input, where each
# of them took its own BUFx2 pad on the ungated root (trial gt6).
proc shallow_root_branch {block master_name} {
  set port [$block findBTerm clk]
  set root [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clkbuf_shallow"]
  set net [odb::dbNet_create $block "clknet_shallow"]
  $net setSigType CLOCK
  set moved 0
  foreach term [$root getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[fine_gate $inst] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      $term disconnect
      $term connect $net
      incr moved
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [list $net $moved]
}
