# ----------------------------------------------------------------------
# constraint_check.tcl
# Stops the flow on an unmatched or incomplete constraint
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# The results folder holds a rewritten SDC without the unmatched names, so
# the source file is read here.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts $sdc_log

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
puts $setup_log

set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $sdc_log]
set sdc_errors [regexp -all -line {^\[ERROR } $sdc_log]
set setup_warnings [regexp -all -line {^Warning: } $setup_log]

puts "Constraint check on $::env(STAGE_ODB): $unmatched unmatched, $sdc_errors SDC errors, $setup_warnings check_setup warnings"
if {$unmatched + $sdc_errors + $setup_warnings > 0} {
  utl::error FLW 950 "constraints of $::env(SDC_FILE) fail on $::env(STAGE_ODB)"
}
