# ----------------------------------------------------------------------
# power.tcl
# Typical-corner power of one activity window
# ----------------------------------------------------------------------

set window $::env(POWER_WINDOW)
set report $::env(POWER_REPORT)

# ----------------------------------------------------------------------
# Design, views and constraints
# ----------------------------------------------------------------------
read_db $::env(POWER_ODB)
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}

set spef $::env(POWER_SPEF)
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(POWER_SDC)

if {$spef ne ""} {
  read_spef $spef
  set parasitics "routed SPEF $spef"
} else {
  set parasitics "none read (no routed SPEF), wire load from pin capacitance only"
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > [file rootname $report]_annotation.txt

# ----------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------
report_power > [file rootname $report]_groups.txt
report_power -format json -digits 6 > [file rootname $report].json

# ----------------------------------------------------------------------
# Clock network by cell class
# ----------------------------------------------------------------------
# Classes follow report_power: an instance whose outputs all carry a clock
# is counted as clock, and its switching power is that of the clock nets
# it drives. Buffers are split into the trunk ahead of every gate and the
# branches behind a gate.
proc clock_gate {cell} {
  return [regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} $cell]
}

# Gate and root port ahead of a clock input pin
proc clock_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {0 unconnected}
  }
  set key [get_full_name $net]
  if {[info exists ::source_of($key)]} {
    return $::source_of($key)
  }
  set port [get_ports -quiet -of_objects $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$port ne ""} {
    set result [list 0 [get_full_name $port]]
  } elseif {[llength $driver] != 1} {
    set result [list 0 "driver of [get_full_name $net]"]
  } else {
    set inst [get_cells -of_objects $driver]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    if {[clock_gate [get_property $inst ref_name]]} {
      set input [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    }
    set clocked {}
    foreach candidate $input {
      if {[sta::is_clock $candidate]} {
        lappend clocked $candidate
      }
    }
    if {[llength $clocked] != 1} {
      set result [list 0 "cell [get_full_name $inst]"]
    } else {
      lassign [clock_source [lindex $clocked 0]] gated root
      set result [list [expr {$gated || [clock_gate [get_property $inst ref_name]]}] $root]
    }
  }
  set ::source_of($key) $result
  return $result
}

set scene [sta::cmd_scene]
set flops {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![info exists is_sequential($cell)]} {
    set is_sequential($cell) [[[ord::get_db] findMaster $cell] isSequential]
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock [expr {[llength $outputs] > 0}]
  set loaded 0
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
    }
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      set loaded 1
    }
  }

  if {[string match sky130_sram_* $cell]} {
    set class macro
  } elseif {[llength $outputs] == 0} {
    set class "no outputs"
  } elseif {$clock} {
    set clock_pin [get_pins -of_objects $inst -filter "direction == input"]
    if {[clock_gate $cell]} {
      set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    }
    lassign [clock_source [lindex $clock_pin 0]] gated root
    if {[clock_gate $cell]} {
      set class "clock gate $root"
    } elseif {!$loaded} {
      set class "clock dummy load $root"
    } elseif {$gated} {
      set class "clock branch $root"
    } else {
      set class "clock trunk $root"
    }
  } elseif {$is_sequential($cell)} {
    set class flop
    set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK || lib_pin_name == CLK_N"]
    if {[llength $clock_pin] == 1} {
      lassign [clock_source $clock_pin] gated root
      if {!$gated} {
        set class "flop ungated"
        lappend flops [list [get_full_name $inst] $cell $root {*}[sta::instance_power $inst $scene]]
      }
    }
  } else {
    set class combinational
  }

  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {![info exists class_cells($class)]} {
    set class_cells($class) 0
    foreach part {internal switching leakage total} {
      set class_power($class,$part) 0.0
    }
  }
  incr class_cells($class)
  foreach part {internal switching leakage total} {
    set class_power($class,$part) [expr {$class_power($class,$part) + [set $part]}]
  }
}

set file [open [file rootname $report]_classes.tsv w]
puts $file "class\tcells\tinternal\tswitching\tleakage\ttotal"
foreach class [lsort [array names class_cells]] {
  puts $file [join [list $class $class_cells($class) $class_power($class,internal) $class_power($class,switching) \
    $class_power($class,leakage) $class_power($class,total)] "\t"]
}
close $file

set file [open [file rootname $report]_flops.tsv w]
puts $file "flop\tcell\troot\tinternal\tswitching\tleakage\ttotal"
foreach flop $flops {
  puts $file [join $flop "\t"]
}
close $file

set file [open [file rootname $report]_annotation.txt]
set annotation [read $file]
close $file
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated

set file [open $report w]
puts $file "window       $window"
puts $file "database     $::env(POWER_ODB)"
puts $file "activity     $::env(POWER_SAIF)"
puts $file "parasitics   $parasitics"
puts $file "annotated    $annotated pins from SAIF, $unannotated pins without activity"
close $file
puts "$report: $annotated pins annotated, $unannotated without activity"
