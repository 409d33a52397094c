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

# Trunk buffers on clkbuf_8
# Ahead of every gate the clock switches in every cycle. A clkbuf_16
# there that drives a few inputs over a short wire becomes a clkbuf_8.
if {[info exists ::env(HS_TRUNK_CELL)] && $::env(HS_TRUNK_CELL) ne ""} {
  set trunk_master [[ord::get_db] findMaster $::env(HS_TRUNK_CELL)]
  set trunk_resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      continue
    }
    set input [$inst findITerm A]
    set net [[$inst findITerm X] getNet]
    if {[$input getNet] eq "NULL" || $net eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$input getName]]
    if {![sta::is_clock $pin] || [llength [$net getITerms]] > 4} {
      continue
    }
    set ungated 1
    set current [$input getNet]
    for {set depth 0} {$depth < 80 && $ungated} {incr depth} {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[regexp {dlclkp} $cell]} {
        set ungated 0
      } else {
        set current [[[$driver getInst] findITerm A] getNet]
        if {$current eq "NULL"} {
          break
        }
      }
    }
    if {!$ungated} {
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
    if {$extent > $::env(HS_TRUNK_NET_UM) * $dbu} {
      continue
    }
    $inst swapMaster $trunk_master
    incr trunk_resized
  }
  utl::info FLW 985 "$trunk_resized trunk buffers resized to $::env(HS_TRUNK_CELL)"
}
