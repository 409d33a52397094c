# ----------------------------------------------------------------------
# sram_margin.tcl
# Worst path through each SRAM pin group
# ----------------------------------------------------------------------

# One corner and one delay side a session. The paths are written as
# plain report_checks text, which sram_margin.py parses.

set corner $::env(SRAM_MARGIN_CORNER)
set side   $::env(SRAM_MARGIN_SIDE)
set spef   $::env(SRAM_MARGIN_SPEF)
set output $::env(SRAM_MARGIN_PATHS)

read_liberty $::env(SRAM_MARGIN_CELL_LIB)
read_liberty $::env(SRAM_MARGIN_SRAM_LIB)
read_db $::env(SRAM_MARGIN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SRAM_MARGIN_SDC)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation -report_unannotated > [file rootname $output]_unannotated.txt

# Drivers without parasitics, unescaped to the names that get_full_name gives
set source [open [file rootname $output]_unannotated.txt]
foreach line [split [read $source] "\n"] {
  if {[string match " *" $line]} {
    set unannotated([string map {"\\" ""} [string trim $line]]) 1
  }
}
close $source

set file [open $output w]
puts $file "corner $corner"
puts $file "side $side"
puts $file "spef $spef"

proc section {title} {
  puts $::file "#### $title"
  flush $::file
}

proc paths {args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay $::side -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {} -digits 4 -no_line_splits
  puts $::file [sta::redirect_string_end]
}

# ----------------------------------------------------------------------
# Pin groups of every macro
# ----------------------------------------------------------------------
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
puts $file "macros [llength $macros]"

set names {}
foreach macro $macros {
  lappend names [get_full_name $macro]
}
foreach macro [lsort $names] {
  foreach group {dout0 dout1 addr0 din0 wmask0 csb0 web0 addr1 csb1} {
    set pins [get_pins $macro/$group*]
    section "$macro $group [llength $pins]"

    # Tied inputs and unloaded outputs have no path to report
    set connected {}
    set tied {}
    foreach pin $pins {
      set value [sta::pin_sim_logic_value $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net]]
      if {[string match dout* $group] && [llength $loads] == 0} {
        continue
      } elseif {$value in {0 1}} {
        lappend tied $value
      } else {
        lappend connected $pin
      }
    }
    puts $file "unconnected [expr {[llength $pins] - [llength $connected] - [llength $tied]}]"
    set missing 0
    foreach pin $connected {
      set net [get_nets -of_objects $pin]
      foreach driver [concat [get_pins -of_objects $net -filter "direction == output"] \
                        [get_ports -quiet -of_objects $net]] {
        if {[info exists unannotated([get_full_name $driver])]} {
          incr missing
        }
      }
    }
    puts $file "unannotated $missing"
    puts $file "tied [lsort -unique $tied] [llength $tied]"
    if {[llength $connected] == 0} {
      continue
    }
    if {[string match dout* $group]} {
      paths -through $connected
    } else {
      paths -to $connected
    }
  }
}

# ----------------------------------------------------------------------
# Tap words after the column capture
# ----------------------------------------------------------------------
# Each tap reads its words through port 1 of any macro into the column
# capture registers. The stage after them is the tap's own.
set capture [get_cells u_delay_line.g_col*capture_q*]
foreach {tap index} {N 0 GN 1 G 2} {
  set next [get_cells u_delay_line.g_tap\[$index\].next_q*]
  section "tap_$tap next [llength $next]"
  paths -from $capture -to [get_pins -of_objects $next -filter "name == D"]
}

close $file
puts "$output: [llength $macros] macros, $corner $side"
