# ----------------------------------------------------------------------
# route_eco.tcl
# Slew, capacitance and timing repair on the routed design
# ----------------------------------------------------------------------

# Repair before routing works on estimates, and the antenna diodes and
# the router's detours come after it: the release run r10 routed with
# 889 pins over the 0.5 ns limit at ss. This pass extracts the routed
# wires, repairs what is left, and reroutes only the nets it touched.

set ::clock_tree_built 1
source $::env(HS_SDC_FILE)

set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set eco_report $::env(REPORTS_DIR)/5_2_route_eco.rpt

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc eco_violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [format "slew %d, capacitance %d, worst setup %.3f ns, hold %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $setup $hold]
}

proc eco_line {line} {
  puts $line
  lappend ::eco_lines $line
}

set ::eco_lines {}
eco_extract $eco_spef
eco_line "before  [eco_violations]"

# ----------------------------------------------------------------------
# Snapshot of every instance, to find what the repair moves or changes
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Pins of each routed net, since a removed buffer leaves a merged net
# whose own instances did not move
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------
# Repair on the extracted parasitics
# ----------------------------------------------------------------------
global_route -start_incremental
repair_design -verbose
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

source [file join [file dirname [info script]] tie_padding.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or changed instance go, so that the
# router builds them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set key [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == $key} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && ![dict exists $touched $name]
      && [dict get $pins_before $name] != [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
eco_line "rerouting [dict size $touched] nets"

detailed_route {*}$::all_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$::all_args
}
eco_extract $eco_spef
eco_line "after   [eco_violations]"

set file [open $eco_report w]
puts $file [join $::eco_lines "\n"]
close $file
