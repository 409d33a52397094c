# ----------------------------------------------------------------------
# macro_place.tcl
# SRAM rows, orientations and channel blockages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------
# SRAM instances by column and row
# ----------------------------------------------------------------------
set master [[ord::get_db] findMaster $::plan(sram_master)]
if {$master == "NULL"} {
  utl::error FLW 910 "master $::plan(sram_master) not loaded"
}
set sram_width  [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

array unset srams
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $master} {
    continue
  }
  if {![regexp {g_col\\?\[(\d+)\\?\][./]u_ram_(lo|hi)[./]u_macro$} [$inst getName] -> column half]} {
    utl::error FLW 911 "SRAM [$inst getName] is not named g_col\[c\].u_ram_lo/hi.u_macro"
  }
  set srams($column,$half) $inst
}
if {[array size srams] != 2 * $::plan(sram_columns)} {
  utl::error FLW 912 "found [array size srams] SRAMs, expected [expr {2 * $::plan(sram_columns)}]"
}

# ----------------------------------------------------------------------
# Orientations from the read port's pin side
# ----------------------------------------------------------------------
# The lower row's read port must face north, the upper row's south.
set read_pin_y {}
foreach mterm [$master getMTerms] {
  if {![string match dout1* [$mterm getName]]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend read_pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
if {[llength $read_pin_y] == 0} {
  utl::error FLW 913 "no dout1 pins found on $::plan(sram_master)"
}
set read_side [expr {[tcl::mathop::+ {*}$read_pin_y] / [llength $read_pin_y] > $sram_height / 2.0 ? "north" : "south"}]
if {$read_side == "north"} {
  set lower_orient R0
  set upper_orient MX
} else {
  set lower_orient MX
  set upper_orient R0
}
puts "SRAM read port on the $read_side edge in R0: lower row $lower_orient, upper row $upper_orient"

# ----------------------------------------------------------------------
# Row positions
# ----------------------------------------------------------------------
set columns $::plan(sram_columns)
set spare   [expr {$core_ux - $core_lx - $columns * $sram_width}]
set gap     [expr {$spare / $columns}]
set side    [expr {$gap / 2.0}]
# Rows narrower than the tap limit beside a macro get no taps, so the rows
# go flush with the core edges when even spacing leaves too little room.
if {$side < $::plan(short_row_limit) || $gap < $::plan(column_gap_min)} {
  set side 0.0
  set gap  [expr {$spare / ($columns - 1)}]
}
if {$gap < $::plan(column_gap_min)} {
  utl::error FLW 914 [format "core is %.1f um wide: column gap %.1f um is below %.1f um" \
    [expr {$core_ux - $core_lx}] $gap $::plan(column_gap_min)]
}

lassign [plan_sram_rows $core_ly $row_height $sram_height] lower_y upper_y
if {$upper_y + $sram_height > $core_uy} {
  utl::error FLW 915 "SRAM rows do not fit below the core top"
}

proc sram_x {column} {
  upvar core_lx core_lx side side gap gap sram_width sram_width site_width site_width
  set offset [expr {$side + $column * ($sram_width + $gap)}]
  return [expr {$core_lx + floor($offset / $site_width + 1e-9) * $site_width}]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
for {set column 0} {$column < $columns} {incr column} {
  set x [sram_x $column]
  foreach {half y orient} [list lo $lower_y $lower_orient hi $upper_y $upper_orient] {
    set inst $srams($column,$half)
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-44s %-3s %9.3f %9.3f" [$inst getName] $orient $x $y]
  }
}

# ----------------------------------------------------------------------
# Soft blockages in the channels
# ----------------------------------------------------------------------
proc soft_blockage {x1 y1 x2 y2} {
  upvar block block dbu dbu
  if {$x2 - $x1 < 0.01 || $y2 - $y1 < 0.01} {
    return
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

set lower_top [expr {$lower_y + $sram_height}]
set upper_top [expr {$upper_y + $sram_height}]

# south channel
soft_blockage $core_lx $core_ly $core_ux $lower_y

# column gaps and row ends, both rows
set left $core_lx
for {set column 0} {$column <= $columns} {incr column} {
  set right [expr {$column < $columns ? [sram_x $column] : $core_ux}]
  soft_blockage $left $lower_y $right $upper_top
  set left [expr {$column < $columns ? [sram_x $column] + $sram_width : $core_ux}]
}

# Middle channel, except a band over each column's read pins for the
# capture registers
set read_x_min [expr {$sram_width}]
set read_x_max 0.0
foreach mterm [$master getMTerms] {
  if {![string match dout1* [$mterm getName]]} {
    continue
  }
  set box [$mterm getBBox]
  set read_x_min [expr {min($read_x_min, [$box xMin] / double($dbu))}]
  set read_x_max [expr {max($read_x_max, [$box xMax] / double($dbu))}]
}
set band_y1 [expr {($lower_top + $upper_y - $::plan(capture_band)) / 2.0}]
set band_y2 [expr {$band_y1 + $::plan(capture_band)}]
soft_blockage $core_lx $lower_top $core_ux $band_y1
soft_blockage $core_lx $band_y2 $core_ux $upper_y
set left $core_lx
for {set column 0} {$column < $columns} {incr column} {
  set x [sram_x $column]
  soft_blockage $left $band_y1 [expr {$x + $read_x_min}] $band_y2
  set left [expr {$x + $read_x_max}]
}
soft_blockage $left $band_y1 $core_ux $band_y2
