# ----------------------------------------------------------------------
# clock_eco.tcl
# Clock stages for early port registers and slow clock pins
# ----------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
# clock_eco_targets.tcl lists them from sign-off's extraction. The tree
# stage moves late port registers only, and in r39 fft_valid and
# fft_symbol_start (on the unit clock, one gate above the other output
# registers) arrived 0.54 ns before the clk mean at sign-off. A leaf cut
# there also left one delay-line register 480 um from its clkbuf_16, at
# 153.7 ps at tt against the 150 ps limit.
set targets {}
set file [open $::env(CLOCK_ECO_TARGETS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line kind name figure
  if {$kind ni {early slew}} {
    utl::error FLW 970 "unreadable target line: $line"
  }
  lappend targets [list $kind $name $figure]
}
close $file
utl::info FLW 971 "[llength $targets] clock pins to give a stage"

source [file join [file dirname [info script]] grt_setup.tcl]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# Each pin gets its own HS_PAD_CELL beside its register, driven from the
# pin's old net. An early register gets one stage for every
# CLOCK_ECO_STAGE_NS that it lies more than CLOCK_ECO_AIM_NS before the
# mean, one at least. A slow pin gets one stage, which leaves the long
# wire driving the stage's input alone.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(HS_PAD_CELL)]
set changed_nets {}
set new_cells {}
set index 0
foreach target $targets {
  lassign $target kind name figure
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 972 "target pin $name not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  if {$kind eq "early"} {
    set stages [expr {max(1, round((-$figure - $::env(CLOCK_ECO_AIM_NS)) / $::env(CLOCK_ECO_STAGE_NS)))}]
  } else {
    set stages 1
  }
  lassign [$register getLocation] x y
  set source [$iterm getNet]
  lappend changed_nets $source
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master "clock_eco_${index}_${stage}"]
    set output [odb::dbNet_create $block "clock_eco_${index}_${stage}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend changed_nets $output
    set source $output
  }
  $iterm connect $source
  utl::info FLW 973 "$name ($kind $figure): $stages $::env(HS_PAD_CELL) stage(s)"
  incr index
}

# ----------------------------------------------------------------------
# Legalisation of the new cells alone
# ----------------------------------------------------------------------
# New cells keep a site from their neighbours. A stage abutting the
# register's neighbour took the router's only access to its RESET_B pin
# in the first try (DRT-1231).
set_placement_padding -global -left 1 -right 1
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed routing, antennas, fill
# ----------------------------------------------------------------------
proc clock_eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_clock_eco_drc.rpt -verbose 1
}

# A pin that the router no longer reaches (DRT-1231) has its net
# unrouted and routed again, once.
if {[catch {clock_eco_route} message]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> name]} {
    set log [open $::env(LOG_DIR)/6_0_clock_eco.log]
    regexp {DRT-1231\] Pin (\S+) does not have access point} [read $log] -> name
    close $log
  }
  if {![info exists name]} {
    error $message
  }
  global_route -start_incremental
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 975 "$name: net [$net getName] routed again after DRT-1231"
  global_route -end_incremental
  clock_eco_route
}

# Shorts left between a rerouted clock net and its neighbours (four in
# the first try, on met2 and met3 beside the new stages) have every net
# that they name unrouted and routed again, twice at most.
proc clock_eco_violations {} {
  set report [open $::env(REPORTS_DIR)/6_clock_eco_drc.rpt]
  set text [read $report]
  close $report
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  return [list [regexp -all {violation type} $text] [lsort -unique $nets]]
}

for {set round 0} {$round < 2} {incr round} {
  lassign [clock_eco_violations] violations names
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 976 "$violations router violations: [llength $names] nets routed again"
  global_route -end_incremental
  clock_eco_route
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  clock_eco_route
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_clock_eco_antennas.rpt

# A round that leaves router violations writes nothing
lassign [clock_eco_violations] violations names
if {$violations > 0} {
  utl::error FLW 974 "$violations router violations left, see 6_clock_eco_drc.rpt; no database written"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
