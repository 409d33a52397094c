# ----------------------------------------------------------------------
# cts_repair.tcl
# Timing repair on the built clock tree
# ----------------------------------------------------------------------

# Constraints again with propagated clocks
set ::clock_tree_built 1
source $::env(HS_SDC_FILE)
estimate_parasitics -placement

# Long clock wires
# The tree builder leaves the nets from the unit and leaf gates to their
# subtrees unbuffered when the 0.5 ns data limit allows it. Each clock
# wire is cut at HS_CLOCK_WIRE_UM, by buf_12 and clkbuf_16 only. With
# smaller buffers barred, the repair took bufbuf_8 and clkdlybuf4s18_2
# (0.3 to 0.4 ns a stage at ss) and the SRAM clock pins came 14 ns after
# the root; a buf_4 cut left 180 ps at tt on its leaf and a clkbuf_8 148
# ps on 15 loads at global routing. Buffers already withdrawn stay
# withdrawn.
set cut_buffers {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_16}
set small_buffers {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {![$cell is_buffer] || $name in $cut_buffers} {
    continue
  }
  set withdrawn 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      set withdrawn 1
    }
  }
  if {!$withdrawn} {
    lappend small_buffers $cell
  }
}
# Subtree roots beside weak drivers
# An input port (the SDC's driving cell) or a clock gate (sdlclkp_4 at
# most) drives a long clock wire far worse than a clkbuf_16: with cuts
# every 600 um, the tree builder's roots of hclk and clk_loop sat 482
# and 586 um from the port and the gate, and their inputs read 0.559 and
# 0.512 ns of slew at ss on sign-off's extraction (r27). A buffer on such
# a net that lies more than HS_LEAF_WIRE_UM from the driver moves
# towards it, to 90% of that distance, on the line between them: the
# stage count stays, and the wire moves behind the buffer. Buffers more
# than HS_CLOCK_WIRE_UM away stay, since the wire cuts below put a
# clkbuf_16 or buf_12 near the driver (216 to 232 um in r27); moved,
# the unit roots would have drawn a long wire to each of their branches.
set root_block [ord::get_db_block]
set root_dbu [$root_block getDefUnits]
set root_limit [expr {0.9 * $::env(HS_LEAF_WIRE_UM) * $root_dbu}]
set root_moves 0
foreach root_net [$root_block getNets] {
  if {[$root_net getSigType] ne "CLOCK"} {
    continue
  }
  set root_driver ""
  foreach root_bterm [$root_net getBTerms] {
    if {[$root_bterm getIoType] eq "INPUT"} {
      set root_box [$root_bterm getBBox]
      set root_driver [list [$root_box xMin] [$root_box yMin]]
    }
  }
  foreach root_iterm [$root_net getITerms] {
    if {[$root_iterm isOutputSignal] && [string match *dlclkp* [[[$root_iterm getInst] getMaster] getName]]} {
      set root_driver [[$root_iterm getInst] getLocation]
    }
  }
  if {$root_driver eq ""} {
    continue
  }
  lassign $root_driver root_dx root_dy
  foreach root_iterm [$root_net getITerms] {
    set root_inst [$root_iterm getInst]
    if {[$root_iterm isOutputSignal] || ![regexp {__(clk)?buf_\d+$} [[$root_inst getMaster] getName]]} {
      continue
    }
    lassign [$root_inst getLocation] root_x root_y
    set root_distance [expr {abs($root_x - $root_dx) + abs($root_y - $root_dy)}]
    if {$root_distance <= $::env(HS_LEAF_WIRE_UM) * $root_dbu
        || $root_distance > $::env(HS_CLOCK_WIRE_UM) * $root_dbu} {
      continue
    }
    set root_share [expr {$root_limit / double($root_distance)}]
    set root_nx [expr {round($root_dx + ($root_x - $root_dx) * $root_share)}]
    set root_ny [expr {round($root_dy + ($root_y - $root_dy) * $root_share)}]
    $root_inst setLocation $root_nx $root_ny
    $root_inst setPlacementStatus PLACED
    utl::info FLW 988 [format "%s on %s moved from %.0f to %.0f um of its driver" [$root_inst getName] \
      [$root_net getName] [expr {$root_distance / double($root_dbu)}] [expr {$root_limit / double($root_dbu)}]]
    incr root_moves
  }
}
utl::info FLW 989 "$root_moves clock buffers moved towards a port or clock gate that drives them"

set_dont_use $small_buffers
repair_clock_nets -max_wire_length $::env(HS_CLOCK_WIRE_UM)
unset_dont_use $small_buffers

# Wires to register clock pins
# A clkbuf_16 drives 600 um of clock wire at ss with a slew well inside
# the data limit, but the registers at the end of such a wire saw up to
# 159 ps at tt on placement estimates (r23's placement with 600 um cuts).
# Where a net with registers spans more than HS_LEAF_WIRE_UM, the
# registers move behind a clkbuf_16 at their centre, or behind an
# HS_PAD_CELL where they are four at most within HS_PAD_NET_UM. Spread
# wider, four registers behind a clkbuf_4 saw 0.398 ns at ss
# (u_core_reset.stage1_q, first tree stage of r26).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaf_wire [expr {$::env(HS_LEAF_WIRE_UM) * $dbu}]
set leaf_cuts 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || [llength $registers] == 0
      || ![regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$extent <= $leaf_wire} {
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $registers]
  set name "clkleaf_cut_$leaf_cuts"
  set loads [lmap iterm $registers { sta::find_pin [$iterm getName] }]
  set xs [lmap iterm $registers { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $registers { lindex [[$iterm getInst] getLocation] 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set small [expr {$count <= 4 && $span <= $::env(HS_PAD_NET_UM) * $dbu}]
  set cell [expr {$small ? $::env(HS_PAD_CELL) : "sky130_fd_sc_hd__clkbuf_16"}]
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]] \
    -buffer_name $name -net_name "${name}_net"
  set new_net [[lindex $registers 0] getNet]
  if {$new_net eq $net} {
    utl::error FLW 984 "insert_buffer left the registers of [$net getName] on it"
  }
  $new_net setSigType CLOCK
  incr leaf_cuts
}
utl::info FLW 983 "$leaf_cuts clock nets with registers over $::env(HS_LEAF_WIRE_UM) um got a buffer at their registers"

# Clock wires around the SRAMs
# The cuts above are spaced on straight lines, and a cut that falls on an
# SRAM is legalised to its edge. On legal positions, a clock net whose
# path through a channel exceeds HS_CLOCK_CROSSING_UM gets buffers in
# that channel (macro_crossing.tcl).
source [file join [file dirname [info script]] tie_padding.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source [file join [file dirname [info script]] macro_crossing.tcl]
crossing_buffer_nets CLOCK $::env(HS_CLOCK_CROSSING_UM) sky130_fd_sc_hd__buf_12 clkcross
estimate_parasitics -placement

# Balance buffers
source [file join [file dirname [info script]] clock_pad_cells.tcl]
estimate_parasitics -placement

# Long leaves and late port registers
source [file join [file dirname [info script]] clock_balance.tcl]

# Slew and capacitance of the data nets that the tree's sinks moved,
# then setup and hold, with the slew buffers kept (grt_setup.tcl)
repair_design_helper
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper

# Legalise the repair buffers
source [file join [file dirname [info script]] tie_padding.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree figures
set ::clock_report_file $::env(REPORTS_DIR)/4_clock_tree.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_worst_slack -max
report_worst_slack -min
