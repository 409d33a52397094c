# ----------------------------------------------------------------------
# io_constraints.tcl
# Pin sides and the clock root on the north edge
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

set master [[ord::get_db] findMaster $::plan(sram_master)]
set band_bottom [plan_logic_band_bottom [expr {[$core yMin] / double($dbu)}] \
  [expr {[$site getHeight] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set west  [port_names $::plan(west_ports)]
set east  [port_names $::plan(east_ports)]
set root  [port_names $::plan(root_ports)]
set north {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $west && $name ni $east && $name ni $root} {
    lappend north $name
  }
}

set band    [format "%.2f-%.2f" $band_bottom $die_top]
set half    [expr {$::plan(clock_root_span) / 2.0}]
set centre  [format "%.2f-%.2f" [expr {$die_middle - $half}] [expr {$die_middle + $half}]]

set_io_pin_constraint -pin_names $west  -region left:$band
set_io_pin_constraint -pin_names $east  -region right:$band
set_io_pin_constraint -pin_names $root  -region top:$centre
set_io_pin_constraint -pin_names $north -region top:*
