# ----------------------------------------------------------------------
# layout_image.tcl
# Lists placed instances by unit for the layout picture
# ----------------------------------------------------------------------

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[string match "CORE_SPACER" $class] || [string match "CORE_WELLTAP" $class]} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name "."] 0]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match "u_ugate_*" $unit]} {
    set unit unit_gate
  } elseif {![string match "u_*" $unit]} {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
