# Hunter-SYNC release notes

## 1.3

Release 1.3 of `hunter_sync` mends the FFT window start where a
tracking change of W moves it across 0, and repairs two steps of the
tree stage that the new layout needed. It keeps 1.2's outline, pin
names, pin sides and counts, floorplan and limits. It is the final
database of the release build r44 (runs/r44_release.rst): one clean
clone of main beside the project's lock and an empty build folder. The
clone was made at commit c4a0947 and brought to d024536 during global
placement, before the tree stage; the two commits differ only in
flow/scripts/clock_balance.tcl, which the tree stage reads first.
`make final NUM_CORES=12` ran from 23:41 UTC on 2026-12-27 to 00:51
on 2026-12-28, and `make views`, then `make signoff NUM_CORES=12`
(views, the sign-off run with `--record` and the own checks) at
15b4e3b from 00:51 to 01:48. The release run, `make signoff_release
NUM_CORES=12` on the same build folder at 49427d5 with nothing else
running, ran from 01:49 to 02:38 and printed SIGNOFF PASS. The
commits after d024536 change views/, runs/, documents and records, and
no flow input.

### What changed

| Item | 1.2 | 1.3 | Where |
|---|---|---|---|
| Window start when W moves across 0 | plain match: a start lost (W down) or doubled (W up) | judged on the window's next start with the offset unwrapped: one start a window | specification 8, `sym_timing.sv` |
| Light tree buffers after the leaf splits | kept at `clkbuf_8` | `clkbuf_16` again where the net now has more than six loads or spans more than 400 um | specification 13.1, `clock_balance.tcl` |
| Late registers behind a port gate | leaves moved up to the gate's output | the gate's clock input moves up too, one stage a round | specification 13.1, `clock_balance.tcl` |
| Pin positions | as placed in r42 | 191 of the 203 signal pins lie elsewhere along the same edge | views/hunter_sync.lef |

The window-start repair has two cases in tests/cases,
window_wrap_pause (W crosses 0 with p = 0, through input pauses after
each span) and window_wrap_stream (a continuous stream, p = 2). Both
failed on 1.2's RTL and pass on 1.3's (runs/r43_candidate.rst, section
1). Where W does not move across 0, 1.3 gives 1.2's starts: every
earlier case is unchanged. The first layout of the repair, r43, failed
sign-off on the two tree-stage faults (a light tree buffer at 0.5098 ns
of slew and the output registers behind `u_lgate_output` 0.733 ns
late), which the second and third rows mend.

### Sign-off of r44

The sign-off run of `make signoff` (signoff 1.6d, `--record`, 00:54 to
01:48 UTC) printed

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: frozen, levels, record

The lock check passed (0 of 90 locked files missing or changed),
signoff/pending was empty, rebuilt found the committed views equal to
the rebuilt ones, and the run wrote runs/signoff.csv. Every own check
passed beside it (runs/r44_release.rst, section 5).

### Release run

The release run on r44's own build, `make signoff_release
NUM_CORES=12` run alone (01:48:45 to 02:37:32 UTC), printed

    SIGNOFF PASS hunter_sync: 32 passed; not applicable: frozen, levels

with lock 3 of 3, rebuilt 3 of 3 on the committed views, faults 8 of 8,
routing 6 of 6, drc 3 of 3, lvs 10 of 10 and record 22 of 22 against
runs/signoff.csv. Its figures line gives setup +0.025 ns, hold +0.055
ns and 43.20 mW, as the recording run did.

### 1.2 against 1.3

Every power figure is at tt (1.80 V, 25 C) from `make idle_power` and
`make clock_tree_power` on the same workload windows; slack, slew, skew
and sign-off power are those of each build's sign-off run, and the worst
pin slews are OpenSTA readings on sign-off's ss extraction
(runs/r42_release.rst, runs/r44_release.rst).

| Item | Target | 1.2 (r42) | 1.3 (r44) |
|---|---|---|---|
| Full-load standard-cell power | at most 12.5 mW (1.1's) | 13.474 mW | 12.907 mW, missed |
| Idle standard-cell power | at most 0.95 mW (1.1's) | 1.133 mW | 0.938 mW |
| Idle ratio | at most 15% | 8.41% | 7.27% |
| Clock tree, full load and idle | none | 6.436, 1.048 mW | 5.907, 0.852 mW |
| Ungated `clk` trunk | none | 81 buffers, 0.937 mW | 70 buffers, 0.741 mW |
| Clock-tree cells (tree walk) | none | 1,833 | 1,784 |
| Stages to a `clk` register | none | 22.5 | 20.2 |
| Mean `clk` arrival at ss, flow SPEF | 4.5 ns aimed at | 7.409 ns (6.061 to 8.561), missed | 6.638 ns (4.799 to 8.078), missed |
| Setup at ss, func and shift | at least +0.10 ns (1.1's) | +0.242, +0.625 ns | +0.025, +0.486 ns, missed in func |
| Hold at ff | positive | +0.055 ns | +0.055 ns |
| Worst logic-pin slew at ss | at most 0.475 ns (1.1's) | 0.4300 ns | 0.4496 ns |
| Clock-pin slew at tt | under 150 ps | 141.8 ps | 149.2 ps |
| Port-register skew, `clk` | within 0.5 ns | 0.219 ns (`car_index_q[1]`) | 0.377 ns (`car_data_q[18]`) |
| Power at tt, sign-off (macros at the estimate) | none | 43.749 mW | 43.200 mW |
| Cell area, wire length | none | 802,028 um2, 3.545 m | 797,380 um2, 3.480 m |
| Flops, synthesized cells | at most 76,000 cells | 7,481, 70,108 | 7,481, 70,483 |
| Flops behind a gate | at least 85% | 99.57% | 99.57% |
| SRAM read and input setup at ss (estimate) | none | 2.385, 1.571 ns | 1.288, 0.295 ns |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 98.9%, 98.1% | 28 of 30, 18 of 20; 99.2%, 98.5% |

The tree is 2.3 stages shallower than 1.2's and takes 0.53 mW less at
full load and 0.20 mW less in idle, so 1.3 meets 1.1's idle target and
misses its full-load target by 0.41 mW. The worst setup path, from
`phase_q[1]` to `vector_q[54]` in the guard correlator's CORDIC, has
0.025 ns, under the 0.10 ns that 1.1 and 1.2 kept, and the worst clock
pin at tt (`u_fe_farrow.g_part[1].b2_q[15]`) lies 0.8 ps under the
150 ps limit.

### Missed and known

- Setup at ss in the functional mode is +0.025 ns, under the +0.10 ns
  of 1.1 and 1.2.
- The clock-pin slew at tt is 149.2 ps, 0.8 ps under the limit.
- 1.1's full-load power target is missed: 12.907 mW against 12.5 mW.
- The mean `clk` arrival of 4.5 ns aimed at is missed: 6.638 ns.
- The SRAM read path keeps 1.288 ns and the worst SRAM input 0.295 ns
  at ss on the macro's typical-only view: the macro may be 3.96 times
  slower on its read and its setup time 3.87 times longer (`make
  sram_margin`), against 6.25 and 16.25 times in 1.2.
- Hold at ff is +0.055 ns, on the `car_data[17]` input path.
- On the flow's SDC, which leaves the test controls free, the scan
  input of `u_fabric_reset.stage2_q` misses the functional budget by
  0.141 ns, and `scan_en` to the scan-enable pins of the register file
  and `test_mode` to the reset bypass read down to -0.416 ns of hold at
  ss. Sign-off holds both controls by case analysis (+1.877 ns in shift
  at ss), so a tester must change them away from the `clk` edge.
- Mutants 2, 14, 106 and 109 survive, as in 1.0 to 1.2.
- `make clock_eco` (commit 8e00644) and `make eco` (last run with the
  script of commit 0957b43) are not part of the build: on copies of
  routed databases their detailed routes left shorts or violations.

### Open

signoff/pending is empty, so no row is open, 'tool:' or other.

### What changed in the views

The LEF keeps 1.2's size, pin names, sides and counts
(hunter_sync_lef.rpt has 1.2's hash) and supply shapes, but 191 of the
203 signal pins lie elsewhere along their edge, so a top must take the
new pin positions. The Liberty models, compared by `python3
flow/scripts/lib_compare.py` (1.2 from 71dffae against 1.3), give:

| Timing type | Arcs | ss: worst 1.2, 1.3, mean change | ff: worst 1.2, 1.3, mean change |
|---|---|---|---|
| clock insertion, late | 2 | 7.964, 7.529, -0.226 ns | 2.866, 2.658, -0.110 ns |
| clock insertion, early | 2 | 1.223, 1.249, -0.585 ns | 0.452, 0.464, -0.221 ns |
| setup before `clk` | 113 | 1.962, 3.349, +0.725 ns | 0.553, 0.977, +0.258 ns |
| hold after `clk` | 118 | 5.926, 5.263, -0.673 ns | 2.111, 1.860, -0.242 ns |
| clock to output | 72 | 11.243, 9.496, -0.651 ns | 3.934, 3.286, -0.235 ns |
| setup and hold on the falling edge | 1 each | -1.346 to -1.443, 0.913 to 0.897 ns | -0.481 to -0.520, 0.367 to 0.365 ns |

The block's clock arrives earlier than in 1.2, so outputs come earlier
and inputs need more setup and less hold: at ss `fft_data[23]` leaves
8.175 ns after `clk` instead of 11.243 ns, and the setup requirement of
`car_data[12]` rises from -5.563 to -3.583 ns. A top that was closed on
1.2's views is to be timed again on 1.3's.

### Views

SHA-256 of the files that r44's `make views` wrote (the LEF and the two
Liberty models are in views/ since commit 15b4e3b). The SPEF and the
GDS carry the time of their making and are left out:

| File | SHA-256 |
|---|---|
| hunter_sync.lef | 02bfb27c5acd3779391e1eafffc176c03bd12528a3f058e0c504d158b6c7c071 |
| hunter_sync_ss_100C_1v60.lib | 1ee1464212a7c0d8a1c5440254750844e90b1d21f6a2c8e0b616eeab51002ec9 |
| hunter_sync_ff_n40C_1v95.lib | 367c9e245ed4bfd5261824cc6309d698da432048ded48635714cd0eed944b5ed |
| hunter_sync.v | cb22f8483beeab64d8591bda78476dfe632a3ff41d11677f79a5755d30b2ed2c |
| hunter_sync_pg.v | 72fb83af919e122441c7f901bcc6310748556e11242469804c614fbbd26ceb8e |
| hunter_sync_func.sdc | 31275040f079048d6823c451e32f0cca23ac424a354c738d610946d33aaf2d4e |
| hunter_sync_shift.sdc | e6de7a340af295d351d517b043332667836bea80e767f47cb742f96383ea3294 |

### Rebuilding

1.3, from a clean clone of 49427d5 (or of any later commit that
changes no flow input) beside the lock, with `build` free or a link to
an empty folder:

    make signoff NUM_CORES=12            # flow to GDS, views, sign-off with --record and own checks
    make signoff_release NUM_CORES=12    # release run, with nothing else on the machine

1.2, from a clean clone of 890e6af, 1.1, from a clean clone of 46460da,
and 1.0, from a clean clone of 63763db, as in their sections below.

## 1.2

Release 1.2 of `hunter_sync` mends five faults of 1.1's RTL, writes its
timing views on sign-off's extraction of each corner, and keeps 1.1's
outline, pin names, pin sides and counts, floorplan and limits. It is the final
database of the release build r42 (runs/r42_release.rst): one clean
clone of main beside the project's lock, an empty build folder, `make
signoff NUM_CORES=12` and no other setting. The flow ran at commit
998173e from 17:25 to 18:32 UTC on 2026-12-27, and the sign-off run with
`--record` and the own checks at 1269ed2 from 19:01 to 19:51. The
release run, `make signoff_release NUM_CORES=12` on the same build
folder at 890e6af with nothing else running, ran from 19:52 to 20:44
and printed SIGNOFF PASS. The
commits after 998173e change signoff/pending, the SPEF hash in the
Liberty models' header, views/, runs/signoff.csv, documents and records,
and no flow input.

### What changed

| Item | 1.1 | 1.2 | Where |
|---|---|---|---|
| Span timing error | `u_peak - U_LOCK`, clamped to 16 bits | modulo N + G the short way round | specification 7.4, `loop_filters.sv` |
| Window start when W moves across the next sample | lost (W down) or doubled (W up) | one start a window | specification 8, `sym_timing.sv` |
| Scattered pilots in consecutive cycles | in-phase product of the second lost | all four products of every pilot | specification 6.3, `sp_estimator.sv` |
| Continual-pilot positions one apart | rest of the symbol skipped | each position counted (three-slot queue) | specification 6.2, `cp_correlator.sv` |
| GAINS reset | 0x00060806 (KP_R 8, KI_R 0) | 0x00066206 (KP_R 2, KI_R 6) | interface 2, `reg_file.sv` |
| Timing views | flow's nominal extraction at both corners | sign-off's maximum RC at ss, minimum RC at ff, one session a corner | `flow/views.mk` |
| Reset-exception reasons | name a synchronizer that no longer exists | name `early_q` and `u_sync_ready`, and why the unchecked removal at `early_q` is safe | constraints/ |
| Tree stage | one leaf split | long leaf halves split again; early port registers get `clkbuf_4` stages | specification 13 |

A system that programs GAINS keeps its own gains. One that relied on
the reset value gets a sampling-rate loop that tracks. Each RTL repair
has its own case in tests/cases, which failed on 1.1's RTL and passes
on 1.2's (runs/r39_candidate.rst, section 1).

### Sign-off of r42

The sign-off run of `make signoff` (signoff 1.6d, `--record`) printed

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: frozen, levels, record

The lock check ran and passed (0 of 90 locked files missing or
changed), signoff/pending was empty, and the run wrote runs/signoff.csv.
Every own check passed beside it (runs/r42_release.rst, section 5).

### Release run

The release run on r42's own build, `make signoff_release
NUM_CORES=12` run alone (19:52:09 to 20:43:31 UTC), printed

    SIGNOFF PASS hunter_sync: 32 passed; not applicable: frozen, levels

with lock 3 of 3, rebuilt 3 of 3 on the committed views, faults 8 of 8,
routing 6 of 6, drc 3 of 3, lvs 10 of 10 and record 22 of 22 against
runs/signoff.csv. Its figures line gives setup +0.242 ns, hold +0.055
ns and 43.749 mW, as the recording run did.

### 1.1 against 1.2

Every power figure is at tt (1.80 V, 25 C) from `make idle_power` and
`make clock_tree_power` on the same workload windows; slack, slew, skew
and sign-off power are those of each build's sign-off run, and the worst
pin slews are OpenSTA readings on sign-off's ss extraction
(runs/r37_release.rst, runs/r42_release.rst).

| Item | Target | 1.1 (r37) | 1.2 (r42) |
|---|---|---|---|
| Full-load standard-cell power | at most 12.5 mW (1.1's) | 12.459 mW | 13.474 mW, missed |
| Idle standard-cell power | at most 0.95 mW (1.1's) | 0.930 mW | 1.133 mW, missed |
| Idle ratio | at most 15% | 7.47% | 8.41% |
| Clock tree, full load and idle | none | 5.706, 0.845 mW | 6.436, 1.048 mW |
| Ungated `clk` trunk | none | 70 buffers, 0.729 mW | 81 buffers, 0.937 mW |
| Clock-tree cells (tree walk) | none | 1,743 | 1,833 |
| Stages to a `clk` register | none | 19.0 | 22.5 |
| Mean `clk` arrival at ss, flow SPEF | 4.5 ns aimed at | 6.326 ns (5.023 to 7.301) | 7.409 ns (6.061 to 8.561), missed |
| Setup at ss, func and shift | at least +0.10 ns | +0.360, +0.373 ns | +0.242, +0.625 ns |
| Hold at ff | positive | +0.010 ns | +0.055 ns |
| Worst logic-pin slew at ss | at most 0.475 ns (1.1's) | 0.4432 ns | 0.4300 ns |
| Clock-pin slew at tt | under 150 ps | 120.3 ps | 141.8 ps |
| Port-register skew, `clk` | within 0.5 ns | 0.441 ns (`car_data_q[10]`) | 0.219 ns (`car_index_q[1]`) |
| Power at tt, sign-off (macros at the estimate) | none | 42.745 mW | 43.749 mW |
| Cell area, wire length | none | 759,022 um2, 3.339 m | 802,028 um2, 3.545 m |
| Flops, synthesized cells | at most 76,000 cells | 7,345, 66,907 | 7,481, 70,108 |
| Flops behind a gate | at least 85% | 99.56% | 99.57% |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 98.7%, 97.9% | 28 of 30, 18 of 20; 98.9%, 98.1% |

The RTL repairs add 136 flops and 3,201 synthesized cells. The tree is
3.5 stages deeper on average than 1.1's and takes 0.73 mW more at full
load and 0.20 mW more in idle. No check holds 1.1's power targets, and
1.2 does not meet them.

### Missed and known

- 1.1's power targets are missed (above).
- The mean `clk` arrival of 4.5 ns aimed at is missed: 7.409 ns.
- The `clk` tree net `clknet_3_6_0_clk_gi_regs`, a `clkbuf_8` that
  drives four leaf-split buffers and one wire cut, all `clkbuf_16`,
  reads 0.4956 ns at ss, 4.4 ps inside the limit.
- Hold at ff is +0.055 ns, on the `car_data[15]` input path.
- On the flow's SDC the scan input of `u_fabric_reset.stage2_q` misses
  the functional budget by 0.226 ns; sign-off times it in the shift
  mode (+1.759 ns at ss).
- Mutants 2, 14, 106 and 109 survive, as in 1.0 and 1.1.
- Units in data-flow order (unit regions) failed four times; 1.2 keeps
  1.0's placement method.
- `make clock_eco` (commit 8e00644) and `make eco` (last run with the
  script of commit 0957b43) are not part of the build: on copies of routed databases their detailed
  routes left shorts or violations.

### Open

signoff/pending is empty, so no row is open, 'tool:' or other.

### What changed in the views

The LEF keeps 1.1's size, pin names, sides and counts
(hunter_sync_lef.rpt has 1.1's hash), but 193 of the 203 signal pins
lie elsewhere along their edge; its obstructions follow the new layout. The Liberty models,
compared by `python3 flow/scripts/lib_compare.py` (1.1 from 46460da
against 1.2), give:

| Timing type | Arcs | ss: worst 1.1, 1.2, mean change | ff: worst 1.1, 1.2, mean change |
|---|---|---|---|
| clock insertion, late | 2 | 6.548, 7.964, +0.730 ns | 2.474, 2.866, +0.197 ns |
| clock insertion, early | 2 | 1.265, 1.223, +0.564 ns | 0.478, 0.452, +0.180 ns |
| setup before `clk` | 113 | 2.237, 1.962, -0.777 ns | 0.666, 0.553, -0.238 ns |
| hold after `clk` | 118 | 4.842, 5.926, +0.791 ns | 1.816, 2.111, +0.243 ns |
| clock to output | 72 | 9.937, 11.243, +0.642 ns | 3.640, 3.934, +0.146 ns |
| setup and hold on the falling edge | 1 each | -1.180 to -1.346, 0.957 to 0.913 ns | -0.419 to -0.481, 0.393 to 0.367 ns |

The block's clock arrives later, in part from the deeper tree and in
part from sign-off's maximum-RC extraction at ss against 1.1's nominal
one, so outputs come later and inputs need more hold: at ss the hold
requirement of `fe_valid` rises from 3.084 to 5.153 ns and
`fft_data[23]` leaves 11.243 ns after `clk` instead of 8.450 ns. A top
that was closed on 1.1's views is to be timed again on 1.2's.

### Views

SHA-256 of the files that r42's `make views` wrote (the LEF and the two
Liberty models are in views/ since commit 1269ed2). The header of each
Liberty model gives the SHA-256 of sign-off's SPEF of its corner
without its `*DATE` line, so a rebuild of the same database writes the
same model. The SPEF and the GDS carry the time of their making and are
left out:

| File | SHA-256 |
|---|---|
| hunter_sync.lef | 2a357dbde6471edd8eb8389c45c381cbc7a8d6c7e0cdc41fea4b859d1c72f280 |
| hunter_sync_ss_100C_1v60.lib | 1ed61ff93b61001bedeb8ddb2c44419d94c43510d7fc5ad5e4359d1d722d3569 |
| hunter_sync_ff_n40C_1v95.lib | a492579cd6aaa637b21f22e574039dfbab6b4d4b81e9dcba751bb636354a07ff |
| hunter_sync.v | 7ceba7f1be521acd92a800243cc0278b699ae59d0957f0eb2726117b21d25ec2 |
| hunter_sync_pg.v | 1badffb0f44a2f776d6daf5428327a4f67b6e5acb500c0a731f7944f5c412169 |
| hunter_sync_func.sdc | 31275040f079048d6823c451e32f0cca23ac424a354c738d610946d33aaf2d4e |
| hunter_sync_shift.sdc | e6de7a340af295d351d517b043332667836bea80e767f47cb742f96383ea3294 |

### Rebuilding

1.2, from a clean clone of 890e6af (or of any later commit that changes
no flow input) beside the lock, with `build` free or a link to an empty
folder:

    make signoff NUM_CORES=12            # flow to GDS, views, sign-off with --record and own checks
    make signoff_release NUM_CORES=12    # release run, with nothing else on the machine

1.1, from a clean clone of 46460da, and 1.0, from a clean clone of
63763db, as in their sections below.

## 1.1

Release 1.1 of `hunter_sync` recovers clock-tree power in 1.0's
outline, with the same pins, abstract pin layout, RTL, function, limits
and placement. It is the final database of the release build r37
(runs/r37_release.rst): one clean clone of commit 46460da beside the
project's lock, an empty build folder, `make signoff NUM_CORES=12` and
no other setting. The flow ran from 17:27 to 19:50 UTC on 2026-12-26,
and the sign-off run with `--record` and the own checks from 19:50 to
21:44. The release run, `make signoff_release NUM_CORES=12` on the same
build folder with nothing else running, ran from 22:27 UTC on 2026-12-26 to
00:21 on 2026-12-27 and printed SIGNOFF PASS.

The flow of r37 is that of the candidate r36 (runs/r36_candidate.rst),
whose views and recorded figures commit 46460da holds. r37 repeated
r36's databases and views byte for byte: every database from synthesis
to 6_final.odb but 5_1_grt.odb (24 bytes shorter, its log equal), both
netlists, the LEF and both Liberty models; the SPEF but for its date
line; the GDS in content (KLayout's LayoutDiff).

### Sign-off of r37

The sign-off run of `make signoff` (signoff 1.6d, `--record`) printed

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: frozen, levels, record

The clone lies beside the project's lock, so the lock check ran and
passed (0 of 90 locked files missing or changed), where 1.0's clone had
left it not applicable. The configuration freezes nothing, no macro is a
hardened block, and a recording run writes its figures to
runs/signoff.csv instead of comparing them: the file that it wrote
equals the committed one. Every own check passed beside it (README).

### Release run

The release run on r37's own build, `make signoff_release
NUM_CORES=12` run alone (22:27:11 to 00:21:35 UTC), printed

    SIGNOFF PASS hunter_sync: 32 passed; not applicable: frozen, levels

with lock 3 of 3, rebuilt 3 of 3 on the committed views, faults 8 of 8,
routing 6 of 6, drc 3 of 3, lvs 10 of 10 and record 22 of 22 against
runs/signoff.csv. Its figures line gives setup +0.360 ns, hold +0.010
ns and 42.745 mW, as the recording run did. 1.0's release run counted
31, with the lock check not applicable in its clone.

### 1.0 against 1.1

Every power figure is at tt (1.80 V, 25 C) from `make idle_power` and
`make clock_tree_power`, on the same workload run and windows, each
database read with its own netlist activity, SPEF and register-group
table; 1.0's come from r23 with the scripts of 63763db
(runs/r23_power_baseline.rst), 1.1's from r37 (runs/r37_release.rst).
Slack, slew, skew and sign-off power are those of each build's sign-off
run.

| Item | Target | 1.0 (r23) | 1.1 (r37) |
|---|---|---|---|
| Full-load standard-cell power | at most 12.5 mW | 15.195 mW | 12.459 mW |
| Idle standard-cell power | at most 0.95 mW | 1.879 mW | 0.930 mW |
| Idle ratio | at most 15% | 12.37% | 7.47% |
| Clock tree, full load and idle | none | 8.545, 1.793 mW | 5.706, 0.845 mW |
| Ungated `clk` trunk | none | 83 buffers, 1.605 mW | 70 buffers, 0.729 mW |
| Clock-tree cells (tree walk) | none | 2,476 | 1,743 |
| Mean `clk` arrival at ss, flow SPEF | 4.5 ns aimed at | 6.761 ns (5.144 to 7.839) | 6.326 ns (5.023 to 7.301), missed |
| Setup at ss, func and shift | at least +0.10 ns | +0.194, +0.408 ns | +0.360, +0.373 ns |
| Hold at ff | positive | +0.050 ns | +0.010 ns |
| Worst logic-pin slew at ss, sign-off's SPEF | at most 0.475 ns | 0.4685 ns | 0.4432 ns |
| Clock-pin slew at tt | under 150 ps | 136.6 ps | 120.3 ps |
| Port-register skew, `clk` | within 0.5 ns | 0.415 ns (`fe_valid_q`) | 0.441 ns (`car_data_q[10]`) |
| Power at tt, sign-off (macros at the estimate) | none | 45.465 mW | 42.745 mW |
| Cell area, wire length | none | 769,023 um2, 3.337 m | 759,022 um2, 3.339 m |
| Flops behind a gate | at least 85% | 99.56% | 99.56% |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 98.7%, 97.9% | 28 of 30, 18 of 20; 98.7%, 97.9% |

1.0's cell area and wire length are those of runs/signoff.csv at
63763db, 1.1's those at 46460da.

What changed, each lever judged at its stage on its own build
(doc/design_review.rst, "Levers of release 1.1"): cuts every 600 um
instead of 250 um, no dummy loads, balance stages on `clkbuf_4`, light
tree buffers and leaves of sixteen registers at most on `clkbuf_8`
(the tree from 2,476 to 1,743 cells and 23.3 to 19.0 stages, r24); the
port valid flops and their gates stay by their pins, and the ungated
trunk fell to 70 buffers through the balance stages; and every driver
of a net over 0.34 ns on the global routes is sized after the antenna
repair (flow/scripts/grt_slew_sizing.tcl, r36), which brought the worst
logic pin under 0.475 ns on sign-off's extraction for +0.091 mW. The
placement, the unit clock gates and the data path's sizing are 1.0's:
unit regions failed, moving the unit gates freed no trunk buffer, and
`repair_timing -recover_power` was not taken into the flow.

### Missed and known

- The mean `clk` arrival of 4.5 ns aimed at is missed: 6.326 ns in 1.1
  (best candidate r26, 6.295 ns). The tree builder balances every gated
  subtree to the delay line's, whose SRAM port gates and capture
  registers span the macro band; unbalanced, that subtree alone ends at
  7.7 ns (r24b, runs/r24_tree_stage.rst).
- Units in data-flow order (unit regions) failed a fourth time
  (runs/r25_regions.rst); 1.1 keeps 1.0's placement.
- Hold at ff is +0.010 ns, on the `car_data[10]` input path.
- Mutants 2, 14, 106 and 109 survive, as in 1.0.
- The global-route repair uses delay cells as wire buffers, its sizing
  log stops at 1,000 messages, and grt_slew_sizing.tcl does not check
  the count of nets that it parsed; none changed 1.1's result, and each
  is left for a later release so as not to change the repeated flow.

### Open

signoff/pending is empty, so no row is open, 'tool:' or other.

### What changed in the views

The LEF differs from 1.0's only in its database hash line: size, pins
(205 pin blocks), pin layout and obstructions are 1.0's. The Liberty
models, compared by `python3 flow/scripts/lib_compare.py` (1.0 from
63763db against 1.1), give:

| Timing type | Arcs | ss: worst 1.0, 1.1, mean change | ff: worst 1.0, 1.1, mean change |
|---|---|---|---|
| clock insertion, late | 2 | 7.400, 6.548, -0.724 ns | 2.836, 2.474, -0.293 ns |
| clock insertion, early | 2 | 1.509, 1.265, -0.330 ns | 0.583, 0.478, -0.134 ns |
| setup before `clk` | 113 | 2.084, 2.237, +0.343 ns | 0.588, 0.666, +0.171 ns |
| hold after `clk` | 118 | 5.158, 4.842, -0.345 ns | 1.975, 1.816, -0.176 ns |
| clock to output | 72 | 10.008, 9.937, -0.197 ns | 3.713, 3.640, -0.108 ns |
| setup and hold on the falling edge | 1 each | -1.423 to -1.180, 1.196 to 0.957 ns | -0.524 to -0.419, 0.496 to 0.393 ns |

The block's clock arrives about 0.7 ns earlier at ss, so outputs come
earlier and inputs are sampled earlier: an integrator's top sees input
hold requirements fall (`hwdata[7]` from 1.179 to -0.339 ns at ss) and
input setup requirements rise by about a third of a nanosecond at ss
(`hwdata[7]` from -0.902 to 0.708 ns). A top that was closed on 1.0's
views is to be timed again on 1.1's.

### Views

SHA-256 of the files that r37's `make views` wrote (the LEF and the two
Liberty models are in views/ since commit 20501e9). The SPEF and the GDS
carry the time of their making, so their hashes differ from build to
build:

| File | SHA-256 |
|---|---|
| hunter_sync.lef | be4c2757a90d15f9f93ff06805fe4f28813bd2b38065e2d3d7e3794ef667c30e |
| hunter_sync_ss_100C_1v60.lib | f0f53c8321c7b23197d1a044d23b58aac168650c5815067c5313481cd4172042 |
| hunter_sync_ff_n40C_1v95.lib | d4c35c8ea5320b7b1e6baf758f23da012604ea46756cb173c353f6c0fba21c9d |
| hunter_sync.v | 6972a96c95a40f372ecf81dca18e53716d13a23a08b8193caff2e9a55bad5387 |
| hunter_sync_pg.v | 524e5fdeac73d44ca55edd95f1a0321d70a018c41bad01a00cdd1ed2382f0f5c |
| hunter_sync_func.sdc | 371157b17255312bd80d820a57ea6f53e9a373326276fd6e0252d196ad6986c1 |
| hunter_sync_shift.sdc | 60b5597b5355b5915622ff7453c0e6ca8263f42de6561345334e8535e299c422 |
| hunter_sync.spef | 43819a9f485d4fa4c1b499297aa6785a1bee2e462811162db38e5985870f67dc |
| hunter_sync.gds | e6249cc53daccd02fb4ac11a84d21e63f1762537230ba99e6372ba29815f0748 |

### Rebuilding

1.1, from a clean clone of 46460da beside the lock, with `build` free or
a link to an empty folder:

    make signoff NUM_CORES=12            # flow to GDS, views, sign-off with --record and own checks
    make signoff_release NUM_CORES=12    # release run, with nothing else on the machine

1.0, from a clean clone of 63763db, as in the 1.0 section below
(`make signoff NUM_CORES=12`, then `make signoff_release`).

## 1.0

Release 1.0 of `hunter_sync` is the final database of the release build
r23 (runs/r23_release.rst): one clean clone of commit 63763db, an empty
build folder, `make signoff NUM_CORES=12` and no other setting. The flow
ran from 05:49 to 08:22 UTC on 2026-12-25. The sign-off run with
`--record` and the own checks ran from 08:23 to 10:40. The release run,
`make signoff_release NUM_CORES=15` on the same build folder with
nothing else running, ran from 11:34 to 13:51 and printed SIGNOFF PASS.

### Sign-off of r23

The sign-off run of `make signoff` (signoff 1.6d, `--record`) printed

    SIGNOFF PASS hunter_sync: 30 passed; not applicable: lock, frozen, levels, record

Lock is not applicable in a clone outside the project folder, where
`signoff lock` passes on its own; the configuration freezes nothing; no
macro is a hardened block; and a recording run writes its figures to
runs/signoff.csv instead of comparing them. Every own check passed
beside it (README).

### Release run

The release run on r23's own build, `make signoff_release
NUM_CORES=15` run alone (11:34:48 to 13:51:53 UTC), printed

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: lock, frozen, levels

with rebuilt 3 of 3 on the committed views, faults 8 of 8, routing 6 of 6
and record 22 of 22 against runs/signoff.csv. Its figures line gives
setup +0.194 ns, hold +0.050 ns and 45.465 mW, as the recording run did.

A first release run on the same build, `make signoff_release
NUM_CORES=8` started beside the recording run (08:24 to 10:33), printed

    SIGNOFF FAIL hunter_sync (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Its routing check stopped in error when the kernel killed the router
that re-checks one tile (`Out of memory: Killed process 18576
(openroad.bin)`, 11.35 GB resident), while that run, the recording run
and the own checks together used the machine's 47 GB. Every other check
of that run passed. The run alone above repeats it without the memory
shortage; `make signoff_release` is to be run with nothing else on the
machine.

### Open

signoff/pending is empty, so no row is open, 'tool:' or other. Items
that no check fails but that remain known weaknesses are listed in the
README (surviving mutants, unit placement order, bench run time) and in
doc/integration.rst, section 9.

### Views

The LEF and the two Liberty models are committed under views/ (commit
47e2ad1, from r22, whose views r23 repeated byte for byte). The others are built by `make views` into build/views and are
not committed. SHA-256 of the files that r23's `make views` wrote:

| File | Contents | SHA-256 |
|---|---|---|
| hunter_sync.lef | Abstract: pins, obstructions on met1 to met4, met5 straps as supply pins | da65f8d25456c3dfb781acad9c5067a50226b811737d062e754592a37d09dd47 |
| hunter_sync_ss_100C_1v60.lib | Timing model, func mode, ss 1.60 V 100 C | cd2bbeadf9721cd3e85d55cb615dd990cea5e380f068c4ec40aea8c8f99fee16 |
| hunter_sync_ff_n40C_1v95.lib | Timing model, func mode, ff 1.95 V -40 C | c66286fc97a7bc7475f81d02f4047b7258a028b8f85a861b13f73ea45c21d511 |
| hunter_sync.v | Gate-level netlist | 673a790189f5614c71952b26cf41fe84ac84457be34e021f3dfa4e1ccef0ce9a |
| hunter_sync_pg.v | Gate-level netlist with supply pins | 5bfb4be80a87d1d0691fe8e2e9bd61a3739d9caf281847e7c27cc5b46114136e |
| hunter_sync_func.sdc | Functional constraints | 371157b17255312bd80d820a57ea6f53e9a373326276fd6e0252d196ad6986c1 |
| hunter_sync_shift.sdc | Scan-shift constraints | 60b5597b5355b5915622ff7453c0e6ca8263f42de6561345334e8535e299c422 |
| hunter_sync.spef | Parasitics of the flow's extraction | cb9e8d5005ece9aeb1983974a6f538102421800987ee94ad336783020589c764 |
| hunter_sync.gds | Layout | 77e4ae5f4f93d730b9d7579660191aa7670f36202b4bc1eb47353029df9ca23d |

The SPEF carries the time of its extraction (`*DATE`) and the GDS the
time of each structure, so their hashes differ from build to build.

### Rebuilding

From a clean clone, with `build` free or a link to an empty folder:

    make signoff NUM_CORES=12     # flow to GDS, views, sign-off with --record and own checks
    make views_update             # copies the LEF and the Liberty models into views/, to commit
    make signoff_release NUM_CORES=15    # release run, with nothing else on the machine

The flow repeats exactly at a fixed thread count: r23's synthesized
netlist, placed, tree and final databases and its views other than the
GDS and SPEF have the same SHA-256 as those of r22 (commit e226b8c, same
flow scripts) at 12 threads.
