# ----------------------------------------------------------------------
# grt_setup.tcl
# Global routing layers and capacity
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]

# Setup repair keeps the buffers of slew repair
# In r26 setup repair at this stage removed the buffer on net _045927_,
# and its nand2_4 was left driving 33 loads at 0.605 ns at ss (42 pins
# over 0.5 ns on sign-off's extraction). The floorplan stage's own repair
# is left as it is, so that placement does not change.
set ::env(SKIP_BUFFER_REMOVAL) 1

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

# Long data nets are also bounded by length. The estimated slew of this
# stage reads up to 44% below sign-off's, and in r21 a buf_6 driving a
# straight 603 um net along the channel between the SRAM rows read
# 0.490 ns at sign-off. The stock helper takes no length, so it is
# defined again here with HS_GRT_MAX_WIRE_UM.
proc repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  set additional_args "-verbose"
  append_env_var additional_args CAP_MARGIN -cap_margin 1
  append_env_var additional_args SLEW_MARGIN -slew_margin 1
  append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_design -max_wire_length $::env(HS_GRT_MAX_WIRE_UM) {*}$additional_args
}

# Data wires around the SRAMs
# A data net whose path through a channel exceeds HS_DATA_CROSSING_UM
# gets buffers in that channel ahead of routing, so that the repair of
# this stage times and sizes them (macro_crossing.tcl).
source [file join [file dirname [info script]] macro_crossing.tcl]
if {[crossing_buffer_nets SIGNAL $::env(HS_DATA_CROSSING_UM) sky130_fd_sc_hd__buf_12 datacross] > 0} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}
