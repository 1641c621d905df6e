# PORT REGISTERS
# A register is a port register when an input port reaches its D pin, or its Q reaches an output
# port, through combinational cells alone. Registers, clock gates and memories end the trace. The
# clock ports and every scan port are left out, since functional mode holds scan off. The result is
# a dict from each port register's database id to its instance; the ports left out are kept in
# ::port_trace_excluded. The clock report and the ECO's port register step share this trace.
proc port_registers {block clock_ports} {
  set stops [dict create]
  foreach cell [all_registers -cells] {
    dict set stops [[sta::sta_to_db_inst $cell] getId] register
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *lgcp_* [$master getName]]} {
      dict set stops [$inst getId] other
    }
  }
  set excluded $clock_ports
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    set net [$bterm getNet]
    if {[string match scan_* $name]} {
      lappend excluded $name
    }
    if {$name in $excluded || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  set ::port_trace_excluded $excluded
  set found [dict create]
  set seen [dict create]
  while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $stops [$inst getId]]} {
        if {[dict get $stops [$inst getId]] eq "register" && [[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getId] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $stops [$inst getId]]} {
        if {[dict get $stops [$inst getId]] eq "register"} {
          dict set found [$inst getId] $inst
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $found
}
