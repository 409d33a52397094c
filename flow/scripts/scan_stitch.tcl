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
# chain must not end on a synchronizer's first stage.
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
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    set inst [lindex $chain $last]
    if {[lsearch -exact $::falling $inst] < 0 && ![is_first_stage $inst $domain]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 971 "no scan flop of $domain may end a chain"
  }
  return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# ----------------------------------------------------------------------
# Chain starts and ends
# ----------------------------------------------------------------------
# The first flop of a chain takes scan_in and the last drives scan_out,
# so both are port registers, which must sit within 0.5 ns of the mean
# arrival of all port registers. Each clk chain therefore starts on a
# register that captures car_data or fe_data and ends on one that drives
# fft_data: port registers already, on the branches of the other port
# registers. Chains that began or ended on any other flop put their ends
# up to 1.6 ns from that mean (runs/r10, r13).
proc port_on {inst pin pattern} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    return 0
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}
set starts {}
set ends {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $domains(clk)] {
  if {[lsearch -exact $::falling $inst] >= 0} {
    continue
  }
  if {[llength $ends] < $::plan(clk_chains) && [port_on $inst Q "fft_data*"]} {
    lappend ends $inst
  } elseif {[llength $starts] < $::plan(clk_chains)
            && ([port_on $inst D "car_data*"] || [port_on $inst D "fe_data*"])} {
    lappend starts $inst
  }
}
if {[llength $ends] < $::plan(clk_chains) || [llength $starts] < $::plan(clk_chains)} {
  utl::error FLW 973 "[llength $starts] chain starts and [llength $ends] chain ends found, $::plan(clk_chains) of each needed"
}
foreach inst $::falling {
  if {[lindex [clock_root [clock_pin $inst]] 0] == "clk"} {
    utl::error FLW 974 "falling-edge flop [$inst getName] on clk cannot follow a chain's first register"
  }
}

# ----------------------------------------------------------------------
# Chains: 0 to 6 on clk in vertical strips, 7 on hclk
# ----------------------------------------------------------------------
set by_x {}
foreach inst $domains(clk) {
  if {[lsearch -exact $ends $inst] >= 0 || [lsearch -exact $starts $inst] >= 0} {
    continue
  }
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
  set chains($chain) [concat [list [lindex $starts $chain]] [finish_chain [serpentine $members] clk] \
    [list [lindex $ends $chain]]]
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
