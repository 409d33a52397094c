# ----------------------------------------------------------------------
# grt_setup.tcl
# Global routing layers and capacity
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]

# Signals on met1 to met4, the clock on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity kept back for detailed routing. met1 carries the rails and the
# cells' own pins, met2 most pin access, and met4 the grid's straps, which
# global routing already sees as blockages. With 45% of met1 and 35% of
# met2 held back, the buses along the upper SRAM row's write edge lacked
# one horizontal track in 228 routing cells (runs/r09).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Clock nets without non-default rules
# Global routing stopped with GRT-0183 (heap underflow in maze routing) on
# a leaf clock net that carried the tree's double-spacing rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 950 "non-default rules taken off $ndr_nets nets"

# Repair targets of this stage (flow/config.mk gives the reason). The
# tree stage repairs to the flow SDC's 0.4 ns: with 0.32 ns there,
# repair_design did not finish in r20 (incremental levelization without
# end, after a SIGSEGV at the 8 MB stack limit).
if {[info exists ::env(HS_GRT_MAX_SLEW_NS)]} {
  set_max_transition $::env(HS_GRT_MAX_SLEW_NS) [current_design]
  set ::env(CAP_MARGIN) $::env(HS_GRT_CAP_MARGIN)
  utl::info FLW 951 "repair targets: $::env(HS_GRT_MAX_SLEW_NS) ns of slew, capacitance $::env(HS_GRT_CAP_MARGIN)% below the limits"
}
