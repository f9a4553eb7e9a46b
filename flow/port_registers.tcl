# Registers on paths from input ports and to output ports: plain instance name to odb instance
proc sequential {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeregfile)} [[$inst getMaster] getName]
}

# Registers met through combinational cells, forward from the nets' loads or back from their drivers
proc first_registers {nets forward} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[sequential $inst]} {
        dict set found [string map {\\ ""} [$inst getName]] $inst
        continue
      }
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

proc port_registers {block} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    # scan_en reaches every register and is held in the functional mode. scan_in and scan_out carry
    # budgets there, so the ends of the eight chains are port registers too.
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_en)$} [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getNet]
    } else {
      lappend outputs [$bterm getNet]
    }
  }
  return [dict merge [first_registers $inputs 1] [first_registers $outputs 0]]
}
