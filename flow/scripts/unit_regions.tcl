# ----------------------------------------------------------------------
# unit_regions.tcl
# Guide regions that keep the units in data-flow order
# ----------------------------------------------------------------------

# Flat synthesis keeps unit names on registers and gates only, so the
# regions hold those and the logic between them follows its registers.
# The regions are inclusive, since that logic must be free to join them.
# In runs r03 and r05 the members started outside their regions, where
# the region never drew them in; here they start at the region's centre
# and global placement skips its initial placement, which would put
# every cell at the core's centre again.
#
# The placer counts every placement blockage of the core as fixed area
# inside each region (1.2 mm2 of channel blockages against regions of
# 0.75 and 0.94 mm2), so the regions' target density came out negative
# and the placement diverged (GPL-0302, then GPL-0307). The channel
# blockages are therefore lifted for this placement and put back after
# it (unit_regions_post.tcl).
# The delay line stays free, because its column capture registers belong
# in the middle channel between the macro rows.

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

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band_bottom_um [::plan_logic_band_bottom [expr {[$core yMin] / double($dbu)}] $row_height \
  [expr {$sram_height / double($dbu)}]]

# Regions as shares of the core width, with 10 um left inside the core
# edges and a channel between regions for the free logic
set regions {
  west {0.00 0.24 {u_fe_nco. u_fe_derotator. u_fe_farrow. u_igate_fe.}}
  east {0.70 1.00 {u_cp_correlator. u_sp_estimator. u_sym_timing. u_east_pipe. u_igate_car.}}
}
set margin [expr {round(10.0 * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set y1 [expr {round(($band_bottom_um + 2.0 * $row_height) * $dbu)}]
set y2 [expr {[$core yMax] - $margin}]

foreach {name spec} $regions {
  lassign $spec left right prefixes
  set x1 [expr {max([$core xMin] + round($left * $core_width), [$core xMin] + $margin)}]
  set x2 [expr {min([$core xMin] + round($right * $core_width), [$core xMax] - $margin)}]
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
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        if {![$inst isFixed]} {
          $inst setLocation $cx $cy
        }
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 961 "region unit_$name matched no instance"
  }
  set region_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  utl::info FLW 962 [format "region unit_%s: %d instances, %.0f um2 in %.0f um2 (%.1f%%), x %.1f to %.1f um" \
    $name $count $area $region_area [expr {100.0 * $area / $region_area}] \
    [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}
