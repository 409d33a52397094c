# ----------------------------------------------------------------------
# grt_antenna.tcl
# Antenna repair on the global routes
# ----------------------------------------------------------------------

# Data wires around the SRAMs, again
# Repair at this stage can leave a new net across an SRAM. Such nets get
# channel buffers before the diode pass.
source [file join [file dirname [info script]] macro_crossing.tcl]
global_route -start_incremental
if {[crossing_buffer_nets SIGNAL $::env(HS_DATA_CROSSING_UM) sky130_fd_sc_hd__buf_12 routecross] > 0} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental

# Release the SRAM input nets
# Timing repair is over by now, and the diode pass must be able to join
# these nets (ODB-0373 otherwise).
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
utl::info FLW 944 "released $released dont_touch nets ahead of antenna repair"

# A 30% ratio margin leaves room for the detours of detailed routing.
repair_antennas -iterations 5 -ratio_margin 30

# Drivers that read slow on the stage's routes take a larger drive
source [file join [file dirname [info script]] grt_slew_sizing.tcl]

# Cells that legalisation moved get their diodes too
if {$grtsize_total > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
