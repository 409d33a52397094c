# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]

set ::block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------
set domains(clk)  {}
set domains(hclk) {}
set ::falling {}
foreach inst [$::block getInsts] {
  set names [pin_names [$inst getMaster]]
  if {"SCE" ni $names || "SCD" ni $names} {
    continue
  }
  lassign [clock_root [clock_pin $inst]] root inverted
  if {![info exists domains($root)]} {
    utl::error FLW 970 "scan flop [$inst getName] is clocked from '$root', not clk or hclk"
  }
  lappend domains($root) $inst
  if {$inverted} {
    lappend ::falling $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine from the south edge up, in bands of ten rows, so that each
# chain ends by the scan_out pins on the north edge
proc serpentine {insts} {
  set band [expr {10 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Falling-edge flops lead their chain so that no lockup is needed, and the
# chain must not end on a synchronizer's first stage. The last flop is a
# port register of scan_out, so it is taken behind a leaf gate where the
# domain has one: flops straight on a unit gate or on the root sit early
# in the tree (runs/r10, 0.79 ns before the mean of the port registers).
proc may_end {inst domain leaf} {
  if {[lsearch -exact $::falling $inst] >= 0 || [is_first_stage $inst $domain]} {
    return 0
  }
  return [expr {!$leaf || [gate_depth [clock_pin $inst]] >= 2}]
}

proc finish_chain {insts domain} {
  set leading {}
  set trailing {}
  foreach inst $insts {
    if {[lsearch -exact $::falling $inst] >= 0} {
      lappend leading $inst
    } else {
      lappend trailing $inst
    }
  }
  set chain [concat $leading $trailing]
  foreach leaf {1 0} {
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {[may_end [lindex $chain $last] $domain $leaf]} {
        break
      }
    }
    if {$last >= 0} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 971 "no scan flop of $domain may end a chain"
  }
  return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# ----------------------------------------------------------------------
# Chains: 0 to 6 on clk in vertical strips, 7 on hclk
# ----------------------------------------------------------------------
set by_x {}
foreach inst $domains(clk) {
  lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]
set strips $::plan(clk_chains)
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * $count / $strips}]
  set last  [expr {($chain + 1) * $count / $strips - 1}]
  set members {}
  foreach item [lrange $by_x $first $last] {
    lappend members [lindex $item 1]
  }
  set chains($chain) [finish_chain [serpentine $members] clk]
}
set chains($::plan(hclk_chain)) [finish_chain [serpentine $domains(hclk)] hclk]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 972 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain domain flops "first / last"]

foreach chain [lsort -integer [array names chains]] {
  set members $chains($chain)
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    attach [$inst findITerm SCE] $scan_enable
    attach [$inst findITerm SCD] $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low; the tie goes and the port joins the last Q.
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old != "NULL" && $old != $previous} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          set used 1
        }
      }
      if {!$used && [string match *conb* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $bterm disconnect
    odb::dbNet_destroy $old
  }
  $bterm connect $previous

  set domain [expr {$chain == $::plan(hclk_chain) ? "hclk" : "clk"}]
  puts $report [format "%-6d %-6s %7d  %s / %s" $chain $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "Scan chains stitched: [llength $domains(clk)] flops on clk, [llength $domains(hclk)] on hclk, [llength $::falling] falling-edge"
