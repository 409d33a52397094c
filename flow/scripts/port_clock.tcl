# ----------------------------------------------------------------------
# port_clock.tcl
# Port registers of clk and the move of a late one to an earlier tap
# ----------------------------------------------------------------------
# Sourced by clock_balance.tcl (tree stage) and eco.tcl (routed
# database). Port budgets count from the mean clk arrival over the
# registers, and every port register must arrive within 0.5 ns of it.
#
# A port register that the placer drew away from its subtree hangs on
# the end of a long branch of wire buffers (fe_valid_q in r18, 0.62 ns
# after the mean at ss, 1 mm from the root of its ungated subtree, four
# wire-cut stages, no delay buffer on its own path for the balance to
# move it above). Its clock pin moves to a new chain of HS_PAD_CELL stages
# from the point of the ungated clk tree whose arrival, plus a stage
# delay for each stage, lands nearest the mean, with fewer stages and
# shorter wires preferred. The stages lie evenly on the line from the
# tap to the register, at most one cut length apart. A tap net that
# already spans more than a cut length is passed over, since the register
# would see its slow edge (fe_valid_q at 199 ps at tt on a 600 um net).

proc port_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_clock_is_gate {inst} {
  return [string match *clkp* [[$inst getMaster] getName]]
}

# Gate-free and inverter-free path from a clock pin up to the port
proc port_clock_ungated {iterm} {
  for {set depth 0} {$depth < 80} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [port_clock_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {[port_clock_is_gate $inst] || [string match *inv* [[$inst getMaster] getName]]} {
      return 0
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Width plus height of the box around a net's pins
proc port_clock_extent {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Wire on the branch that serves a clock pin alone: the nets from the pin
# up to the first net with another load, in database units
proc port_clock_branch {iterm} {
  set total 0
  for {set depth 0} {$depth < 80} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set total [expr {$total + [port_clock_extent $net]}]
    set driver [port_clock_driver $net]
    if {$driver eq "" || [port_clock_is_gate [$driver getInst]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $total
}

proc port_clock_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# Register clock pins of clk (clock gates do not count)
proc port_clock_register_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "clk" && [get_property $pin is_clock]
        && ![string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_clock_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Registers behind the data inputs and ahead of the data outputs
proc port_clock_registers {} {
  set registers {}
  set inputs [get_ports {fe_data* fe_valid car_data* car_index* car_valid}]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  set outputs [get_ports {fft_data* fft_valid fft_symbol_start fft_mode*}]
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return [dict keys $registers]
}

# Moves each ungated port register later than late_ns after the mean to
# a new chain. Returns the clock nets that changed.
#   prefix    name prefix of the new buffers and nets
#   cut_um    longest wire that one clkbuf_16 stage drives
#   stage_ns  delay assumed for one stage
#   reach_um  farthest tap considered
#   bias_ns   delay seen beyond the stages in an earlier round
#   far_um    a register whose own branch carries more wire than this
#             moves too, late or not (0: late registers only)
# The offset predicted for each moved register is left in
# ::port_clock_predicted, so that a caller can measure the model's error.
proc port_clock_move_late {prefix cut_um stage_ns reach_um late_ns {bias_ns 0.0} {far_um 0}} {
  global port_clock_predicted
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set cut   [expr {$cut_um * $dbu}]
  set clock_pins [port_clock_register_pins]
  set mean [port_clock_mean $clock_pins]

  # Ungated clk nets and their loads: leaves and the tree's own buffers
  set tree_pins $clock_pins
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__clkbuf_* $master] && $master ne "sky130_fd_sc_hd__buf_12"} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$input getName]]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "clk"} {
      lappend tree_pins $pin
    }
  }
  set leaves {}
  foreach pin $tree_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![dict exists $leaves [$net getName]]} {
      dict set leaves [$net getName] [list $net [port_clock_ungated $iterm] {}]
    }
    set entry [dict get $leaves [$net getName]]
    lset entry 2 [concat [lindex $entry 2] [list $iterm]]
    dict set leaves [$net getName] $entry
  }

  set changed {}
  set moved 0
  # Nets and clock inputs of the wire buffers removed so far
  set removed {}
  foreach name [port_clock_registers] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq ""} {
      continue
    }
    set clock [sta::sta_to_db_pin $pin]
    set inst [$clock getInst]
    if {![port_clock_ungated $clock]} {
      continue
    }
    set offset [expr {[port_clock_arrival $clock] - $mean}]
    if {$offset <= $late_ns
        && !($far_um > 0 && ![port_clock_is_gate $inst] && [port_clock_branch $clock] > $far_um * $dbu)} {
      continue
    }
    set own [$clock getNet]
    lassign [$inst getLocation] x y

    # Nearest sink of each ungated leaf within reach
    set best {}
    dict for {leaf entry} $leaves {
      lassign $entry net ungated sinks
      if {[dict exists $removed $leaf]} {
        continue
      }
      if {!$ungated || [$net getName] eq [$own getName] || [port_clock_extent $net] > $cut} {
        continue
      }
      foreach sink $sinks {
        if {[dict exists $removed $sink]} {
          continue
        }
        lassign [[$sink getInst] getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance > $reach} {
          continue
        }
        set arrival [port_clock_arrival $sink]
        set needed [expr {max(0, int(ceil(double($distance) / $cut)) - 1)}]
        set stages [expr {max($needed, round(($mean - $arrival - $bias_ns) / $stage_ns))}]
        set predicted [expr {$arrival + $stages * $stage_ns + $bias_ns}]
        if {$predicted > $mean + $late_ns} {
          continue
        }
        set cost [expr {abs($predicted - $mean) + $distance / double($dbu) * 0.0003 + $stages * 0.03}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $stages $predicted $distance $sx $sy]
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 963 "no ungated clk leaf within reach of $name"
      continue
    }
    lassign $best cost net stages predicted distance sx sy

    # Buffer chain from the chosen leaf
    set source $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HS_PAD_CELL)] "${prefix}_${moved}_${stage}"]
      set output [odb::dbNet_create $block "${prefix}_${moved}_${stage}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$sx + ($x - $sx) * ($stage + 1) / ($stages + 1)}] \
        [expr {$sy + ($y - $sy) * ($stage + 1) / ($stages + 1)}]
      $buffer setPlacementStatus PLACED
      lappend changed $source
      set source $output
    }
    $clock disconnect
    $clock connect $source
    lappend changed $source $net
    set port_clock_predicted($name) [expr {$predicted - $mean}]
    utl::info FLW 964 [format "%s: %+.3f ns from the clk mean, clock pin moved from %s to %s behind %d stages, %.0f um away, predicted %+.3f ns" \
      $name $offset [$own getName] [$net getName] $stages [expr {$distance / double($dbu)}] [expr {$predicted - $mean}]]

    # Wire buffers left without loads
    while {[llength [$own getITerms]] == 1 && [port_clock_driver $own] ne ""} {
      set dead [[port_clock_driver $own] getInst]
      dict set removed [$dead findITerm A] 1
      set above [[$dead findITerm A] getNet]
      [$dead findITerm A] disconnect
      [$dead findITerm X] disconnect
      odb::dbInst_destroy $dead
      dict set removed [$own getName] 1
      odb::dbNet_destroy $own
      set own $above
    }
    lappend changed $own
    incr moved
  }
  utl::info FLW 965 "$moved port registers moved to an earlier clock tap"
  return $changed
}
