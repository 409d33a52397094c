# ----------------------------------------------------------------------
# clock_pin_slew.tcl
# Worst register clock-pin slew at tt on placement estimates
# ----------------------------------------------------------------------
# Used to judge tree-stage changes (runs/r24_tree_stage.rst, r24k to
# r24m) before routing:
#   SLEW_ODB=.../4_cts.odb SLEW_SRAM_LIB=.../sky130_sram_..._TT_1p8V_25C.lib \
#   openroad -no_init -exit flow/scripts/clock_pin_slew.tcl
# Clock-gate clock pins are left out, since the figure is the registers'.

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SLEW_SRAM_LIB)
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints hunter_sync_func.sdc]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set slew_values {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match *icg* [get_full_name $pin]]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend slew_values [list $slew [get_full_name $pin]]
}
if {[llength $slew_values] == 0} {
  error "no register clock pins found"
}
set slew_values [lsort -real -decreasing -index 0 $slew_values]
puts "register clock pins [llength $slew_values]"
foreach value [lrange $slew_values 0 4] {
  puts [format "%.1f ps %s" [expr {[lindex $value 0] * 1000}] [lindex $value 1]]
}
set over_120 0
set over_140 0
foreach value $slew_values {
  if {[lindex $value 0] > 0.120} { incr over_120 }
  if {[lindex $value 0] > 0.140} { incr over_140 }
}
puts "over 120 ps $over_120, over 140 ps $over_140"
