# ----------------------------------------------------------------------
# netlist_trace.tcl
# Clock roots and synchronizer stages from the database
# ----------------------------------------------------------------------

proc pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return $names
}

proc clock_pin {inst} {
  foreach name {CLK CLK_N} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Port that clocks a pin, through buffers, inverters and clock gates, and
# whether the edge is inverted on the way.
proc clock_root {iterm} {
  set inverted [expr {[[$iterm getMTerm] getName] == "CLK_N"}]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input != "NULL"} {
        break
      }
    }
    if {$input == "NULL"} {
      break
    }
    if {[[$driver getMTerm] getName] == "Y"} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  return [list "" $inverted]
}

proc is_register {inst} {
  set names [pin_names [$inst getMaster]]
  return [expr {("CLK" in $names || "CLK_N" in $names) && "GCLK" ni $names}]
}

# A synchronizer's first stage: its D cone starts at a register of another
# domain or at a reset port, or D is constant behind an asynchronous reset.
proc is_first_stage {inst domain} {
  set reset_ports {rst_n hresetn}
  set queue [list [[$inst findITerm D] getNet]]
  set seen  {}
  set sources 0
  while {[llength $queue] > 0 && [llength $seen] < 5000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net == "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      incr sources
      if {[$bterm getName] in $reset_ports} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[string match *conb* [[$source getMaster] getName]]} {
      continue
    }
    incr sources
    if {[is_register $source]} {
      if {[lindex [clock_root [clock_pin $source]] 0] != $domain} {
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  if {$sources == 0} {
    foreach name {RESET_B SET_B} {
      if {[$inst findITerm $name] != "NULL"} {
        return 1
      }
    }
  }
  return 0
}
