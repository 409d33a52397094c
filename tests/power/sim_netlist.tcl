# ----------------------------------------------------------------------
# sim_netlist.tcl
# Simulation netlist from a placed or routed database
# ----------------------------------------------------------------------

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Tap, filler and decap cells have supply pins only and no model.
set removed 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_verilog $::env(POWER_NETLIST)
puts "$::env(POWER_NETLIST): [llength [$block getInsts]] instances, $removed without signal pins left out"
