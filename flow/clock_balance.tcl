# Latency balance of the clock tree at the gates; sourced by cts.tcl
#
# The tree builder pads shallow branches near the root to the mean arrival of its deepest
# builder, and on this block that left the ungated and root-gated registers up to 140 ps later
# than the deepest gated ones (run14). Here its padding is taken out, every register's arrival is
# read at the slow and the fast corner on the placement estimate, and each cell of the tree gets a
# pad of delay cells at its input for what its latest sink lacks against the latest sink of the
# whole tree, from the root down, so that a pad is shared by as many registers as it can be. A pad
# fits what the branch lacks at both corners, so that it pushes no branch past the latest sink at
# either. The register files count cts_macro_lead_ps late (at FF, twice that at SS), so that they
# stay at the early side of the window, where their write and address inputs need fewer hold
# cells.

# Buffers that the tree builder added for latency, taken out with their nets
proc remove_balance_buffers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst getFirstOutput] getNet]
    set loads {}
    if {$output ne "NULL"} {
      set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    }
    odb::dbInst_destroy $inst
    foreach term $loads {
      $term connect $input
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr count
  }
  return $count
}

# Clock network below the port: each tree cell's input term, and each net's tree cells and sinks
proc clock_network {block} {
  set cells {}
  set children {}
  set sinks {}
  set pending [list [[$block findBTerm clk] getNet]]
  set order {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        dict lappend sinks $net $term
      } elseif {[string match ICG* $name] && [[$term getMTerm] getName] eq "CLK"} {
        dict lappend children $net $inst
        dict set cells $inst $term
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $name] && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        dict lappend children $net $inst
        dict set cells $inst $term
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[regexp {^(DFF|SDF)} $name] && [[$term getMTerm] getName] eq "CLK"} {
        dict lappend sinks $net $term
      }
    }
  }
  return [list $cells $children $sinks]
}

proc output_net {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst getFirstOutput] getNet]
}

# Late rising arrival of clk at a pin, in ps
proc clock_arrival {term corner} {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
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
  error "no arrival of clk at [$term getInst] [[$term getMTerm] getName]: [string trim $text]"
}

# Latest sink arrival below each net at the slow and the fast corner
proc latest_arrivals {block} {
  lassign [clock_network $block] cells children sinks
  set latest {}
  set nets {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    if {[dict exists $children $net]} {
      foreach inst [dict get $children $net] {
        lappend pending [output_net $inst]
      }
    }
  }
  foreach net [lreverse $nets] {
    set worst {-1.0 -1.0}
    if {[dict exists $sinks $net]} {
      foreach term [dict get $sinks $net] {
        set lead [expr {[[[$term getInst] getMaster] isBlock] ? $::cts_macro_lead_ps : 0.0}]
        set worst [lmap corner {slow fast} time $worst {
          expr {max($time, [clock_arrival $term $corner] + $lead * ($corner eq "slow" ? 2.0 : 1.0))}
        }]
      }
    }
    if {[dict exists $children $net]} {
      foreach inst [dict get $children $net] {
        set below [output_net $inst]
        if {[dict exists $latest $below]} {
          set worst [lmap time $worst other [dict get $latest $below] {expr {max($time, $other)}}]
        }
      }
    }
    if {[lindex $worst 0] >= 0} {
      dict set latest $net $worst
    }
  }
  return [list $cells $children $latest]
}

# Cells of a pad for what a branch lacks at the slow and the fast corner
# A BUFx2 drives the tree cell, since a delay cell's slow edge slowed the cell after it. The delay
# cells before it are taken longest first while they fit at both corners.
proc pad_cells {lack} {
  lassign $::cts_pad_tail tail tail_delays
  if {[lindex $lack 0] < [lindex $tail_delays 0] || [lindex $lack 1] < [lindex $tail_delays 1]} {
    return {}
  }
  set left [lmap time $lack step $tail_delays {expr {$time - $step}}]
  set cells {}
  foreach {master delays} $::cts_pad_cells {
    while {[lindex $left 0] >= [lindex $delays 0] && [lindex $left 1] >= [lindex $delays 1]} {
      lappend cells $master
      set left [lmap time $left step $delays {expr {$time - $step}}]
    }
  }
  lappend cells $tail
  return $cells
}
proc pad_delay {cells} {
  set total {0.0 0.0}
  foreach master $cells {
    set delays [expr {$master eq [lindex $::cts_pad_tail 0] ? [lindex $::cts_pad_tail 1] : [dict get $::cts_pad_cells $master]}]
    set total [lmap time $total step $delays {expr {$time + $step}}]
  }
  return $total
}

# A pad at the input of a tree cell, beside it
proc add_pad {block inst masters} {
  set term [dict get $::balance_cells $inst]
  set input [$term getNet]
  lassign [$inst getLocation] x y
  foreach name $masters {
    set index [incr ::balance_pad_count]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster ${name}_ASAP7_75t_$::primary_tag] "clkpad_$index"]
    set net [odb::dbNet_create $block "clknet_pad_$index"]
    $net setSigType CLOCK
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $input
    [$pad getFirstOutput] connect $net
    set input $net
  }
  $term disconnect
  $term connect $input
}

# Gates that pass their pad to the cells below
# A pad in front of a gate switches whenever the gate's input does, and one below it only while the
# gate is on. A gate whose net drives tree cells alone, at most cts_pad_below_cells of them, and
# whose enable has at least cts_pad_below_slack ps of setup slack at SS before the balance leaves
# its pad to those cells. The slack covers the later clock of the enable's registers once they
# are padded, and the gate's own earlier clock.
proc gates_padded_below {block} {
  lassign [clock_network $block] cells children sinks
  set below {}
  dict for {inst term} $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {[dict exists $sinks $net] || ![dict exists $children $net]} continue
    if {[llength [dict get $children $net]] > $::cts_pad_below_cells} continue
    set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
    if {$slack >= $::cts_pad_below_slack} {
      dict set below $inst $slack
    }
  }
  return $below
}

# Pads from the root down
# A cell gets a pad for what its latest sink lacks against the target at both corners. A round
# pads one level of the tree, the first from the root that lacks anything, and the next round
# times the tree again before it goes deeper. A pad's delay varies by 10 ps at SS with the cell
# that it drives, and when the cells below counted the pads above at their table delays, run16's
# trials added a BUFx2 at 102 cells in the second round and 43 in the third.
proc balance_at_gates {block targets} {
  detailed_placement
  estimate_parasitics -placement
  sta::delays_invalid
  lassign [latest_arrivals $block] cells children latest
  set ::balance_cells $cells
  set added 0
  set padded 0
  set pending [list [list [[$block findBTerm clk] getNet] {0.0 0.0} 0]]
  set padded_depth -1
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net above depth
    if {$padded_depth >= 0 && $depth > $padded_depth} break
    if {![dict exists $children $net]} continue
    foreach inst [dict get $children $net] {
      set below [output_net $inst]
      if {![dict exists $latest $below]} continue
      set lack [lmap target $targets time [dict get $latest $below] shift $above {
        expr {$target - $time - $shift}
      }]
      set masters [pad_cells $lack]
      if {[dict exists $::pad_below_gates $inst]} {
        set masters {}
      }
      set shift $above
      if {[llength $masters]} {
        add_pad $block $inst $masters
        incr added [llength $masters]
        incr padded
        set padded_depth $depth
        set shift [lmap time $above step [pad_delay $masters] {expr {$time + $step}}]
      }
      lappend pending [list $below $shift [expr {$depth + 1}]]
    }
  }
  return [list $added $padded]
}

proc tree_latest {block} {
  detailed_placement
  estimate_parasitics -placement
  sta::delays_invalid
  lassign [latest_arrivals $block] cells children latest
  return [dict get $latest [[$block findBTerm clk] getNet]]
}

# Smaller buffers on early branches
# An early branch takes a slower, smaller buffer before it takes a pad, which saves the buffer's
# power where the pad would add its own. From the root down, each tree buffer above the fine gates
# steps down the size list while the delay that it adds fits what its latest register lacks at
# both corners and its loads' clock edges stay within the leaf limit (registers) or the buffer
# limit (cells). Buffers below a fine gate keep their size, since they switch only with their
# registers. Sized down as well, they took 0.63 mW off the full load and 0.14 mW off the partial
# load at global route (trial gt10e), which left the partial load at 45.2% of full.
proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc load_slew {net} {
  set worst_register 0.0
  set worst_cell 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set slew [get_property [get_pins [pin_name $term]] slew_max]
    if {[regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]]} {
      set worst_register [expr {max($worst_register, $slew)}]
    } else {
      set worst_cell [expr {max($worst_cell, $slew)}]
    }
  }
  return [expr {$worst_register <= $::cts_leaf_slew_limit && $worst_cell <= $::cts_gate_buffer_slew_limit}]
}
proc downsize_early_buffers {block targets} {
  detailed_placement
  estimate_parasitics -placement
  sta::delays_invalid
  lassign [latest_arrivals $block] cells children latest
  set sizes [lmap name $::cts_downsize_buffers {[ord::get_db] findMaster ${name}_ASAP7_75t_$::primary_tag}]
  set resized 0
  set steps 0
  set pending [list [list [[$block findBTerm clk] getNet] {0.0 0.0} 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net above gated
    if {![dict exists $children $net]} continue
    foreach inst [dict get $children $net] {
      set below [output_net $inst]
      if {![dict exists $latest $below]} continue
      set shift $above
      set fine [expr {$gated || [fine_gate $inst]}]
      set index [lsearch -exact [lmap master $sizes {$master getName}] [[$inst getMaster] getName]]
      if {!$fine && $index > 0 && ![string match clkbuf_macro_* [$inst getName]]} {
        set lack [lmap target $targets time [dict get $latest $below] step $above {expr {$target - $time - $step}}]
        set output [$inst getFirstOutput]
        set before [lmap corner {slow fast} {clock_arrival $output $corner}]
        set added {0.0 0.0}
        while {$index > 0} {
          set master [$inst getMaster]
          $inst swapMaster [lindex $sizes [expr {$index - 1}]]
          set delay [lmap corner {slow fast} time $before {expr {[clock_arrival $output $corner] - $time}}]
          if {[lindex $delay 0] > [lindex $lack 0] || [lindex $delay 1] > [lindex $lack 1] || ![load_slew $below]} {
            $inst swapMaster $master
            break
          }
          set added $delay
          incr index -1
          incr steps
        }
        if {[lindex $added 0] > 0.0} {
          incr resized
          set shift [lmap time $above step $added {expr {$time + $step}}]
        }
      }
      lappend pending [list $below $shift $fine]
    }
  }
  return [list $resized $steps]
}
