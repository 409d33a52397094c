# deliberate test bug: a buf_8 swapped to the withdrawn buf_16
# ----------------------------------------------------------------------
# withdrawn_cell.tcl
# Withdrawn buffer in the latest database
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

set withdrawn [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
if {$withdrawn eq "NULL"} {
  puts "error: sky130_fd_sc_hd__buf_16 not in the database's libraries"
  exit 1
}

set swapped ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_8" && [$inst swapMaster $withdrawn]} {
    set swapped [$inst getName]
    break
  }
}
if {$swapped eq ""} {
  puts "error: no buf_8 swapped"
  exit 1
}

write_db $database
puts "$swapped now sky130_fd_sc_hd__buf_16"
