# ----------------------------------------------------------------------
# cells_by_unit.tcl
# Placed cells and area counted by unit
# ----------------------------------------------------------------------

# Flat synthesis keeps unit names on registers, gates and macros only.
# Every other cell is counted with the nearest named cell in its fanout,
# found breadth first backwards from the named cells, so a cone of logic
# counts with the unit whose registers it feeds. Cells that reach no
# named cell (port logic, tie cells) count as "top". Tap, fill and decap
# cells are counted apart.

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc unit_of {name} {
  if {[regexp {^u_ugate_} $name]} {
    return "unit gates"
  }
  if {[regexp {^(u_[a-z_]+?)(\.|$)} $name -> unit]} {
    return $unit
  }
  return ""
}

set unit [dict create]
set queue {}
set physical 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(tapvpwrvgnd|fill|decap)_} $master]} {
    incr physical
    continue
  }
  set name [unit_of [$inst getName]]
  if {$name ne ""} {
    dict set unit $inst $name
    lappend queue $inst
  }
}

# Backwards from the named cells through their drivers
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set name [dict get $unit $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {![dict exists $unit $source]} {
        dict set unit $source $name
        lappend queue $source
      }
    }
  }
}

set cells [dict create]
set area  [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]] || [$master isBlock]} {
    continue
  }
  set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "top"}]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr cells $name
  if {[dict exists $area $name]} {
    set cell_area [expr {$cell_area + [dict get $area $name]}]
  }
  dict set area $name $cell_area
  incr total
}

set lines [list [format "%-20s %8s %12s" unit cells "area um2"]]
foreach name [lsort [dict keys $cells]] {
  lappend lines [format "%-20s %8d %12.1f" $name [dict get $cells $name] [dict get $area $name]]
}
lappend lines [format "%-20s %8d" "all standard cells" $total]
lappend lines [format "%-20s %8d" "tap, fill, decap" $physical]
set file [open $::env(CELLS_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
