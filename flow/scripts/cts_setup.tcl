# ----------------------------------------------------------------------
# cts_setup.tcl
# SRAM pins and legalisation ahead of the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] sram_pins.tcl]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Latency balance of the tree builder between the register and the gate
# (macro) trees below one net: 1 inserts every delay buffer it needs, 0
# none. The command's own -delay_buffer_derate flag is not read by its
# argument parser, so the value is set directly.
if {[info exists ::env(HS_CTS_DELAY_DERATE)] && $::env(HS_CTS_DELAY_DERATE) ne ""} {
  cts::set_delay_buffer_derate $::env(HS_CTS_DELAY_DERATE)
  puts "Tree builder delay buffer derate $::env(HS_CTS_DELAY_DERATE)"
}
