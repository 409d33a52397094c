# ----------------------------------------------------------------------
# unit_regions.tcl
# Guide regions that keep the units in data-flow order
# ----------------------------------------------------------------------

# Synthesis keeps the units' hierarchy (unit_hierarchy.tcl), so every
# cell of a unit starts with its instance name and a dot or slash. The
# regions are inclusive, and members start at their region's centre.
#
# The placer counts every placement blockage of the core as fixed area
# inside each region (1.2 mm2 of channel blockages against regions of
# 0.75 and 0.94 mm2 in r05), so the regions' target density came out
# negative and the placement diverged (GPL-0302, then GPL-0307). The
# channel blockages are therefore lifted for the global placements and
# repair and put back before detailed placement (unit_regions_post.tcl).
#
# The regions come before the first placement, so that the scan chains
# are stitched in the order the regions give. The delay line, loops and
# top-level logic stay free: the delay line's port gates and capture
# registers belong beside the macros, and the loops sit between the
# four units they connect.

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set sram_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::plan(sram_master)} {
    set sram_height [[$inst getMaster] getHeight]
    break
  }
}
if {$sram_height == 0} {
  utl::error FLW 960 "no $::plan(sram_master) instance found"
}
set ::lifted_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}
set file [open $::env(RESULTS_DIR)/lifted_blockages.txt w]
puts $file [join $::lifted_blockages "\n"]
close $file
utl::info FLW 963 "lifted [llength $::lifted_blockages] placement blockages for the regions"

set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set band_bottom_um [::plan_logic_band_bottom [expr {[$core yMin] / double($dbu)}] $row_height \
  [expr {$sram_height / double($dbu)}]]

# Regions as shares of the core width and of the logic band's height,
# with 10 um left inside the core edges. Edges lie on the site and row
# grid, since detailed placement's region check failed on cells in rows
# and sites that a region cut (r25).
set regions {
  front_end {0.00 0.18 0.00 1.00 {u_fe_nco u_fe_derotator u_fe_farrow u_igate_fe}}
  guard     {0.18 0.50 0.00 0.45 {u_gi_correlator}}
  registers {0.50 0.72 0.55 1.00 {u_reg_file u_reg_bridge u_ahb_slave}}
  pilots    {0.72 1.00 0.00 1.00 {u_cp_correlator u_sp_estimator u_east_pipe u_igate_car u_sym_timing}}
}
proc snap {value origin pitch} {
  return [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}]
}

set margin [expr {round(10.0 * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set band_y1 [expr {round(($band_bottom_um + 2.0 * $row_height) * $dbu)}]
set band_y2 [expr {[$core yMax] - $margin}]
set band_height [expr {$band_y2 - $band_y1}]

foreach {name spec} $regions {
  lassign $spec left right bottom top units
  set x1 [expr {max([$core xMin] + round($left * $core_width), [$core xMin] + $margin)}]
  set x2 [expr {min([$core xMin] + round($right * $core_width), [$core xMax] - $margin)}]
  set y1 [expr {$band_y1 + round($bottom * $band_height)}]
  set y2 [expr {$band_y1 + round($top * $band_height)}]
  set x1 [snap $x1 [$core xMin] [$site getWidth]]
  set x2 [snap $x2 [$core xMin] [$site getWidth]]
  set y1 [snap $y1 [$core yMin] [$site getHeight]]
  set y2 [snap $y2 [$core yMin] [$site getHeight]]
  set region [odb::dbRegion_create $block unit_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region unit_$name]

  # Members start at the region's centre
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^([^./]+)[./]} [$inst getName] -> unit] || $unit ni $units} {
      continue
    }
    $group addInst $inst
    if {![$inst isFixed]} {
      $inst setLocation $cx $cy
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 961 "region unit_$name matched no instance"
  }
  set region_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  utl::info FLW 962 [format "region unit_%s: %d instances, %.0f um2 in %.0f um2 (%.1f%%), x %.1f to %.1f um, y %.1f to %.1f um" \
    $name $count $area $region_area [expr {100.0 * $area / $region_area}] \
    [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
