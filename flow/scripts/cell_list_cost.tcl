# ----------------------------------------------------------------------
# cell_list_cost.tcl
# Logic depth of the arithmetic groups at ss
# ----------------------------------------------------------------------

read_liberty $::env(COST_LIBERTY)
read_liberty $::env(COST_SRAM_LIBERTY)
read_db $::env(COST_ODB)

# Ideal clocks, no uncertainty, no derate and no wire parasitics, so the
# delay is the cells' own at ss 1.60 V 100 C.
create_clock -name clk  -period 12.152 [get_ports clk]
create_clock -name hclk -period 20.0   [get_ports hclk]

# ----------------------------------------------------------------------
# Groups by capture register
# ----------------------------------------------------------------------
set groups {
  derotator_multipliers  {^u_fe_derotator\.(i_cos|q_sin|q_cos|i_sin)_q\[}
  farrow_multipliers     {^u_fe_farrow\.(g_part\[[01]\]\.b[123]_product_q|square_mu2_q|cube_(high|low)_q)\[}
  cp_accumulators        {^u_cp_correlator\.accum_q\[}
  argmax_tree            {^u_cp_correlator\.u_argmax\.g_level\[[0-9]+\]\.g_compare\.g_stage\.g_node_q\[[0-9]+\]\.(value|index)_q\[}
}

set registers [all_registers -cells]
set register_names [dict create]
foreach cell $registers {
  dict set register_names [get_full_name $cell] $cell
}

set lines [list "odb      $::env(COST_ODB)" "liberty  $::env(COST_LIBERTY)" ""]
lappend lines [format "%-22s %9s %10s %7s  %s" group registers "delay ns" levels "worst path"]
set details {}
set failed 0

foreach {group pattern} $groups {
  set cells {}
  dict for {name cell} $register_names {
    if {[regexp $pattern $name]} {
      lappend cells $cell
    }
  }
  set pins [get_pins -quiet -of_objects $cells -filter "name == D || name == DE"]
  if {[llength $cells] == 0 || [llength $pins] == 0} {
    lappend lines "FAIL  $group: no register matches $pattern"
    set failed 1
    continue
  }

  set ends [find_timing_paths -from $registers -to $pins -path_delay max -group_path_count 1]
  if {[llength $ends] != 1} {
    lappend lines "FAIL  $group: no register-to-register path into [llength $cells] registers"
    set failed 1
    continue
  }
  set path_end [lindex $ends 0]

  # The path's pins run backwards from the capture register. Levels are
  # the cells passed before the launch register is reached.
  set instances {}
  foreach pin [[$path_end path] pins] {
    set instance [join [lrange [split [get_full_name $pin] /] 0 end-1] /]
    if {[lsearch -exact $instances $instance] < 0} {
      lappend instances $instance
      if {[llength $instances] > 1 && [dict exists $register_names $instance]} {
        break
      }
    }
  }
  set launch [lindex $instances end]
  if {![dict exists $register_names $launch]} {
    lappend lines "FAIL  $group: path into [lindex $instances 0] starts at no register"
    set failed 1
    continue
  }
  set levels [expr {[llength $instances] - 2}]
  set delay [expr {[$path_end data_arrival_time] * 1e9}]
  lappend lines [format "%-22s %9d %10.3f %7d  %s -> %s" $group [llength $cells] $delay $levels \
    $launch [lindex $instances 0]]

  sta::redirect_string_begin
  report_checks -from $registers -to $pins -path_delay max -group_path_count 1 -fields {fanout cap} -digits 3
  lappend details "" "---- $group" [sta::redirect_string_end]
}

set file [open $::env(COST_REPORT) w]
puts $file [join $lines "\n"]
puts $file [join $details "\n"]
close $file
puts [join $lines "\n"]
exit $failed
