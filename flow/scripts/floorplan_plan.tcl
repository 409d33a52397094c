# ----------------------------------------------------------------------
# floorplan_plan.tcl
# Floorplan targets shared by flow and checks
# ----------------------------------------------------------------------

set ::plan(sram_master)         sky130_sram_2kbyte_1rw1r_32x512_8
set ::plan(sram_columns)        5
set ::plan(utilization_pct)     45.0
set ::plan(utilization_tol_pct) 1.0
set ::plan(die_aspect)          2.0
set ::plan(die_aspect_tol)      0.01
set ::plan(south_channel)       50.0
set ::plan(middle_channel)      150.0
set ::plan(column_gap_min)      60.0
set ::plan(short_row_limit)     14.0
set ::plan(capture_band)        50.0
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

# Bottom of the logic band above the upper SRAM row
proc ::plan_logic_band_bottom {core_ly row_height sram_height} {
  set lower [expr {$core_ly + [::plan_snap_up $::plan(south_channel) $row_height]}]
  set upper [expr {$core_ly + [::plan_snap_up [expr {$lower - $core_ly + $sram_height + $::plan(middle_channel)}] $row_height]}]
  return [expr {$upper + $sram_height}]
}
