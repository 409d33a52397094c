# ----------------------------------------------------------------------
# grt_antenna.tcl
# Antenna repair on the global routes
# ----------------------------------------------------------------------

# A 30% ratio margin leaves room for the detours of detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
