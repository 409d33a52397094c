# deliberate test bug: the guard-interval unit's clock gate enable tied high
# ----------------------------------------------------------------------
# open_unit_gate.tcl
# Guard-interval unit clock gate held open
# ----------------------------------------------------------------------

# Latest database of the flow, as the reports pick it
set results build/flow/results/sky130hd/hunter_sync/base
set database ""
foreach stage {6_final 5_route 4_cts 3_place 3_3_place_gp} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
    break
  }
}
if {$database eq ""} {
  puts "error: no database in $results"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set gate [$block findInst u_ugate_gi.u_icg]
if {$gate eq "NULL"} {
  puts "error: u_ugate_gi.u_icg not found"
  exit 1
}
set enable [$gate findITerm GATE]
$enable disconnect

set tie  [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] fault_tie_gi]
set high [odb::dbNet_create $block fault_gi_enable]
[$tie findITerm HI] connect $high
$enable connect $high

write_db $database
puts "u_ugate_gi.u_icg/GATE tied high by fault_tie_gi"
