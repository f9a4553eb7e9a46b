# Floorplan of sao_top: scan flops, core size, macro rows, pins and taps
source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth/$design_top.v
link_design $design_top

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops
# swapMaster refuses a master with more pins, so every flop is rebuilt as its scan twin.
# SI stays open until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
  set twin [$db findMaster [dict get $scan_flop_map $size]$suffix]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# Clock gates held open
# A gate whose enable mapped to a constant 1 passes no clock edge in OpenSTA, so its registers
# would go untimed in the flow. Its loads move to its clock input and the gate goes.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set tie ""
  foreach term [[[$inst findITerm ENA] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set tie [[[$term getInst] getMaster] getName]
    }
  }
  if {[string match TIELO* $tie]} {
    error "clock gate [$inst getName] is held shut"
  }
  if {![string match TIEHI* $tie]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $clock
    }
  }
  puts "clock gate [$inst getName] is held open and removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
}

# Areas, by top-level unit
# A generate scope (g_*) and the instance inside it count as one unit.
proc unit_of {name} {
  set path [split $name .]
  if {[llength $path] < 2} {
    return top
  }
  if {[string match g_* [lindex $path 0]] && [llength $path] > 2} {
    return [join [lrange $path 0 1] .]
  }
  return [lindex $path 0]
}

set cell_area 0.0
set macro_area 0.0
set unit_area {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
}

# Core and die
# The core height is a whole number of rows that is also a multiple of the M4 pitch, so that
# macros flush with either core edge have their pins on M4 tracks.
set site_height 0
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    set site_height [$site getHeight]
    set site_width  [$site getWidth]
  }
}
set m4_pitch [[$tech findLayer M4] getPitch]
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set height_step [expr {$site_height * $m4_pitch / [gcd $site_height $m4_pitch]}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_target / $core_aspect) * $dbu / $height_step) * $height_step}]

# The width then restores the utilization that the height step cost, within 0.5% of the aspect.
set core_width  [expr {$core_target * $dbu * $dbu / $core_height}]
set core_width  [expr {min(max($core_width, 0.995 * $core_aspect * $core_height), 1.005 * $core_aspect * $core_height)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set margin_y    [expr {round($core_margin_y * $dbu)}]
set margin_x    [expr {round($margin_y * $core_aspect / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
puts [format "core %.3f x %.3f um, utilization %.2f%%" [um $core_width] [um $core_height] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ($core_width * $core_height)}]]

# Macro roles, found by master and instance path
set luma_banks {}
set lanes {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64" && [string match *u_lb_luma.* $name]} {
    set line_luma $inst
  } elseif {$master eq "fakeregfile_128x64" && [string match *u_lb_chroma.* $name]} {
    set line_chroma $inst
  } elseif {$master eq "fakeregfile_32x46" && [string match u_band_luma* $name]} {
    lappend luma_banks $inst
  } elseif {$master eq "fakeregfile_64x64" && [string match u_band_chroma.* $name]} {
    set band_chroma $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    dict set lanes $lane $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
foreach role {line_luma line_chroma band_chroma} {
  if {![info exists $role]} {
    error "no macro found for $role"
  }
}
if {[llength $luma_banks] != 2 || [dict size $lanes] == 0} {
  error "expected two luma band banks and at least one candidate bank"
}
set luma_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $luma_banks]

# Columns west to east; even lanes north, odd lanes south
set columns_north [list [list $line_luma] $luma_banks]
set columns_south [list [list $line_chroma] [list $band_chroma]]
foreach lane [lsort -integer [dict keys $lanes]] {
  if {$lane % 2 == 0} {
    lappend columns_north [list [dict get $lanes $lane]]
  } else {
    lappend columns_south [list [dict get $lanes $lane]]
  }
}

# Gap weights from the logic that each column feeds
# Every unit that owns macros shares its area among its columns. The classifier goes beside
# the luma band banks and the edge statistics beside the chroma bank. Other units without
# macros (decision, record, reset) are left to the middle band.
set owned {}
foreach column [concat $columns_north $columns_south] {
  foreach unit [lsort -unique [lmap inst $column {unit_of [$inst getName]}]] {
    dict incr owned $unit
  }
}
set classifier_area 0.0
set edge_area 0.0
set middle_units {}
dict for {unit area} $unit_area {
  if {[dict exists $owned $unit]} continue
  if {[string match -nocase *classif* $unit]} {
    set classifier_area [expr {$classifier_area + $area}]
  } elseif {[string match -nocase *edge* $unit]} {
    set edge_area [expr {$edge_area + $area}]
  } else {
    lappend middle_units $unit
  }
}
puts "units left to the middle band: $middle_units"
proc column_weight {column} {
  global owned unit_area classifier_area edge_area luma_banks band_chroma
  set weight 0.0
  foreach unit [lsort -unique [lmap inst $column {unit_of [$inst getName]}]] {
    if {[dict exists $unit_area $unit]} {
      set weight [expr {$weight + [dict get $unit_area $unit] / [dict get $owned $unit]}]
    }
  }
  if {$column eq $luma_banks} {
    set weight [expr {$weight + $classifier_area}]
  } elseif {$column eq [list $band_chroma]} {
    set weight [expr {$weight + $edge_area}]
  }
  return $weight
}

# Gaps of one row: shares of the free width by weight, never under a tappable row
proc row_gaps {columns} {
  global core_width macro_halo min_row_width channel_margin dbu
  set widths [lmap column $columns {tcl::mathfunc::max {*}[lmap inst $column {[$inst getMaster] getWidth}]}]
  set free [expr {$core_width - [tcl::mathop::+ {*}$widths]}]
  set count [llength $columns]
  set minimum {}
  for {set i 0} {$i < $count} {incr i} {
    set halos [expr {$i == $count - 1 ? 1 : 2}]
    lappend minimum [expr {round(($halos * $macro_halo + $min_row_width + $channel_margin) * $dbu)}]
  }
  if {$free < [tcl::mathop::+ {*}$minimum]} {
    error "core too narrow for [llength $columns] macro columns"
  }
  set weights [lmap column $columns {column_weight $column}]
  set fixed [lrepeat $count 0]
  while 1 {
    set open_weight 0.0
    set open_free $free
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $fixed $i]} {
        set open_free [expr {$open_free - [lindex $minimum $i]}]
      } else {
        set open_weight [expr {$open_weight + [lindex $weights $i]}]
      }
    }
    set gaps {}
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $fixed $i]} {
        lappend gaps [lindex $minimum $i]
        continue
      }
      set gap [expr {$open_weight > 0 ? $open_free * [lindex $weights $i] / $open_weight : $open_free / $count}]
      if {$gap < [lindex $minimum $i]} {
        lset fixed $i 1
        set changed 1
      }
      lappend gaps $gap
    }
    if {!$changed} break
  }
  return [list $widths $gaps]
}

# Macro placement
# Every macro is mirrored (MY), so that its west-edge pins face east into its own logic.
proc place_row {columns side} {
  global core_lx core_ly core_uy site_width
  lassign [row_gaps $columns] widths gaps
  set x $core_lx
  foreach column $columns width $widths gap $gaps {
    set snapped [expr {$core_lx + int(ceil(double($x - $core_lx) / $site_width)) * $site_width}]
    if {$side eq "north"} {
      set y $core_uy
      foreach inst $column {
        set y [expr {$y - [[$inst getMaster] getHeight]}]
        place_macro -macro_name [$inst getName] -location [list [um $snapped] [um $y]] -orientation MY -exact
      }
    } else {
      set y $core_ly
      foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list [um $snapped] [um $y]] -orientation MY -exact
        set y [expr {$y + [[$inst getMaster] getHeight]}]
      }
    }
    puts [format "%-6s %-44s x %8.3f  gap after %7.3f um" $side [[lindex $column 0] getName] [um $snapped] [um $gap]]
    set x [expr {$snapped + $width + $gap}]
  }
}
place_row $columns_north north
place_row $columns_south south
foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}] \
    [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}]
}

# Rows, taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Pins
# The stream enters and leaves in the middle band; clock, reset and scan use the south gaps.
set band_low $core_ly
set band_high $core_uy
set south_spans {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == $core_ly} {
    set band_low [expr {max($band_low, [$box yMax])}]
    lappend south_spans [list [$box xMin] [$box xMax]]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
# Pins keep 1 um clear of every halo.
set clearance [expr {round(($macro_halo + 1) * $dbu)}]
set band_low [expr {$band_low + $clearance}]
set band_high [expr {$band_high - $clearance}]
set gaps_south {}
set x $core_lx
foreach span [lsort -integer -index 0 $south_spans] {
  lassign $span low high
  if {$low - $clearance > $x} {
    lappend gaps_south [list $x [expr {$low - $clearance}]]
  }
  set x [expr {$high + $clearance}]
}
lappend gaps_south [list $x $core_ux]
proc region {edge low high} {
  return [format "%s:%.3f-%.3f" $edge [um $low] [um $high]]
}

set_io_pin_constraint -pin_names {s_axis_*} -region [region left $band_low $band_high]
set_io_pin_constraint -pin_names {m_axis_*} -region [region right $band_low $band_high]
set_io_pin_constraint -pin_names {scan_en scan_in*} -region [region bottom {*}[lindex $gaps_south 0]]
set_io_pin_constraint -pin_names {scan_out*} -region [region bottom {*}[lindex $gaps_south end]]

# clk takes the point of a south gap nearest the middle of the die, rst_n shares that gap
set centre [expr {$die_width / 2}]
set best {}
foreach gap $gaps_south {
  lassign $gap low high
  set point [expr {min(max($centre, $low + 2 * $dbu), $high - 2 * $dbu)}]
  if {$best eq "" || abs($point - $centre) < abs([lindex $best 0] - $centre)} {
    set best [list $point $low $high]
  }
}
lassign $best point low high
set_io_pin_constraint -pin_names clk -region [region bottom [expr {$point - $dbu}] [expr {$point + $dbu}]]
set_io_pin_constraint -pin_names rst_n -region [region bottom $low $high]
place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge

write_db $build_dir/floorplan.odb
