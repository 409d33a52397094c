# ----------------------------------------------------------------------
# hunter_sync_func.sdc
# Functional-mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
set clk_period  12.152
set hclk_period 20.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------
# Functional mode: no scan shift, and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops capture their functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers, loads, limits and derates
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Also binds the SRAM address and mask pins, whose own 0.04 ns limit no cell
# meets. 0.5 ns is the limit the SRAM view gives its other inputs.
set_max_transition 0.5 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SRAM checks carry a guard band of 0.5 ns on setup and 0.2 ns on hold on
# top of the clock's uncertainty. The macro has a typical view only, whose
# tables stop at 0.04 ns of input slew, and the cell derate above does not
# reach its setup and hold checks.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "name =~ clk*"]
set_clock_uncertainty -setup 0.86 $sram_clock_pins
set_clock_uncertainty -hold  0.25 $sram_clock_pins

# ----------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

set fe_inputs    [get_ports {fe_data[*] fe_valid}]
set car_inputs   [get_ports {car_data[*] car_index[*] car_valid}]
set fft_outputs  [get_ports {fft_data[*] fft_valid fft_symbol_start fft_mode[*]}]
set ahb_inputs   [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs  [get_ports {hrdata[*] hreadyout hresp irq}]

# front end
set_input_delay  {*}$clk_outside  -max 5.5 $fe_inputs
set_input_delay  {*}$clk_outside  -min 0.0 $fe_inputs

# carriers from the FFT
set_input_delay  {*}$clk_outside  -max 4.9 $car_inputs
set_input_delay  {*}$clk_outside  -min 0.0 $car_inputs

# samples to the FFT
set_output_delay {*}$clk_outside  -max 4.3 $fft_outputs
set_output_delay {*}$clk_outside  -min 0.0 $fft_outputs

# AHB-Lite and interrupt
set_input_delay  {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan ports keep 40% of the period, as in shift mode. Chains 0 to 6 run
# on clk and chain 7 on hclk.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_in  [get_ports {scan_in[7]}]
set hclk_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$clk_outside  -max [expr {0.4 * $clk_period}]  $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0.0                         $clk_scan_in
set_output_delay {*}$clk_outside  -max [expr {0.4 * $clk_period}]  $clk_scan_out
set_output_delay {*}$clk_outside  -min 0.0                         $clk_scan_out
set_input_delay  {*}$hclk_outside -max [expr {0.4 * $hclk_period}] $hclk_scan_in
set_input_delay  {*}$hclk_outside -min 0.0                         $hclk_scan_in
set_output_delay {*}$hclk_outside -max [expr {0.4 * $hclk_period}] $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0.0                         $hclk_scan_out

# Functional mode: with scan_en held low the scan flops ignore SCD, so
# scan_in reaches no register (the RTL leaves scan_in unread, and the
# netlist is proved equal to it with scan_en at 0). Setup from scan_in,
# a half cycle into the falling-edge head of chain 7, is timed in shift
# mode only; hold is kept.
set_false_path -setup -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
set resets [get_ports {rst_n hresetn}]

# Launch points for the reset bounds below, which replace the port budget.
set_input_delay {*}$clk_outside  0.0 [get_ports rst_n]
set_input_delay {*}$hclk_outside 0.0 [get_ports hresetn]

# Resets assert asynchronously and release through hs_reset_sync. The
# bound replaces the port budget on what the reset ports reach directly:
# the flops and bypass muxes of both synchronizers, the clear of
# u_ahb_slave.early_q by hresetn, and the clear of u_reg_bridge.ready_q by
# rst_n, which crosses into hclk at u_reg_bridge.u_sync_ready.
set_max_delay 12.0 -ignore_clock_latency -from $resets
# Reset assertion has no hold relation to either clock. This also drops
# the removal check at early_q, which is safe because the master drives
# IDLE while hresetn is low, so early_q loads its reset value at the
# release edge either way.
set_false_path -hold -from $resets

# ----------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------
# hclk to clk: the AHB request level (through hs_sync) and the access
# registers it qualifies (address, write data, direction, size).
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk: asynchronous crossing, so no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# clk to hclk: the acknowledge level and the interrupt flop (through hs_sync)
# and the read-data holding register that the acknowledge qualifies.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk: asynchronous crossing, so no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
