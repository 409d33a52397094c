.. ======================================================================
.. r44_release.rst
.. Run r44: the release build of release 1.3
.. ======================================================================

r44: the release build of 1.3
=============================

r44 is the release build for release 1.3 of ``hunter_sync``: one clean
clone of main in a new folder beside the project's lock, ``build``
linked to an empty folder, ``make final NUM_CORES=12``, ``make views``
and ``make signoff NUM_CORES=12``, and then ``make signoff_release
NUM_CORES=12`` on the same build with nothing else running. Release 1.3
carries the window-start repair of r43 and the two tree-stage repairs
that r43's sign-off called for (runs/r43_candidate.rst).

The clone was made at commit c4a0947 and brought to d024536 during
global placement, before the tree stage had started. The two commits
differ only in flow/scripts/clock_balance.tcl, which the tree stage
reads first, so every stage ran on the flow inputs of d024536. The
commits after d024536 change views/ (15b4e3b), runs/signoff.csv
(49427d5), documents and records, and no flow input: ``make -n final``
found nothing to do after the pull of 15b4e3b. The sign-off run with
``--record`` and the own checks ran at 15b4e3b, the release run at
49427d5.

1. Course
---------

The following table gives the course of the build (UTC, 2026-12-27 to
28).

=========================  ==============  ====================================
Step                       Time            Notes
=========================  ==============  ====================================
Clone and start            23:41:03        ``make final NUM_CORES=12``
Synthesis                  to 23:42:21     1:02 (Yosys)
Floorplan                  to 23:43:17     with macro placement, taps and grid
Global placement           to 00:00:15     15:54
Resizing, detailed place   to 00:03:47     1:34 and 1:49
Tree                       to 00:09:09     5:17
Global routing             to 00:28:35     19:25, no overflow; slew sizing
                                           resized 2,774 cells
Detailed routing           to 00:47:01     18:24, 0 violations
Fill, final report, GDS    to 00:50:56     3:21 for the final report
Views                      to 00:54:34     ``make views``; committed in
                                           15b4e3b
Sign-off with --record     00:54 to 01:48  ``make signoff NUM_CORES=12``,
                                           beside the own checks
Own checks                 00:54 to 01:25  ``make own_checks``
Readings                   01:25 to 01:29  section 6
Release run                01:49 to 02:38  ``make signoff_release NUM_CORES=12``,
                                           alone on the machine
=========================  ==============  ====================================

2. Repeat of r43 and the tree stage
-----------------------------------

r44's 1_2_yosys.v, 1_synth.odb and 3_place.odb have the same SHA-256 as
r43's (3_place.odb 9d60ef940f210c6e...), so synthesis and placement
repeat from an empty folder at 12 threads. From the tree stage on, the
layout is new. The tree stage gave nine light tree buffers their
``clkbuf_16`` back after the 56 leaf splits (FLW-0991), among them
``clkbuf_3_6_0_clk_gi_regs``, and moved ``u_lgate_output``'s clock
input three stages up, above ``clkleaf_cut_10256447``,
``clkbuf_1_0__f_clk_sym`` and ``clkbuf_0_clk_sym`` (FLW-0990). On
estimates the output registers behind the gate then lay 0.206 ns before
the mean, and 14 port registers stayed over the balance's 0.25 ns
(``car_data_q[5]`` +0.361 ns). No port register took an early stage.
The stage ended with -0.32 ns setup and +0.10 ns hold on estimates, and
global routing with -0.32 and +0.08 ns.

3. Views
--------

r44's ``make views`` wrote a LEF and two Liberty models that differ
from 1.2's, committed in 15b4e3b. The LEF equals r43's but for its
database hash line. The following table gives the SHA-256 of the files
that it wrote (build/views/SHA256SUMS, the same in the recording run).

==================================  ================================================================
File                                SHA-256, r44
==================================  ================================================================
``hunter_sync.lef``                 02bfb27c5acd3779391e1eafffc176c03bd12528a3f058e0c504d158b6c7c071
``hunter_sync_ss_100C_1v60.lib``    1ee1464212a7c0d8a1c5440254750844e90b1d21f6a2c8e0b616eeab51002ec9
``hunter_sync_ff_n40C_1v95.lib``    367c9e245ed4bfd5261824cc6309d698da432048ded48635714cd0eed944b5ed
``hunter_sync.v``                   cb22f8483beeab64d8591bda78476dfe632a3ff41d11677f79a5755d30b2ed2c
``hunter_sync_pg.v``                72fb83af919e122441c7f901bcc6310748556e11242469804c614fbbd26ceb8e
``hunter_sync_func.sdc``            31275040f079048d6823c451e32f0cca23ac424a354c738d610946d33aaf2d4e
``hunter_sync_shift.sdc``           e6de7a340af295d351d517b043332667836bea80e767f47cb742f96383ea3294
``hunter_sync_lef.rpt``             09953926a4799ff7efeeee78deed4ba01c8c77adac5f1de272bfdfdf4ea361a9
==================================  ================================================================

hunter_sync_lef.rpt has the hash of 1.2's, so pin names, sides and
counts and the supply shapes are 1.2's. 191 of the 203 signal pins lie
elsewhere along their edge than in 1.2's LEF.

4. Sign-off with --record
-------------------------

``make signoff`` ran the sign-off command (signoff 1.6d) with
``--record``, 12 threads, from 00:54 to 01:48 UTC, beside the own
checks. Its verdict line was::

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: frozen, levels, record

The clone lies beside the project's lock, and signoff/pending was empty.
The recording run wrote its 20 figures to runs/signoff.csv, which
49427d5 commits. The following table gives the main checks
(build/signoff/hunter_sync/report.json).

=============  =====================  ==========================================
Check          Items                  Figure
=============  =====================  ==========================================
lock           3 of 3                 0 of 90 locked files missing or changed,
                                      no pending row off the locked list
rebuilt        3 of 3                 LEF and both Liberty models equal views/
bench          16 of 16               12 runs, 106 s in all
slack          45 of 45               setup +0.025 ns ss func
                                      (``phase_q[1]`` to ``vector_q[54]`` of
                                      the guard correlator's CORDIC),
                                      +0.486 ns shift (``rst_n`` recovery at
                                      ``capture_high_q[0]``); hold +0.055 ns ff
                                      (``car_data[17]`` input)
electrical     19 of 19               no pin over its slew or capacitance limit
clocks         16 of 16               port skew 0.377 ns (``car_data_q[18]``,
                                      ss), clock-pin slew 149.21 ps at tt
routing        6 of 6                 0 router violations, wire 3.480 m
drc, lvs       3 of 3, 10 of 10       0 DRC markers; LVS passes
antenna, ir    1 of 1, 2 of 2         antennas pass; static drop 0.015%
power          4 of 4                 43.20 mW at tt (macros at the estimate)
mutants        2 of 2                 28 of 30 (all), 18 of 20 (control)
coverage       3 of 3                 99.2% lines, 98.5% branches
faults         8 of 8                 every planted fault caught (1,396 s)
=============  =====================  ==========================================

The survivors are mutants 2 and 14 (all) and 106 and 109 (control), as
in r42. The figures line gives setup +0.025238 ns, hold +0.055204 ns,
43.2 mW, cell area 7.9738e+05 um2, wire 3.4799e+06 um and 70,483
synthesized cells.

5. Own checks
-------------

``make own_checks`` ran beside the recording run (00:54 to 01:25 UTC).
Every check passed:

=====================  ==================================================
Check                  Result (r44)
=====================  ==================================================
assertions             12 runs, no assertion fired
scan_shift             8 chains of 1,054 (three), 1,055 (four) and 99
                       flops shifted
scan_capture           no flop unknown after capture, no unloaded bit
                       unknown, no SRAM port selected in test mode
xcheck, xcheck_final   no unknown control output after reset, on the
                       synthesized and on the final netlist
cell_list              0 instances outside the reduced list (93,963 approved)
utilization            core fixed, 45.39% at start (45.08% at freeze),
                       51.08% placed
gated_flops            99.57% of flops behind a clock gate (7,449 of 7,481)
idle_power             7.27% of full load (0.9378 of 12.9073 mW), limit 15%
exception_reasons      23 exceptions, each with a comment right above
=====================  ==================================================

6. Readings on r44's database
-----------------------------

``make clock_tree_power``, ``make clock_report PATH_STAGE=6_final.odb``,
``make path_classes PATH_STAGE=6_final.odb``, ``make image_final``,
``make sram_slack`` and ``make sram_margin`` ran in r44's clone after
its own checks (01:25 to 01:29 UTC), and flow/scripts/lib_compare.py
compared 1.2's Liberty models (71dffae) with r44's. The picture is now
runs/routed.png.

==================================  =========  =========  ========  ========
Item (tt, ``make idle_power``,      r42 full   r44 full   r42 idle  r44 idle
``make clock_tree_power``)
==================================  =========  =========  ========  ========
Standard cells                      13.474 mW  12.907 mW  1.133 mW  0.938 mW
Clock tree                          6.436 mW   5.907 mW   1.048 mW  0.852 mW
Ungated ``clk`` trunk buffers       0.937 mW   0.741 mW   0.937 mW  0.741 mW
                                    (81)       (70)
Clock nets, within the tree         3.507 mW   3.099 mW   0.492 mW  0.382 mW
Flops behind a gate                 1.987 mW   1.989 mW   0.000 mW  0.000 mW
Combinational cells                 4.964 mW   4.925 mW   0.000 mW  0.000 mW
==================================  =========  =========  ========  ========

The tree walk finds 1,784 cells (r42: 1,833). ``clk`` arrives at the
7,382 register clock pins at ss on the flow's SPEF at 4.799, 6.638 and
8.078 ns, 20.2 stages on average (r42: 6.061, 7.409 and 8.561 ns, 22.5
stages), and at the 20 SRAM clock pins at 5.433 to 7.758 ns. ``make
clock_report`` gives the worst clock-pin slew at ss as 0.222 ns on the
flow's SPEF (r42: 0.223 ns). The worst paths by class (flow SDC, flow
SPEF, ss): ``clk`` setup +0.184 ns, and the scan input ``SCD`` of
``u_fabric_reset.stage2_q`` on ``hclk`` -0.141 ns (r42: -0.226 ns),
which sign-off's modes time with ``scan_en`` held (+1.877 ns in shift
at ss). The worst hold there reads -0.416 ns. OpenSTA with both flow
corners on the flow's SPEF puts the worst hold endpoints at the
scan-enable pins of ``u_reg_file.g_entry`` registers (from ``scan_en``,
-0.42 ns at the slow corner) and at reset pins of ``u_sp_estimator``
through the core reset's test bypass (from ``test_mode``, -0.30 ns).
Sign-off's modes hold both ports constant, so these paths exist only in
the flow's SDC.

OpenSTA on the ss_100C_1v60 SPEF of r44's recording run, with
constraints/hunter_sync_func.sdc and the limit set to 0.40 ns (97 pins
over), reads the worst pin of all, the A pin of the data crossing
buffer ``datacross_6258130``, at 0.4496 ns (r42: 0.4300 ns at
``u_loop_filters.sp_error_q[15]/D``), below the 0.475 ns that logic
pins are held to. The worst clock pin there is the input of
``clkbuf_4_9_0_u_reg_file.gclk_config`` at 0.4115 ns; r42's worst
clock net, ``clknet_3_6_0_clk_gi_regs`` at 0.4956 ns, has its
``clkbuf_16`` back and no pin over 0.40 ns.

The following table gives the Liberty models' changes from 1.2
(``lib_compare.py``, worst value of each timing type).

=========================  ====  ===============================  ===============================
Timing type                Arcs  ss: r42, r44, mean change (ns)   ff: r42, r44, mean change (ns)
=========================  ====  ===============================  ===============================
Clock insertion, late      2     7.964, 7.529, -0.226             2.866, 2.658, -0.110
Clock insertion, early     2     1.223, 1.249, -0.585             0.452, 0.464, -0.221
Setup before ``clk``       113   1.962, 3.349, +0.725             0.553, 0.977, +0.258
Hold after ``clk``         118   5.926, 5.263, -0.673             2.111, 1.860, -0.242
Clock to output            72    11.243, 9.496, -0.651            3.934, 3.286, -0.235
=========================  ====  ===============================  ===============================

7. Release run
--------------

The release run, ``make signoff_release NUM_CORES=12`` on r44's build
folder in the same clone at 49427d5, ran with nothing else on the
machine from 01:48:45 to 02:37:32 UTC (0:49). It printed::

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
slack          45 of 45               setup +0.025 ns, hold +0.055 ns
power          4 of 4                 43.20 mW at tt
routing        6 of 6                 0 router violations
drc, lvs       3 of 3, 10 of 10       0 DRC markers; LVS passes
faults         8 of 8                 every planted fault caught (1,374 s)
=============  =====================  ==========================================

Its figures line equals the recording run's (setup +0.025238 ns, hold
+0.055204 ns, 43.2 mW, cell area 7.9738e+05 um2, wire 3.4799e+06 um).
r44 is release 1.3.

8. SRAM margins on r44
----------------------

``make sram_margin`` on sign-off's extraction of the recording run
printed::

    PASS  sram_margin: 0 macro or tap paths below 0.000 ns, worst read 1.288 ns and input 0.295 ns setup at ss_100C_1v60, 0.193 ns hold at ff_n40C_1v95

The read path of ``g_col[4].u_ram_hi`` would fail only if the macro's
clock-to-``dout1`` delay grew 3.96 times (r42: 2.385 ns, 6.25 times),
and the worst input, ``din0`` of ``g_col[0].u_ram_lo``, only if its
setup time grew 3.87 times (r42: 16.25). ``make sram_slack`` gives the
macro clock pins at 5.606 to 8.029 ns at ss and 2.000 to 2.879 ns at
ff, and the capture registers at 5.575 to 5.963 ns at ss (r42: 6.415 to
7.545 ns and 6.378 to 7.744 ns).

9. Against 1.2
--------------

Release 1.3 passes every check of sign-off and every own check. Its
tree is 2.3 stages shallower than 1.2's, and standard-cell power is
12.907 mW at full load and 0.938 mW in idle (1.2: 13.474 and 1.133 mW),
so 1.1's idle target of 0.95 mW is met and its full-load target of
12.5 mW is still missed. Setup at ss keeps +0.025 ns against +0.242 ns,
the clock-pin slew at tt reads 149.2 ps against 141.8 ps, and the SRAM
margins are smaller. Hold at ff is +0.055 ns, as in 1.2.
