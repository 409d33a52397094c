# ----------------------------------------------------------------------
# power.tcl
# Typical-corner power of one activity window
# ----------------------------------------------------------------------

set window $::env(POWER_WINDOW)
set report $::env(POWER_REPORT)

# ----------------------------------------------------------------------
# Design, views and constraints
# ----------------------------------------------------------------------
read_db $::env(POWER_ODB)
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}

set spef $::env(POWER_SPEF)
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(POWER_SDC)

if {$spef ne ""} {
  read_spef $spef
  set parasitics "routed SPEF $spef"
} else {
  set parasitics "none read (no routed SPEF), wire load from pin capacitance only"
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > [file rootname $report]_annotation.txt

# ----------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------
report_power > [file rootname $report]_groups.txt
report_power -format json -digits 6 > [file rootname $report].json

set file [open [file rootname $report]_annotation.txt]
set annotation [read $file]
close $file
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated

set file [open $report w]
puts $file "window       $window"
puts $file "database     $::env(POWER_ODB)"
puts $file "activity     $::env(POWER_SAIF)"
puts $file "parasitics   $parasitics"
puts $file "annotated    $annotated pins from SAIF, $unannotated pins without activity"
close $file
puts "$report: $annotated pins annotated, $unannotated without activity"
