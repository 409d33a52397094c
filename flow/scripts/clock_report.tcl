# ----------------------------------------------------------------------
# clock_report.tcl
# Insertion delay, skew and root net of each clock
# ----------------------------------------------------------------------

# Expects propagated clocks and parasitics. Writes $::clock_report_file
# when that is set, else prints only.

set ::clock_lines {}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc clock_report_line {line} {
  global clock_lines
  lappend clock_lines $line
  puts $line
}

# Latency at the register clock pins, latest over the loaded corners
foreach corner_name {all} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    set count 0
    set early 1e9
    set late -1e9
    set late_pin ""
    foreach pin $pins {
      set value [get_property $pin arrival_max_rise]
      if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        continue
      }
      incr count
      if {$value < $early} { set early $value }
      if {$value > $late} {
        set late $value
        set late_pin [get_full_name $pin]
      }
    }
    if {$count == 0} {
      utl::error FLW 940 "no timed register clock pin on clock $clock_name"
    }
    clock_report_line [format "latency %-5s %-5s sinks %6d  min %7.3f ns  max %7.3f ns  spread %6.3f ns  latest %s" \
      $corner_name $clock_name $count $early $late [expr {$late - $early}] $late_pin]
  }
}

# Latency and skew as the timer counts them
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      clock_report_line "latency [get_name $clock] $line"
    }
  }
}
foreach check {-setup -hold} {
  sta::redirect_string_begin
  report_clock_skew $check -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      clock_report_line "skew $check $line"
    }
  }
}

# Clock-pin slew, worst over the loaded corners, at registers and macros
set pins [all_registers -clock_pins]
set worst 0.0
set worst_pin ""
set over_150 0
set over_500 0
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > 0.150} { incr over_150 }
  if {$slew > 0.500} { incr over_500 }
}
clock_report_line [format "slew  clock pins %6d  worst %.3f ns  at %s  over 150 ps %d  over 0.5 ns %d" \
  [llength $pins] $worst $worst_pin $over_150 $over_500]

# Root nets from the clock ports
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "no clock port $port"
  }
  set net [$bterm getNet]
  set wire [$net getWire]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    lappend xs [$inst_box xMin] [$inst_box xMax]
    lappend ys [$inst_box yMin] [$inst_box yMax]
  }
  foreach term [$net getBTerms] {
    set term_box [$term getBBox]
    lappend xs [$term_box xMin] [$term_box xMax]
    lappend ys [$term_box yMin] [$term_box yMax]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set hpwl [expr {double($width + $height) / $dbu}]
  set routed "not routed"
  if {$wire ne "NULL"} {
    sta::redirect_string_begin
    catch {report_wire_length -net [$net getName] -detailed_route}
    set text [sta::redirect_string_end]
    if {[regexp {(\d+(?:\.\d+)?)\s*um} $text -> length]} {
      set routed "$length um routed"
    } else {
      utl::error FLW 942 "no routed length of $port in: $text"
    }
  }
  clock_report_line [format "root %-4s net %-12s loads %3d  hpwl %8.1f um  %s" \
    $port [$net getName] [expr {[llength [$net getITerms]]}] $hpwl $routed]
}

# Tree cells
set buffers 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__clkinv_* $master]} {
    incr buffers
  } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
    incr gates
  }
}
clock_report_line "tree clock buffers and inverters $buffers, clock gates $gates"

if {[info exists ::clock_report_file]} {
  set stream [open $::clock_report_file w]
  puts $stream [join $::clock_lines \n]
  close $stream
}
