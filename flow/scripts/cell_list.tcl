# ----------------------------------------------------------------------
# cell_list.tcl
# Instances by master against the reduced cell list
# ----------------------------------------------------------------------

set design    $::env(CELL_LIST_DESIGN)
set liberty   $::env(CELL_LIST_LIBERTY)
set report    $::env(CELL_LIST_REPORT)
set sram      sky130_sram_2kbyte_1rw1r_32x512_8
set prefix    sky130_fd_sc_hd__

# ----------------------------------------------------------------------
# Withdrawn cells from the kit, by the flow's own rule
# ----------------------------------------------------------------------
set withdrawn_file [file rootname $report]_withdrawn.txt
exec $::env(CELL_LIST_PYTHON) [file join [file dirname [info script]] dont_use.py] $liberty $withdrawn_file
set file [open $withdrawn_file]
set withdrawn [lsort -unique [split [string trim [read $file]]]]
close $file

read_liberty $liberty
set kit {}
foreach cell [get_lib_cells $prefix*] {
  lappend kit [get_full_name $cell]
}
set kit [lsort -unique [lmap name $kit {lindex [split $name /] end}]]
if {[llength $kit] < 100 || [llength $withdrawn] < 10} {
  puts "FAIL  cell_list: [llength $kit] kit cells and [llength $withdrawn] withdrawn cells read from $liberty"
  exit 1
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(CELL_LIST_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design hunter_sync
}
set block [ord::get_db_block]

set count [dict create]
foreach inst [$block getInsts] {
  dict incr count [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------
# Filler, decap and tap cells carry no logic and the macro is not a
# standard cell, so they are listed apart from the cell list.
set aside_rule {
  {^sky130_f[de]_sc_hd__fill_\d+$}    filler
  {^sky130_f[de]_sc_hd__decap_\d+$}   decap
  {^sky130_fd_sc_hd__tapvpwrvgnd_\d+$} tap
}

set rows {}
set approved_insts 0
set aside_insts    0
set outside_insts  0
set outside        {}
foreach master [lsort [dict keys $count]] {
  set instances [dict get $count $master]
  set class ""
  foreach {pattern kind} $aside_rule {
    if {[regexp $pattern $master]} {
      set class "set aside ($kind)"
    }
  }
  if {$master eq $sram} {
    set class "set aside (macro)"
  }
  if {$class ne ""} {
    incr aside_insts $instances
  } elseif {[lsearch -exact -sorted $withdrawn $master] >= 0} {
    set class "withdrawn"
  } elseif {[lsearch -exact -sorted $kit $master] < 0} {
    set class "not in kit"
  } else {
    set class "approved"
    incr approved_insts $instances
  }
  if {$class in {withdrawn "not in kit"}} {
    incr outside_insts $instances
    lappend outside $master
  }
  lappend rows [format "%-40s %8d  %s" $master $instances $class]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set lines {}
lappend lines "design     $design"
lappend lines "liberty    $liberty"
lappend lines "kit cells  [llength $kit], withdrawn [llength $withdrawn], approved [expr {[llength $kit] - [llength $withdrawn]}]"
lappend lines "set aside  filler, decap and tap cells (no logic) and $sram (not a standard cell)"
lappend lines ""
lappend lines [format "%-40s %8s  %s" master instances class]
lappend lines {*}$rows
lappend lines ""
lappend lines [format "%-28s %8d" "instances approved" $approved_insts]
lappend lines [format "%-28s %8d" "instances set aside" $aside_insts]
lappend lines [format "%-28s %8d" "instances outside the list" $outside_insts]
if {$outside_insts == 0 && $approved_insts > 0} {
  lappend lines "PASS  cell_list: 0 instances outside the reduced list, $approved_insts approved, $aside_insts set aside"
} else {
  lappend lines "FAIL  cell_list: $outside_insts instances outside the reduced list ([join $outside {, }]), $approved_insts approved"
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit [expr {$outside_insts == 0 && $approved_insts > 0 ? 0 : 1}]
