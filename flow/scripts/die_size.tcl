# ----------------------------------------------------------------------
# die_size.tcl
# Die and core outline from the netlist area
# ----------------------------------------------------------------------

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set margin      10.0
set site_width  0.46
set row_height  2.72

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
# 2:1 die around a core of the target utilization
# ----------------------------------------------------------------------
# (2H - 2m)(H - 2m) = core area, solved for the die height H.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height  [expr {(6.0 * $margin + sqrt(36.0 * $margin ** 2 - 8.0 * (4.0 * $margin ** 2 - $core_target))) / 4.0}]

# The core corner sits on the site grid, as initialize_floorplan snaps it.
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]

set core_height [expr {round(($die_height - 2.0 * $core_y) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $core_y}]
set core_width  [expr {round((2.0 * $die_height - 2.0 * $core_x) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $core_x}]

set die_area  [format "0 0 %.3f %.3f" $die_width $die_height]
set core_area [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set report [join [list \
  [format "netlist_cell_area_um2   %.1f" $cell_area] \
  [format "netlist_macro_area_um2  %.1f" $macro_area] \
  [format "target_utilization_pct  %.1f" [expr {100.0 * $utilization}]] \
  [format "core_utilization_pct    %.2f" $core_utilization] \
  [format "die_aspect              %.4f" [expr {$die_width / $die_height}]] \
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
