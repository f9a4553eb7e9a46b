# CI checks on the stitched placement: one constraint mode a session, then the supplies
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/scan.odb
source $flow_dir/rc.tcl
set mode $::env(SDC_MODE)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$constraint_dir/sao_$mode.sdc"}]
set failures 0

# Constraints, every STA warning counted as an error
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-[0-9]+} $line]} {
    puts "FAIL sdc $mode: $line"
    incr failures
  }
}

# Timing setup: clocks, delays and endpoints
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks]
set findings [sta::redirect_string_end]
set heading ""
set reported {}
foreach line [split $findings "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s+(\S+)$} $line -> item]} {
    set heading $line
    continue
  }
  dict lappend reported $heading $item
}
if {[dict size $reported] || !$clean} {
  puts "FAIL check_setup $mode:"
  dict for {heading items} $reported {
    puts "$heading ([llength $items] here)"
    foreach item [lrange $items 0 9] {
      puts "  $item"
    }
  }
  incr failures
}

# Supplies: the grid itself, and every supply pin on its net
if {$mode eq "flow"} {
  foreach net $supply_nets {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "FAIL power grid $net: $message"
      incr failures
    }
  }
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [$term getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {[incr open_pins] <= 20} {
          puts "FAIL supply pin [$inst getName]/[[$term getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$open_pins} {
    puts "FAIL $open_pins supply pins off their nets"
    incr failures
  }
}

if {$failures} {
  error "$failures check(s) failed in mode $mode"
}
puts "checks clean in mode $mode"
