# Hunter-SYNC

Hunter-SYNC is the guard-interval synchronizer of a DVB-T, DVB-T2 and
ISDB-T demodulator, between the digital front end and the FFT. It
derotates and resamples the 12-bit I/Q stream, finds symbol start and
fractional frequency offset from the guard-interval correlation over a
40,960-sample delay line, finds the integer offset from continual-pilot
power, and tracks timing and sampling rate from the scattered pilots. It
is one flat block, `hunter_sync`, in sky130hd at 82.29 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, closed on a reduced cell list
without adder, majority, mux4, latch or drive-16 logic cells.

![Routed design, units coloured](runs/routed.png)

The picture shows the routed design of the release run r10 (grey:
macros and unnamed logic; blue and cyan: front end; brown: delay line;
orange: guard correlator; green: continual-pilot correlator; purple:
scattered pilots; red: loops; pink: symbol timing; olive: registers).

## Status

The outline is fixed at 3,846.06 by 1,923.04 um (7.396 mm2). After the
release run r10 the RTL changed for review findings R19 to R22 (AHB
slave after either reset, port registers on the carrier and sample
inputs, SRAMs deselected in test mode), and the flow gained the clock
plan of specification 13.1 (SRAM port gates and input drivers at the
macros, clock wires cut at 250 um, scan chains between port registers).
The design is **not signed off**. The last whole sign-off run is r10's
(commit c99291d, recorded at f5c3625): SIGNOFF FAIL, with clocks and
electrical failing, and runs/signoff.csv still holds its figures. The
current RTL has passed the bench, mutants, coverage, the assertions run
and the four-state reset check, and has been placed and globally routed
(runs/r13); it has not been routed or signed off. The table gives each
target against its latest measured result, with run and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 9.0 cycles a sample | 9.000 | bench, 58f6897 |
| Sample latency | at most 17 cycles | 15 (16 for a burst's second output) | bench, 58f6897 |
| Pilot latency | at most 26 cycles | 18 | bench, 58f6897 |
| Bench, coverage | all pass, 90% | 12 of 12, 98.7% lines, 97.9% branches | `make coverage`, 58f6897 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r10, c99291d |
| Setup at ss 1.60 V 100 C, OCV 5% | not negative | +0.030 ns (func) | r10 sign-off, c99291d |
| Hold at ff 1.95 V -40 C | not negative | +0.009 ns | r10 sign-off, c99291d |
| Routing, antennas, DRC, LVS | clean | 0, 0, 0 markers, pass | r10 sign-off, c99291d |
| Static IR drop | at most 3% a rail | 0.015% (macros at 3 mW each, estimate) | r10 sign-off, c99291d |
| Idle standard-cell power | at most 15% of full load | 8.18% (0.949 of 11.602 mW, tt) | r10 `make idle_power`, c99291d |
| Flops behind a clock gate | at least 85% | 99.62% | r10 `make gated_flops`, c99291d |
| Cells outside the reduced list | 0 | 0 | r10 `make cell_list`, c99291d |
| Utilization at start | 45% | 45.08% | r10 `make utilization`, c99291d |
| Scan chains | 8, shift through each | 7 x 1,025 or 1,026 on clk, 98 on hclk, all shift | r10 `make scan_shift`, c99291d |
| Control outputs after reset | never unknown | none unknown, both netlists | r10 `make xcheck`, c99291d |
| Clock slew at tt | at most 150 ps | 460 ps (104 pins) | r10 sign-off, open |
| Port register skew | within 0.5 ns of the mean | 0.79 ns (scan_out[4]) | r10 sign-off, open |
| Slew at ss | at most 0.5 ns | 1.454 ns (SRAM clock pins), 889 pins | r10 sign-off, open |
| CP_CANDIDATES | 65 to 97 | 65 | r01, 5df5ad5 |

Figures on paths through the SRAM and its power rest on the macro's
typical-only view and the 3 mW estimate, so they are estimates. The
units do not follow the planned data-flow order in the logic band (the
continual-pilot correlator lies on the west half, runs/r05).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact Python model and case generator |
| tests/cases/ | Generated test cases (from model/gen_cases.py) |
| constraints/ | Functional, shift and flow SDC |
| flow/ | ORFS configuration, hook scripts and checks |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface and plan review |
| runs/ | Run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is the
project's sign-off and is used as it stands, OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator 5, Icarus Verilog 13, Python 3.11 with
numpy, KLayout's Python module (for the picture), jq and the sky130A kit
with sky130_fd_sc_hd and sky130_sram_macros.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, checks that the committed cases equal the generator's output,
runs `signoff run signoff/hunter_sync.toml --only lock,design,bench,mutants`
and `--only lock,design,bench,coverage`, runs the flow through global
placement (failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), runs
`signoff run --early` on the placed database, and holds it to the
floorplan and scan targets (flow/scripts/check_floorplan.tcl).

| Target | Does |
|---|---|
| `make bench` | Bench runs under sign-off |
| `make mutants`, `make coverage` | Bench with mutants, bench with coverage, under sign-off |
| `make cases` | Regenerates tests/cases |
| `make synth`, `floorplan`, `place`, `resize`, `detail_place`, `cts`, `grt`, `route`, `final` | Flow stages, each from the stage before; `final` ends with 6_final.odb, its SPEF and the GDS |
| `make signoff` | Rebuilds to GDS, runs the sign-off command and every check of the project's own |
| `make early` | Sign-off's early check on the global placement |
| `make floorplan_check` | Floorplan and scan targets on the latest database |
| `make path_classes PATH_STAGE=4_cts.odb` | Worst paths by class on a database |
| `make image`, `make image_final` | The layout picture of the placed or the final database |

The project's own checks cover what the sign-off command does not
measure. Each prints PASS or FAIL with its figure and fails when it
cannot run.

| Target | Checks |
|---|---|
| `make scan_shift` | Traces and shifts all eight chains of the final netlist (tests/scan) |
| `make scan_capture` | Four-state Icarus load, capture and unload of the final netlist: no scan flop or unloaded bit unknown, no SRAM port selected in test mode (tests/scan) |
| `make xcheck`, `make xcheck_final` | Four-state Icarus run from unknown registers through reset: no control output unknown (tests/xcheck) |
| `make cell_list` | No instance outside the reduced cell list, fill, tap and decap aside |
| `make utilization` | Core held to the fixed outline; starting utilization beside the 45.08% at freeze |
| `make gated_flops` | Share of flops behind a clock gate, at least 85% |
| `make idle_power` | Idle over full-load standard-cell power from the workload's two windows, at most 15% (tests/power) |
| `make assertions` | The bench with the RTL's assertions on, every run (tests/assertions) |
| `make ahb_reset` | Unit test of the AHB slave around both resets, with crossing delays (tests/ahb_reset) |
