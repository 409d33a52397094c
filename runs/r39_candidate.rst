.. ======================================================================
.. r39_candidate.rst
.. Runs r39 to r41: first layouts of the RTL repairs
.. ======================================================================

r39: first layout of the RTL repairs
====================================

r39 is the first layout of the RTL that mends five faults of release
1.1: the timing error of specification 7.4 taken modulo N + G, one
window start a window when W moves across the next sample
(specification 8), the pilot products of pilots in consecutive cycles
(6.3), continual-pilot positions one apart (6.2) and the GAINS reset
value 0x00066206 (interface 2). The same commit builds each timing view
on sign-off's extraction of its own corner and gives the reset
exceptions reasons that name their endpoints. r39 is one clean clone of
commit 7019d96 beside the project's lock, ``build`` linked to an empty
folder and ``make signoff NUM_CORES=12``.

1. Repairs and their cases
--------------------------

Each repair has a case of its own, which model/gen_cases.py writes from
the model with the repaired rule. Each case failed on the RTL of commit
c2dfe88 (1.1's RTL with the renewed lock) and passes on 7019d96
(``make bench``: 16 of 16). The following table gives each case, the
bench run that it joined and its first failing line before the repair.

================  ======================  ==================================================
Case              Rule, run               First failure on 1.1's RTL
================  ======================  ==================================================
span_edge         7.4, short_guard        ``output 4415 at cycle 39777 is fb8086 start 0,
                                          expected fb8086 start 1``; WINDOW 0x44 read,
                                          0x3F expected
window_move       8, dvbt_2k              ``output 4226 at cycle 38076 is 180ff4 start 0,
                                          expected 180ff4 start 1`` (start lost), and
                                          output 5282 start 1 where 0 is expected (doubled)
dense_pilots      6.3, t2_frame           ``SP_ERROR reads 000041f5, expected 000000c9``
adjacent_pilots   6.2, carrier_order      ``INT_OFFSET reads 00000008, expected 00000007``
reset_gains       interface 2, t2_32k     ``GAINS reads 00060806, expected 00066206``, then
                                          ``output 7605 at cycle 68487 is d9e0c7``,
                                          d9e0c8 expected
isdbt_mode1       7.4, isdbt_mode1        ``output 12875 at cycle 115917 is 16525b start 0,
                  (renewed locked case)   expected 16525b start 1``
================  ======================  ==================================================

r39's mutant run left two new survivors in rtl/sp_estimator.sv: bit 4
of the in-phase pilot product (mutant 24) and bit 12 of the carrier
magnitude of the phase bins (mutant 34). Commits c21d303 and 9babacf,
after r39's commit, add the cases product_ties and weak_pilots. Each
failed its run on a copy of the RTL with its mutation made by hand
(``SP_ERROR reads 00001851, expected 000017ff`` and ``STATUS reads
00001904, expected 00001104``), and ``make mutants`` on 9babacf caught
both: 28 of 30 (all) and 18 of 20 (control), with survivors 2, 14, 106
and 109 as in 1.1.

2. Course
---------

The following table gives the course of the build (UTC, 2026-12-27).

=========================  ==============  ====================================
Step                       Time            Notes
=========================  ==============  ====================================
Clone and start            12:32:15        ``make signoff NUM_CORES=12``
Synthesis                  to 12:34:11     70,108 cells
Floorplan                  to 12:35:52     with macro placement, taps and grid
Global placement           to 12:59:09     22:20
Resizing, detailed place   to 13:04:15
Tree                       to 13:10:09     5:54
Global routing             to 13:41:23     31:14, no overflow
Detailed routing           to 14:13:26     32:03, 0 violations
Fill, final report, GDS    to 14:19:28
Views                      to 14:24:48     sign-off's extraction, 272 s
Sign-off with --record     14:24 to 15:26  beside the own checks
=========================  ==============  ====================================

The sign-off run that ``make signoff`` started compared the committed
views, which are 1.1's, with r39's and failed its rebuilt check at once.
It was stopped, r39's LEF and Liberty models were copied into views/ in
the clone, and ``make -k -j 2 signoff_run own_checks NUM_CORES=12`` ran
on the same build folder. A run r38 at commit fb7d24d, started before
the cases of section 1 were committed, was stopped in global placement.

3. Flow
-------

The following table compares r39 with 1.1's release build, whose flow
figures are the candidate r36's (runs/r36_candidate.rst), since r37
repeated r36 byte for byte. Figures are the flow's on its own estimates
and the flow SDC, except the last three, which are sign-off's.

================================  ===============  ===============
Figure                            r37 (1.1)        r39
================================  ===============  ===============
Synthesized cells                 66,907           70,108
Flops in scan chains              7,345            7,481
Setup after the tree (est.)       -0.33 ns         -0.37 ns
Global route wire length          4,505,396 um     4,765,788 um
Setup after global route          -0.35 ns         -0.33 ns
Cells resized by the sizing       2,557            2,910
Detailed route violations         0                0
Flow's final setup (flow SDC)     -0.16 ns         -0.20 ns
Design area                       3,677,504 um2    3,719,646 um2
Routed wire length                3.339 m          3.545 m
Cell area                         759,022 um2      801,160 um2
Mean ``clk`` arrival at ss        6.188 ns         7.234 ns
================================  ===============  ===============

The flow's final setup figure is the scan input ``SCD`` of
``u_fabric_reset.stage2_q`` on ``hclk`` (-0.20 ns), which sign-off's
modes time with ``scan_en`` held, as in 1.1. The clock tree has 1,804
cells (1.1: 1,743) and 22.5 stages to a ``clk`` register on average
(1.1: 19.0). Every ``clk`` register arrives about 1.05 ns later than in
1.1 at ss (flow SPEF: 6.073 to 8.492 ns, mean 7.416 ns), and the trunk
ahead of every gate holds 102 cells (1.1: 70 buffers), which the tree
builder added to balance the other subtrees to the slowest.

4. Sign-off with --record
-------------------------

The sign-off run (signoff 1.6d, 12 threads, 14:24 to 15:26) printed::

    SIGNOFF FAIL hunter_sync (not signed off): 29 passed; failed: clocks, faults; not applicable: frozen, levels, record

The following table gives the main checks.

=============  =====================  ==========================================
Check          Items                  Figure
=============  =====================  ==========================================
slack          45 of 45               setup +0.256 ns ss func (gi_correlator
                                      CORDIC), +0.649 ns shift; hold +0.0595 ns
                                      ff (``car_data[15]``)
clocks         13 of 16, failed       port skew 0.541 ns at ss
                                      (``u_sym_timing.fft_symbol_start``
                                      at 6.693 ns, mean 7.234 ns, and
                                      ``fft_valid``), limit 0.5 ns; clock-pin
                                      slew 153.73 ps at tt at
                                      ``u_delay_line.history_q[0][95]``,
                                      limit 150 ps
electrical     19 of 19               no pin over its slew or capacitance limit
routing        6 of 6                 0 router violations, 3.545 m of wire
drc, lvs       3 of 3, 10 of 10       0 DRC markers; LVS passes
antenna, ir    1 of 1, 2 of 2         antennas pass; static drop 0.015%
power          4 of 4                 43.67 mW at tt (macros at the estimate)
mutants        2 of 2                 26 of 30 (all), 18 of 20 (control)
coverage       3 of 3                 98.9% lines, 98.1% branches
faults         5 of 8, errors         three planted faults no longer apply
=============  =====================  ==========================================

The faults check failed because commit 4d9becb rewrote the reasons of
the reset exceptions that tests/faults/exception_reason.patch and
reset_exception_reasons.patch remove, so neither patch applied
(``1 out of 1 hunk FAILED``). Both patches are written again against
the new reasons; ``make exception_reasons`` fails on the SDC with the
first one applied (``no reason  constraints/hunter_sync_func.sdc:125``).

The two early port registers are the only ``clk`` output registers on
the sample unit's clock itself: the other output registers sit behind
the unit's output gate. The tree stage moves late port registers only
(flow/scripts/clock_balance.tcl); at the tree stage it read both at
-0.47 ns, outside its -0.4 ns window. The slow clock pin hangs on a leaf
cut whose ``clkbuf_16`` drives two registers 250 um to one side and
this one 480 um to the other.

5. Own checks
-------------

``make own_checks`` ran beside the sign-off run, and every check passed:

=====================  ==================================================
Check                  Result (r39)
=====================  ==================================================
assertions             12 runs, no assertion fired
scan_shift             7 chains of 1,054 or 1,055 flops on clk and one
                       of 99 on hclk shifted
scan_capture           no flop unknown after capture, no unloaded bit
                       unknown, no SRAM port selected in test mode
xcheck, xcheck_final   no unknown control output after reset, on the
                       synthesized and on the final netlist
cell_list              0 instances outside the reduced list
utilization            core fixed, 45.38% at start (45.08% at freeze),
                       51.14% placed
gated_flops            99.57% of flops behind a clock gate (7,449 of 7,481)
idle_power             8.40% of full load (1.1259 of 13.3960 mW), limit 15%
exception_reasons      23 exceptions, each with a comment right above
=====================  ==================================================

Release 1.1's power targets, 12.5 mW at full load and 0.95 mW idle,
are missed (``make clock_tree_power``: tree 6.359 mW at full load and
1.040 mW idle, 1.1: 5.706 and 0.845 mW). The trunk ahead of every gate
takes 0.951 mW idle (1.1: 0.729 mW for its ungated trunk buffers).

6. Faults again
---------------

With the two patches written again (commit 02d3bf1), ``signoff run
--only faults -j 3`` on r39's build folder (15:28 to 16:07) printed
``PASS  faults  8 of 8 items passed, 2301 s``.

7. Clock ECO on a copy of r39 (r39e)
------------------------------------

``make clock_eco`` (commit 8e00644) gives each early port register and
each slow clock pin an ``HS_PAD_CELL`` stage of its own on the routed
database, and routes the changed nets again. It ran on a copy of r39's
build folder, by a script that repeats its recipe, since make would
have rebuilt the copy from synthesis. The targets, from sign-off's
extraction of r39, were::

    early u_sym_timing.fft_valid$_DFF_PN0_/CLK -0.5654
    early u_sym_timing.fft_symbol_start$_DFF_PN0_/CLK -0.5682
    slew u_delay_line.history_q[0][95]$_DFF_P_/CLK 0.1537

Each early register got two ``clkbuf_4`` stages and the slow pin one.
The first detailed route stopped on a pin without access point, as in
r18's repair rounds::

    [ERROR DRT-1231] Pin u_sym_timing.window_lock_q\[4\]$_DFFE_PN0P_/RESET_B does not have access point

The script then unroutes that pin's net and routes again, which took
the whole design through the router once more (37,841 violations in the
first pass, 4 after 57 passes). The four were shorts on met2 and met3
between the rerouted clock nets (``clknet_4_7_0_clk_sym_regs``,
``clkleaf_cut_76_net56210``) and three neighbouring signal nets, and two
reroutes of those five nets left the same four. The round writes no
database with router violations, and it was stopped in its antenna
round. make clock_eco stays in the tree, outside make signoff and CI.

8. Tree stage again (r40, r41)
------------------------------

The tree stage now gives a port register more than ``HS_PORT_EARLY_NS``
(0.4 ns) before the mean ``HS_PAD_CELL`` stages of its own, one at a
time, until it lies within 0.2 ns, and it splits a leaf half that
still spans more than ``HS_LEAF_SPAN_UM`` again (flow/scripts/
clock_balance.tcl). r40 (commit 5303a48) and r41 (01bbcb0) each ran the
flow from r39's 3_place.odb (the same file, SHA-256 1cb3d8c6...) in a
copy of r39's build folder with ``make -o`` on every earlier stage. In
r40 the further splits also took the leaves of port registers behind
``u_igate_car``, and car_index_q came 0.48 ns after the mean on
estimates (r39: 0.22 ns), so r40 was stopped after its tree stage.
r41 leaves halves with port registers whole. Its tree stage split 62
leaves (r39: 37) and printed::

    [INFO FLW-0977] u_sym_timing.fft_valid$_DFF_PN0_: -0.468 ns from the clk mean, stage clkearly_0 added, now -0.233 ns
    [INFO FLW-0977] u_sym_timing.fft_valid$_DFF_PN0_: -0.233 ns from the clk mean, stage clkearly_1 added, now -0.025 ns
    [INFO FLW-0977] u_sym_timing.fft_symbol_start$_DFF_PN0_: -0.473 ns from the clk mean, stage clkearly_2 added, now -0.238 ns
    [INFO FLW-0977] u_sym_timing.fft_symbol_start$_DFF_PN0_: -0.238 ns from the clk mean, stage clkearly_3 added, now -0.031 ns
    Port registers after 4 stages at early registers: 0 outside the window, mean 7.974 ns

r41's flow ran from 16:02:58 to 16:54:40 (tree to 16:07:58, global
route to 16:29:15, detailed route to 16:49:58, 0 violations, no
overflow). Its final database differs from r39's in the tree and the
routing alone. ``make views`` then wrote the views on sign-off's
extraction, and a partial sign-off run (``signoff run --only
parasitics,corners,slack,clocks,electrical,routing,antenna,power,ir
-j 8``, 16:54 to 17:04) passed all nine checks. The following table
gives its figures beside r39's full run.

==============================  ==============================  ==============================
Figure                          r39                             r41
==============================  ==============================  ==============================
Setup at ss, func               +0.256 ns                       +0.242 ns (gi_correlator CORDIC)
Hold at ff                      +0.0595 ns (``car_data[15]``)   +0.0547 ns (``car_data[15]``)
Port skew, ``clk`` at ss        0.541 ns, failed                0.219 ns (``car_index_q[1]``)
Clock-pin slew at tt            153.73 ps, failed               141.82 ps
                                                                (``u_reg_file.g_entry[42]``)
Mean ``clk`` arrival at ss      7.234 ns                        7.231 ns
Power at tt                     43.67 mW                        43.75 mW
Clock power at tt               6.36 mW                         6.44 mW
Routed wire length              3.545 m                         3.545 m
Router violations               0                               0
==============================  ==============================  ==============================

The LEF and both Liberty models of r41 are committed in views/, and
runs/r41_routed.png is the picture of its final database (``make
image_final``). Checks not run on r41: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, drc, lvs, sdc, constrained, exceptions, rebuilt, goals,
faults and record, and the own checks. r41 is no clean build: its flow
started from r39's placement in a copy of r39's build folder. A clean
build of the commit that holds r41's views is the next run, and it
should repeat r39's placement and r41's tree and routing at 12
threads.
