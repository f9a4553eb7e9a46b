# Registers on paths from input ports and to output ports: plain instance name to odb instance
proc sequential {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeregfile)} [[$inst getMaster] getName]
}

proc port_registers {block} {
  set port_registers {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    # The reset and scan ports reach every register and are held or untimed in the functional mode.
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|rst_n|scan_)} [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  # Input ports to the first registers
  set seen {}
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[sequential $inst]} {
        dict set port_registers [string map {\\ ""} [$inst getName]] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  # Output ports back to the last registers
  set seen {}
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[sequential $inst]} {
        dict set port_registers [string map {\\ ""} [$inst getName]] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $port_registers
}
