# ----------------------------------------------------------------------
# port_offsets.tcl
# Port-register clock arrival against the clk mean, with the gate above
# ----------------------------------------------------------------------
# At ss on placement estimates, for tree-stage databases
# (runs/r24_tree_stage.rst, r24m and r24n):
#   PORT_DB=.../4_cts.odb PORT_SRAM_LIB=.../sky130_sram_..._TT_1p8V_25C.lib \
#   openroad -no_init -exit flow/scripts/port_offsets.tcl
# One line a port register: offset from the mean in ns, the first clock
# gate on its clock path (none for the ungated ones), and its name.

read_db $::env(PORT_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PORT_SRAM_LIB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints hunter_sync_func.sdc]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
source [file join [file dirname [info script]] port_clock.tcl]

set mean [port_clock_mean [port_clock_register_pins]]
puts [format "clk mean %.3f ns" $mean]
set rows {}
foreach name [port_clock_registers] {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} {
    continue
  }
  set gate none
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [port_clock_driver [$iterm getNet]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[port_clock_is_gate $inst]} {
      set gate [$inst getName]
      break
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  lappend rows [list [expr {[get_property $pin arrival_max_rise] - $mean}] $gate $name]
}
if {[llength $rows] == 0} {
  error "no port registers found"
}
foreach row [lsort -real -index 0 $rows] {
  puts [format "%+.3f %-32s %s" {*}$row]
}
