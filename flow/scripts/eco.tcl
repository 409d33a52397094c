# ----------------------------------------------------------------------
# eco.tcl
# Slew and hold repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Sign-off's extraction, one SPEF a corner
# The flow's own SPEF reads up to 0.1 ns of slew apart from sign-off's
# on long nets, so the round repairs against what sign-off will judge.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc eco_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 962 "$label: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, [sta::max_slew_violation_count] pins over their slew limit"
}
eco_report before

# Every change from here on is routed incrementally
source [file join [file dirname [info script]] grt_setup.tcl]
remove_fillers
global_route -start_incremental

# Masters before any change
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------
# A port register that the placer drew away from its pins hangs on the
# end of a long branch of wire buffers (fe_valid_q in r18, 0.62 ns after
# the mean at ss, 1 mm from the root of its ungated subtree). Its clock
# pin moves to a new chain of clkbuf_16 stages from the point of the
# ungated clk tree whose arrival, plus about 0.19 ns a stage, lands
# nearest the mean, with fewer stages and shorter wires preferred. The
# chain's wires run on met3 and met4, where a
# clkbuf_16 drives ECO_CLOCK_WIRE_UM with a sharp edge, and its stages
# lie evenly on the line from the tap to the register.
set eco_block [ord::get_db_block]
set eco_dbu   [$eco_block getDbUnitsPerMicron]
set eco_stage_ns 0.19
set eco_reach [expr {1500 * $eco_dbu}]
set eco_cut [expr {$::env(ECO_CLOCK_WIRE_UM) * $eco_dbu}]

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_is_gate {inst} {
  return [string match *clkp* [[$inst getMaster] getName]]
}

# Gate-free path from a clock pin up to the port
proc eco_ungated {iterm} {
  for {set depth 0} {$depth < 80} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {[eco_is_gate $inst] || [string match *inv* [[$inst getMaster] getName]]} {
      return 0
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc eco_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "clk" && [get_property $pin is_clock]
      && ![string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend clock_pins $pin
  }
}
set sum 0.0
foreach pin $clock_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $clock_pins]}]

set port_registers {}
set inputs [get_ports {fe_data* fe_valid car_data* car_index* car_valid}]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
set outputs [get_ports {fft_data* fft_valid fft_symbol_start fft_mode*}]
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}

# Ungated clk nets and their loads, leaves and the tree's own buffers
set tree_pins $clock_pins
foreach inst [$eco_block getInsts] {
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
    dict set leaves [$net getName] [list $net [eco_ungated $iterm] {}]
  }
  set entry [dict get $leaves [$net getName]]
  lset entry 2 [concat [lindex $entry 2] [list $iterm]]
  dict set leaves [$net getName] $entry
}

set eco_clock_nets {}
set eco_moved 0
dict for {name unused} $port_registers {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} {
    continue
  }
  set clock [sta::sta_to_db_pin $pin]
  set inst [$clock getInst]
  if {![eco_ungated $clock]} {
    continue
  }
  set offset [expr {[eco_arrival $clock] - $mean}]
  if {$offset <= $::env(HS_PORT_SKEW_NS)} {
    continue
  }
  set own [$clock getNet]
  lassign [$inst getLocation] x y

  # Nearest sink of each ungated leaf within reach
  set best {}
  dict for {leaf entry} $leaves {
    lassign $entry net ungated sinks
    if {!$ungated || [$net getName] eq [$own getName]} {
      continue
    }
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance > $eco_reach} {
        continue
      }
      set arrival [eco_arrival $sink]
      set needed [expr {max(0, int(ceil(double($distance) / $eco_cut)) - 1)}]
      set stages [expr {max($needed, round(($mean - $arrival) / $eco_stage_ns))}]
      set predicted [expr {$arrival + $stages * $eco_stage_ns}]
      if {$predicted > $mean + $::env(HS_PORT_SKEW_NS)} {
        continue
      }
      set cost [expr {abs($predicted - $mean) + $distance / double($eco_dbu) * 0.0003 + $stages * 0.03}]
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
    set buffer [odb::dbInst_create $eco_block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] "eco_portclk_${eco_moved}_${stage}"]
    set output [odb::dbNet_create $eco_block "eco_portclk_${eco_moved}_${stage}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sx + ($x - $sx) * ($stage + 1) / ($stages + 1)}] \
      [expr {$sy + ($y - $sy) * ($stage + 1) / ($stages + 1)}]
    $buffer setPlacementStatus PLACED
    lappend eco_clock_nets $source
    set source $output
  }
  $clock disconnect
  $clock connect $source
  lappend eco_clock_nets $source $net
  utl::info FLW 964 [format "%s: %+.3f ns from the clk mean, clock pin moved from %s to %s behind %d stages, %.0f um away, predicted %+.3f ns" \
    $name $offset [$own getName] [$net getName] $stages [expr {$distance / double($eco_dbu)}] [expr {$predicted - $mean}]]

  # Wire buffers left without loads
  while {[llength [$own getITerms]] == 1 && [eco_driver $own] ne ""} {
    set dead [[eco_driver $own] getInst]
    set above [[$dead findITerm A] getNet]
    [$dead findITerm A] disconnect
    [$dead findITerm X] disconnect
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $own
    set own $above
  }
  lappend eco_clock_nets $own
  incr eco_moved
}
utl::info FLW 965 "$eco_moved port registers moved to an earlier clock leaf"


# Slew, capacitance and hold
# The flow's 0.4 ns slew target served the stages before routing. Here
# only pins near sign-off's 0.5 ns are repaired, so that the round stays
# small. Setup is left alone: the flow SDC still times the half-cycle
# scan input path that the functional SDC excludes. Hold is repaired to
# zero only, because buffers on the reset nets left two RESET_B pins
# without router access in the first try.
set_max_transition $::env(ECO_MAX_SLEW_NS) [current_design]

# Reset nets and their drivers stay as routed. Some RESET_B pins have no
# access point once their net is unrouted, and the router then stops
# (DRT-1231) or leaves shorts behind.
set reset_nets 0
foreach net [$eco_block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      $net setDoNotTouch 1
      set driver [eco_driver $net]
      if {$driver ne ""} {
        [$driver getInst] setDoNotTouch 1
      }
      incr reset_nets
      break
    }
  }
}
utl::info FLW 967 "$reset_nets reset nets held"
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalise only new and resized cells
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
utl::info FLW 960 "[llength $changed] new or resized cells"
# New cells keep a site from their neighbours, whose pin access the
# router would otherwise lose (DRT-1231 on RESET_B pins in the first try)
source [file join [file dirname [info script]] tie_padding.tcl]
set_placement_padding -global \
  -left 1 -right 1
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Reroute every net on a changed cell
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach net [lsort -unique $eco_clock_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 961 "$rerouted nets unrouted for rerouting"
global_route -end_incremental

# Detailed routing
# The router can stop on a pin it no longer reaches (DRT-1231) among the
# rerouted nets. Those pins' nets are then unrouted as well and routed
# again, once.
proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
if {[catch {eco_detailed_route} message]} {
  set log [open $::env(LOG_DIR)/6_0_eco.log]
  set blocked {}
  foreach line [split [read $log] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
      lappend blocked $name
    }
  }
  close $log
  if {[llength $blocked] == 0} {
    error $message
  }
  global_route -start_incremental
  foreach name [lsort -unique $blocked] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 966 "$name: net [$net getName] routed again after DRT-1231"
  }
  global_route -end_incremental
  eco_detailed_route
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  eco_detailed_route
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt

# A round that leaves router violations writes nothing
set report [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0} {
  utl::error FLW 968 "$violations router violations left, see 6_eco_drc.rpt; no database written"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Results in place of the fill stage's
estimate_parasitics -global_routing
eco_report "after (global-route estimate)"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
