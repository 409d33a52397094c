# ----------------------------------------------------------------------
# clock_pad_cells.tcl
# Tree builder's balance buffers on a smaller cell
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Balance buffers as clkbuf_4
# A balance stage drives one clock input a few um away, where a clkbuf_4
# gives the same delay as a clkbuf_16 at ss (22 stages ahead of the
# ungated registers of r23's placement: 5.460 against 5.280 ns, slew
# 0.117 ns) for a third of its area and input capacitance.
set pad_master [[ord::get_db] findMaster $::env(HS_PAD_CELL)]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^delaybuf_\d+_} $name]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  set load ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set load $iterm
    }
  }
  set load_master [[$load getInst] getMaster]
  if {![regexp {__(clk)?buf_\d+$|dlclkp_\d+$} [$load_master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set other [[$load getInst] getBBox]
  set distance [expr {abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])}]
  if {$distance > $::env(HS_PAD_NET_UM) * $dbu} {
    continue
  }
  if {[$inst getMaster] ne $pad_master} {
    $inst swapMaster $pad_master
    incr resized
  }
}
utl::info FLW 982 "$resized balance buffers resized to $::env(HS_PAD_CELL)"


# Light tree buffers
# A clkbuf_16 of the tree that drives HS_LIGHT_LOADS buffer or gate
# inputs at most, over HS_LIGHT_NET_UM at most, becomes HS_LIGHT_CELL.
# Buffers that drive register clock pins keep their size.
if {[info exists ::env(HS_LIGHT_CELL)] && $::env(HS_LIGHT_CELL) ne ""} {
  set light_master [[ord::get_db] findMaster $::env(HS_LIGHT_CELL)]
  set light_resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1 || $loads > $::env(HS_LIGHT_LOADS)} {
      continue
    }
    set light 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([$master isSequential] || [string match sky130_sram_* [$master getName]])} {
        set light 0
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {!$light || $extent > $::env(HS_LIGHT_NET_UM) * $dbu} {
      continue
    }
    $inst swapMaster $light_master
    incr light_resized
  }
  utl::info FLW 986 "$light_resized tree buffers resized to $::env(HS_LIGHT_CELL)"
}


# Light leaf buffers
# A clkbuf_16 whose net ends on HS_LEAF_REGS register clock pins at most,
# and on nothing else, over HS_LEAF_CELL_UM at most, becomes
# HS_LEAF_CELL. The clock balance that follows sees the new delays.
if {[info exists ::env(HS_LEAF_CELL)] && $::env(HS_LEAF_CELL) ne ""} {
  set leaf_master [[ord::get_db] findMaster $::env(HS_LEAF_CELL)]
  set leaf_resized 0
  set ::leaf_light {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1 || $loads > $::env(HS_LEAF_REGS)} {
      continue
    }
    set leaf 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && (![$master isSequential] || [string match *dlclkp* [$master getName]])} {
        set leaf 0
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {!$leaf || $extent > $::env(HS_LEAF_CELL_UM) * $dbu} {
      continue
    }
    $inst swapMaster $leaf_master
    lappend ::leaf_light $inst
  }
  # A leaf whose register clock pins exceed HS_LEAF_SLEW_NS at the
  # flow's slow corner on placement estimates gets its clkbuf_16 back.
  estimate_parasitics -placement
  set leaf_master16 [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set leaf_restored 0
  foreach inst $::leaf_light {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $::env(HS_LEAF_SLEW_NS)} {
      $inst swapMaster $leaf_master16
      incr leaf_restored
    } else {
      incr leaf_resized
    }
  }
  utl::info FLW 987 "$leaf_resized leaf buffers resized to $::env(HS_LEAF_CELL), $leaf_restored kept at clkbuf_16 for slew over $::env(HS_LEAF_SLEW_NS) ns"
}
