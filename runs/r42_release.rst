.. ======================================================================
.. r42_release.rst
.. Run r42: the release build of release 1.2
.. ======================================================================

r42: the release build of 1.2
=============================

r42 is the release build for release 1.2 of ``hunter_sync``: one clean
clone of main in a new folder beside the project's lock, ``build``
linked to an empty folder, ``make signoff NUM_CORES=12`` with nothing
else on the command line, and then ``make signoff_release
NUM_CORES=12`` on the same build with nothing else running. Release
1.2 carries the five RTL repairs, the views on sign-off's extraction of
each corner, the reset-exception reasons and the tree stage of the
candidates r39 to r41 (runs/r39_candidate.rst).

The flow ran at commit 998173e. The commits after it change only
signoff/pending (1574500, emptied), the hash that each Liberty model's
header gives for its SPEF (ff86bb2, section 3), the two Liberty models
in views/ (1269ed2), runs/signoff.csv (890e6af) and documents and
records. No flow input changed: ``make -n final`` found nothing to do
after the pull of ff86bb2, and the second ``make signoff`` started from
``make views``. The sign-off run with ``--record`` and
the own checks ran at 1269ed2, the release run at 890e6af.

1. Course
---------

The following table gives the course of the build (UTC, 2026-12-27).

=========================  ==============  ====================================
Step                       Time            Notes
=========================  ==============  ====================================
Clone and start            17:25:51        ``make signoff NUM_CORES=12``
Synthesis                  to 17:27:12     1:08 (Yosys)
Floorplan                  to 17:28:16     with macro placement, taps and grid
Global placement           to 17:44:41     15:46
Resizing, detailed place   to 17:48:10     1:30 and 1:50
Tree                       to 17:53:29     5:15
Global routing             to 18:10:25     16:54
Detailed routing           to 18:28:36     18:10, 0 violations
Fill, final report, GDS    to 18:32:32     3:21 for the final report
Views                      to 18:36:10     ``make views``; both Liberty models
                                           differed from views/ (section 3),
                                           and the run was stopped
Views again                18:54 to 19:01  after ff86bb2 and 1269ed2
Sign-off with --record     19:01 to 19:51  ``make signoff NUM_CORES=12`` again,
                                           beside the own checks
Own checks                 19:01 to 19:27  ``make own_checks``
Readings                   19:27 to 19:31  section 6
Release run                19:52 to 20:44  ``make signoff_release NUM_CORES=12``,
                                           alone on the machine
=========================  ==============  ====================================

2. Repeat of r41
----------------

r41 ran the flow from the tree stage on r39's placement, with the flow
of 01bbcb0, which 998173e keeps. Of the 42 files in r42's flow results
folder, 38 have the same SHA-256 as r41's: every database from
1_synth.odb to 6_final.odb (3a681fd106482823...) but 5_1_grt.odb,
1_2_yosys.v, 6_final.def, 6_final.v (7ceba7f1be521acd...), route.guide
and every SDC. r42's 3_place.odb equals r39's (1cb3d8c645946...), so
the flow repeats at 12 threads from an empty folder. 5_1_grt.odb is 68
bytes longer than r41's, and the two global-route logs are equal line
for line once the clone's path and the run times are set aside. The
flow's SPEF differs from r41's only in its ``*DATE`` line. The two GDS
files differ in their bytes, but KLayout's LayoutDiff (Python module,
default flags) finds them equal in content (352 cells each).

3. Views
--------

r42's first ``make views`` wrote a LEF equal to views/ and two Liberty
models that differed from views/ (r41's) in one header line alone: the
SHA-256 of sign-off's SPEF of the corner, whose ``*DATE`` line changes
with every extraction. The same SPEF with that line left out has the
same hash in r41 and r42 (d69bc1746f3fab8a... at ss). The models would
then never equal the committed ones on a rebuild, and the rebuilt check
would fail, so the first run was stopped before its sign-off had
judged anything. Commit ff86bb2 hashes the SPEF without its ``*DATE``
line and says so in the header. ``make views`` on r42 wrote both models
again, and 1269ed2 commits them. Every timing table equals r41's.

The following table gives the SHA-256 of the files that r42's ``make
views`` wrote (build/views/SHA256SUMS, the same in the recording run).

==================================  ================================================================
File                                SHA-256, r42
==================================  ================================================================
``hunter_sync.lef``                 2a357dbde6471edd8eb8389c45c381cbc7a8d6c7e0cdc41fea4b859d1c72f280
``hunter_sync_ss_100C_1v60.lib``    1ed61ff93b61001bedeb8ddb2c44419d94c43510d7fc5ad5e4359d1d722d3569
``hunter_sync_ff_n40C_1v95.lib``    a492579cd6aaa637b21f22e574039dfbab6b4d4b81e9dcba751bb636354a07ff
``hunter_sync.v``                   7ceba7f1be521acd92a800243cc0278b699ae59d0957f0eb2726117b21d25ec2
``hunter_sync_pg.v``                1badffb0f44a2f776d6daf5428327a4f67b6e5acb500c0a731f7944f5c412169
``hunter_sync_func.sdc``            31275040f079048d6823c451e32f0cca23ac424a354c738d610946d33aaf2d4e
``hunter_sync_shift.sdc``           e6de7a340af295d351d517b043332667836bea80e767f47cb742f96383ea3294
``hunter_sync_lef.rpt``             09953926a4799ff7efeeee78deed4ba01c8c77adac5f1de272bfdfdf4ea361a9
==================================  ================================================================

The SPEF and GDS carry the time of their making and are left out.
hunter_sync_lef.rpt has the hash of 1.1's, so pin names, sides and
counts and the supply shapes are 1.1's. The report does not give pin
positions: 193 of the 203 signal pins lie elsewhere along their edge
than in 1.1's LEF.

4. Sign-off with --record
-------------------------

``make signoff`` ran the sign-off command (signoff 1.6d) with
``--record``, 12 threads, from 19:01 to 19:51 UTC, beside the own
checks. Its verdict line was::

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: frozen, levels, record

The clone lies beside the project's lock, and signoff/pending was empty.
The recording run wrote its 20 figures to runs/signoff.csv, which
890e6af commits. The following table gives the main checks
(build/signoff/hunter_sync/report.json).

=============  =====================  ==========================================
Check          Items                  Figure
=============  =====================  ==========================================
lock           3 of 3                 0 of 90 locked files missing or changed,
                                      no pending row off the locked list
rebuilt        3 of 3                 LEF and both Liberty models equal views/
bench          16 of 16               12 runs, 99 s in all
slack          45 of 45               setup +0.242 ns ss func (``vector_q[35]``
                                      of the guard correlator's CORDIC),
                                      +0.625 ns shift; hold +0.055 ns ff
                                      (``car_data[15]`` input)
electrical     19 of 19               no pin over its slew or capacitance limit
clocks         16 of 16               port skew 0.219 ns (``car_index_q[1]``,
                                      ss), clock-pin slew 141.82 ps at tt
routing        6 of 6                 0 router violations, wire 3.545 m
drc, lvs       3 of 3, 10 of 10       0 DRC markers; LVS passes
antenna, ir    1 of 1, 2 of 2         antennas pass; static drop 0.015%
power          4 of 4                 43.75 mW at tt (macros at the estimate)
mutants        2 of 2                 28 of 30 (all), 18 of 20 (control)
coverage       3 of 3                 98.9% lines, 98.1% branches
faults         8 of 8                 every planted fault caught (1,459 s)
=============  =====================  ==========================================

The survivors are mutants 2 and 14 (all) and 106 and 109 (control), as
in r37. The figures line gives setup +0.24236 ns, hold +0.054727 ns,
43.749 mW, cell area 8.0203e+05 um2, wire 3.5448e+06 um and 70,108
synthesized cells.

5. Own checks
-------------

``make own_checks`` ran beside the recording run (19:01 to 19:27 UTC).
Every check passed:

=====================  ==================================================
Check                  Result (r42)
=====================  ==================================================
assertions             12 runs, no assertion fired
scan_shift             8 chains of 1,054 (three), 1,055 (four) and 99
                       flops shifted
scan_capture           no flop unknown after capture, no unloaded bit
                       unknown, no SRAM port selected in test mode
xcheck, xcheck_final   no unknown control output after reset, on the
                       synthesized and on the final netlist
cell_list              0 instances outside the reduced list (94,126 approved)
utilization            core fixed, 45.38% at start (45.08% at freeze),
                       51.15% placed
gated_flops            99.57% of flops behind a clock gate (7,449 of 7,481)
idle_power             8.41% of full load (1.1332 of 13.4735 mW), limit 15%
exception_reasons      23 exceptions, each with a comment right above
=====================  ==================================================

6. Readings on r42's database
-----------------------------

``make clock_tree_power``, ``make clock_report PATH_STAGE=6_final.odb``,
``make path_classes PATH_STAGE=6_final.odb``, ``make image_final``,
``make sram_slack`` and ``make sram_margin`` ran in r42's clone after
its own checks (19:27 to 19:31 UTC), and flow/scripts/lib_compare.py
compared 1.1's Liberty models (46460da) with r42's. The picture equals
runs/r41_routed.png byte for byte; it is now runs/routed.png.

==================================  =========  =========  ========  ========
Item (tt, ``make idle_power``,      r37 full   r42 full   r37 idle  r42 idle
``make clock_tree_power``)
==================================  =========  =========  ========  ========
Standard cells                      12.459 mW  13.474 mW  0.930 mW  1.133 mW
Clock tree                          5.706 mW   6.436 mW   0.845 mW  1.048 mW
Ungated ``clk`` trunk buffers       0.729 mW   0.937 mW   0.729 mW  0.937 mW
                                    (70)       (81)
Clock nets, within the tree         3.097 mW   3.507 mW   0.381 mW  0.492 mW
Flops                               2.042 mW   2.074 mW   0.085 mW  0.085 mW
Combinational cells                 4.712 mW   4.964 mW   0.000 mW  0.000 mW
==================================  =========  =========  ========  ========

The tree walk finds 1,833 cells (r37: 1,743). ``clk`` arrives at the
7,382 register clock pins at ss on the flow's SPEF at 6.061, 7.409 and
8.561 ns, 22.5 stages on average (r37: 5.023, 6.326 and 7.301 ns, 19.0
stages), and at the 20 SRAM clock pins at 6.282 to 7.329 ns. The
tree stage's leaf splits add 62 cells and the early port stages 4. The
worst paths by class (flow SDC, flow SPEF, ss): ``clk`` +0.397 ns and
the scan input ``SCD`` of ``u_fabric_reset.stage2_q`` on ``hclk``
-0.226 ns (r37: -0.062 ns), which sign-off's modes time with
``scan_en`` held (+1.759 ns in shift at ss). ``make clock_report``
gives the worst clock-pin slew at ss as 0.223 ns on the flow's SPEF
(r37: 0.182 ns).

OpenSTA on the ss_100C_1v60 SPEF of r42's recording run, with
constraints/hunter_sync_func.sdc and the limit set to 0.40 ns (146 pins
over), reads the worst logic pin, the D pin of
``u_loop_filters.sp_error_q[15]``, at 0.4300 ns (r37: 0.4432 ns), below
the 0.475 ns that 1.1 held logic pins to. The worst pins of all are on
the ``clk`` tree net ``clknet_3_6_0_clk_gi_regs`` behind the guard
correlator's unit gate: its driver ``clkbuf_3_6_0_clk_gi_regs``, a
``clkbuf_8``, reads 0.4950 ns and its five loads 0.4953 to 0.4956 ns,
4.4 ps inside sign-off's 0.5 ns. The loads are four leaf-split buffers
of the tree stage (``clkleaf_split_18``, ``_44``, ``_55`` and ``_60``)
and the wire cut ``clkleaf_cut_7956222``, all ``clkbuf_16``. The next
net reads 0.4488 ns.

The following table gives the Liberty models' changes from 1.1
(``lib_compare.py``, worst value of each timing type).

=========================  ====  ===============================  ===============================
Timing type                Arcs  ss: r37, r42, mean change (ns)   ff: r37, r42, mean change (ns)
=========================  ====  ===============================  ===============================
Clock insertion, late      2     6.548, 7.964, +0.730             2.474, 2.866, +0.197
Clock insertion, early     2     1.265, 1.223, +0.564             0.478, 0.452, +0.180
Setup before ``clk``       113   2.237, 1.962, -0.777             0.666, 0.553, -0.238
Hold after ``clk``         118   4.842, 5.926, +0.791             1.816, 2.111, +0.243
Clock to output            72    9.937, 11.243, +0.642            3.640, 3.934, +0.146
=========================  ====  ===============================  ===============================

The block's clock arrives later at ss (the deeper tree and sign-off's
maximum RC against 1.1's nominal extraction), so outputs come later,
inputs need more hold and less setup. The largest change is the hold
requirement of ``fe_valid`` after ``clk`` at ss, 3.084 to 5.153 ns.

7. Release run
--------------

The release run, ``make signoff_release NUM_CORES=12`` on r42's build
folder in the same clone at 890e6af, ran with nothing else on the
machine from 19:52:09 to 20:43:31 UTC (0:51). It printed::

    SIGNOFF PASS hunter_sync: 32 passed; not applicable: frozen, levels

The following table gives the checks that the release run adds or that
decide the release (build/signoff/release/report.json).

=============  =====================  ==========================================
Check          Items                  Figure
=============  =====================  ==========================================
lock           3 of 3                 0 of 90 locked files missing or changed,
                                      no pending row off the locked list
rebuilt        3 of 3                 LEF and both Liberty models equal views/
record         22 of 22               each of the 20 figures within its
                                      tolerance of runs/signoff.csv, none
                                      unlisted or unmeasured
slack          45 of 45               setup +0.242 ns, hold +0.055 ns
power          4 of 4                 43.749 mW at tt
routing        6 of 6                 0 router violations
drc, lvs       3 of 3, 10 of 10       0 DRC markers; LVS passes
faults         8 of 8                 every planted fault caught (1,454 s)
=============  =====================  ==========================================

Its figures line equals the recording run's (setup +0.24236 ns, hold
+0.054727 ns, 43.749 mW, cell area 8.0203e+05 um2, wire 3.5448e+06 um).
r42 is release 1.2.

8. SRAM margins on r42
----------------------

``make sram_margin`` on sign-off's extraction of the recording run
printed::

    PASS  sram_margin: 0 macro or tap paths below 0.000 ns, worst read 2.385 ns and input 1.571 ns setup at ss_100C_1v60, 0.090 ns hold at ff_n40C_1v95

The read path of ``g_col[4].u_ram_lo`` would fail only if the macro's
clock-to-``dout1`` delay grew 6.25 times (r37: 1.563 ns, 3.94 times),
and the worst input, ``din0`` of ``g_col[0].u_ram_lo``, only if its
setup time grew 16.25 times (r37: 23.35). ``make sram_slack`` gives the
macro clock pins at 6.415 to 7.545 ns at ss and 2.316 to 2.752 ns at
ff, and the capture registers at 6.378 to 7.744 ns at ss (r37: 5.843 to
7.281 ns and 5.759 to 6.720 ns).

9. Against 1.1
--------------

Release 1.2 passes every check of sign-off and every own check, and
misses two targets of release 1.1 that no check holds. Full-load
standard-cell power is 13.474 mW and idle 1.133 mW (``make
idle_power``), against 1.1's 12.5 and 0.95 mW. The tree has 22.5 stages
against 19.0, its mean ``clk`` arrival at ss is 7.409 ns on the flow's
SPEF against 6.326 ns, and the ungated trunk has 81 buffers against 70.
The RTL repairs add 136 flops (7,481 against 7,345) and 3,201
synthesized cells (70,108 against 66,907). Hold at ff is +0.055 ns
against +0.010 ns, and setup at ss +0.242 ns against +0.360 ns.
