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

The picture shows the routed design of r42, the release build of 1.2,
made by `make image_final` (grey: macros and unnamed logic; blue and
cyan: front end; brown: delay line; orange: guard correlator; green:
continual-pilot correlator; purple: scattered pilots; red: loops; pink:
symbol timing; olive: registers).

## Status

The released block is 1.2 (RELEASE.md). Its release build is r42
(runs/r42_release.rst): one clean clone of main beside the project's
lock, an empty build folder and `make signoff NUM_CORES=12` with nothing
else on the command line. The flow ran at commit 998173e (17:25 to
18:32 UTC on 2026-12-27) and repeated the final database and netlists
of the candidate r41 byte for byte. The sign-off run with `--record`
(at 1269ed2, whose changes since 998173e touch no flow input) printed
SIGNOFF PASS (31 passed; frozen, levels and record not applicable), and
every own check passed beside it. The release run on the same build
folder, `make signoff_release NUM_CORES=12` alone on the machine (19:52
to 20:44 UTC), printed SIGNOFF PASS (32 passed, lock and record among
them; frozen and levels not applicable), with signoff/pending empty.

Release 1.2 mends five faults of 1.1's RTL. The span timing error of
specification 7.4 is taken modulo N + G the short way round, a W that
moves across the next sample keeps one window start a window (section
8), pilots in consecutive cycles keep their in-phase products (6.3),
continual-pilot positions one apart are each counted (6.2), and GAINS
resets to 0x00066206 (interface 2). Each repair has a case in
tests/cases that failed on 1.1's RTL (runs/r39_candidate.rst). The
timing views are written on sign-off's extraction of their own corner,
and the reset exceptions' reasons name their endpoints. The tree stage
splits long leaves again and gives early port registers clock stages of
their own, without which the first layout of the repairs (r39) failed
the clocks check.

Release 1.2 misses two targets of release 1.1 that no check holds:
standard-cell power at tt is 13.474 mW at full load and 1.133 mW in
idle (`make idle_power` on r42), against 12.5 and 0.95 mW. Its tree has
22.5 stages on average against 19.0, and the mean `clk` arrival at ss
is 7.409 ns on the flow's extraction (1.1: 6.326 ns), so the block's
timing views changed (RELEASE.md). The RTL repairs add 136 flops and
3,201 synthesized cells.

Release 1.1 (r37, commit 46460da, runs/r37_release.rst) recovered
clock-tree power in 1.0's outline, and release 1.0 (r23, commit
63763db, runs/r23_release.rst) was the first release. Each is rebuilt
from a clean clone of its commit with an empty build folder: `make
signoff NUM_CORES=12`, then `make signoff_release` alone on the machine
(RELEASE.md).

| Target | Limit | 1.0 (r23) | 1.1 (r37) | 1.2 (r42) |
|---|---|---|---|---|
| Throughput | 9.0 cycles a sample | 9.000 | 9.000 | 9.000 |
| Sample latency | at most 17 cycles | 15 (16 for a burst's second output) | 15 (16 for a burst's second output) | 15 (16 for a burst's second output) |
| Pilot latency | at most 26 cycles | 18 | 18 | 18 |
| Bench, coverage | all pass, 90% | 12 of 12, 98.7% lines, 97.9% branches | 12 of 12, 98.7% lines, 97.9% branches | 12 of 12 runs (16 of 16 items), 98.9% lines, 98.1% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Setup at ss 1.60 V 100 C, OCV 5% | not negative | +0.194 ns (func), +0.408 ns (shift) | +0.360 ns (func), +0.373 ns (shift) | +0.242 ns (func), +0.625 ns (shift) |
| Hold at ff 1.95 V -40 C | not negative | +0.050 ns (func and shift) | +0.010 ns (func and shift) | +0.055 ns (func and shift) |
| Routing, antennas, DRC, LVS | clean | 0 router violations, antennas pass, 0 DRC markers, LVS passes | 0 router violations, antennas pass, 0 DRC markers, LVS passes | 0 router violations, antennas pass, 0 DRC markers, LVS passes |
| Static IR drop | at most 3% a rail | 0.015% (macros at 3 mW each, estimate) | 0.015% (macros at 3 mW each, estimate) | 0.015% (macros at 3 mW each, estimate) |
| Power at tt | none | 45.46 mW (15.16 mW cells, 30.31 mW macros at the estimate) | 42.74 mW (12.44 mW cells, 30.31 mW macros at the estimate) | 43.75 mW (13.44 mW cells, 30.31 mW macros at the estimate) |
| Idle standard-cell power | at most 15% of full load | 12.37% (1.879 of 15.194 mW, tt) | 7.47% (0.930 of 12.459 mW, tt) | 8.41% (1.133 of 13.474 mW, tt) |
| Flops behind a clock gate | at least 85% | 99.56% (7,313 of 7,345) | 99.56% (7,313 of 7,345) | 99.57% (7,449 of 7,481) |
| Cells outside the reduced list | 0 | 0 | 0 | 0 |
| Outline | fixed, 45% at freeze | fixed; 45.12% at start, 50.69% placed | fixed; 45.12% at start, 50.56% placed | fixed; 45.38% at start, 51.15% placed |
| Scan chains | 8, shift through each | 6 x 1,035 and 1,036 on clk, 99 on hclk, all shift | 6 x 1,035 and 1,036 on clk, 99 on hclk, all shift | 3 x 1,054 and 4 x 1,055 on clk, 99 on hclk, all shift |
| Scan capture | no unknown, no SRAM access in test mode | none | none | none |
| Control outputs after reset | never unknown | known from reset on, both netlists | known from reset on, both netlists | known from reset on, both netlists |
| Clock slew at tt | at most 150 ps | 136.6 ps | 120.3 ps | 141.8 ps |
| Port register skew | within 0.5 ns of the mean | 0.415 ns (`fe_valid_q`, ss) | 0.441 ns (`car_data_q[10]`, ss) | 0.219 ns (`car_index_q[1]`, ss) |
| Slew at ss | at most 0.5 ns | no pin over; worst logic pin 0.4685 ns | no pin over; worst logic pin 0.4432 ns | no pin over; worst logic pin 0.4300 ns, worst clock net 0.4956 ns |
| Capacitance | Liberty's limits | within every limit | within every limit | within every limit |
| Synthesized cells | at most 76,000 | 64,962 logic cells (66,907 with buffers and ties) | 64,962 logic cells (66,907 with buffers and ties) | 70,108 with buffers and ties |
| SRAM read margin at ss | none (estimate) | 1.262 ns; the macro may be 3.37 times slower (`make sram_margin`) | 1.563 ns; the macro may be 3.94 times slower (`make sram_margin`) | 2.385 ns; the macro may be 6.25 times slower (`make sram_margin`) |
| CI time | about 20 minutes | 1,101 s, `.ci/run` on a clean clone of 63763db | 1,049 s, `.ci/run` on a clean clone of 3394aed | 528 s, `.ci/run` on a clean clone of 998173e |
| CP_CANDIDATES | 65 to 97 | 65 (r01, 5df5ad5) | 65 (r01, 5df5ad5) | 65 (r01, 5df5ad5) |

Every figure in the table but the last two comes from each release
build: sign-off's run of `make signoff` and the own checks beside it,
`make sram_margin` on its database, and the worst slew pins from
sign-off's ss parasitics read into OpenSTA (r23: runs/r23_release.rst;
r37: runs/r37_release.rst; r42: runs/r42_release.rst). The CI times are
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

- Mutants 2, 14, 106 and 109 survive the sign-off runs of r23, r37 and
  r42 (`make mutants` lists them). Mutant 14 is equivalent, and the
  other three show only after about 256 tracking spans or after a
  register write whose result the specification leaves undefined
  (specification 17.1).
- The bench's runs took 210 s in r23, 202 s in r37 and 99 s in r42,
  against the 40 s that keeps sign-off's gate-level and mutant runs
  short.
- Hold at ff is +0.055 ns, on the `car_data[15]` input path.
- The `clk` tree net `clknet_3_6_0_clk_gi_regs` behind the guard
  correlator's unit gate, a `clkbuf_8` that drives four leaf-split
  buffers of the tree stage and one wire cut (all `clkbuf_16`), reads
  0.4956 ns at ss on sign-off's extraction, 4.4 ps inside the 0.5 ns
  limit (runs/r42_release.rst, section 6).
- On the flow's SDC, which leaves the test controls free, the scan input
  of `u_fabric_reset.stage2_q` misses the functional budget by 0.226 ns
  (1.1: 0.062 ns); sign-off times it in the shift mode, where it has
  +1.759 ns.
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
