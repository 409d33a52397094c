# ----------------------------------------------------------------------
# floorplan_plan.tcl
# Floorplan targets shared by flow and checks
# ----------------------------------------------------------------------

set ::plan(sram_master)         sky130_sram_2kbyte_1rw1r_32x512_8
set ::plan(sram_columns)        5
# Outline fixed at RTL freeze (runs/r10: 45.08% of the core)
set ::plan(die_area)            {0 0 3846.060 1923.040}
set ::plan(core_area)           {10.120 10.880 3835.940 1912.160}
set ::plan(freeze_utilization)  45.08
set ::plan(die_aspect)          2.0
set ::plan(die_aspect_tol)      0.01
set ::plan(south_channel)       50.0
set ::plan(middle_channel)      150.0
set ::plan(column_gap_min)      60.0
set ::plan(short_row_limit)     14.0
set ::plan(capture_band)        50.0
set ::plan(gcell_pitch)         6.9
set ::plan(top_layer)           met4
set ::plan(pin_layers)          {met2 met3}
set ::plan(clock_root_span)     80.0

# Pin sides; every port not listed lies on the north edge.
set ::plan(west_ports)          {fe_data* fe_valid}
set ::plan(east_ports)          {fft_* car_*}
set ::plan(root_ports)          {clk rst_n hclk hresetn}

# Scan chains: 0 to 6 on clk, 7 on hclk
set ::plan(clk_chains)          7
set ::plan(hclk_chain)          7

# Row pitch rounded up from a length in um
proc ::plan_snap_up {length pitch} {
  return [expr {ceil($length / $pitch - 1e-9) * $pitch}]
}

# Lower edges of the two SRAM rows, in um from the die origin, on the row
# grid. Every macro edge carries met4 pins 1.06 um deep, and global routing
# gives each pin the routing cell of 6.9 um that holds it. The part of
# that cell under the macro must hold the whole pin with some margin, or a
# pin reaches into the cell below, which has no capacity (runs/r09: a
# write edge 1.10 um into its cell left 147 cells without a track). Within
# the next eight rows each row takes the position where its larger covered
# part is least, with both covered parts at least pin depth plus margin.
set ::plan(sram_pin_depth)      1.06
set ::plan(sram_pin_margin)     0.30

proc ::plan_row_cover {y sram_height} {
  set pitch $::plan(gcell_pitch)
  set top    [expr {fmod($y + $sram_height, $pitch)}]
  set bottom [expr {$pitch - fmod($y, $pitch)}]
  set least  [expr {$::plan(sram_pin_depth) + $::plan(sram_pin_margin)}]
  if {$top < $least || $bottom < $least} {
    return 1e9
  }
  return [expr {max($top, $bottom)}]
}

proc ::plan_best_row {first row_height sram_height} {
  set best $first
  for {set k 1} {$k <= 8} {incr k} {
    set y [expr {$first + $k * $row_height}]
    if {[::plan_row_cover $y $sram_height] < [::plan_row_cover $best $sram_height] - 1e-6} {
      set best $y
    }
  }
  if {[::plan_row_cover $best $sram_height] >= 1e9} {
    utl::error FLW 916 "no SRAM row position within eight rows holds the pins inside their routing cells"
  }
  return $best
}

proc ::plan_sram_rows {core_ly row_height sram_height} {
  set first [expr {$core_ly + [::plan_snap_up $::plan(south_channel) $row_height]}]
  set lower [::plan_best_row $first $row_height $sram_height]
  set first [expr {$core_ly + [::plan_snap_up [expr {$lower - $core_ly + $sram_height + $::plan(middle_channel)}] $row_height]}]
  set upper [::plan_best_row $first $row_height $sram_height]
  return [list [expr {round($lower * 1000.0) / 1000.0}] [expr {round($upper * 1000.0) / 1000.0}]]
}

# Bottom of the logic band above the upper SRAM row
proc ::plan_logic_band_bottom {core_ly row_height sram_height} {
  lassign [::plan_sram_rows $core_ly $row_height $sram_height] lower upper
  return [expr {$upper + $sram_height}]
}
