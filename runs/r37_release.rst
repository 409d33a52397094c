.. ======================================================================
.. r37_release.rst
.. Run r37: the release build of release 1.1
.. ======================================================================

r37: the release build of 1.1
=============================

r37 is the release build for release 1.1 of ``hunter_sync``: one clean
clone of commit 46460da in a new folder beside the project's lock,
``build`` linked to an empty folder, ``make signoff NUM_CORES=12`` with
nothing else on the command line, and then ``make signoff_release
NUM_CORES=12`` on the same build with nothing else running. Commit
46460da holds the flow of the candidate r36 (commit cc93e53), r36's
views (20501e9) and r36's recorded figures in runs/signoff.csv
(runs/r36_candidate.rst); the commits between cc93e53 and 46460da
change only views, records, documents and signoff/pending.

1. Course
---------

The following table gives the course of the build (UTC, 2026-12-26,
the release run ending on 2026-12-27).

=========================  ==============  ====================================
Step                       Time            Notes
=========================  ==============  ====================================
Clone and start            17:27:33        ``make signoff NUM_CORES=12``
Synthesis                  to 17:29:32     1:42 (Yosys)
Floorplan                  to 17:31:22     with macro placement, taps and grid
Global placement           to 18:03:18     30:32
Resizing, detailed place   to 18:10:58     3:33 and 3:47
Tree                       to 18:19:44     8:37
Global routing             to 18:56:39     36:52
Detailed routing           to 19:43:01     46:18
Fill, final report, GDS    to 19:49:40     5:35 for the final report
Views                      to 19:50:46     ``make views``
Sign-off with --record     19:50 to 21:44  beside the own checks
Own checks                 19:50 to 20:47  ``make own_checks``
Release run                22:27 to 00:21  ``make signoff_release NUM_CORES=12``,
                                           alone on the machine (to 2026-12-27)
=========================  ==============  ====================================

From 17:57 to 19:46 the release bars ran on r36's database at the lowest
priority beside r37's flow (section 5). The flow's stage times include
that load and the second recording run of r36 (17:27 to 17:47).

2. Repeat of r36
----------------

r37 repeated r36 (the candidate, built at cc93e53 from r31's databases
up to 4_cts.odb, which r32 had shown to be the flow's own) at 12 threads.
Of the 42 files in r37's flow results folder,
38 have the same SHA-256 as r36's: every database from 1_synth.odb to
6_final.odb (2b95763f84a51bae...) but 5_1_grt.odb, 1_2_yosys.v,
6_final.def, 6_final.v, route.guide and every SDC.
r37's ``make views``
wrote the LEF, both Liberty models, both netlists and both SDCs with the
hashes of r36's build/views/SHA256SUMS, and the LEF and Liberty models
equal views/ in 46460da. The flow's SPEF equals r36's but for its
``*DATE`` line. The two 6_final.gds files differ in their bytes, but
KLayout's LayoutDiff (Python module, default flags) finds them equal in
content (351 cells each); a GDS carries the time of each structure.

Only 5_1_grt.odb differs: r37's is 24 bytes shorter than r36's, as r32's
was 44 bytes longer than r31's (one internal list of the database). The
two global-route logs are equal line for line once the clone's path,
run times and the log's own hash line are set aside: the same 4,548
cells resized by repair_design, the same 143 by repair_timing and the
same sizing rounds. Every later database is equal.

3. Sign-off with --record
-------------------------

``make signoff`` ran the sign-off command (signoff 1.6d) with
``--record``, 12 threads, from 19:50 to 21:44 UTC, beside the own
checks. Its verdict line was::

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: frozen, levels, record

The clone lies beside the project's lock, so the lock check ran and
passed (3 of 3), where r23's clone had left it not applicable. The
configuration freezes nothing, no macro is a hardened block, and a
recording run writes its 20 figures to runs/signoff.csv instead of
comparing them; the file that it wrote equals the committed one (the
clone's ``git status`` is clean). The following table gives the main
checks.

=============  =====================  ==========================================
Check          Items                  Figure
=============  =====================  ==========================================
lock           3 of 3                 0 of 90 locked files missing or changed,
                                      no pending row off the locked list
rebuilt        3 of 3                 LEF and both Liberty models equal views/
slack          45 of 45               setup +0.360 ns ss func, +0.373 ns shift;
                                      hold +0.010 ns ff
electrical     19 of 19               no pin over its slew or capacitance limit
clocks         16 of 16               port skew 0.441 ns (``car_data_q[10]``,
                                      ss), clock-pin slew 120.3 ps at tt
routing        6 of 6                 0 router violations
drc, lvs       3 of 3, 10 of 10       0 DRC markers; LVS passes
antenna, ir    1 of 1, 2 of 2         antennas pass; static drop 0.015%
power          4 of 4                 42.74 mW at tt (macros at the estimate)
mutants        2 of 2                 28 of 30 (all), 18 of 20 (control)
coverage       3 of 3                 98.7% lines, 97.9% branches
faults         8 of 8                 every planted fault caught
=============  =====================  ==========================================

The survivors are mutants 2 and 14 (all) and 106 and 109 (control), as
in r23 and r31.

4. Own checks
-------------

``make own_checks`` ran beside the recording run (19:50 to 20:47 UTC).
Every check passed:

=====================  ==================================================
Check                  Result (r37)
=====================  ==================================================
assertions             12 runs, no assertion fired
scan_shift             8 chains of 1,035 (six), 1,036 and 99 flops shifted
scan_capture           no flop unknown after capture, no unloaded bit
                       unknown, no SRAM port selected in test mode
xcheck, xcheck_final   no unknown control output after reset, on the
                       synthesized and on the final netlist
cell_list              0 instances outside the reduced list (89,026 approved)
utilization            core fixed, 45.12% at start (45.08% at freeze),
                       50.56% placed
gated_flops            99.56% of flops behind a clock gate (7,313 of 7,345)
idle_power             7.47% of full load (0.9304 of 12.4592 mW), limit 15%
exception_reasons      23 exceptions, each with a comment right above
=====================  ==================================================

5. Release bars on r36's database
---------------------------------

While r37's flow ran, ``make signoff_release NUM_CORES=6`` ran on r36's
build folder in r36's clone, at commit 46460da, at the lowest scheduling
priority (17:57 to 19:46 UTC). That clone is not beside the lock, so
lock was not applicable. It printed::

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: lock, frozen, levels

with rebuilt 3 of 3, faults 8 of 8 and record 22 of 22 against
runs/signoff.csv. Its figures equal the recording run's: setup +0.360
ns, hold +0.010 ns, 42.745 mW. r37's final database, netlists and views
equal r36's byte for byte (section 2), so this is the release bars'
verdict on the same layout; section 7 gives the verdict on r37's own
build folder.

6. Readings on r37's database
-----------------------------

``make clock_tree_power``, ``make clock_report PATH_STAGE=6_final.odb``
and ``make path_classes PATH_STAGE=6_final.odb`` ran in r37's clone
after its own checks (20:47 to 20:52 UTC), and the layout picture from
r37's final database with the scripts of 46460da. Each report equals
r36's (runs/r36_candidate.rst) line for line but for the clone's path,
and the picture equals runs/r36_routed.png byte for byte; it is now
runs/routed.png.

==================================  =========  =========  ========  ========
Item (tt, ``make idle_power``,      1.0 full   r37 full   1.0 idle  r37 idle
``make clock_tree_power``)
==================================  =========  =========  ========  ========
Standard cells                      15.195 mW  12.459 mW  1.879 mW  0.930 mW
Clock tree                          8.545 mW   5.706 mW   1.793 mW  0.845 mW
Ungated ``clk`` trunk buffers       1.605 mW   0.729 mW   1.605 mW  0.729 mW
Clock nets, within the tree         3.600 mW   3.097 mW   0.533 mW  0.381 mW
Flops                               2.039 mW   2.042 mW   0.085 mW  0.085 mW
Combinational cells                 4.610 mW   4.712 mW   0.000 mW  0.000 mW
==================================  =========  =========  ========  ========

1.0's column is r23 (runs/r23_power_baseline.rst). The tree walk finds
1,743 cells (1.0: 2,476). ``clk`` arrives at the 7,246 register clock
pins at ss on the flow's SPEF at 5.023, 6.326 and 7.301 ns (1.0: 5.144,
6.761 and 7.839 ns), 19.0 stages on average (1.0: 23.3), and at the 20
SRAM clock pins at 5.672 to 7.039 ns. The worst paths by class (flow
SDC, flow SPEF, ss): ``clk`` +0.545 ns, SRAM read data +1.564 ns, SRAM
inputs +2.303 ns, outputs +2.753 ns, inputs +5.605 ns, reset recovery
+0.866 ns, and the scan input ``SCD`` of ``u_fabric_reset.stage2_q`` on
``hclk`` -0.062 ns, which sign-off's modes time with ``scan_en`` held.
OpenSTA on the ss_100C_1v60 SPEF of r37's recording run (which equals
r36's partial run's but for its ``*DATE`` line), with
constraints/hunter_sync_func.sdc and the limit set to 0.40 ns, reads the
worst logic pins ``_080403_/Y`` and ``place43546/A`` at 0.4432 ns and
``_093365_/Y`` at 0.4268 ns, and the clock pins of
``u_sym_timing.u_lgate_output`` at 0.4370 ns, against the 0.475 ns
that 1.1 holds logic pins to. The SRAM address pins, held by
[[timing.macro_pin]], read up to 0.0706 ns.

7. Release run
--------------

The release run, ``make signoff_release NUM_CORES=12`` on r37's build
folder in the same clone at 46460da, ran with nothing else on the
machine from 22:27:11 on 2026-12-26 to 00:21:35 UTC on 2026-12-27
(1:54). It printed::

    SIGNOFF PASS hunter_sync: 32 passed; not applicable: frozen, levels

The lock check ran and passed (3 of 3), as in the recording run, so 32
checks passed where r23's release run counted 31. The following table
gives the checks that the release run adds or that decide the release.

=============  =====================  ==========================================
Check          Items                  Figure
=============  =====================  ==========================================
lock           3 of 3                 0 of 90 locked files missing or changed,
                                      no pending row off the locked list
rebuilt        3 of 3                 LEF and both Liberty models equal views/
record         22 of 22               each of the 20 figures within its
                                      tolerance of runs/signoff.csv, none
                                      unlisted or unmeasured
slack          45 of 45               setup +0.360 ns, hold +0.010 ns
power          4 of 4                 42.745 mW at tt
routing        6 of 6                 0 router violations
drc, lvs       3 of 3, 10 of 10       0 DRC markers; LVS passes
faults         8 of 8                 every planted fault caught (3,171 s)
=============  =====================  ==========================================

Its figures line equals the recording run's (setup +0.36043 ns, hold
+0.010189 ns, 42.745 mW, cell area 7.5902e+05 um2, wire 3.3389e+06 um).
r37 is release 1.1.

8. SRAM margins on r37
----------------------

After the release run, ``make sram_slack`` and ``make sram_margin`` ran
in r37's clone on its final database with the sign-off extraction of the
recording run (00:22 to 00:24 UTC). ``make sram_margin`` printed::

    PASS  sram_margin: 0 macro or tap paths below 0.000 ns, worst read 1.563 ns and input 2.302 ns setup at ss_100C_1v60, 0.130 ns hold at ff_n40C_1v95

The read path of ``g_col[4].u_ram_lo`` would fail only if the macro's
clock-to-``dout1`` delay grew 3.94 times (r23: 1.262 ns, 3.37 times),
and the worst input, ``din0`` of ``g_col[0].u_ram_lo``, only if its
setup time grew 23.35 times. ``make sram_slack`` gives the macro clock
pins at 5.843 to 7.281 ns at ss and 2.081 to 2.598 ns at ff, and the
capture registers at 5.759 to 6.720 ns at ss (r23: 6.545 to 7.898 ns
and 6.249 to 7.306 ns at ss): the macros are clocked about 0.6 ns
earlier at ss, with the rest of the tree.
