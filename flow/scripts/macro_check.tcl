# ----------------------------------------------------------------------
# macro_check.tcl
# Stops the flow on an illegal macro
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set grid  [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set errors 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "ERROR: macro $name is not placed"
    incr errors
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: macro $name lies outside the core"
    incr errors
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0 ||
      ($x - [$core xMin]) % [$site getWidth] != 0 ||
      ($y - [$core yMin]) % [$site getHeight] != 0} {
    puts "ERROR: macro $name at ($x, $y) is off the site grid"
    incr errors
  }
}

# overlaps
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "ERROR: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr errors
    }
  }
}

if {$errors > 0} {
  utl::error FLW 920 "$errors macro placement errors"
}
puts "Macro check: [llength $macros] macros legal"
