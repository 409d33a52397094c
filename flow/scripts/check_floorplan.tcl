# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, layer and scan targets on a placed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]

set ::failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

# A check that cannot run is a failure, not a skip.
proc guarded {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $name "could not run: $message"
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
puts "Checking $::env(CHECK_ODB)"

# ----------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------
guarded die_aspect {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - $::plan(die_aspect)) <= $::plan(die_aspect_tol)}] die_aspect \
    [format "%.4f (%.1f x %.1f um), target %.1f" $aspect [um [$die dx]] [um [$die dy]] $::plan(die_aspect)]
}

guarded outline {
  set die_um  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [um $value]}]
  set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [um $value]}]
  set die_plan  [lmap value $::plan(die_area) {format %.3f $value}]
  set core_plan [lmap value $::plan(core_area) {format %.3f $value}]
  verdict [expr {$die_um == $die_plan && $core_um == $core_plan}] outline \
    "die {$die_um}, core {$core_um}, fixed die {$die_plan}, core {$core_plan}"
}

guarded utilization {
  set file [open $::env(SIZE_REPORT)]
  set size [read $file]
  close $file
  if {![regexp {netlist_cell_area_um2\s+(\S+)} $size -> cell_area] ||
      ![regexp {netlist_macro_area_um2\s+(\S+)} $size -> macro_area]} {
    error "netlist areas missing from $::env(SIZE_REPORT)"
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "INFO  %-22s %.2f%% of %.0f um2 (synthesized cells %.0f + macros %.0f), %.2f%% at freeze" \
    utilization $utilization $core_area $cell_area $macro_area $::plan(freeze_utilization)]
}

# ----------------------------------------------------------------------
# SRAM rows, orientations and channels
# ----------------------------------------------------------------------
guarded sram_rows {
  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $::plan(sram_master)} {
      continue
    }
    if {![regexp {u_ram_(lo|hi)[./]u_macro$} [$inst getName] -> half]} {
      error "unexpected SRAM name [$inst getName]"
    }
    lappend [expr {$half == "lo" ? "lower" : "upper"}] $inst
  }
  set columns $::plan(sram_columns)
  verdict [expr {[llength $lower] == $columns && [llength $upper] == $columns}] sram_count \
    "[llength $lower] lower, [llength $upper] upper, $columns of each expected"

  set bad {}
  foreach inst $lower {
    if {[$inst getOrient] != "R0"} { lappend bad "[$inst getName] [$inst getOrient]" }
  }
  foreach inst $upper {
    if {[$inst getOrient] != "MX"} { lappend bad "[$inst getName] [$inst getOrient]" }
  }
  verdict [expr {[llength $bad] == 0}] sram_orientation \
    [expr {[llength $bad] ? [join $bad ", "] : "lower row R0, upper row MX"}]

  proc row_edges {insts} {
    set edges {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort -integer -index 0 $edges]
  }
  set lower_edges [row_edges $lower]
  set upper_edges [row_edges $upper]
  set lower_y [lsort -unique [lmap edge $lower_edges {lindex $edge 1}]]
  set upper_y [lsort -unique [lmap edge $upper_edges {lindex $edge 1}]]
  verdict [expr {[llength $lower_y] == 1 && [llength $upper_y] == 1}] sram_rows_aligned \
    "lower row at [lmap y $lower_y {um $y}], upper row at [lmap y $upper_y {um $y}] um"

  set south  [um [expr {[lindex $lower_edges 0 1] - [$core yMin]}]]
  set middle [um [expr {[lindex $upper_edges 0 1] - [lindex $lower_edges 0 3]}]]
  verdict [expr {$south >= $::plan(south_channel)}] south_channel \
    [format "%.2f um, at least %.1f" $south $::plan(south_channel)]
  verdict [expr {$middle >= $::plan(middle_channel)}] middle_channel \
    [format "%.2f um, at least %.1f" $middle $::plan(middle_channel)]

  set gaps {}
  foreach edges [list $lower_edges $upper_edges] {
    for {set i 1} {$i < [llength $edges]} {incr i} {
      lappend gaps [um [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 2]}]]
    }
  }
  set narrowest [tcl::mathfunc::min {*}$gaps]
  verdict [expr {$narrowest >= $::plan(column_gap_min)}] column_gaps \
    [format "narrowest %.2f um, at least %.1f" $narrowest $::plan(column_gap_min)]

  set ends [list [um [expr {[lindex $lower_edges 0 0] - [$core xMin]}]] \
                 [um [expr {[$core xMax] - [lindex $lower_edges end 2]}]]]
  set short {}
  foreach end $ends {
    if {$end > 0.0 && $end < $::plan(short_row_limit)} { lappend short $end }
  }
  verdict [expr {[llength $short] == 0}] row_ends \
    [format "west %.2f, east %.2f um: flush or at least %.1f" {*}$ends $::plan(short_row_limit)]

  set logic_bottom [lindex $upper_edges 0 3]
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [[$blockage getBBox] yMax] <= $logic_bottom} {
      incr soft
    }
  }
  verdict [expr {$soft > 0}] channel_blockages "$soft soft placement blockages below the logic band"
}

# ----------------------------------------------------------------------
# Unit clock gates beside the clock root
# ----------------------------------------------------------------------
guarded clock_gates {
  set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set gates 0
  set far {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_ugate_[^./]+[./]u_icg$} [$inst getName]]} {
      continue
    }
    incr gates
    set box [$inst getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $root_x) + ([$core yMax] - [$box yMax])}]]
    if {$distance > $::plan(clock_root_span)} {
      lappend far [format "%s %.1f um" [$inst getName] $distance]
    }
  }
  verdict [expr {$gates > 0 && [llength $far] == 0}] clock_gates \
    [expr {[llength $far] ? [join $far ", "] : "$gates unit clock gates within $::plan(clock_root_span) um of the root"}]
}

# ----------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

guarded pin_sides {
  set master [[ord::get_db] findMaster $::plan(sram_master)]
  set site [[lindex [$block getRows] 0] getSite]
  set band_bottom [plan_logic_band_bottom [um [$core yMin]] [um [$site getHeight]] [um [$master getHeight]]]
  set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  set wrong {}
  set unplaced 0
  set layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] == "NONE" || [$bpin getPlacementStatus] == "UNPLACED"} {
        continue
      }
      foreach box [$bpin getBoxes] {
        lappend boxes $box
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[llength $boxes] == 0} {
      incr unplaced
      continue
    }
    set box [lindex $boxes 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side south
    }
    if {[matches $name $::plan(west_ports)]} {
      set ok [expr {$side == "west" && $y >= $band_bottom}]
    } elseif {[matches $name $::plan(east_ports)]} {
      set ok [expr {$side == "east" && $y >= $band_bottom}]
    } elseif {$name in $::plan(root_ports)} {
      set ok [expr {$side == "north" && abs($x - $middle) <= $::plan(clock_root_span) / 2.0}]
    } else {
      set ok [expr {$side == "north"}]
    }
    if {!$ok} {
      lappend wrong [format "%s (%s, %.1f, %.1f)" $name $side $x $y]
    }
  }
  verdict [expr {$unplaced == 0 && [llength $wrong] == 0}] pin_sides \
    [expr {$unplaced ? "$unplaced pins not placed" : ([llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "every pin on its edge")}]

  set layers [lsort -unique $layers]
  set stray {}
  foreach layer $layers {
    if {$layer ni $::plan(pin_layers)} { lappend stray $layer }
  }
  verdict [expr {[llength $layers] > 0 && [llength $stray] == 0}] pin_layers \
    "signal pins on [join $layers {, }], allowed [join $::plan(pin_layers) {, }]"
}

guarded routing_layers {
  set file [open $::env(FLOW_CONFIG)]
  set config [read $file]
  close $file
  set top ""
  regexp -line {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> top
  verdict [expr {$top == $::plan(top_layer)}] max_routing_layer "MAX_ROUTING_LAYER '$top', target $::plan(top_layer)"

  # Nothing but the supply grid on met5
  set met5 [[ord::get_db_tech] findLayer met5]
  set signal_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] == $met5} { incr signal_wires }
      }
    }
  }
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] == $met5} { incr supply_pins }
      }
    }
  }
  verdict [expr {$signal_wires == 0 && $supply_pins > 0}] met5_grid_only \
    "$signal_wires signal shapes on met5, $supply_pins supply pin shapes on met5"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Next scan flop on a net, through buffers
proc next_flop {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0 && [llength $found] < 2} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current == "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SCD"} {
        lappend found $inst
      } else {
        set out [buffer_output $inst]
        if {$out != "NULL"} { lappend queue $out }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set queue [list $net]
  for {set step 0} {$step < 64 && [llength $queue] > 0} {incr step} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] == $port} { return 1 }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        set out [buffer_output [$iterm getInst]]
        if {$out != "NULL"} { lappend queue $out }
      }
    }
  }
  return 0
}

guarded scan_chains {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] != "NULL"} { incr scan_flops }
  }
  set chained 0
  set lengths {}
  for {set chain 0} {$chain <= $::plan(hclk_chain)} {incr chain} {
    set domain [expr {$chain == $::plan(hclk_chain) ? "hclk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
      verdict 0 scan_chain_$chain "scan_in\[$chain\] has no net"
      continue
    }
    set net [$bterm getNet]
    set members {}
    set problem ""
    while {1} {
      set next [next_flop $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        set problem "fans out to several SCD pins"
        break
      }
      set inst [lindex $next 0]
      if {[llength $members] > $scan_flops} {
        set problem "loops"
        break
      }
      lappend members $inst
      set root [lindex [clock_root [clock_pin $inst]] 0]
      if {$root != $domain} {
        set problem "[$inst getName] is clocked from '$root'"
        break
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {$problem == "" && [llength $members] == 0} {
      set problem "not stitched"
    }
    if {$problem == "" && ![reaches_port $net "scan_out\[$chain\]"]} {
      set problem "does not end on scan_out\[$chain\]"
    }
    if {$problem == "" && [is_first_stage [lindex $members end] $domain]} {
      set problem "ends on the synchronizer stage [[lindex $members end] getName]"
    }
    verdict [expr {$problem == ""}] scan_chain_$chain \
      [expr {$problem == "" ? "[llength $members] flops on $domain" : $problem}]
    incr chained [llength $members]
    if {$domain == "clk"} { lappend lengths [llength $members] }
  }
  verdict [expr {$chained == $scan_flops && $scan_flops > 0}] scan_coverage "$chained of $scan_flops scan flops in chains"
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] scan_balance "clk chains [join $lengths {, }]"
  }
}

puts [expr {$::failures ? "FAIL: $::failures floorplan checks failed" : "PASS: all floorplan checks passed"}]
exit [expr {$::failures ? 1 : 0}]
