# ----------------------------------------------------------------------
# hunter_sync.limits.toml
# Sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 76000                      # synthesized-cell ceiling: twice the first estimate of 38,000

[limits]
ir_drop_pct = 3                    # static drop on each supply net, flat block

[routing]
top_layer        = "met4"          # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0   # estimate for each delay-line macro

[timing]
max_delay_ns = 12.0                # a crossing settles within one core period

# ----------------------------------------------------------------------
# Clocks: functional mode
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.152            # 82.29 MHz, nine cycles a sample
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0              # 50 MHz fabric, asynchronous to clk
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------
# Clocks: scan shift
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------
# Port budgets: functional mode
# ----------------------------------------------------------------------
[[timing.port]]
name     = "fe_*"
modes    = ["func"]
input_ns = [0.0, 5.5]              # front end

[[timing.port]]
name     = "car_*"
modes    = ["func"]
input_ns = [0.0, 4.9]              # carriers from the FFT

[[timing.port]]
name      = "fft_*"
modes     = ["func"]
output_ns = [0.0, 4.3]             # samples to the FFT

[[timing.port]]
name      = ["h*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 9.0]             # AHB-Lite and interrupt, on hclk
output_ns = [0.0, 9.0]

# ----------------------------------------------------------------------
# Port budgets: scan shift, 40% of the 40 ns tester cycle
# ----------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------
# Drivers and loads: every port, every mode
# ----------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# ----------------------------------------------------------------------
# Throughput and latency, from the testbench's FIGURE lines
# ----------------------------------------------------------------------
[[goal]]
figure = "bench_cycles_per_sample"          # workload at the full rate
max    = 9.0

[[goal]]
figure = "bench_max_sample_latency_cycles"  # newest input sample to output
max    = 17

[[goal]]
figure = "bench_max_pilot_latency_cycles"   # last pilot of a symbol to Farrow step
max    = 26

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze: a 2:1 die of 3,846.06 x 1,923.04 um,
# 45% starting utilization of the frozen netlist with its ten macros
# ----------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
min    = 7395000
max    = 7397300
