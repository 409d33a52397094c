# ----------------------------------------------------------------------
# clock_balance.tcl
# Clock leaf splits and port-register latency
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] port_clock.tcl]
set balance_block [ord::get_db_block]
set balance_dbu   [$balance_block getDbUnitsPerMicron]

proc balance_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || (![get_property $pin is_clock] && ![string match clkload* [[$iterm getInst] getName]])} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

proc balance_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------
# The tree builder clusters sinks by count, so sparse registers (the
# fft_data port registers in r15) share one leaf that spans 570 um and
# reached 186 ps at tt after routing. Each leaf whose sinks span more
# than HS_LEAF_SPAN_UM is split in two along its longer side, and the
# second half gets a copy of the leaf's driver on the same input net, so
# both halves keep the leaf's latency. A half that still spans more is
# split again, down to a single sink: in r39 one half of a leaf cut kept
# three registers over 700 um, and the far one read 153.7 ps at tt.
# Returns the copy, or nothing where the leaf stays whole.
proc balance_split {block dbu inst minimum span name} {
  set output [$inst findITerm X]
  set input  [$inst findITerm A]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set net [$output getNet]
  set loads [balance_clock_loads $net]
  if {[llength $loads] < $minimum} {
    return ""
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [balance_centre [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span} {
    return ""
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [balance_centre [list $iterm]] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half  [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  set copy  [odb::dbInst_create $block [$inst getMaster] $name]
  set split_net [odb::dbNet_create $block "${name}_net"]
  $split_net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm X] connect $split_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $split_net
  }
  lassign [balance_centre $second] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lassign [balance_centre $first] x y
  $inst setLocation $x $y
  puts [format "Clock leaf [$net getName]: %d sinks over %.0f um, %d moved to $name" \
    [llength $loads] [expr {($width + $height) / double($dbu)}] [llength $second]]
  return $copy
}

set leaf_span [expr {$::env(HS_LEAF_SPAN_UM) * $balance_dbu}]
set leaf_splits 0
set candidates {}
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getName] in {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_12}} {
    lappend candidates $inst
  }
}

# Halves that hold a port register are not split again: the port-register
# steps below balance those leaves, and in the first try further splits
# left car_index_q 0.48 ns late on estimates.
set split_ports [dict create]
foreach name [port_clock_registers] {
  dict set split_ports $name 1
}
set minimum 4
for {set split_round 0} {$split_round < 4 && [llength $candidates] > 0} {incr split_round} {
  set halves {}
  foreach inst $candidates {
    if {$split_round > 0} {
      set port_leaf 0
      foreach iterm [balance_clock_loads [[$inst findITerm X] getNet]] {
        if {[dict exists $split_ports [string map {\\ ""} [[$iterm getInst] getName]]]} {
          set port_leaf 1
        }
      }
      if {$port_leaf} {
        continue
      }
    }
    set copy [balance_split $balance_block $balance_dbu $inst $minimum $leaf_span "clkleaf_split_${leaf_splits}"]
    if {$copy ne ""} {
      lappend halves $inst $copy
      incr leaf_splits
    }
  }
  set candidates $halves
  set minimum 2
}
puts "Clock leaves split: $leaf_splits"

# Light tree buffers after the splits
# A split copy joins its leaf's input net, so a light tree buffer above
# it can end up driving more loads, over a wider net, than HS_LIGHT_LOADS
# and HS_LIGHT_NET_UM allow. Each such buffer gets its clkbuf_16 back: in
# r43 clkbuf_3_6_0_clk_gi_regs, a clkbuf_8 driving five split copies and
# a wire cut over 667 um, read 0.5098 ns at ss on sign-off's extraction.
if {[info exists ::env(HS_LIGHT_CELL)] && $::env(HS_LIGHT_CELL) ne ""} {
  set light_master16 [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set light_restored 0
  foreach inst [$balance_block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(HS_LIGHT_CELL)} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set leaf 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {([$master isSequential] && ![string match *dlclkp* [$master getName]])
          || [string match sky130_sram_* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      continue
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$loads > $::env(HS_LIGHT_LOADS) || $extent > $::env(HS_LIGHT_NET_UM) * $balance_dbu} {
      puts [format "Light tree buffer %s: %d loads over %.0f um, clkbuf_16 again" \
        [$inst getName] $loads [expr {$extent / double($balance_dbu)}]]
      $inst swapMaster $light_master16
      incr light_restored
    }
  }
  utl::info FLW 991 "$light_restored light tree buffers given clkbuf_16 again after the leaf splits"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival, and every port register
# must arrive within 0.5 ns of it (clock gates do not count). The tree
# builder balances the port registers' gates (u_igate_car, u_igate_fe)
# as sinks of their own behind a chain of delay buffers, so the registers
# behind them came up to 0.74 ns late in r15. The branch of each late
# port register is moved above the nearest delay buffer on its path, one
# stage a round, until the register is within HS_PORT_SKEW_NS of the mean
# at the slow corner. A move that would take another port register more
# than HS_PORT_EARLY_NS below the mean is not made.
proc balance_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc balance_is_gate {cell} {
  return [string match *clkp* [get_property $cell ref_name]]
}

# Clock input pins from a register up to the root, nearest first
proc balance_path {iterm} {
  set path {}
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [port_clock_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend path [list $iterm $driver]
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $path
}

proc balance_outside {pins mean} {
  set outside 0
  foreach pin $pins {
    set offset [expr {[balance_arrival $pin] - $mean}]
    if {$offset > $::env(HS_PORT_SKEW_NS) || $offset < -$::env(HS_PORT_EARLY_NS)} {
      incr outside
    }
  }
  return $outside
}

proc balance_spread {pins mean} {
  set rows {}
  foreach pin $pins {
    lappend rows [list [balance_arrival $pin] [get_full_name $pin]]
  }
  set rows [lsort -real -index 0 $rows]
  foreach row [concat [lrange $rows 0 1] [lrange $rows end-3 end]] {
    puts [format "  %7.3f ns  %+6.3f  %s" [lindex $row 0] [expr {[lindex $row 0] - $mean}] [lindex $row 1]]
  }
}

set clock_pins [port_clock_register_pins]
set port_registers {}
foreach name [port_clock_registers] {
  dict set port_registers $name 1
}

set port_clock_pins {}
foreach name [dict keys $port_registers] {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin ne "" && ![balance_is_gate [get_cells $name]]} {
    lappend port_clock_pins $pin
  }
}
set mean [port_clock_mean $clock_pins]
set late_limit  [expr {$mean + $::env(HS_PORT_SKEW_NS)}]
set early_limit [expr {$mean - $::env(HS_PORT_EARLY_NS)}]
puts [format "Port registers: %d, clock arrival mean %.3f ns at %d registers, window %.3f to %.3f ns" \
  [llength $port_clock_pins] $mean [llength $clock_pins] $early_limit $late_limit]
balance_spread $port_clock_pins $mean

set moved 0
set removed 0
for {set round 0} {$round < 12} {incr round} {
  # Path of every port register, and the registers below each pin
  set below {}
  set paths {}
  foreach pin $port_clock_pins {
    set path [balance_path [sta::sta_to_db_pin $pin]]
    dict set paths $pin $path
    foreach step $path {
      dict lappend below [[lindex $step 0] getName] $pin
    }
  }

  # Nearest delay buffer above each late register
  set chosen {}
  set blocked 0
  foreach pin $port_clock_pins {
    if {[balance_arrival $pin] <= $late_limit} {
      continue
    }
    foreach step [dict get $paths $pin] {
      lassign $step load driver
      set inst [$driver getInst]
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set stage [expr {[balance_arrival [sta::find_pin [$driver getName]]]
                       - [balance_arrival [sta::find_pin [[$inst findITerm A] getName]]]}]
      set allowed 1
      foreach other [dict get $below [$load getName]] {
        if {[balance_arrival $other] - $stage < $early_limit} {
          set allowed 0
        }
      }
      if {$allowed} {
        dict set chosen [$load getName] [list $load $inst]
      } else {
        incr blocked
      }
      break
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }

  # The branch moves to the buffer's input net
  dict for {name item} $chosen {
    lassign $item load inst
    if {[$load getNet] eq "NULL" || [port_clock_driver [$load getNet]] eq ""
        || [[port_clock_driver [$load getNet]] getInst] ne $inst} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [$load getNet]
    $load disconnect
    $load connect $input
    incr moved
    if {[llength [$output getITerms]] == 1} {
      [$inst findITerm A] disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  estimate_parasitics -placement
}

set mean [port_clock_mean $clock_pins]
set outside [balance_outside $port_clock_pins $mean]
puts [format "Port registers: %d branches moved above a delay buffer, %d delay buffers removed, %d registers outside the window, mean %.3f ns" \
  $moved $removed $outside $mean]
balance_spread $port_clock_pins $mean

# ----------------------------------------------------------------------
# Port registers without a delay buffer on their path
# ----------------------------------------------------------------------
# A register that is late only through wire-cut stages (fe_valid_q in
# r18 and r19, +0.509 ns here and +0.622 ns at sign-off) has no delay
# buffer to move above. Its clock pin moves to an earlier tap of the
# ungated tree (port_clock.tcl), here on estimated wires, so that the
# detailed router routes the new chain with the rest of the tree. A
# clkbuf_16 stage driving HS_CLOCK_WIRE_UM takes about 0.19 ns at ss.
# The tap's own net grows by the new branch, so a register can land
# later than the model predicts (r20 placement: +0.400 ns for a predicted
# +0.196 ns, one stage and 477 um). A second round moves a register that
# is still late again, with the error of the first as a bias.
#
# An ungated port register whose own branch carries more than twice
# HS_LEAF_WIRE_UM of wire moves as well, in time or not: in r29 the
# balance brought fe_valid_q into the window, and it kept 856 um of its
# own ungated branch with two buf_12 cuts, while r27 had moved it to a
# tap near its pin. r29's idle power was 0.976 mW against r27's 0.948,
# the trunk's wire cuts taking 0.118 against 0.056 mW.
array unset ::port_clock_predicted
port_clock_move_late portclk $::env(HS_LEAF_WIRE_UM) 0.19 1500 $::env(HS_PORT_SKEW_NS) 0.0 \
  [expr {2 * $::env(HS_LEAF_WIRE_UM)}]
estimate_parasitics -placement
set mean [port_clock_mean $clock_pins]
set bias 0.0
foreach name [array names ::port_clock_predicted] {
  set offset [expr {[balance_arrival [get_pins "$name/CLK"]] - $mean}]
  if {$offset > $::env(HS_PORT_SKEW_NS)} {
    set bias [expr {max($bias, $offset - $::port_clock_predicted($name))}]
  }
}
if {$bias > 0.0} {
  puts [format "Port registers still late after the tap moves: model error %.3f ns, second round" $bias]
  array unset ::port_clock_predicted
  port_clock_move_late portclk2 $::env(HS_LEAF_WIRE_UM) 0.19 1500 $::env(HS_PORT_SKEW_NS) $bias
  estimate_parasitics -placement
}
set mean [port_clock_mean $clock_pins]
set outside [balance_outside $port_clock_pins $mean]
puts [format "Port registers after the tap moves: %d outside the window, mean %.3f ns" $outside $mean]
balance_spread $port_clock_pins $mean

# ----------------------------------------------------------------------
# Late port registers behind a port gate
# ----------------------------------------------------------------------
# A gated port register has no tap of the ungated tree to move to, and
# the delay buffer above its gate moves every register behind the gate
# at once. Behind u_igate_car the 39 registers spread from -0.033 to
# +0.433 ns on estimates (r29's tree stage), so that move would have taken
# the early ones below the window, and sign-off read car_data_q[10] at
# +0.533 ns on r29. A leaf whose registers are still late here takes its
# input from the net above its parent buffer instead, skipping that one
# stage, where every port register below it stays inside the window and
# the net above stays within HS_CLOCK_WIRE_UM. A leaf that already hangs
# on the gate's output moves the gate's clock input the same way: in r43
# the output registers behind u_lgate_output kept +0.835 ns here with
# every leaf on the gate, and sign-off read fft_data[7] at +0.733 ns.
set skip_moves 0
set skip_dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set skip_round 0} {$skip_round < 6} {incr skip_round} {
  set mean [port_clock_mean $clock_pins]
  set late_limit  [expr {$mean + $::env(HS_PORT_SKEW_NS)}]
  set early_limit [expr {$mean - $::env(HS_PORT_EARLY_NS)}]
  set skip_below {}
  foreach pin $port_clock_pins {
    foreach step [balance_path [sta::sta_to_db_pin $pin]] {
      dict lappend skip_below [[lindex $step 0] getName] $pin
    }
  }
  set skip_chosen {}
  foreach pin $port_clock_pins {
    if {[balance_arrival $pin] <= $late_limit} {
      continue
    }
    set skip_path [balance_path [sta::sta_to_db_pin $pin]]
    if {[llength $skip_path] < 3} {
      continue
    }
    # Leaf input and the parent buffer that drives it
    lassign [lindex $skip_path 1] skip_load skip_driver
    set skip_parent [$skip_driver getInst]
    if {[port_clock_is_gate $skip_parent] && [llength $skip_path] >= 4} {
      lassign [lindex $skip_path 2] skip_load skip_driver
      set skip_parent [$skip_driver getInst]
    }
    if {![regexp {__(clk)?buf_\d+$} [[$skip_parent getMaster] getName]]} {
      continue
    }
    set skip_input [[$skip_parent findITerm A] getNet]
    set skip_stage [expr {[balance_arrival [sta::find_pin [$skip_driver getName]]]
                          - [balance_arrival [sta::find_pin [[$skip_parent findITerm A] getName]]]}]
    set skip_allowed 1
    foreach other [dict get $skip_below [$skip_load getName]] {
      if {[balance_arrival $other] - $skip_stage < $early_limit} {
        set skip_allowed 0
      }
    }
    if {!$skip_allowed} {
      continue
    }
    dict set skip_chosen [$skip_load getName] [list $skip_load $skip_input]
  }
  if {[dict size $skip_chosen] == 0} {
    break
  }
  dict for {skip_name skip_item} $skip_chosen {
    lassign $skip_item skip_load skip_input
    set skip_output [$skip_load getNet]
    $skip_load disconnect
    $skip_load connect $skip_input
    if {[port_clock_extent $skip_input] > $::env(HS_CLOCK_WIRE_UM) * $skip_dbu} {
      $skip_load disconnect
      $skip_load connect $skip_output
      continue
    }
    set skip_parent [[port_clock_driver $skip_output] getInst]
    utl::info FLW 990 "[[$skip_load getInst] getName] moved above [$skip_parent getName]"
    if {[llength [$skip_output getITerms]] == 1} {
      [$skip_parent findITerm A] disconnect
      [$skip_parent findITerm X] disconnect
      odb::dbInst_destroy $skip_parent
      odb::dbNet_destroy $skip_output
    }
    incr skip_moves
  }
  estimate_parasitics -placement
}
set mean [port_clock_mean $clock_pins]
set outside [balance_outside $port_clock_pins $mean]
puts [format "Port registers after %d leaf moves behind port gates: %d outside the window, mean %.3f ns" \
  $skip_moves $outside $mean]
balance_spread $port_clock_pins $mean

# ----------------------------------------------------------------------
# Early port registers
# ----------------------------------------------------------------------
# fft_valid and fft_symbol_start sit on the sample unit's clock itself,
# while the other output registers sit behind the unit's output gate. In
# r39 they read -0.47 ns here and -0.54 ns at sign-off, past the 0.5 ns
# window. Each port register earlier than HS_PORT_EARLY_NS before the
# mean gets HS_PAD_CELL stages beside it on its own clock pin, one at a
# time, until it is within half that of the mean or has three.
set early_stages 0
foreach pin $port_clock_pins {
  set name [get_full_name [get_cells -of_objects $pin]]
  for {set stage 0} {$stage < 3} {incr stage} {
    set mean [port_clock_mean $clock_pins]
    set offset [expr {[balance_arrival $pin] - $mean}]
    if {($stage == 0 && $offset >= -$::env(HS_PORT_EARLY_NS))
        || ($stage > 0 && $offset >= -$::env(HS_PORT_EARLY_NS) / 2.0)} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    set register [$iterm getInst]
    set buffer [odb::dbInst_create $balance_block [[ord::get_db] findMaster $::env(HS_PAD_CELL)] "clkearly_${early_stages}"]
    set output [odb::dbNet_create $balance_block "clkearly_${early_stages}_net"]
    $output setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    $iterm connect $output
    lassign [$register getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    utl::info FLW 977 [format "%s: %+.3f ns from the clk mean, stage clkearly_%d added, now %+.3f ns" \
      $name $offset $early_stages [expr {[balance_arrival $pin] - [port_clock_mean $clock_pins]}]]
    incr early_stages
  }
}
set mean [port_clock_mean $clock_pins]
set outside [balance_outside $port_clock_pins $mean]
puts [format "Port registers after %d stages at early registers: %d outside the window, mean %.3f ns" \
  $early_stages $outside $mean]
balance_spread $port_clock_pins $mean
