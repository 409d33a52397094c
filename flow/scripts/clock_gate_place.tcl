# ----------------------------------------------------------------------
# clock_gate_place.tcl
# Unit clock gates beside the clock root
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ugate_[^./]+[./]u_icg$} [$inst getName]] &&
      [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 930 "no unit clock gate u_ugate_*.u_icg found"
}

# Rows from the north edge down
set rows [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} [$block getRows]]

# Sites already taken in a row, as {x1 x2} intervals
proc taken_sites {block row} {
  set row_box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc is_free {taken x1 x2} {
  foreach interval $taken {
    lassign $interval left right
    if {$x1 < $right && $left < $x2} {
      return 0
    }
  }
  return 1
}

# Each gate takes the free slot nearest the root, one site clear of its
# neighbours, searching the top rows.
set search [expr {round(100.0 * $dbu)}]
set core_top [[$block getCoreArea] yMax]
set placed 0
foreach inst $gates {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [lrange $rows 0 3] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set taken [taken_sites $block $row]
    set first [expr {max([$row_box xMin], $root_x - $search)}]
    set first [expr {[$row_box xMin] + (($first - [$row_box xMin]) / $site_width) * $site_width}]
    for {set x $first} {$x + $width <= min([$row_box xMax], $root_x + $search)} {incr x $site_width} {
      if {![is_free $taken [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $root_x) + ($core_top - [$row_box yMax])}]
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
  }
  if {$best == {}} {
    break
  }
  lassign $best cost row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at [expr {$x / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}]"
  incr placed
}
if {$placed != [llength $gates]} {
  utl::error FLW 931 "placed $placed of [llength $gates] unit clock gates"
}
