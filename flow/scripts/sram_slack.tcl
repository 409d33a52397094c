# ----------------------------------------------------------------------
# sram_slack.tcl
# SRAM pin slacks and clock arrivals at one corner
# ----------------------------------------------------------------------

# One corner a session, so that no other corner's delays mix in. Reads
# the final database, the functional SDC and the corner's SPEF.

set lib_dir $::env(SRAM_SLACK_CELL_LIBS)
set corner  $::env(SRAM_SLACK_CORNER)
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_SLACK_SRAM_LIB)
read_db $::env(SRAM_SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SLACK_SDC)
set spef $::env(SRAM_SLACK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set lines {}
proc line {text} {
  global lines
  lappend lines $text
  puts $text
}

set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $macros] != 10} {
  error "found [llength $macros] SRAM macros, expected 10"
}
line "corner $corner, [llength $macros] macros, SPEF [file tail $spef]"

# Worst slack into each class of macro input, setup and hold
foreach class {addr0 din0 csb0 addr1 csb1} {
  set pins [get_pins -of_objects $macros -filter "name =~ ${class}*"]
  foreach {side label} {max setup min hold} {
    set path [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
    if {$path eq ""} {
      line [format "%-6s %-5s  no timed path" $class $label]
      continue
    }
    line [format "%-6s %-5s %8.3f ns  at %s" $class $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Read data through the half-cycle path to the column capture registers
set douts [get_pins -of_objects $macros -filter "name =~ dout1*"]
foreach {side label} {max setup min hold} {
  set path [find_timing_paths -through $douts -path_delay $side -group_path_count 1]
  line [format "%-6s %-5s %8.3f ns  at %s" dout1 $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Clock arrivals at the macros and at their capture registers
set early 1e9
set late -1e9
foreach pin [get_pins -of_objects $macros -filter "name =~ clk*"] {
  set arrival [get_property $pin arrival_max_rise]
  set early [expr {min($early, $arrival)}]
  set late  [expr {max($late, $arrival)}]
}
line [format "macro clock pins      %.3f to %.3f ns" $early $late]
set early 1e9
set late -1e9
foreach pin [get_pins -hierarchical *capture_q*/CLK] {
  set arrival [get_property $pin arrival_max_rise]
  set early [expr {min($early, $arrival)}]
  set late  [expr {max($late, $arrival)}]
}
line [format "capture register clocks %.3f to %.3f ns" $early $late]

set file [open $::env(SRAM_SLACK_REPORT) w]
puts $file [join $lines "\n"]
close $file
