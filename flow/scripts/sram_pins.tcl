# ----------------------------------------------------------------------
# sram_pins.tcl
# SRAM port gates and input drivers beside each macro
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# buf_12 gives the sharpest edge of the reduced list into a macro pin
# (44 to 51 ps at ss into 12 fF). The macro's tables stop at 40 ps, so
# every pin is driven from beside it and the checks carry a guard band.
set driver_cell sky130_fd_sc_hd__buf_12
set clearance   [expr {round(12.0 * $dbu)}]

# Point outside the macro's halo, level with the pin, on the pin's edge
proc beside_pin {macro_box pin_box clearance} {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [list \
    [list west  [expr {$x - [$macro_box xMin]}]] \
    [list east  [expr {[$macro_box xMax] - $x}]] \
    [list south [expr {$y - [$macro_box yMin]}]] \
    [list north [expr {[$macro_box yMax] - $y}]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  switch $side {
    west  { return [list [expr {[$macro_box xMin] - $clearance}] $y] }
    east  { return [list [expr {[$macro_box xMax] + $clearance}] $y] }
    south { return [list $x [expr {[$macro_box yMin] - $clearance}]] }
    north { return [list $x [expr {[$macro_box yMax] + $clearance}]] }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::plan(sram_master)} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2 * $::plan(sram_columns)} {
  utl::error FLW 940 "found [llength $macros] SRAM macros, expected [expr {2 * $::plan(sram_columns)}]"
}

# ----------------------------------------------------------------------
# Port gates at the clock pins
# ----------------------------------------------------------------------
set moved 0
foreach macro $macros {
  regsub {[./]u_macro$} [$macro getName] "" prefix
  foreach {pin gate} {clk0 u_lgate_wr clk1 u_lgate_rd} {
    set gate_inst [$block findInst "$prefix.$gate.u_icg"]
    if {$gate_inst == "NULL"} {
      utl::error FLW 941 "no port gate $prefix.$gate.u_icg"
    }
    lassign [beside_pin [$macro getBBox] [[$macro findITerm $pin] getBBox] $clearance] x y
    $gate_inst setLocation [expr {$x - [[$gate_inst getMaster] getWidth] / 2}] $y
    $gate_inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 942 "moved $moved SRAM port gates beside their clock pins"

# ----------------------------------------------------------------------
# Input drivers
# ----------------------------------------------------------------------
# Tied inputs (web0, wmask0) and the clock pins are left as they are.
set drivers {}
foreach macro $macros {
  set macro_name [$macro getName]
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] != "SIGNAL" || $pin in {clk0 clk1}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    # The database name is the exact path, so no pattern is matched.
    set load [sta::find_pin "$macro_name/$pin"]
    if {$load eq "" || $load eq "NULL"} {
      utl::error FLW 944 "no timing pin $macro_name/$pin"
    }
    lassign [beside_pin [$macro getBBox] [$iterm getBBox] $clearance] x y
    insert_buffer -buffer_cell $driver_cell -load_pins [list $load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "sram_drive_[llength $drivers]"

    # Counted only once the pin's net is driven by the new cell
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $driver_cell} {
      utl::error FLW 945 "no $driver_cell drives $macro_name/$pin after insertion"
    }
    lappend drivers $driver
  }
}
utl::info FLW 943 "inserted [llength $drivers] $driver_cell drivers at SRAM inputs"

# Each driver's net to its macro pin is kept, so that repair neither
# removes the driver nor buffers behind it. The driver itself stays free:
# hold repair in front of a dont_touch cell stops with RSZ-3009.
foreach driver $drivers {
  [[$driver findITerm X] getNet] setDoNotTouch 1
}
