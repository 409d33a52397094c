# ----------------------------------------------------------------------
# macro_crossing.tcl
# Channel buffers on nets routed around an SRAM
# ----------------------------------------------------------------------

# The SRAMs block met1 to met4, so a net whose pins lie on opposite
# sides of an SRAM is routed through the channel beside it. The placer's
# and the repair's length estimates run straight across the SRAM, and a
# buffer that they put there is legalised out to its edge. In r21 the
# four pins with the highest slew at ss (0.490 to 0.501 ns) sat on such
# nets, routed over 1,026 to 1,236 um where the pins were 430 to 520 um
# apart. A net whose path through the channel is longer than the given
# length gets buffers on that path, in the channel itself.

proc crossing_macros {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
  }
  return $boxes
}

# Pin position: a macro pin's own shape, else the cell's centre
proc crossing_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macros that a straight leg passes through, the pins' own macros aside
proc crossing_blockers {macros x1 y1 x2 y2 owners} {
  set found {}
  foreach macro $macros {
    lassign $macro xmin ymin xmax ymax inst
    if {$inst in $owners} {
      continue
    }
    if {$x1 == $x2} {
      if {$x1 > $xmin && $x1 < $xmax && min($y1, $y2) < $ymax && max($y1, $y2) > $ymin} {
        lappend found $macro
      }
    } elseif {$y1 > $ymin && $y1 < $ymax && min($x1, $x2) < $xmax && max($x1, $x2) > $xmin} {
      lappend found $macro
    }
  }
  return $found
}

proc crossing_free {macros path owners} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    if {[llength [crossing_blockers $macros {*}$a {*}$b $owners]] > 0} {
      return 0
    }
  }
  return 1
}

# Shortest path through a channel beside the blocking macros, as corner
# points, or an empty list when one of the two L-shaped routes is free
proc crossing_path {macros driver load owners} {
  lassign $driver x1 y1
  lassign $load x2 y2
  set vertical_first [concat \
    [crossing_blockers $macros $x1 $y1 $x1 $y2 $owners] \
    [crossing_blockers $macros $x1 $y2 $x2 $y2 $owners]]
  set horizontal_first [concat \
    [crossing_blockers $macros $x1 $y1 $x2 $y1 $owners] \
    [crossing_blockers $macros $x2 $y1 $x2 $y2 $owners]]
  if {[llength $vertical_first] == 0 || [llength $horizontal_first] == 0} {
    return {}
  }

  # Channel lines just outside each blocking macro, on both axes
  set best {}
  set best_length 0
  foreach macro [concat $vertical_first $horizontal_first] {
    lassign $macro xmin ymin xmax ymax
    foreach x [list [expr {$xmin - $::crossing_gap}] [expr {$xmax + $::crossing_gap}]] {
      set path [list [list $x1 $y1] [list $x $y1] [list $x $y2] [list $x2 $y2]]
      if {![crossing_free $macros $path $owners]} {
        continue
      }
      set length [expr {abs($x1 - $x) + abs($y1 - $y2) + abs($x2 - $x)}]
      if {$best eq "" || $length < $best_length} {
        set best $path
        set best_length $length
      }
    }
    foreach y [list [expr {$ymin - $::crossing_gap}] [expr {$ymax + $::crossing_gap}]] {
      set path [list [list $x1 $y1] [list $x1 $y] [list $x2 $y] [list $x2 $y2]]
      if {![crossing_free $macros $path $owners]} {
        continue
      }
      set length [expr {abs($y1 - $y) + abs($x1 - $x2) + abs($y2 - $y)}]
      if {$best eq "" || $length < $best_length} {
        set best $path
        set best_length $length
      }
    }
  }
  return $best
}

proc crossing_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# Point at a given distance along a path
proc crossing_along {path distance} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$distance <= $step && $step > 0} {
      set fraction [expr {double($distance) / $step}]
      return [list [expr {round([lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0]))}] \
                   [expr {round([lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $path end]
}

# Buffers every max_um along each long channel path. Nets of the given
# signal type only; dont_touch nets and nets without a driver are left.
proc crossing_buffer_nets {sig_type max_um cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros [crossing_macros $block]
  set max_length [expr {$max_um * $dbu}]
  set ::crossing_gap [expr {round(20.0 * $dbu)}]

  # Nets and their far loads, found before any net changes
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne $sig_type || [$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set start [crossing_point $driver]
    set far {}
    set longest {}
    set longest_length 0
    foreach load $loads {
      set owners [list [$driver getInst] [$load getInst]]
      set path [crossing_path $macros $start [crossing_point $load] $owners]
      if {$path eq ""} {
        continue
      }
      set length [crossing_length $path]
      if {$length > $max_length} {
        lappend far $load
        if {$length > $longest_length} {
          set longest $path
          set longest_length $length
        }
      }
    }
    if {[llength $far] > 0} {
      lappend work [list $net $far $longest $longest_length]
    }
  }

  # Buffer chain along the longest path, driving every far load
  set inserted 0
  set moved 0
  foreach item $work {
    lassign $item net far path length
    if {$sig_type eq "CLOCK" && [crossing_move_cut $net $far $macros $max_length]} {
      incr moved
      continue
    }
    set count [expr {int(ceil(double($length) / $max_length)) - 1}]
    set loads [lmap iterm $far { sta::find_pin [$iterm getName] }]
    set names {}
    for {set index $count} {$index >= 1} {incr index -1} {
      lassign [crossing_along $path [expr {$length * $index / ($count + 1)}]] x y
      set name "${prefix}_${inserted}"
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name "${name}_net"
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
      if {$sig_type eq "CLOCK"} {
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
      }
      set loads [get_pins -of_objects $buffer -filter "direction == input"]
      lappend names [get_full_name $buffer]
      incr inserted
    }
    puts [format "Macro crossing [$net getName]: %d far loads, %.0f um through the channel, %d buffers (%s)" \
      [llength $far] [expr {double($length) / $dbu}] $count [join $names " "]]
  }
  utl::info FLW 960 "$inserted buffers on [expr {[llength $work] - $moved}] $sig_type nets routed around an SRAM, $moved cut buffers moved into a channel"
  return [expr {$inserted + $moved}]
}

# A clock wire cut whose own input wire is short moves into the channel,
# halfway along the path from the cut before it to its loads. The branch
# keeps its stage count and so its latency: a new stage on the root net
# of clk_gi raised the mean clk arrival by 76 ps in the tree stage, and
# the gated port registers behind u_igate_fe could then no longer be
# moved into their window.
proc crossing_move_cut {net far macros max_length} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_16}
      || [llength [$net getITerms]] - 1 != [llength $far]} {
    return 0
  }
  set input [$inst findITerm A]
  set above [$input getNet]
  if {$above eq "NULL" || [llength [$above getITerms]] != 2} {
    return 0
  }
  set upstream ""
  foreach iterm [$above getITerms] {
    if {[$iterm isOutputSignal]} {
      set upstream $iterm
    }
  }
  if {$upstream eq ""} {
    return 0
  }
  set start [crossing_point $upstream]
  set here [crossing_point $driver]
  if {abs([lindex $start 0] - [lindex $here 0]) + abs([lindex $start 1] - [lindex $here 1]) > $max_length / 4} {
    return 0
  }
  set load [lindex $far 0]
  set path [crossing_path $macros $start [crossing_point $load] [list [$upstream getInst] [$load getInst]]]
  if {$path eq ""} {
    return 0
  }
  set length [crossing_length $path]
  if {$length > 2 * $max_length} {
    return 0
  }
  lassign [crossing_along $path [expr {$length / 2}]] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  $inst setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Macro crossing [$net getName]: cut [$inst getName] moved into the channel, %.0f um from [[$upstream getInst] getName] to its load" \
    [expr {double($length) / $dbu}]]
  return 1
}
