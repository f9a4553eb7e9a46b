# Layout metrics of sao_top: threshold mix, utilization, clock tree and gated flops
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set final_odb  [setting METRICS_ODB $build_dir/final/$design_top.odb]
set start_odb  [setting METRICS_START $build_dir/floorplan.odb]
set spef_file  [setting METRICS_SPEF $build_dir/final/$design_top.spef]
set report_dir [setting METRICS_DIR build/metrics]
set openroad   [setting OPENROAD openroad]
set gated_min_pct 90

set lines {}
set failures 0
proc record {verdict name text} {
  lappend ::lines "$verdict $name: $text"
  if {$verdict ne "PASS"} {
    incr ::failures
  }
}
proc note {text} {
  lappend ::lines "note: $text"
}

# Cell classes
# Taps, fillers and decaps are CORE SPACER or WELLTAP in the kit LEFs; any other cell without a
# signal pin is counted with them.
proc physical_only {master} {
  foreach type {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*} {
    if {[string match $type [$master getType]]} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc read_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [list $db [$chip getBlock]]
}

# Clock network from the port to the sinks, through buffers, inverters and clock gates
# Returns the buffers and inverters, and the pins that drive a net of the tree. Dummy loads, which
# the tree builder places on leaf nets, drive nothing and are not counted.
proc clock_tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set pending [list [$bterm getNet]]
  set visited {}
  set cells {}
  set drivers [list $port]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $name]} {
        set output [$inst getFirstOutput]
      } else {
        continue
      }
      if {[$output getNet] eq "NULL"} continue
      if {![string match ICG* $name]} {
        lappend cells $inst
      }
      lappend drivers "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]"
      lappend pending [$output getNet]
    }
  }
  return [list $cells $drivers]
}

# Areas in um2: standard cells, macros, core, and the core left to rows
# Utilization counts standard cells and macros over the core, as the floorplan stage sizes it.
proc block_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set scale [expr {1.0 / $dbu / $dbu}]
  set core [$block getCoreArea]
  set cells 0.0
  set macros 0.0
  set blocked 0.0
  set excluded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] * $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      set box [$inst getBBox]
      set halo [$inst getHalo]
      lassign {0 0 0 0} left bottom right top
      if {$halo ne "NULL"} {
        lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
      }
      set width [expr {min([$box xMax] + $right, [$core xMax]) - max([$box xMin] - $left, [$core xMin])}]
      set height [expr {min([$box yMax] + $top, [$core yMax]) - max([$box yMin] - $bottom, [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set blocked [expr {$blocked + double($width) * $height * $scale}]
      }
    } elseif {[physical_only $master]} {
      dict incr excluded [$master getName]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] * $scale}]
  if {$core_area <= 0} {
    error "the core area is empty"
  }
  dict create cells $cells macros $macros core $core_area free [expr {$core_area - $blocked}] excluded $excluded
}

proc report_utilization {stage path block limit_pct} {
  set areas [block_areas $block]
  dict with areas {}
  set share [expr {100.0 * ($cells + $macros) / $core}]
  set text [format "%.2f%% (%.1f um2 cells and %.1f um2 macros over %.1f um2 core) of %s" \
    $share $cells $macros $core $path]
  if {$limit_pct eq ""} {
    record PASS utilization_$stage "$text, no limit"
  } else {
    set low [expr {$limit_pct - 1.0}]
    set high [expr {$limit_pct + 1.0}]
    set verdict [expr {$share >= $low && $share <= $high ? "PASS" : "FAIL"}]
    record $verdict utilization_$stage [format "%s, within %.0f%% to %.0f%%" $text $low $high]
  }
  record PASS density_$stage [format "%.2f%% standard cells over %.1f um2 of core outside macros and halos, no limit" \
    [expr {100.0 * $cells / $free}] $free]
  return $areas
}

# Bad copies for the self-test
# Every standard cell goes to its SLVT twin and every clock buffer is bypassed in the final copy;
# the start copy loses 4% of its core height, which lifts the utilization by about 2.3 points.
if {[info exists ::env(METRICS_BAD)]} {
  set bad_dir $::env(METRICS_BAD)
  file mkdir $bad_dir

  lassign [read_block $final_odb] db block
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set twin [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]]
    if {$twin ne "NULL" && $twin ne $master && [$inst swapMaster $twin]} {
      incr swapped
    }
  }

  # Buffers and the chains' delay cells go; inverters stay, since taking one out would turn its
  # sinks over.
  set bypassed 0
  foreach inst [lindex [clock_tree $block clk] 0] {
    if {![regexp {BUF|^HB} [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set source [$term getNet]
      }
    }
    set net [$output getNet]
    foreach term [$net getITerms] {
      if {[$term getInst] ne $inst} {
        $term connect $source
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr bypassed
  }
  odb::write_db $db $bad_dir/final.odb
  puts "bad final copy: $swapped cells swapped to SLVT, $bypassed clock buffers bypassed"

  lassign [read_block $start_odb] db block
  set core [$block getCoreArea]
  set lowered [expr {[$core yMax] - round(0.04 * [$core dy])}]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $lowered]
  odb::write_db $db $bad_dir/start.odb
  puts "bad start copy: core top lowered from [$core yMax] to $lowered dbu"
  exit 0
}

# Starting utilization
if {[catch {
  lassign [read_block $start_odb] start_db start_block
  report_utilization start $start_odb $start_block [expr {100.0 * $core_utilization}]
  odb::dbDatabase_destroy $start_db
} message]} {
  record FAIL utilization_start $message
}

# Libraries at both corners
# The register files have one typical view, which goes into both corners.
set fast_libs {}
foreach lib $slow_libs {
  set fast [string map {_SS_ _FF_} $lib]
  if {$fast eq $lib || ![file readable $fast]} {
    error "no fast-corner library for $lib"
  }
  lappend fast_libs $fast
}
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

set final_error ""
if {![file readable $final_odb]} {
  set final_error "cannot read $final_odb"
} elseif {[catch {read_db $final_odb} message]} {
  set final_error $message
}
if {$final_error ne ""} {
  foreach name {utilization_final slvt_share clock_tree gated_flops} {
    record FAIL $name $final_error
  }
} else {
  set block [ord::get_db_block]

  # Final utilization and physical cells
  if {[catch {
    set areas [report_utilization final $final_odb $block ""]
    set excluded [lmap {name count} [dict get $areas excluded] {format "%s %d" $name $count}]
    note "physical cells left out of the final counts: [expr {[llength $excluded] ? [join $excluded {, }] : "none"}]"
  } message]} {
    record FAIL utilization_final $message
  }

  # SLVT share by cell count
  if {[catch {
    set total 0
    set super_low 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
        error "[$master getName] has no threshold tag"
      }
      incr total
      if {$tag eq "SL"} {
        incr super_low
      }
    }
    if {$total == 0} {
      error "no standard cells"
    }
    set share [expr {100.0 * $super_low / $total}]
    record [expr {$share <= $slvt_limit_pct ? "PASS" : "FAIL"}] slvt_share \
      [format "%.1f%% (%d SLVT of %d standard cells), at most %s%%" $share $super_low $total $slvt_limit_pct]
  } message]} {
    record FAIL slvt_share $message
  }

  # Clock tree in func mode
  set flop_pins {}
  set tree_built 0
  if {[catch {
    set ::clock_tree_built 1
    read_sdc $constraint_dir/sao_func.sdc
    set clock [get_clocks clk]
    if {![get_property $clock is_propagated]} {
      error "clk is not propagated"
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lassign [clock_tree $block $port] tree_cells tree_drivers

    # Parasitics for both corners
    # A SPEF that misses a net of the clock tree, or draws a warning, fails the clock figures.
    if {[file readable $spef_file]} {
      utl::teeStringBegin
      read_spef -corner slow $spef_file
      read_spef -corner fast $spef_file
      set messages [utl::teeStringEnd]
      foreach line [split $messages \n] {
        if {[regexp {(WARNING|ERROR) [A-Z]+-[0-9]+} $line]} {
          error "reading $spef_file: $line"
        }
      }
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set unannotated [lmap line [split [sta::redirect_string_end] \n] {string trim $line}]
      foreach driver $tree_drivers {
        if {$driver in $unannotated} {
          error "$spef_file has no parasitics for the clock net driven by $driver"
        }
      }
      note "parasitics from $spef_file at both corners"
    } else {
      source $flow_dir/rc.tcl
      estimate_parasitics -placement
      note "no SPEF at $spef_file, so wire parasitics are estimated from placement"
    }

    # Sinks: flop clock pins, and register-file pins that the clock reaches
    set macro_pins {}
    foreach cell [get_cells *] {
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[llength [get_property $pin clocks]]} {
            lappend macro_pins $pin
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $pin] != 1} {
          error "flop [get_full_name $cell] has no CLK pin"
        }
        lappend flop_pins $pin
      }
    }
    if {![llength $flop_pins]} {
      error "no flops found"
    }
    set sinks "[llength $flop_pins] flops and [llength $macro_pins] register-file clock pins"
    if {[llength $tree_cells]} {
      set tree_built 1
      record PASS clock_tree "[llength $tree_cells] buffers and inverters on clk to $sinks, propagated in func mode"
    } else {
      record FAIL clock_tree "no buffer or inverter on clk between port $port and $sinks"
    }
  } message]} {
    record FAIL clock_tree $message
    set flop_pins {}
  }

  # Insertion delay and skew at each corner
  # A sink's figure is its late arrival for the rising edge of clk, with the SDC's derates.
  proc late_arrival {pin corner} {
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
    error "no arrival of clk at [get_full_name $pin]: [string trim $text]"
  }
  set tree_verdict [expr {$tree_built ? "PASS" : "FAIL"}]
  set tree_remark [expr {$tree_built ? "no limit" : "no clock tree"}]
  foreach corner [expr {[llength $flop_pins] ? {slow fast} : {}}] {
    if {[catch {
      foreach group {flop sram} pins [list $flop_pins $macro_pins] {
        if {![llength $pins]} {
          note "no register-file clock pins"
          continue
        }
        set arrivals [lsort -real -index 0 [lmap pin $pins {list [late_arrival $pin $corner] [get_full_name $pin]}]]
        lassign [lindex $arrivals 0] low first
        lassign [lindex $arrivals end] high last
        set count [llength $pins]
        if {$high <= 0} {
          record FAIL ${group}_insertion_$corner "every one of $count $group clock pins has zero latency"
          continue
        }
        record $tree_verdict ${group}_insertion_$corner [format "%.1f ps (%s) to %.1f ps (%s), late arrivals at %d %s clock pins, %s" \
          $low $first $high $last $count $group $tree_remark]
        if {$group eq "flop"} {
          record $tree_verdict flop_skew_$corner \
            [format "%.1f ps among %d flops, %s" [expr {$high - $low}] $count $tree_remark]
        }
      }
    } message]} {
      record FAIL clock_$corner $message
    }
  }

  # Flops behind clock gates, counted by the gating check on the same database
  set output ""
  set status [catch {exec $openroad -python -exit $project_dir/scripts/gated_flops.py $final_odb $gated_min_pct 2>@1} output]
  if {[regexp -line {^(PASS|FAIL) gated_flops: (.*)$} $output -> verdict text]} {
    if {$verdict eq "PASS" && $status} {
      record FAIL gated_flops "$text, but the check exited with an error"
    } else {
      record $verdict gated_flops $text
    }
  } else {
    record FAIL gated_flops "gated_flops.py gave no verdict: [lindex [split [string trim $output] \n] end]"
  }
}

# Report
file mkdir $report_dir
set handle [open $report_dir/metrics.rpt w]
foreach line $lines {
  puts $handle $line
  puts $line
}
close $handle
puts "metrics: $failures failed, report in $report_dir/metrics.rpt"
exit [expr {$failures ? 1 : 0}]
