# ----------------------------------------------------------------------
# post_gp_skip_io.tcl
# Scan stitching and unit regions before timing-driven placement
# ----------------------------------------------------------------------

# The regions come after the first placement without pins, which
# diverged (GPL-0305) with them in place; the timing-driven placement
# that follows starts again with the pins on the die edges.
source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] unit_regions.tcl]
