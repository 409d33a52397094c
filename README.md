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

The picture shows the routed design of the release run r15 (grey:
macros and unnamed logic; blue and cyan: front end; brown: delay line;
orange: guard correlator; green: continual-pilot correlator; purple:
scattered pilots; red: loops; pink: symbol timing; olive: registers).

## Status

The outline is fixed at 3,846.06 by 1,923.04 um (7.396 mm2). After the
release run r10 the RTL changed for review findings R19 to R22 (AHB
slave after either reset, port registers on the carrier and sample
inputs, SRAMs deselected in test mode), and the flow gained the clock
plan of specification 13.1 (SRAM port gates at the macros, clock wires
cut at 250 um, scan chains between port registers).

The design is **not signed off**. The release run r15 rebuilt commit
6a933ee from a clean checkout to GDS and ran the sign-off command and
the project's own checks: SIGNOFF FAIL, with 26 checks passing, slack
failing on one scan input at ss and five scan-path holds at ff, and
clocks and electrical failing (recorded as open). After signoff/pending
was brought up to date (commit 7db9c6d), a second whole run on the same
database with `--record` wrote runs/signoff.csv and ended SIGNOFF
OPEN: 26 checks passed, slack, clocks and electrical open. signoff/pending lists each open item with its
figure and cause. The own check `make xcheck` fails (`hreadyout` is
unknown in reset before the first `hclk` edge). The table gives the
targets against the measured results, each with its run (runs/) and
commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 9.0 cycles a sample | 9.000 | r15 bench, 6a933ee |
| Sample latency | at most 17 cycles | 15 (16 for a burst's second output) | r15 bench, 6a933ee |
| Pilot latency | at most 26 cycles | 18 | r15 bench, 6a933ee |
| Bench, coverage | all pass, 90% | 12 of 12, 98.7% lines, 97.9% branches | r15, 6a933ee |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | r15, 6a933ee |
| Setup at ss 1.60 V 100 C, OCV 5% | not negative | -0.202 ns (func, scan_in[7] to a scan input), +0.178 ns (shift) | r15 sign-off, open |
| Hold at ff 1.95 V -40 C | not negative | -0.045 ns (5 scan inputs) | r15 sign-off, open |
| Routing, antennas, DRC, LVS | clean | 0, 0, 0 markers, pass | r15 sign-off, 6a933ee |
| Static IR drop | at most 3% a rail | 0.015% (macros at 3 mW each, estimate) | r15 sign-off, 6a933ee |
| Idle standard-cell power | at most 15% of full load | 13.76% (2.043 of 14.841 mW, tt) | r15 `make idle_power`, 6a933ee |
| Flops behind a clock gate | at least 85% | 99.56% | r15 `make gated_flops`, 6a933ee |
| Cells outside the reduced list | 0 | 0 | r15 `make cell_list`, 6a933ee |
| Outline | fixed, 45% at freeze | fixed; 45.14% at start, 50.11% placed | r15 `make utilization`, 6a933ee |
| Scan chains | 8, shift through each | 6 x 1,035 and 1,036 on clk, 99 on hclk, all shift | r15 `make scan_shift`, 6a933ee |
| Scan capture | no unknown, no SRAM access in test mode | none | r15 `make scan_capture`, 6a933ee |
| Control outputs after reset | never unknown | `hreadyout` unknown in reset before the first hclk edge | r15 `make xcheck`, open |
| Clock slew at tt | at most 150 ps | 185.9 ps (10 of 7,345 pins) | r15 sign-off, open |
| Port register skew | within 0.5 ns of the mean | 0.742 ns at ss (26 of 94), 0.437 at tt | r15 sign-off, open |
| Slew at ss | at most 0.5 ns | 971 pins, worst 0.903 ns (SRAM address) | r15 sign-off, open |
| Synthesized cells | at most 76,000 | 64,991 (buffers and ties aside) | r15 sign-off, 6a933ee |
| CP_CANDIDATES | 65 to 97 | 65 | r01, 5df5ad5 |

Figures on paths through the SRAM and its power rest on the macro's
typical-only view and the 3 mW estimate, so they are estimates; the SDCs
put a guard band of 0.5 ns (setup) and 0.2 ns (hold) on the macro's
checks. The units do not follow the planned data-flow order in the logic
band: unit regions converge once the channel blockages are lifted, but
with flat synthesis only registers join them and the wire length doubles
(runs/r12, the third failed attempt). The SRAM input drivers of
specification 13.1 were not inserted in r13 to r15 (runs/r15); the fixed
script has not been in a run yet. Known weaknesses: mutants 2, 12, 14,
33, 106, 109 and 110 survive (listed by `make mutants`), and the update
latency checks were shown failing on a mutant for 2 of their 14
figures.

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
| doc/ | Specification, interface, integration datasheet and plan review |
| runs/ | Run table, run records and the layout picture |
| views/ | Abstract LEF and Liberty models of the block, as `make views` writes them |

## Tools

The project needs the installed `signoff` command, which is the
project's sign-off and is used as it stands, OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator 5, Icarus Verilog 13, Python 3.11 with
numpy, KLayout's Python module (for the picture), jq and the sky130A kit
with sky130_fd_sc_hd and sky130_sram_macros.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, checks that the committed cases equal the generator's output,
runs the AHB reset unit test, runs `signoff run signoff/hunter_sync.toml --only lock,design,bench,mutants`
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
| `make macro_views` | SRAM run-time Liberty and LEF, and the withdrawn cells, in build/flow/views |
| `make synth`, `floorplan`, `place`, `resize`, `detail_place`, `cts`, `grt`, `route`, `final` | Flow stages, each from the stage before; `final` ends with 6_final.odb, its SPEF and the GDS |
| `make signoff` | Rebuilds to GDS, writes the views, runs the sign-off command and every check of the project's own |
| `make views` | Hand-off views of the final database in build/views: abstract LEF, Liberty at ss and ff, netlists with and without supply pins, SPEF, SDCs and GDS |
| `make views_update` | `make views`, then copies the LEF and the two Liberty models into views/ |
| `make early` | Sign-off's early check on the global placement |
| `make floorplan_check` | Floorplan and scan targets on the latest database |
| `make path_classes PATH_STAGE=4_cts.odb` | Worst paths by class on a database |
| `make image`, `make image_final` | The layout picture of the placed or the final database |
| `make clock_report PATH_STAGE=6_final.odb` | Clock latency, skew, clock-pin slew and tree cells of a database |
| `make cells_by_unit PATH_STAGE=3_place.odb` | Placed cells and area by unit |
| `make cell_list_cost` | Synthesis on the reduced and the full cell list: cells and area by unit, depth of the arithmetic groups (runs/r16) |
| `make sram_slack` | SRAM pin slacks and clock arrivals at ss and ff, one corner a session |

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
| `make exception_reasons` | A comment of three words or more right above every exception in constraints/ (tests/sdc) |

Deliberate faults lie in tests/faults, each with a [[fault]] entry in
signoff/hunter_sync.toml. The sign-off command plants every one in a
copy of the project and its build and requires the check or target that
the entry names to fail there and pass on the clean copy. They cover a
withdrawn cell, a bypassed and an opened unit clock gate, a cut scan
chain, a dropped input budget and removed exception reasons.
