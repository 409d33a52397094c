# ----------------------------------------------------------------------
# unit_regions_clear.tcl
# Unit regions removed after detailed placement
# ----------------------------------------------------------------------

# The clock-tree stage moves the SRAM port gates and adds drivers and
# tree cells that belong to no region, so the regions end here.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr removed
}
utl::info FLW 965 "removed $removed unit regions"
