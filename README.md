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

The picture shows the routed design of r44, the release build of 1.3,
made by `make image_final` (grey: macros and unnamed logic; blue and
cyan: front end; brown: delay line; orange: guard correlator; green:
continual-pilot correlator; purple: scattered pilots; red: loops; pink:
symbol timing; olive: registers).

## Status

The released block is 1.3 (RELEASE.md). Its release build is r44
(runs/r44_release.rst): one clean clone of main beside the project's
lock and an empty build folder. The clone was made at commit c4a0947
and brought to d024536 during global placement, before the tree stage;
the two commits differ only in the tree stage's clock_balance.tcl.
`make final NUM_CORES=12` ran from 23:41 UTC on 2026-12-27 to 00:51 on
2026-12-28. `make signoff NUM_CORES=12` at 15b4e3b, which adds r44's
views and no flow input, printed SIGNOFF PASS (31 passed; frozen,
levels and record not applicable), and every own check passed beside
it. The release run on the same build folder, `make signoff_release
NUM_CORES=12` alone on the machine (01:49 to 02:38 UTC), printed
SIGNOFF PASS (32 passed, lock and record among them; frozen and levels
not applicable), with signoff/pending empty.

Release 1.3 mends the FFT window start where a tracking change of W
moves it across 0: each change is judged on the window's next start
with the offset unwrapped, so every window gets one start (specification
8). Two cases in tests/cases, window_wrap_pause and window_wrap_stream,
failed on 1.2's RTL (runs/r43_candidate.rst). The first layout of the
repair, r43, failed sign-off on two faults of the tree stage, which 1.3
also mends: a light tree buffer that the leaf splits left with six
loads over 667 um read 0.5098 ns at ss, and the output registers behind
`u_lgate_output` came 0.733 ns after the mean. The pin names, sides and
counts are 1.2's, but 191 of the 203 signal pins lie elsewhere along
their edge.

Release 1.3 meets 1.1's idle power target (0.938 mW against 0.95 mW)
and misses its full-load target, 12.907 against 12.5 mW (`make
idle_power` on r44). Setup at ss keeps +0.025 ns in the functional
mode, under the +0.10 ns of 1.1 and 1.2, and the worst clock pin at tt
reads 149.2 ps against the limit of 150 ps.

Release 1.2 (r42, commit 890e6af, runs/r42_release.rst), release 1.1
(r37, commit 46460da, runs/r37_release.rst) and release 1.0 (r23,
commit 63763db, runs/r23_release.rst) are each rebuilt from a clean
clone of their commit with an empty build folder: `make signoff
NUM_CORES=12`, then `make signoff_release` alone on the machine
(RELEASE.md). 1.0's figures are in RELEASE.md.

| Target | Limit | 1.1 (r37) | 1.2 (r42) | 1.3 (r44) |
|---|---|---|---|---|
| Throughput | 9.0 cycles a sample | 9.000 | 9.000 | 9.000 |
| Sample latency | at most 17 cycles | 15 (16 for a burst's second output) | 15 (16 for a burst's second output) | 15 (16 for a burst's second output) |
| Pilot latency | at most 26 cycles | 18 | 18 | 18 |
| Bench, coverage | all pass, 90% | 12 of 12, 98.7% lines, 97.9% branches | 12 of 12 runs (16 of 16 items), 98.9% lines, 98.1% branches | 12 of 12 runs (16 of 16 items), 99.2% lines, 98.5% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Setup at ss 1.60 V 100 C, OCV 5% | not negative | +0.360 ns (func), +0.373 ns (shift) | +0.242 ns (func), +0.625 ns (shift) | +0.025 ns (func), +0.486 ns (shift) |
| Hold at ff 1.95 V -40 C | not negative | +0.010 ns (func and shift) | +0.055 ns (func and shift) | +0.055 ns (func and shift) |
| Routing, antennas, DRC, LVS | clean | 0 router violations, antennas pass, 0 DRC markers, LVS passes | 0 router violations, antennas pass, 0 DRC markers, LVS passes | 0 router violations, antennas pass, 0 DRC markers, LVS passes |
| Static IR drop | at most 3% a rail | 0.015% (macros at 3 mW each, estimate) | 0.015% (macros at 3 mW each, estimate) | 0.015% (macros at 3 mW each, estimate) |
| Power at tt | none | 42.74 mW (12.44 mW cells, 30.31 mW macros at the estimate) | 43.75 mW (13.44 mW cells, 30.31 mW macros at the estimate) | 43.20 mW (12.89 mW cells, 30.31 mW macros at the estimate) |
| Idle standard-cell power | at most 15% of full load | 7.47% (0.930 of 12.459 mW, tt) | 8.41% (1.133 of 13.474 mW, tt) | 7.27% (0.938 of 12.907 mW, tt) |
| Flops behind a clock gate | at least 85% | 99.56% (7,313 of 7,345) | 99.57% (7,449 of 7,481) | 99.57% (7,449 of 7,481) |
| Cells outside the reduced list | 0 | 0 | 0 | 0 |
| Outline | fixed, 45% at freeze | fixed; 45.12% at start, 50.56% placed | fixed; 45.38% at start, 51.15% placed | fixed; 45.39% at start, 51.08% placed |
| Scan chains | 8, shift through each | 6 x 1,035 and 1,036 on clk, 99 on hclk, all shift | 3 x 1,054 and 4 x 1,055 on clk, 99 on hclk, all shift | 3 x 1,054 and 4 x 1,055 on clk, 99 on hclk, all shift |
| Scan capture | no unknown, no SRAM access in test mode | none | none | none |
| Control outputs after reset | never unknown | known from reset on, both netlists | known from reset on, both netlists | known from reset on, both netlists |
| Clock slew at tt | at most 150 ps | 120.3 ps | 141.8 ps | 149.2 ps |
| Port register skew | within 0.5 ns of the mean | 0.441 ns (`car_data_q[10]`, ss) | 0.219 ns (`car_index_q[1]`, ss) | 0.377 ns (`car_data_q[18]`, ss) |
| Slew at ss | at most 0.5 ns | no pin over; worst logic pin 0.4432 ns | no pin over; worst logic pin 0.4300 ns, worst clock net 0.4956 ns | no pin over; worst logic pin 0.4496 ns, worst clock net 0.4115 ns |
| Capacitance | Liberty's limits | within every limit | within every limit | within every limit |
| Synthesized cells | at most 76,000 | 64,962 logic cells (66,907 with buffers and ties) | 70,108 with buffers and ties | 70,483 with buffers and ties |
| SRAM read margin at ss | none (estimate) | 1.563 ns; the macro may be 3.94 times slower (`make sram_margin`) | 2.385 ns; the macro may be 6.25 times slower (`make sram_margin`) | 1.288 ns; the macro may be 3.96 times slower (`make sram_margin`) |
| CI time | about 20 minutes | 1,049 s, `.ci/run` on a clean clone of 3394aed | 528 s, `.ci/run` on a clean clone of 998173e | 565 s, `.ci/run` on a clean clone of a1e759b |
| CP_CANDIDATES | 65 to 97 | 65 (r01, 5df5ad5) | 65 (r01, 5df5ad5) | 65 (r01, 5df5ad5) |

Every figure in the table but the last two comes from each release
build: sign-off's run of `make signoff` and the own checks beside it,
`make sram_margin` on its database, and the worst slew pins from
sign-off's ss parasitics read into OpenSTA (r37: runs/r37_release.rst;
r42: runs/r42_release.rst; r44: runs/r44_release.rst). The CI times are
those of `.ci/run` on a clean clone with an empty HOME.

Figures on paths through the SRAM and its power rest on the macro's
typical-only view and the 3 mW estimate, so they are estimates; the SDCs
put a guard band of 0.5 ns (setup) and 0.2 ns (hold) on the macro's
checks. The units do not follow the planned data-flow order in the logic
band: unit regions converge once the channel blockages are lifted, but
with flat synthesis only registers join them and the wire length doubles
(runs/r12, the third failed attempt); the fourth, with the unit
hierarchy kept, converged untimed and diverged in timed placement
(runs/r25_regions.rst).

Known weaknesses:

- Setup at ss is +0.025 ns in the functional mode, on the guard
  correlator's CORDIC (`phase_q[1]` to `vector_q[54]`), and the
  clock-pin slew at tt is 149.2 ps (`u_fe_farrow.g_part[1].b2_q[15]`),
  0.8 ps under the limit.
- Mutants 2, 14, 106 and 109 survive the sign-off runs of r23, r37, r42
  and r44 (`make mutants` lists them). Mutant 14 is equivalent, and the
  other three show only after about 256 tracking spans or after a
  register write whose result the specification leaves undefined
  (specification 17.1).
- The bench's runs took 210 s in r23, 202 s in r37, 99 s in r42 and
  106 s in r44, against the 40 s that keeps sign-off's gate-level and
  mutant runs short.
- Hold at ff is +0.055 ns, on the `car_data[17]` input path.
- The SRAM read path keeps 1.288 ns and the worst SRAM input 0.295 ns
  of setup at ss on the macro's typical-only view (`make sram_margin`).
- On the flow's SDC, which leaves the test controls free, the scan input
  of `u_fabric_reset.stage2_q` misses the functional budget by 0.141 ns
  (1.2: 0.226 ns), and `scan_en` and `test_mode` read down to -0.416 ns
  of hold at ss; sign-off holds both by case analysis, where the scan
  input has +1.877 ns in the shift mode.
- `make clock_eco`, the clock ECO on the routed database, left four
  shorts on a copy of r39 and is not part of any build.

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

The test command is `make ci`, which `.ci/run` calls. It runs two
chains side by side. The first runs the model's self-test, checks that
the committed cases equal the generator's output, runs the AHB reset unit
test and then `signoff run signoff/hunter_sync.toml --only
lock,design,bench,mutants,coverage` (`make function`). The second runs
the flow through global placement in build/flow_ci (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), runs `signoff run --early` on the placed
database, and holds it to the floorplan and scan targets
(flow/scripts/check_floorplan.tcl). CI places without the placer's
timing-driven mode, which took 32 of 58 to 67 minutes before, and the
checks that follow do not depend on it; `make signoff` places with it. A
clean clone of commit 78e9755 passed `.ci/run` in 1,404 s (23.4 minutes)
with an empty HOME, beside two flow runs on the same machine: global
placement took 5.3 minutes and the mutant runs 17.5. The CI run on a
clean clone of commit 63763db, the release build's commit, passed in
1,101 s (18.4 minutes), and a clean clone of 7cbe35d, which adds only
records, passed `.ci/run` with an empty HOME in 1,365 s (22.8 minutes)
after r23's sign-off had ended. The landing CI of commit 080f1e5 passed
in 1,505 s (25.1 minutes).

| Target | Does |
|---|---|
| `make bench` | Bench runs under sign-off |
| `make mutants`, `make coverage` | Bench with mutants, bench with coverage, under sign-off |
| `make function` | Bench, mutants and coverage in one sign-off call, as CI runs them |
| `make cases` | Regenerates tests/cases |
| `make macro_views` | SRAM run-time Liberty and LEF, and the withdrawn cells, in build/flow/views |
| `make synth`, `floorplan`, `place`, `resize`, `detail_place`, `cts`, `grt`, `route`, `final` | Flow stages, each from the stage before; `final` ends with 6_final.odb, its SPEF and the GDS |
| `make signoff` | Rebuilds to GDS, writes the views, runs the sign-off command with `--record` and every check of the project's own |
| `make signoff_release` | The sign-off command with `--release` on the same build, in build/signoff/release; run it with nothing else on the machine, since beside the recording run its routing check ran out of memory (r23's first release run) |
| `make clock_eco` | Clock stages on the routed database for early port registers and slow clock pins, read on sign-off's extraction (not part of `make signoff` or CI, and needed by no build; on a copy of r39's database at commit 8e00644 its detailed route left four shorts) |
| `make eco` | One repair round on the routed database against sign-off's extraction, then the final report and GDS again (not part of `make signoff` or CI, and needed by no release build; it last ran on copies of r18's database with the script of commit 0957b43) |
| `make views` | Hand-off views of the final database in build/views: abstract LEF, Liberty at ss and ff (each timed on sign-off's extraction of its corner, which `signoff run --only parasitics` writes to build/signoff/views_extract), netlists with and without supply pins, the flow's SPEF, SDCs and GDS |
| `make views_update` | `make views`, then copies the LEF and the two Liberty models into views/ |
| `make early` | Sign-off's early check on the global placement |
| `make floorplan_check` | Floorplan and scan targets on the latest database |
| `make path_classes PATH_STAGE=4_cts.odb` | Worst paths by class on a database |
| `make image`, `make image_final` | The layout picture of the placed or the final database |
| `make clock_report PATH_STAGE=6_final.odb` | Clock latency, skew, clock-pin slew and tree cells of a database |
| `make clock_tree_power` | Clock-tree cells by role, cell and unit, their power in both windows of `make idle_power`, and the `clk` arrival at ss |
| `make cells_by_unit PATH_STAGE=3_place.odb` | Placed cells and area by unit |
| `make cell_list_cost` | Synthesis on the reduced and the full cell list: cells and area by unit, depth of the arithmetic groups (runs/r16) |
| `make sram_slack` | SRAM pin slacks and clock arrivals at ss and ff, one corner a session |
| `make sram_margin` | Worst setup slack at ss and hold slack at ff on every macro's read and input paths and on the three tap reads, with the growth of the macro's delays each allows |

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
| `make idle_power` | Idle over full-load standard-cell power from the workload's two windows, at most 15% (tests/power), then the clock tree's share and the ungated flops by register group with their reasons (build/reports/idle_power_breakdown.rpt) |
| `make assertions` | The bench with the RTL's assertions on, every run (tests/assertions) |
| `make latency_mutants` | Each of the 14 update latency figures against a mutant that makes its update one cycle late, caught only by the check of that figure (tests/assertions) |
| `make ahb_reset` | Unit test of the AHB slave around both resets, with crossing delays (tests/ahb_reset) |
| `make exception_reasons` | A comment of three words or more right above every exception in constraints/ (tests/sdc) |

Deliberate faults lie in tests/faults, each with a [[fault]] entry in
signoff/hunter_sync.toml. The sign-off command plants every one in a
copy of the project and its build and requires the check or target that
the entry names to fail there and pass on the clean copy. They cover a
withdrawn cell, a bypassed and an opened unit clock gate, a cut scan
chain, a dropped input budget and removed exception reasons.
