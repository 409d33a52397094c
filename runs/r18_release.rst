.. ======================================================================
.. r18_release.rst
.. Release runs r17 and r18 and the routed-database round
.. ======================================================================

r18: release run
================

r18 rebuilt the block from a fresh clone with an empty build folder and
ran the sign-off command and the project's own checks on it. The flow
now carries the clock balance after the tree (leaf splits and port
registers moved above a balancing buffer), the SRAM input drivers, a
0.4 ns slew target once the tree is built, a 0.1 ns hold margin, and a
setup false path from ``scan_in`` in the functional SDC. Its verdict was
SIGNOFF FAIL, for reasons of bookkeeping only: slack passed everywhere,
so the pending row for slack had nothing left to excuse, the views were
built beside the sign-off run and were not there when 'rebuilt' looked
for them, and the record compared with r15. Clocks and
electrical stayed open on one port register and 18 pins.

1. Runs
-------

The following table gives the three clones of this series.

=====  ========  =============================================================
Run    Commit    Course
=====  ========  =============================================================
r17    8890f54   Stopped in the clock-tree stage. Hold repair after the clock
                 balance stopped with RSZ-3009 in front of an SRAM input
                 driver that was dont_touch. Commit 46c8622 puts dont_touch
                 on each driver's output net instead.
r18    46c8622,  ``make final NUM_CORES=12``. Global route stopped with
       8a0a045   ODB-0373: antenna repair joined a diode to a dont_touch SRAM
                 input net. Commit 8a0a045 releases those nets before the
                 diode pass, and r18 went on from global route at 8a0a045.
                 The earlier stages read no file that 8a0a045 changed. Then
                 ``make views`` and ``make -k -j 2 signoff_run own_checks
                 NUM_CORES=8``.
r19    8a0a045   A second fresh clone, ``make final NUM_CORES=12``. Its
                 3_place, 4_cts, 5_1_grt and 5_route databases have the same
                 SHA-1 as r18's, so the flow repeats exactly at 12 threads.
                 Its sign-off run with ``--record`` is in runs/r19_record.rst.
=====  ========  =============================================================

2. Flow
-------

The flow figures of r18 are listed below.

=================================  =====================================
Figure                             Value
=================================  =====================================
Synthesized cells                  66,907 (sign-off's count), 45.12% of
                                   the core at start
Placed cells, final                89,055, 50.39% of the core without
                                   filler
SRAM port gates, input drivers     20 gates beside their clock pins, 520
                                   ``buf_12`` drivers
Clock balance after the tree       15 leaves split, 4 port-register
                                   branches moved above a balancing
                                   buffer, 3 balancing buffers removed
Repair after the tree              1,185 slew pins, 488 buffers; 597
                                   hold buffers
Global route                       0 overflow, 4.50 m; 338 repair
                                   buffers, 56 hold buffers, 2,041
                                   antenna diodes
Detailed route                     0 violations, 3.32 m, 556,115 vias,
                                   79 more diodes in two antenna rounds
Stage times (12 threads)           synthesis 1.1, global placement 14,
                                   tree 3, global route 10, detailed
                                   route 21, final report 5 minutes
=================================  =====================================

The clock-tree report of the tree stage gives ``clk`` 7,266 sinks from
5.541 to 8.256 ns (the latest an SRAM clock pin) and ``hclk`` 99 sinks
from 1.759 to 2.341 ns, on estimated wires.

Clock tree figures from ``make clock_report PATH_STAGE=6_final.odb``
(flow SPEF, worst over ss and ff) against r15::

    r15  latency clk   sinks 7266  min 5.436 ns  max 8.237 ns  spread 2.801 ns
    r18  latency clk   sinks 7266  min 5.119 ns  max 7.786 ns  spread 2.667 ns
    r15  latency hclk  sinks   99  min 1.633 ns  max 2.180 ns  spread 0.546 ns
    r18  latency hclk  sinks   99  min 1.632 ns  max 2.167 ns  spread 0.535 ns
    r15  slew  clock pins 7365  worst 0.281 ns  over 150 ps 499  over 0.5 ns 0
    r18  slew  clock pins 7365  worst 0.221 ns  over 150 ps 411  over 0.5 ns 0
    r15  tree clock buffers and inverters 1875, clock gates 199
    r18  tree clock buffers and inverters 1928, clock gates 199

The slew figures are the worst corner's; sign-off holds clock pins to
150 ps at tt only, where r18's worst is 141.5 ps. The latest ``clk``
pin is again an SRAM clock pin. SRAM pin slacks from
``make sram_slack`` on sign-off's extraction of each corner, with the
guard band of the SDCs:

==============  ==========  ==========  ==========  ==========
Pins            setup ss    hold ss     setup ff    hold ff
==============  ==========  ==========  ==========  ==========
addr0           3.901 ns    0.932 ns    8.690 ns    0.193 ns
din0            2.887 ns    0.804 ns    8.310 ns    0.145 ns
csb0            6.830 ns    1.101 ns    9.671 ns    0.211 ns
addr1           2.928 ns    1.242 ns    8.332 ns    0.276 ns
csb1            6.612 ns    0.827 ns    9.607 ns    0.148 ns
dout1 capture   1.311 ns    5.996 ns    3.834 ns    6.297 ns
==============  ==========  ==========  ==========  ==========

The macro clock pins arrive at 6.56 to 7.95 ns at ss and their capture
registers at 6.26 to 7.31 ns, so the half-cycle read keeps 1.31 ns
(0.73 ns in r15). runs/r18_reports.rst gives the margins as the growth
of the macro's delays that each allows.

3. Sign-off
-----------

The following table gives each check of the sign-off command on r18's
final database.

===========  ======  ===================================================
Check        Result  Figure or finding
===========  ======  ===================================================
bench        pass    12 runs, 9.000 cycles a sample, latency 15 (16), 18
coverage     pass    98.7% of lines, 97.9% of branches
mutants      pass    26 of 30, 17 of 20 in control (bench of 46c8622)
gatesim      pass    synthesized and final netlist
equiv, rtl   pass
crossings    pass    8 of 8, the reset scheme of ``early_q`` included
size         pass    64,962 logic cells
slack        fail    every figure passes: setup +0.332 ns at ss (func),
                     +0.371 ns (shift); hold +0.045 ns at ff in both
                     modes. The pending row had nothing left.
clocks       open    ``fe_valid_q`` 0.622 ns after the mean clk arrival
                     at ss (7.174 against 6.552 ns), 1 of 94 port
                     registers; clock-pin slew 141.5 ps at tt passes
electrical   open    17 pins over 0.5 ns at ss (worst ``place48251/A``
                     0.577 ns), none at tt; SRAM ``dout1[10]`` of
                     ``g_col[4].u_ram_hi`` at 28.79 fF against 27.56 fF
routing,     pass    0 violations, 0 antenna nets
antenna
drc, lvs     pass
power, ir    pass    45.26 mW at tt (macros at the 3 mW estimate), drop
                     0.015%
rebuilt      fail    build/views not yet written when the check ran
record       fail    against r15's csv (cell area, exceptions, setup)
others       pass    placement, macros, grid, sdc, constrained,
                     exceptions, corners, parasitics, structure, goals
===========  ======  ===================================================

Every own check passed: assertions (12 runs), scan_shift (six chains of
1,035 flops, one of 1,036, one of 99 on ``hclk``), scan_capture, xcheck
on the synthesized and the final netlist (``hreadyout`` is known from
reset on, since ``early_q`` is cleared by the ``hresetn`` port),
cell_list (0 instances outside the reduced list), utilization, gated
flops (99.56%) and idle power (12.53%, 1.879 of 14.991 mW).

Against r15, the slew failures at ss fell from 971 pins to 17, the
clock-pin slew at tt from 185.9 to 141.5 ps, and the late port
registers from 26 to 1. The setup miss on ``scan_in[7]`` is gone with
the false path (``scan_en`` holds the scan input deselected in func),
and the scan-path hold misses are gone with the larger hold margin.

4. What is left
---------------

``fe_valid_q`` sits near the middle of the logic band, where the placer
drew it towards its loads, about 1 mm from the root of the ungated
register subtree, which reaches it through four wire-cut stages. The
clock balance after the tree left it at +0.509 ns on estimated wires,
the one port register outside its window, since no balancing buffer
lies on its own branch. The 17 slew pins are long data nets and antenna diodes
that repair at global route left at or below 0.4 ns on estimated wires.
Routed and extracted by sign-off, they reach up to 0.577 ns (the flow's
own extraction gives 0.53 ns for the worst).

A repair round on the routed database (``make eco``, flow/scripts/
eco.tcl) was run on a copy of r18's database seven times, each try
after the cause of the last stop:

=====  =============================================================
Try    Outcome
=====  =============================================================
1      Stopped in the port-register step: an escaped bus name was
       looked up in the database by its STA form.
2      No ungated leaf within 300 um of ``fe_valid_q`` (99.56% of the
       flops are gated, so the ungated subtree has few leaves), and
       ``detailed_route`` refused the old layer options (DRT-0509).
3      Still no candidate within 1,500 um, since the tree's own
       buffers were not yet taps. The detailed route stopped on two
       ``RESET_B`` pins without an access point (DRT-1231).
4      With the buffers as taps, the choice fell on a point in the
       balancing chain behind 11 new stages. Stopped by hand; a stage
       now costs 0.03 ns in the choice.
5      Clock pin moved to an ungated leaf 476 um away (predicted
       +0.156 ns); 13 buffers, 13 resized cells and 2 hold buffers.
       DRT-1231 on the same two pins.
6      Hold repaired to zero only (no hold buffer), and the nets of
       pins that stop the router unrouted and routed again. The route
       stayed at 192 violations (179 shorts, 13 spacing) from the
       sixth iteration on.
7      Reset nets and their drivers held as routed. DRT-1231 on the
       same two pins, which no change had touched, and then 185
       violations (178 shorts, 7 spacing) that no later iteration
       removed.
=====  =============================================================

The round is therefore not part of ``make signoff``, and both items
stay open. The two ``RESET_B`` pins are among the four pins for which
the router finds no access point in r18's own detailed route as well,
where they did not stop it.
