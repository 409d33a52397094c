# ----------------------------------------------------------------------
# unit_regions_post.tcl
# Channel blockages back after the placement with regions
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
