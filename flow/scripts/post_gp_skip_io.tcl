# ----------------------------------------------------------------------
# post_gp_skip_io.tcl
# Scan stitching after the first placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
