.. ======================================================================
.. r26_candidate.rst
.. First 1.1 candidate: the tree of r24 on r23's placement
.. ======================================================================

r26: first 1.1 candidate
========================

r26 is the first candidate for release 1.1. It is a clean clone of
commit 2c45671 (/var/cache/hunter_sync/c26) with the tree of r24e
(cuts every 600 um, register wires held to 250 um, no dummy loads,
balance buffers and port-register chains on ``clkbuf_4``). Synthesis,
floorplan and placement are r23's own databases, copied into the empty
build folder: no script or input that these stages read differs between
63763db and 2c45671. The tree stage onward ran with ``make -o
.../3_place.odb final NUM_CORES=12`` from 20:19 to 21:55 UTC.

Flow
----

The following table compares the flow's own figures with r23's.

==============================  ==============  ==============
Figure                          r23             r26
==============================  ==============  ==============
Tree stage, time                7:10            8:19
Setup after the tree (est.)     -0.48 ns        -0.36 ns
Global route overflow           0               0
Global route wire length        4,512,669 um    4,506,024 um
Setup after global route        -0.50 ns        -0.37 ns
Detailed route violations       0               0
Routed wire length              3,337,046 um    3,335,310 um
Design area                     3,687,505 um2   3,677,258 um2
==============================  ==============  ==============

Both setup figures are the flow's, on its own estimates and with the
flow SDC, whose worst path is an hclk scan input (-0.19 ns in r26's
final report, -0.37 ns in r23's).

Sign-off checks
---------------

``signoff run --only parasitics,slack,clocks,electrical -j 4`` (signoff
1.6d, build/signoff/partial) ran on the final database. The rest of the
sign-off was not run.

==============  =======  ==================================================
Check           Verdict  Figures
==============  =======  ==================================================
parasitics      pass     3 of 3
slack           pass     45 of 45, setup +0.363 ns, hold +0.076 ns
clocks          pass     16 of 16 (clock-pin slew at tt, port registers)
electrical      fail     42 pins over 0.5 ns at ss, 34 of them on ``_045927_``
==============  =======  ==================================================

The check prints only its two worst pins, and this record first put
all 42 on one net. OpenSTA on this run's sign-off SPEF at ss (read
later, for r27) finds 40 input pins over 0.5 ns: 34 loads of one
``nand2_4`` (``_102098_``, net ``_045927_``), 33 of them in a box of 84
by 44 um, at 0.605 ns; three on ``hclk`` from its port to the tree root
``clkbuf_0_hclk`` (0.598 ns); and three on ``clk_loop`` from its unit
gate to ``clkbuf_0_clk_loop`` (0.592 ns). The two clock nets are taken
up in runs/r27_candidate.rst.

On ``_045927_``, placement had split the net with a buffer (16 pins in
3_place.odb and 4_cts.odb), and the setup repair of the global-route
stage removed that buffer again (5_1_grt.odb: 34
pins; 11 buffers removed in all). In r23 the same repair kept it.
Commit 76e8551 turns buffer removal off in the setup repair of the tree
and global-route stages; the floorplan stage's repair is left as it
is, so that placement stays r23's.

Power
-----

``make idle_power`` and ``make clock_tree_power`` ran on r26's final
database with its own netlist, SPEF and SAIF, the same workload windows
and the tt corner as r23's baseline (runs/r23_power_baseline.rst).

==================================  =========  =========  ========  ========
Item                                r23 full   r26 full   r23 idle  r26 idle
==================================  =========  =========  ========  ========
Standard cells                      15.195 mW  13.109 mW  1.879 mW  1.064 mW
Clock tree                          8.545 mW   6.456 mW   1.793 mW  0.978 mW
Clock nets, within the tree         3.600 mW   3.179 mW   0.533 mW  0.392 mW
clk cells ahead of the unit gates   1.711 mW   0.928 mW   1.625 mW  0.854 mW
Trunk of hclk                       0.168 mW   0.124 mW   0.168 mW  0.124 mW
Flops                               2.039 mW   2.041 mW   0.085 mW  0.085 mW
Combinational                       4.610 mW   4.612 mW   0.000 mW  0.000 mW
==================================  =========  =========  ========  ========

Idle power is 8.11% of full load (12.37% in r23).

Both targets are missed in this first attempt: full load 13.109 mW
against 12.5 mW, idle 1.064 mW against 0.95 mW. The tree's 1,748 cells
(2,476 in r23) take 5.26 mW behind the gates, 1.60 mW of it in 656
H-tree level buffers, 1.90 mW in 149 cuts and 0.76 mW in 121 balance
buffers. Ahead of every gate, 21 ``clkbuf_16`` take 0.538 mW of idle
power and 49 ``clkbuf_4`` balance stages 0.296 mW. The guard-interval
subtree alone takes 3.126 mW at full load (3.934 mW in r23).

The ``clk`` arrival at ss on the flow's SPEF is 4.930 to 7.069 ns,
6.295 ns on average, against 5.144, 6.761 and 7.839 ns in r23: the 4.5
ns aimed at is missed. Clock-pin slew at tt on the flow's SPEF is at
most 124.8 ps (139.4 ps in r23 on the same measure). Flops behind a gate
stay at 99.56%.

Power recovery by sizing
------------------------

``repair_timing -recover_power 100 -setup_margin 0.3`` ran on copies of
r26's 5_1_grt.odb. On global-route parasitics it stopped with GRT-0029
(``wire54614/X`` without geometry below met4) after about 21,000 moves.
On placement parasitics it resized 7,798 cells (-0.6% area), and
combinational power at ss with r23's activity fell from 4.34 to 4.20 mW,
with worst setup unchanged. The change is small beside the tree's, and
it was not taken into this candidate.

Picture
-------

runs/r26_routed.png shows the routed design of r26. Its placement is r23's.

Not run
-------

The sign-off command's other checks, the bench on the netlist, the own
checks other than the power targets, and ``make views_update``. The
views that ``make views`` wrote are in the build folder only.
