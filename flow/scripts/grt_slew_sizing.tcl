# ----------------------------------------------------------------------
# grt_slew_sizing.tcl
# Driver sizing on the global routes, after the antenna repair
# ----------------------------------------------------------------------
#
# The stage's repair (grt_setup.tcl) judges the nets that it buffers, and
# those whose cells legalisation moves, on placement estimates until they
# are routed again, and the diodes of the antenna repair come after it.
# On r31's 5_1_grt.odb 1,370 pins read over HS_GRT_MAX_SLEW_NS at ss on
# global-route estimates. Two of them reached sign-off over the 0.475 ns
# that the logic pins are held to: the input of a buf_2 behind fifteen
# diodes on a buf_4's 372 um net (net49000, 0.4783 ns in r31) and the
# output of an a21oi_1 on a 46 um net (_079942_/Y, 0.441 ns here, 0.4533
# ns in r31 and 0.4850 ns in r33). A second repair_design at this point
# put delay cells on a long net of the worst setup path and took 0.34 ns
# from it (runs/runs.rst, r34), so this step only sizes.
#
# Each round, every standard cell that drives a signal net with a pin over
# HS_GRT_SIZE_SLEW_NS takes the next larger drive of its own family from
# the cell list, up to HS_GRT_SIZE_ROUNDS rounds. The repair leaves many
# pins just under its own target, and sign-off's extraction reads some of
# them up to 39% slower (flow/config.mk), so this step aims lower. A larger driver leaves
# the net's wires, and so the antenna ratios of its gates, as they were.
# Clock nets are the tree's and are left alone.

# Drive strengths of a family on the cell list, smallest first
proc grtsize_family {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet "*/${stem}*"] {
    set name [get_property $cell name]
    if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> size]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
        break
      }
    }
    if {!$barred} {
      dict set sizes $size $name
    }
  }
  set family {}
  foreach size [lsort -integer [dict keys $sizes]] {
    lappend family [dict get $sizes $size]
  }
  return $family
}

# Pins over the slew limit, as OpenSTA lists them
proc grtsize_violators {report} {
  report_check_types -max_slew -violators -digits 4 > $report
  set pins {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

# Driving instance of each signal net with a violating pin
proc grtsize_drivers {pins} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin $pins {
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    # The database keeps the brackets of register names escaped
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::warn FLW 994 "slew sizing: no instance for pin $pin"
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[$driver_inst isDoNotTouch] || [[$driver_inst getMaster] getType] ne "CORE"} {
      continue
    }
    dict set drivers [$driver_inst getName] $driver_inst
  }
  return $drivers
}

set grtsize_report [file join $::env(REPORTS_DIR) 5_1_grt_slew_sizing.rpt]
set grtsize_total 0
set_max_transition $::env(HS_GRT_SIZE_SLEW_NS) [current_design]
global_route -start_incremental
for {set grtsize_round 1} {$grtsize_round <= $::env(HS_GRT_SIZE_ROUNDS)} {incr grtsize_round} {
  estimate_parasitics -global_routing
  set grtsize_pins [grtsize_violators $grtsize_report]
  set grtsize_drivers [grtsize_drivers $grtsize_pins]
  set grtsize_count 0
  dict for {grtsize_name grtsize_inst} $grtsize_drivers {
    set grtsize_from [[$grtsize_inst getMaster] getName]
    set grtsize_family [grtsize_family $grtsize_from]
    set grtsize_index [lsearch -exact $grtsize_family $grtsize_from]
    if {$grtsize_index < 0 || $grtsize_index >= [llength $grtsize_family] - 1} {
      continue
    }
    set grtsize_to [lindex $grtsize_family [expr {$grtsize_index + 1}]]
    replace_cell $grtsize_name $grtsize_to
    utl::info FLW 993 "slew sizing round $grtsize_round: $grtsize_name $grtsize_from to $grtsize_to"
    incr grtsize_count
  }
  utl::info FLW 995 "slew sizing round $grtsize_round: [llength $grtsize_pins] pins over $::env(HS_GRT_SIZE_SLEW_NS) ns, [dict size $grtsize_drivers] signal drivers, $grtsize_count resized"
  incr grtsize_total $grtsize_count
  if {$grtsize_count == 0} {
    break
  }
}
if {$grtsize_total > 0} {
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 996 "slew sizing: $grtsize_total cells resized, [llength [grtsize_violators $grtsize_report]] pins over $::env(HS_GRT_SIZE_SLEW_NS) ns left"

# The stage's own target again, for the rest of the flow
set_max_transition $::env(HS_GRT_MAX_SLEW_NS) [current_design]
