# deliberate test bug: the clock gates of the cyclic-prefix unit bypassed
# ----------------------------------------------------------------------
# ungated_unit.tcl
# Cyclic-prefix unit clocked past its gates
# ----------------------------------------------------------------------

# Latest database of the flow, as the reports pick it
set results build/flow/results/sky130hd/hunter_sync/base
set database ""
foreach stage {6_final 5_route 4_cts 3_place 3_3_place_gp} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
    break
  }
}
if {$database eq ""} {
  puts "error: no database in $results"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set unit [$block findInst u_ugate_cp.u_icg]
if {$unit eq "NULL"} {
  puts "error: u_ugate_cp.u_icg not found"
  exit 1
}

# Gates behind the unit gate, through the clock buffers
set gates [list $unit]
set nets  [list [[$unit findITerm GCLK] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp_\d+$} $master]} {
      lappend gates $inst
    } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$|clkdlybuf} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Bypass. The unit holds about a third of the flops, which takes the
# gated share well below its target.
set moved 0
foreach gate $gates {
  set input  [[$gate findITerm CLK] getNet]
  set output [[$gate findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
      incr moved
    }
  }
}

write_db $database
puts "[llength $gates] clock gates bypassed, $moved loads moved"
