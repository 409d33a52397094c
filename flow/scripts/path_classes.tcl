# ----------------------------------------------------------------------
# path_classes.tcl
# Worst setup paths by class on a placed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# Propagated clocks once the tree is built
set stage [string index $::env(STAGE_ODB) 0]
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(HS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics on the final database, else placement estimates
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage == 6 && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

puts "== $::env(STAGE_ODB), slow corner, $parasitics"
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
  set data_pins {}
  foreach cell $all_flops {
    if {[string first "$unit." [get_full_name $cell]] == 0} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend data_pins $pin
        }
      }
    }
  }
  if {[llength $data_pins] == 0} {
    utl::error FLW 950 "no register data pins found for $unit"
  }
  class_report "to register data pins of $unit" -to $data_pins
}
