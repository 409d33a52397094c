# ----------------------------------------------------------------------
# path_classes.tcl
# Worst setup paths by class on a placed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "== $::env(STAGE_ODB), slow corner, placement parasitics"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc class_report {title args} {
  puts "-- $title"
  report_checks {*}$args -corner slow -format end -group_path_count 3 -digits 3
}

# By clock group
foreach group {clk hclk asynchronous {path delay}} {
  class_report "group $group" -path_group $group
}

# Delay-line macros, half-cycle read path included
set srams [get_cells -hier -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
class_report "from SRAM read data" -from [get_pins -of_objects $srams -filter "direction == output"]
class_report "to SRAM inputs" -to [get_pins -of_objects $srams -filter "direction == input"]

# Ports
class_report "from inputs" -from [all_inputs]
class_report "to outputs" -to [all_outputs]

# Registers of each unit
set all_flops [all_registers -cells]
foreach unit {u_fe_nco u_fe_derotator u_fe_farrow u_delay_line u_gi_correlator
              u_cp_correlator u_sp_estimator u_loop_filters u_sym_timing u_reg_file} {
  set registers {}
  foreach cell $all_flops {
    if {[string first "$unit." [get_full_name $cell]] == 0} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 950 "no registers found for $unit"
  }
  class_report "to registers of $unit" -to $registers
}
