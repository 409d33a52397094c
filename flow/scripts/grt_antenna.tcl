# ----------------------------------------------------------------------
# grt_antenna.tcl
# Antenna repair on the global routes
# ----------------------------------------------------------------------

# Data wires around the SRAMs, again
# Repair at this stage can leave a new net across an SRAM. Such nets get
# channel buffers before the diode pass.
source [file join [file dirname [info script]] macro_crossing.tcl]
global_route -start_incremental
if {[crossing_buffer_nets SIGNAL $::env(HS_DATA_CROSSING_UM) sky130_fd_sc_hd__buf_12 routecross] > 0} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental

# Release the SRAM input nets
# Timing repair is over by now, and the diode pass must be able to join
# these nets (ODB-0373 otherwise).
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
utl::info FLW 944 "released $released dont_touch nets ahead of antenna repair"

# A 30% ratio margin leaves room for the detours of detailed routing.
repair_antennas -iterations 5 -ratio_margin 30

# Buffers that the diodes slowed
# The diodes come after this stage's repair. In r31 fifteen of them at
# the far end of a buf_4's 372 um net (net49000) left 0.4783 ns on a
# buf_2 input at ss on sign-off's extraction, over the 0.475 ns that the
# logic pins are held to; on these estimates the net read 0.475 ns, and
# 47 buffers that drive a diode read over HS_GRT_MAX_SLEW_NS
# (runs/r31_candidate.rst). Each such buffer takes the next larger buf_
# until its net reads within HS_GRT_MAX_SLEW_NS or it is a buf_12. A
# larger driver leaves the net's wires, and so the antenna ratios of its
# gates, as they were.
estimate_parasitics -global_routing
set ::grtant_sizes {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12}

# Worst slew at ss over the pins of a net, in ns
proc grtant_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

global_route -start_incremental
set grtant_resized 0
foreach grtant_net [[ord::get_db_block] getNets] {
  if {[$grtant_net getSigType] ne "SIGNAL"} {
    continue
  }
  set grtant_driver ""
  set grtant_diodes 0
  foreach grtant_iterm [$grtant_net getITerms] {
    set grtant_master [[$grtant_iterm getInst] getMaster]
    if {[$grtant_master getName] eq "sky130_fd_sc_hd__diode_2"} {
      incr grtant_diodes
    } elseif {[$grtant_iterm isOutputSignal]} {
      set grtant_driver [$grtant_iterm getInst]
    }
  }
  if {$grtant_diodes == 0 || $grtant_driver eq "" || [$grtant_driver isDoNotTouch]} {
    continue
  }
  set grtant_from [[$grtant_driver getMaster] getName]
  set grtant_index [lsearch -exact $::grtant_sizes $grtant_from]
  if {$grtant_index < 0} {
    continue
  }
  set grtant_before [grtant_net_slew $grtant_net]
  set grtant_slew $grtant_before
  while {$grtant_slew > $::env(HS_GRT_MAX_SLEW_NS) && $grtant_index < [llength $::grtant_sizes] - 1} {
    incr grtant_index
    replace_cell [$grtant_driver getName] [lindex $::grtant_sizes $grtant_index]
    set grtant_slew [grtant_net_slew $grtant_net]
  }
  set grtant_to [[$grtant_driver getMaster] getName]
  if {$grtant_to ne $grtant_from} {
    incr grtant_resized
    utl::info FLW 991 "[$grtant_driver getName] on [$grtant_net getName] ($grtant_diodes diodes): $grtant_from to $grtant_to, [format %.3f $grtant_before] to [format %.3f $grtant_slew] ns"
  }
}
utl::info FLW 992 "$grtant_resized buffers driving diodes resized"
if {$grtant_resized > 0} {
  detailed_placement
}
global_route -end_incremental

# Cells that legalisation moved get their diodes too
if {$grtant_resized > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
