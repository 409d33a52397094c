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
# port_clock.tcl moves each late ungated port register to a chain from an
# earlier point of the tree. The chain's wires run on met3 and met4,
# where a clkbuf_16 drives ECO_CLOCK_WIRE_UM with a sharp edge; a stage
# takes about 0.19 ns at ss there.
source [file join [file dirname [info script]] port_clock.tcl]
set eco_block [ord::get_db_block]
set eco_clock_nets [port_clock_move_late eco_portclk $::env(ECO_CLOCK_WIRE_UM) 0.19 1500 $::env(HS_PORT_SKEW_NS)]


# Slew, capacitance and hold
# The flow's 0.32 ns slew target served the stages before routing. Here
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
      set driver [port_clock_driver $net]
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
