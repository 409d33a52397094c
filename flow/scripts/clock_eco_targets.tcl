# ----------------------------------------------------------------------
# clock_eco_targets.tcl
# Clock pins that the clock ECO gives a stage of their own
# ----------------------------------------------------------------------

# One corner a session, on sign-off's extraction of that corner. At ss
# the port registers that arrive more than CLOCK_ECO_EARLY_NS before the
# clk mean are listed, and at tt the register clock pins (port registers
# aside) whose slew exceeds CLOCK_ECO_SLEW_NS. Each line is appended to
# CLOCK_ECO_TARGETS as: kind, pin, figure.
read_liberty $::env(CLOCK_ECO_CELL_LIB)
read_liberty $::env(CLOCK_ECO_SRAM_LIB)
read_db      $::env(CLOCK_ECO_ODB)
read_spef    $::env(CLOCK_ECO_SPEF)
set ::clock_tree_built 1
source $::env(CLOCK_ECO_SDC)
source [file join [file dirname [info script]] port_clock.tcl]

set port_pins {}
foreach name [port_clock_registers] {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin ne "" && ![string match *clkp* [get_property [get_cells $name] ref_name]]} {
    lappend port_pins $pin
  }
}

set out [open $::env(CLOCK_ECO_TARGETS) a]
set found 0
if {$::env(CLOCK_ECO_ROLE) eq "early"} {
  set mean [port_clock_mean [port_clock_register_pins]]
  foreach pin $port_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset < -$::env(CLOCK_ECO_EARLY_NS)} {
      puts $out [format "early %s %.4f" [get_full_name $pin] $offset]
      incr found
    }
  }
  puts [format "clk mean %.3f ns, %d port registers, %d earlier than -%.3f ns" \
    $mean [llength $port_pins] $found $::env(CLOCK_ECO_EARLY_NS)]
} else {
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_clock] || [lsearch -exact $port_pins $pin] >= 0
        || [string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::env(CLOCK_ECO_SLEW_NS)} {
      puts $out [format "slew %s %.4f" [get_full_name $pin] $slew]
      incr found
    }
  }
  puts [format "%d register clock pins over %.3f ns" $found $::env(CLOCK_ECO_SLEW_NS)]
}
close $out
