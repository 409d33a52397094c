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

