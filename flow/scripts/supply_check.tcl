# ----------------------------------------------------------------------
# supply_check.tcl
# Stops the flow on an unconnected supply
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set errors 0

# every supply pin on a net of its kind
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr errors
    }
  }
}
if {$errors > 0} {
  utl::error FLW 940 "$errors supply pins unconnected"
}

# Every supply net reaches its pins through the grid. Cells other than
# macros, taps and clock gates are not placed yet, so they are left out.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_power_grid_$net.rpt
}
puts "Supply check: all supply pins connected, grid checked"
