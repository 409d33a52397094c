# ----------------------------------------------------------------------
# post_tapcell.tcl
# Unit clock gates after the tap cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] clock_gate_place.tcl]

