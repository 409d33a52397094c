# ----------------------------------------------------------------------
# unit_regions_post.tcl
# Channel blockages back and free cells joined to the regions
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/lifted_blockages.txt]
set restored 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line x1 y1 x2 y2 soft
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  if {$soft} {
    $blockage setSoft
  }
  incr restored
}
close $file
utl::info FLW 964 "restored $restored placement blockages"

# Free cells inside a region join it
# Global placement lets cells of no region into the regions, and repair
# puts its buffers beside their loads, but detailed placement keeps each
# region for its members: 438 such cells found no site within reach in
# r25's first run. The delay line stays out and moves to the free rows.
set members {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $members $name]
        || [string match u_delay_line* $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      dict set members $name 1
      incr joined
    }
  }
  utl::info FLW 966 "region [$group getName]: $joined free cells joined, [llength [$group getInsts]] members"
}
