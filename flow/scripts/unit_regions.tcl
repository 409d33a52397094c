# ----------------------------------------------------------------------
# unit_regions.tcl
# Guide regions that keep the units in data-flow order
# ----------------------------------------------------------------------

# Flat synthesis keeps unit names on registers and clock gates only. The
# regions hold those, and the logic between them follows its registers,
# so the front end stays on the west and the pilot units and output
# stage on the east, next to their pins.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]

set sram_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::plan(sram_master)} {
    set sram_height [[$inst getMaster] getHeight]
    break
  }
}
if {$sram_height == 0} {
  utl::error FLW 940 "no $::plan(sram_master) instance found"
}

# The plan's band arithmetic is in um
set dbu [$block getDefUnits]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band_bottom_um [::plan_logic_band_bottom [expr {[$core yMin] / double($dbu)}] $row_height [expr {$sram_height / double($dbu)}]]
set band_bottom [expr {int(round($band_bottom_um * $dbu))}]

# Region shares of the core width
set regions {
  west {0.00 0.30 {u_fe_nco. u_fe_derotator. u_fe_farrow.}}
  east {0.62 1.00 {u_cp_correlator. u_sp_estimator. u_sym_timing.}}
}

foreach {name spec} $regions {
  lassign $spec left right prefixes
  set x1 [expr {[$core xMin] + int($left * $core_width)}]
  set x2 [expr {[$core xMin] + int($right * $core_width)}]
  set region [odb::dbRegion_create $block unit_$name]
  odb::dbBox_create $region $x1 $band_bottom $x2 [$core yMax]
  set group [odb::dbGroup_create $region unit_$name]

  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "region unit_$name matched no instance"
  }
  puts "Region unit_$name: $count instances in x [expr {$x1 / double($dbu)}] to [expr {$x2 / double($dbu)}] um, y from $band_bottom_um um"
}
