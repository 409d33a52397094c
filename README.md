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

![Placed design, units coloured](runs/placed.png)

The picture shows the placed design of run r06 (grey: macros and unnamed
logic; blue and cyan: front end; brown: delay line; orange: guard
correlator; green: continual-pilot correlator; purple: scattered pilots;
red: loops; pink: symbol timing; olive: registers).

## Status

The RTL is complete at full size and passes every bench run. The design
is placed, not routed, and is not signed off. The table gives the targets
against the measured results, each with its run (runs/) and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 9.0 cycles a sample | 9.000 | bench workload, f1eef01 |
| Sample latency | at most 17 cycles | 14 (15 for a burst's second output) | bench, all runs, f1eef01 |
| Pilot latency | at most 26 cycles | 17 | bench workload and dvbt_2k, f1eef01 |
| Bench runs | all pass | 12 of 12 | signoff bench, f1eef01 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants, f1eef01 |
| CP_CANDIDATES | 65 to 97, nearest 38,000 placed cells | 65 | r01, 5df5ad5 |
| Placed cells | about 38,000 | 80,254 (15,441 placement buffers) | r06, 075ea12 |
| Setup slack at ss, placed | no worse than -0.6 ns | +0.11 ns, TNS 0 | r06, 075ea12 |
| Hold slack at ff, placed | not negative | +0.16 ns | r06, 075ea12 |
| Utilization at floorplan | 45% | 45.06% | r06, 075ea12 |
| Outline | 2:1 | 3,846.06 x 1,923.04 um | r06, 075ea12 |
| Floorplan and scan targets | check passes | passes | r06, 075ea12 |
| Early sign-off (constraints, taps) | passes | passes | r06, d45888d |

Placed timing rests on ideal clocks and placement parasitics, and SRAM
paths on the macro's typical-only view, so they are estimates. Closed:
the RTL at full size with its bench and mutants, the constraints, and
placed timing within the period. Open: the placed cell count (80,254)
is over the limits' ceiling of 76,000 and twice the plan although cell
area is on plan (runs/r04 says why), the units do not
yet follow the planned data-flow order in the logic band (runs/r05), and
routing, clock tree, sign-off in both modes, idle power, IR drop, DRC and
LVS have not been run. signoff/pending lists every open sign-off item.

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
| `make xcheck`, `make xcheck_final` | Four-state Icarus run from unknown registers through reset: no control output unknown (tests/xcheck) |
| `make cell_list` | No instance outside the reduced cell list, fill, tap and decap aside |
| `make utilization` | Starting utilization as the plan counts it, 44.5 to 45.5% |
| `make gated_flops` | Share of flops behind a clock gate, at least 85% |
| `make idle_power` | Idle over full-load standard-cell power from the workload's two windows, at most 15% (tests/power) |
| `make assertions` | The bench with the RTL's assertions on, every run (tests/assertions) |
