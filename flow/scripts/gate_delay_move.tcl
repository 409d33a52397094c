# ----------------------------------------------------------------------
# gate_delay_move.tcl
# Balance delay of the unit gates moved behind them
# ----------------------------------------------------------------------
# The tree builder balances the unit gates against each other with
# chains of clkbuf_16 ahead of each gate's clock pin, on the ungated
# trunk, so they switch in every cycle whether or not any unit runs (in
# r23 62 such buffers took 1.14 of the 1.88 mW of idle power). Each unit
# gate's clock pin therefore moves to the net of the earliest unit gate,
# beside the root, and the delay that it loses is put back as a chain of
# clkbuf_16 behind the gate. Trunk buffers left without loads are then
# removed. The gate's enable loses that delay from its setup budget.

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set stage_ns $::env(HS_GATE_STAGE_NS)

proc pin_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# Mean arrival at the register clock pins below a net
proc sink_mean {net} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [string match sky130_sram_* [[$inst getMaster] getName]]} {
        set sum [expr {$sum + [pin_arrival $iterm]}]
        incr count
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Unit gates and their arrivals
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ugate_\w+\.u_icg$} [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 980 "no unit gate found"
}
set tap ""
foreach gate $gates {
  set clock [$gate findITerm CLK]
  set gate_arrival([$gate getName]) [pin_arrival $clock]
  set gate_before([$gate getName]) [sink_mean [[$gate findITerm GCLK] getNet]]
  if {$tap eq "" || $gate_arrival([$gate getName]) < $gate_arrival([$tap getName])} {
    set tap $gate
  }
}
set tap_net [[$tap findITerm CLK] getNet]
set tap_ns $gate_arrival([$tap getName])

# One clkbuf_16 more or less right behind a gate
proc add_stage {gate} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set name [$gate getName]
  set gclk [$gate findITerm GCLK]
  set net [$gclk getNet]
  set index 0
  while {[$block findInst "${name}_delay_$index"] ne "NULL"} {
    incr index
  }
  set box [$gate getBBox]
  set buffer [odb::dbInst_create $block $master "${name}_delay_$index"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set input [odb::dbNet_create $block "${name}_delay_${index}_net"]
  $gclk disconnect
  $gclk connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
}

proc remove_stage {gate} {
  set block [ord::get_db_block]
  set name [$gate getName]
  set gclk [$gate findITerm GCLK]
  set net [$gclk getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "${name}_delay_*" [$inst getName]] && [llength [$net getITerms]] == 2} {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      $gclk disconnect
      $gclk connect $output
      odb::dbNet_destroy $net
      return 1
    }
  }
  return 0
}

# Chains behind the gates
set added 0
foreach gate $gates {
  set name [$gate getName]
  set stages [expr {int(round(($gate_arrival($name) - $tap_ns) / $stage_ns))}]
  set clock [$gate findITerm CLK]
  if {$stages < 1 || [$clock getNet] eq $tap_net} {
    continue
  }
  $clock disconnect
  $clock connect $tap_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    add_stage $gate
  }
  set gate_stages($name) $stages
  incr added $stages
}

# Trunk buffers without loads
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {__(clk)?buf_\d+$} $cell]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}

# Correction on the new arrivals
# The gate now drives one buffer instead of the subtree's wire, so its
# own delay changes. Each chain gains or loses whole stages until its
# sinks' mean lies within half a stage of where it was.
estimate_parasitics -placement
foreach gate $gates {
  set name [$gate getName]
  if {![info exists gate_stages($name)]} {
    continue
  }
  set error [expr {$gate_before($name) - [sink_mean [[$gate findITerm GCLK] getNet]]}]
  set stages [expr {int(round($error / $stage_ns))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    add_stage $gate
    incr gate_stages($name)
    incr added
  }
  for {set stage 0} {$stage < -$stages} {incr stage} {
    if {[remove_stage $gate]} {
      incr gate_stages($name) -1
      incr added -1
    }
  }
}

estimate_parasitics -placement
foreach gate $gates {
  set name [$gate getName]
  set after [sink_mean [[$gate findITerm GCLK] getNet]]
  set stages [expr {[info exists gate_stages($name)] ? $gate_stages($name) : 0}]
  puts [format "Unit gate %-18s clock %.3f -> %.3f ns, %2d stages behind it, sink mean %.3f -> %.3f ns" \
    $name $gate_arrival($name) [pin_arrival [$gate findITerm CLK]] $stages $gate_before($name) $after]
}
utl::info FLW 981 "moved the balance of [array size gate_stages] unit gates behind them: $added buffers added, $removed trunk buffers removed"

# Balance buffers as clkbuf_4
# A balance stage drives one clock input a few um away, where a clkbuf_4
# gives the same delay as a clkbuf_16 at ss (22 stages ahead of the
# ungated registers of r23's placement: 5.460 against 5.280 ns, slew
# 0.117 ns) for a third of its area and input capacitance.
set pad_master [[ord::get_db] findMaster $::env(HS_PAD_CELL)]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^delaybuf_\d+_|^u_ugate_\w+\.u_icg_delay_\d+$} $name]} {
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
