# ----------------------------------------------------------------------
# tree_power.tcl
# Power of each clock-tree cell in one activity window, at tt
# ----------------------------------------------------------------------
# Reads the database, the routed SPEF and the window's SAIF as power.tcl
# does (make idle_power writes the SAIF), and writes the internal,
# switching and leakage power of every cell that clock_tree_roles.tcl
# listed (TREE_ROLES), in W. A listed cell missing from the database
# stops the script.

read_db $::env(TREE_ODB)
foreach liberty $::env(TREE_LIBERTY) {
  read_liberty $liberty
}
set spef $::env(TREE_SPEF)
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(TREE_SDC)
if {$spef ne ""} {
  read_spef $spef
}
read_saif -scope $::env(TREE_SCOPE) $::env(TREE_SAIF)

# Estimate on another build of the same RTL
# With TREE_GATE_ACTIVITY set, the SAIF comes from a different build,
# whose flop and gate names match but whose tree nets do not, and a net
# whose name survives may now lead elsewhere. Each tree cell's output
# therefore switches as the first register or gate clock pin below it
# does in that SAIF. The search stops at gates, whose outputs switch less.
set estimate [expr {[info exists ::env(TREE_GATE_ACTIVITY)] && $::env(TREE_GATE_ACTIVITY)}]

proc sink_activity {net depth} {
  if {$depth > 60} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match sky130_sram_* [$master getName]]
        || [regexp {dlclkp_\d+$} [$master getName]]} {
      set activity [get_property [sta::find_pin [$iterm getName]] activity]
      if {[lindex $activity 2] in {saif clock}} {
        return $activity
      }
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set found [sink_activity [$other getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set source [open $::env(TREE_ROLES)]
gets $source header
if {[lindex [split $header \t] 0] ne "cell"} {
  utl::error FLW 975 "$::env(TREE_ROLES): no header row"
}
set rows {}
while {[gets $source line] >= 0} {
  lappend rows [split $line \t]
}
close $source

# Every activity is read before any is set, since each set_power_activity
# makes the next read propagate activity over the whole design again.
if {$estimate} {
  set block [ord::get_db_block]
  set settings {}
  foreach row $rows {
    set inst [$block findInst [lindex $row 0]]
    if {$inst eq "NULL"} {
      utl::error FLW 976 "tree cell [lindex $row 0] not in the database"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set activity [sink_activity [$iterm getNet] 0]
      if {$activity eq ""} {
        utl::error FLW 977 "no register below [lindex $row 0] has activity from the SAIF"
      }
      lappend settings [list [$iterm getName] {*}$activity]
    }
  }

  # The property gives transitions per second, the command takes them
  # per ns, the SDC's time unit.
  foreach setting $settings {
    lassign $setting pin density duty
    set_power_activity -pins [sta::find_pin $pin] -density [expr {$density * 1e-9}] -duty $duty
  }
}

set scene [sta::cmd_scene]
set out [open $::env(TREE_OUTPUT) w]
puts $out "cell\tinternal\tswitching\tleakage\ttotal"
set count 0
foreach row $rows {
  set name [lindex $row 0]
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    utl::error FLW 976 "tree cell $name not in the database"
  }
  puts $out [join [list $name {*}[sta::instance_power $inst $scene]] \t]
  incr count
}
close $out
puts "tree_power: $count cells"
