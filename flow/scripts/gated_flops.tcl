# ----------------------------------------------------------------------
# gated_flops.tcl
# Share of flops behind integrated clock gates
# ----------------------------------------------------------------------

set target_pct 85.0
read_db $::env(GATED_ODB)
set block [ord::get_db_block]

set gate_rule   {^sky130_fd_sc_hd__s?dlclkp_\d+$}
set buffer_rule {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$|^sky130_fd_sc_hd__clkdlybuf4s\d+_\d+$}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Walks from a clock pin to the port, through clock gates, buffers and
# inverters. Returns the gate count and the port, or the cell it stopped at.
proc trace_clock {iterm} {
  set gates 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net in {"" NULL}} {
      return [list $gates "unconnected"]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list $gates "port [[lindex $bterms 0] getName]"]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $gates "undriven net [$net getName]"]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::gate_rule $master]} {
      incr gates
      set next [$inst findITerm CLK]
    } elseif {[regexp $::buffer_rule $master]} {
      set next [input_of $inst]
    } else {
      return [list $gates "cell $master ([$inst getName])"]
    }
    if {$next in {"" NULL}} {
      return [list $gates "cell $master without input"]
    }
    set net [$next getNet]
  }
  return [list $gates "loop"]
}

# ----------------------------------------------------------------------
# Flops and their clock paths
# ----------------------------------------------------------------------
set flops     0
set gated     0
set ungated   [dict create]
set by_root   [dict create]
set stops     [dict create]
set listing   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [regexp $gate_rule [$master getName]]} {
    continue
  }
  set clock_pin ""
  foreach name {CLK CLK_N} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  incr flops
  lassign [trace_clock $clock_pin] gates root
  dict incr by_root $root
  if {$gates > 0 && [string match "port *" $root]} {
    incr gated
  } else {
    set name [$inst getName]
    set cut [expr {max([string last . $name], [string last / $name])}]
    set prefix [expr {$cut > 0 ? [string range $name 0 [expr {$cut - 1}]] : "(top)"}]
    dict lappend ungated $prefix [string range $name [expr {$cut + 1}] end]
    lappend listing [join [list $name [[$inst getMaster] getName] $gates $root] "\t"]
    if {![string match "port *" $root]} {
      dict incr stops $root
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set lines {}
lappend lines "database  $::env(GATED_ODB)"
lappend lines ""
lappend lines [format "%-48s %7s" "clock root" flops]
dict for {root number} $by_root {
  lappend lines [format "%-48s %7d" $root $number]
}
lappend lines ""
lappend lines [format "%-48s %7s" "ungated flops by hierarchy" flops]
foreach prefix [lsort [dict keys $ungated]] {
  set names [dict get $ungated $prefix]
  set shown [lrange [lsort -dictionary $names] 0 3]
  if {[llength $names] > 4} {
    lappend shown ...
  }
  lappend lines [format "%-48s %7d  %s" $prefix [llength $names] [join $shown " "]]
}
if {[dict size $stops] > 0} {
  lappend lines ""
  lappend lines "clock paths that stop at a cell other than a gate, buffer or inverter"
  dict for {root number} $stops {
    lappend lines [format "  %-46s %7d" $root $number]
  }
}
lappend lines ""
if {$flops == 0} {
  lappend lines "FAIL  gated_flops: no flops found"
  set ok 0
} else {
  set share [expr {100.0 * $gated / $flops}]
  set ok [expr {$share >= $target_pct}]
  lappend lines [format "%s  gated_flops: %.2f%% of flops behind a clock gate (%d of %d), target at least %.0f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $share $gated $flops $target_pct]
}

# Every ungated flop, for the idle-power report
if {[info exists ::env(GATED_LIST)]} {
  set file [open $::env(GATED_LIST) w]
  puts $file [join [concat [list "flop\tcell\tgates\troot"] $listing] "\n"]
  close $file
}

set file [open $::env(GATED_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit [expr {$ok ? 0 : 1}]
