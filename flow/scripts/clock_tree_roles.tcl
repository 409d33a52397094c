# ----------------------------------------------------------------------
# clock_tree_roles.tcl
# Cells of the clk and hclk trees by role, and clk arrival at ss
# ----------------------------------------------------------------------
# Reads one database at ss with the routed SPEF (final database) or
# placement estimates (earlier stages). Walks each clock tree from its
# port through buffers, inverters and clock gates, and writes one row per
# tree cell (ROLES_TSV) and a summary (ROLES_REPORT):
#   role      from the cell's name and place in the tree (below)
#   unit      trunk (no unit gate above it) or the nearest unit gate above it
#   gate      the nearest clock gate of any kind above it, or none
#   arrival   latest arrival at its clock input at ss
#   stage     cells from the port to the cell's input, gates included
#   loads     input pins on its output net, length of that net's box
#   sinks     register and macro clock pins below it
# and the minimum, mean and maximum arrival at the registers' clock pins.
#
# Roles (names as the tree builder and the flow's scripts give them):
#   unit gate          u_ugate_*                 port gate  u_igate_*
#   SRAM port gate     u_lgate_wr, u_lgate_rd in an SRAM wrapper
#   leaf gate          any other clock gate
#   tree root          clkbuf_0_<net>            H-tree level  clkbuf_<L>_<i>_<net>
#   register root      clkbuf_regs_<i>_<net>     leaf          clkbuf_leaf_<i>_<net>
#   latency buffer     delaybuf_<i>_<net> (the tree builder's balance)
#   leaf split         clkleaf_split_<i> (clock_balance.tcl)
#   port chain         portclk*, eco_portclk* (port_clock.tcl)
#   early port stage   clkearly_<i> (clock_balance.tcl)
#   wire cut           any other buffer on a clock net: repair_clock_nets
#                      (wire*, max_length*) and clkcross_* (macro_crossing.tcl)
#   dummy load         a cell whose output drives nothing (clkload*)
#   inverter           any other inverter in the tree
# A role name that matches none of these stops the script.

set odb     $::env(ROLES_ODB)
set spef    [expr {[info exists ::env(ROLES_SPEF)] ? $::env(ROLES_SPEF) : ""}]
set tsv     $::env(ROLES_TSV)
set report  $::env(ROLES_REPORT)

read_db $odb
foreach liberty $::env(ROLES_LIBERTY) {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc $::env(ROLES_SDC)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "routed SPEF $spef"
} else {
  source $::env(ROLES_SETRC)
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc is_gate {master} {
  return [regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} $master]
}
proc is_buffer_or_inverter {master} {
  if {[regexp {__(clk)?(buf|inv|bufbuf|clkdlybuf|dlygate|dlymetal)} $master]} {
    return 1
  }
  return 0
}
proc is_inverter {master} {
  return [regexp {__(clk)?inv} $master]
}

proc net_box_um {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc role_of {inst master loaded} {
  set name [$inst getName]
  if {[is_gate $master]} {
    if {[regexp {(^|\.)u_ugate_} $name]} { return "unit gate" }
    if {[regexp {(^|\.)u_igate_} $name]} { return "port gate" }
    if {[regexp {u_ram_(hi|lo)\.u_lgate_(wr|rd)\.} $name]} { return "SRAM port gate" }
    return "leaf gate"
  }
  if {!$loaded} { return "dummy load" }
  if {[regexp {^clkbuf_0_} $name]} { return "tree root" }
  if {[regexp {^clkbuf_regs_\d+_} $name]} { return "register root" }
  if {[regexp {^clkbuf_leaf_\d+_} $name]} { return "leaf" }
  if {[regexp {^clkbuf_(\d+)_\d+_} $name -> level]} { return "H-tree level" }
  if {[regexp {^delaybuf_\d+_} $name]} { return "latency buffer" }
  if {[regexp {^clkleaf_split_} $name]} { return "leaf split" }
  if {[regexp {^(eco_)?portclk} $name]} { return "port chain" }
  if {[regexp {^clkearly_} $name]} { return "early port stage" }
  if {[is_inverter $master]} { return "inverter" }
  return "wire cut"
}

# ----------------------------------------------------------------------
# Walk each tree
# ----------------------------------------------------------------------
set rows {}
set seen [dict create]
set sink_pins {}
array set sinks_below {}

# Returns the number of sinks below net; records each tree cell
proc walk {net clock stage domain gate parent} {
  global rows seen sink_pins
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[is_gate $master] && $pin eq "CLK"} {
      set out [$inst findITerm GCLK]
    } elseif {[is_buffer_or_inverter $master]} {
      set out ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] || ([[$candidate getMTerm] getIoType] eq "OUTPUT"
            && [[$candidate getMTerm] getSigType] eq "SIGNAL")} {
          set out $candidate
        }
      }
    } else {
      # Register, macro or other sink
      if {[[$inst getMaster] isSequential] || [string match sky130_sram_* $master]} {
        lappend sink_pins [list $clock [$iterm getName] [string match sky130_sram_* $master] $stage $domain]
        incr count
      }
      continue
    }
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      utl::error FLW 970 "clock cell $name reached twice"
    }
    dict set seen $name 1
    set out_net [expr {$out eq "" ? "NULL" : [$out getNet]}]
    set loaded [expr {$out_net ne "NULL" && [llength [$out_net getITerms]] > 1}]
    set role [role_of $inst $master $loaded]
    set below 0
    set loads 0
    set length 0.0
    set child_domain $domain
    set child_gate $gate
    if {$role eq "unit gate"} {
      set child_domain [regsub {\.u_icg$} $name ""]
    }
    if {[is_gate $master]} {
      set child_gate [regsub {\.u_icg$} $name ""]
    }
    set index [llength $rows]
    lappend rows {}
    if {$loaded} {
      set loads [expr {[llength [$out_net getITerms]] - 1}]
      set length [net_box_um $out_net]
      set below [walk $out_net $clock [expr {$stage + 1}] $child_domain $child_gate $name]
    }
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      utl::error FLW 974 "clock cell input [$iterm getName] has no arrival"
    }
    lset rows $index [list $name $clock $master $role $domain $gate $stage $loads [format %.1f $length] $below \
      [format %.3f $arrival] $parent]
    incr count $below
  }
  return $count
}

foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 971 "no clock port $port"
  }
  set total($port) [walk [$bterm getNet] $port 0 trunk none $port]
  if {$total($port) == 0} {
    utl::error FLW 973 "no register or macro clock pin found below $port"
  }
}

# ----------------------------------------------------------------------
# Arrival at ss at the register clock pins (macro pins apart)
# ----------------------------------------------------------------------
foreach row $sink_pins {
  lassign $row clock pin macro stage domain
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 972 "clock pin $pin has no arrival"
  }
  set kind [expr {$macro ? "macro" : "register"}]
  lappend arrivals($clock,$kind) $value
  lappend stages($clock,$kind) $stage
}

set out [open $tsv w]
puts $out "cell\tclock\tmaster\trole\tunit\tgate\tstage\tloads\tnet_um\tsinks\tarrival\tparent"
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out

set out [open $report w]
puts $out "database    $odb"
puts $out "parasitics  $parasitics"
puts $out "corner      [join $::env(ROLES_LIBERTY) { }]"
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] clock kind
  set values $arrivals($key)
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set ssum 0
  foreach value $stages($key) { incr ssum $value }
  puts $out [format "arrival %-4s %-8s pins %5d  min %6.3f  mean %6.3f  max %6.3f ns  stages min %d mean %.1f max %d" \
    $clock $kind [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$stages($key)] [expr {double($ssum) / [llength $values]}] \
    [tcl::mathfunc::max {*}$stages($key)]]
}
puts $out "tree cells  [llength $rows] (clk sinks $total(clk), hclk sinks $total(hclk))"
close $out
puts "clock_tree_roles: [llength $rows] tree cells, $total(clk) clk and $total(hclk) hclk sinks"
