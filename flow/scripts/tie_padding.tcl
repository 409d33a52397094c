# ----------------------------------------------------------------------
# tie_padding.tcl
# Keep tie cells one site clear of their neighbours
# ----------------------------------------------------------------------

# conb_1 beside some cells breaks npc.2 in the kit's DRC deck.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
