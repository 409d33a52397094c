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

# Gates go left and right of the root in turn, two sites apart.
set placed 0
foreach row $rows {
  if {$placed == [llength $gates]} {
    break
  }
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set taken [taken_sites $block $row]
  set orient [$row getOrient]
  for {set step 0} {$placed < [llength $gates]} {incr step} {
    set inst  [lindex $gates $placed]
    set width [[$inst getMaster] getWidth]
    set offset [expr {($step / 2) * ($width + 2 * $site_width)}]
    set x [expr {$step % 2 == 0 ? $root_x + $offset : $root_x - $offset - $width}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    if {abs($x - $root_x) > 40 * $width} {
      break
    }
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax] ||
        ![is_free $taken [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    puts "Placed [$inst getName] at [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]"
    incr placed
  }
}
if {$placed != [llength $gates]} {
  utl::error FLW 931 "placed $placed of [llength $gates] unit clock gates"
}
