# ----------------------------------------------------------------------
# utilization.tcl
# Starting and placed utilization of the core
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------
set synth $::env(UTIL_SYNTH)
if {[file extension $synth] eq ".odb"} {
  set synth_block [read_block $synth]
} else {
  foreach lef $::env(UTIL_LEFS) {
    read_lef $lef
  }
  read_verilog $synth
  link_design hunter_sync
  set synth_block [ord::get_db_block]
}
set dbu [$synth_block getDefUnits]

set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
    incr cells
  }
}

# ----------------------------------------------------------------------
# Core of the floorplan
# ----------------------------------------------------------------------
set floorplan_block [read_block $::env(UTIL_FLOORPLAN)]
set core [$floorplan_block getCoreArea]
set floorplan_dbu [$floorplan_block getDefUnits]
set core_area [expr {double([$core dx]) * [$core dy] / $floorplan_dbu / $floorplan_dbu}]

# ----------------------------------------------------------------------
# Placed or final database
# ----------------------------------------------------------------------
# Filler only closes the rows, so it is counted apart.
set placed_block [read_block $::env(UTIL_PLACED)]
set placed_dbu [$placed_block getDefUnits]
set placed_area 0.0
set filler_area 0.0
set placed_insts 0
foreach inst [$placed_block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master $placed_dbu]
  if {[regexp {^sky130_f[de]_sc_hd__fill_\d+$} [$master getName]]} {
    set filler_area [expr {$filler_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
    incr placed_insts
  }
}
set placed_core [$placed_block getCoreArea]
set placed_core_area [expr {double([$placed_core dx]) * [$placed_core dy] / $placed_dbu / $placed_dbu}]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set lines {}
if {$cells == 0 || $macros == 0 || $core_area <= 0.0 || $placed_insts == 0} {
  lappend lines "FAIL  utilization: $cells cells, $macros macros, core $core_area um2, $placed_insts placed instances"
  set ok 0
} else {
  set start_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set placed_pct [expr {100.0 * $placed_area / $placed_core_area}]
  # The outline is fixed, so the verdict is on the core and the figure
  # stands beside the one at freeze.
  set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    {format %.3f [expr {$value / double($floorplan_dbu)}]}]
  set core_plan [lmap value $::plan(core_area) {format %.3f $value}]
  set ok [expr {$core_um == $core_plan}]
  lappend lines [format "%-24s %s" synthesized $synth]
  lappend lines [format "%-24s %s" floorplan $::env(UTIL_FLOORPLAN)]
  lappend lines [format "%-24s %s" placed $::env(UTIL_PLACED)]
  lappend lines ""
  lappend lines [format "%-24s %12.1f um2  %6d instances" "synthesized cells" $cell_area $cells]
  lappend lines [format "%-24s %12.1f um2  %6d instances" "macros" $macro_area $macros]
  lappend lines [format "%-24s %12.1f um2  (%.3f x %.3f um)" "core" $core_area \
    [expr {[$core dx] / double($floorplan_dbu)}] [expr {[$core dy] / double($floorplan_dbu)}]]
  lappend lines [format "%-24s %12.2f %%" "starting utilization" $start_pct]
  lappend lines [format "%-24s %12.2f %%" "at freeze" $::plan(freeze_utilization)]
  lappend lines ""
  lappend lines [format "%-24s %12.1f um2  %6d instances" "placed cells and macros" $placed_area $placed_insts]
  lappend lines [format "%-24s %12.1f um2" "filler" $filler_area]
  lappend lines [format "%-24s %12.2f %%" "placed utilization" $placed_pct]
  lappend lines ""
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  lappend lines [format "%s  utilization: core {%s} (fixed {%s}), starting %.2f%% (%.2f%% at freeze), placed %.2f%% with all cells but filler" \
    $verdict $core_um $core_plan $start_pct $::plan(freeze_utilization) $placed_pct]
}

set file [open $::env(UTIL_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit [expr {$ok ? 0 : 1}]
