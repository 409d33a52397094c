# ----------------------------------------------------------------------
# die_size.tcl
# Fixed die and core outline, netlist utilization
# ----------------------------------------------------------------------

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] floorplan_plan.tcl]

# ----------------------------------------------------------------------
# Netlist area, counted as the floorplanner does
# ----------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area <= 0.0 || $macro_area <= 0.0} {
  utl::error FLW 901 "netlist area not found (cells $cell_area um2, macros $macro_area um2)"
}

# ----------------------------------------------------------------------
# Fixed outline
# ----------------------------------------------------------------------
# The outline was set at RTL freeze for 45% starting utilization and no
# longer follows the netlist, so a later netlist only changes the figure.
lassign $::plan(core_area) core_lx core_ly core_ux core_uy
set die_area  [join $::plan(die_area) " "]
set core_area [join $::plan(core_area) " "]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]

set report [join [list \
  [format "netlist_cell_area_um2   %.1f" $cell_area] \
  [format "netlist_macro_area_um2  %.1f" $macro_area] \
  [format "core_utilization_pct    %.2f" $core_utilization] \
  [format "freeze_utilization_pct  %.2f" $::plan(freeze_utilization)] \
  "die_area_um               $die_area" \
  "core_area_um              $core_area"] "\n"]
puts $report

set file [open $::env(SIZE_REPORT) w]
puts $file $report
close $file

set file [open $::env(SIZE_MAKEFILE) w]
puts $file "DIE_AREA  = $die_area"
puts $file "CORE_AREA = $core_area"
close $file
