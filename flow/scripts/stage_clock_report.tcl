# ----------------------------------------------------------------------
# stage_clock_report.tcl
# Clock tree figures of a database after the tree
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(HS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics on the final database, else placement estimates
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* $::env(STAGE_ODB)] && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set ::clock_report_file $::env(REPORTS_DIR)/[file rootname $::env(STAGE_ODB)]_clock_tree.rpt
source [file join [file dirname [info script]] clock_report.tcl]
