.. ======================================================================
.. r27_candidate.rst
.. Second 1.1 candidate: light tree buffers (r24k) on r23's placement
.. ======================================================================

r27: second 1.1 candidate
=========================

r27 is the second candidate for release 1.1. It is a clean clone of
commit 83d8d2a (/var/cache/hunter_sync/c27, build folder c27_build)
with the tree of r24k: r26's tree, buffer removal off in the setup
repair of the tree and global-route stages (76e8551), and 336 tree
buffers that drive six buffer or gate inputs at most over 400 um at
most on ``clkbuf_8``. Synthesis, floorplan and placement are r23's own
databases, copied into the empty build folder, as for r26. The tree
stage and global routing ran on 2026-12-25 from 22:45 to 23:27 UTC
(``make -o .../3_place.odb final NUM_CORES=12``); detailed routing was
stopped by the end of that session, and ran again from 5_1_grt.odb on
2026-12-26 from 23:57 to 01:01 UTC (``make -o .../5_1_grt.odb final
NUM_CORES=12``). Every stage's database comes from the same commit and
thread count.

Flow
----

==============================  ==============  ==============  ==============
Figure                          r23             r26             r27
==============================  ==============  ==============  ==============
Setup after the tree (est.)     -0.48 ns        -0.36 ns        -0.40 ns
Global route overflow           0               0               0
Global route wire length        4,512,669 um    4,506,024 um    4,505,513 um
Setup after global route        -0.50 ns        -0.37 ns        -0.41 ns
Detailed route violations       0               0               0
Routed wire length              3,337,046 um    3,335,310 um    3,335,588 um
Design area                     3,687,505 um2   3,677,258 um2   3,674,706 um2
Flow's final setup (flow SDC)   -0.37 ns        -0.19 ns        -0.25 ns
==============================  ==============  ==============  ==============

The setup figures are the flow's, on its own estimates and with the
flow SDC. The final report's worst path runs from the reset
synchronizer ``u_core_reset.stage2_q`` to
``u_loop_filters.u_pi_rate.g_integ[0].integ_q[25]``; sign-off's slack
check, on its own extraction and SDCs, is the one that judges (below).

Power
-----

``make idle_power POWER_THREADS=8`` and ``make clock_tree_power`` on
r27's final database, with its own netlist, SPEF and SAIF, the same
workload windows and the tt corner as r23's baseline
(runs/r23_power_baseline.rst).

==================================  =========  =========  =========  ========  ========  ========
Item                                r23 full   r26 full   r27 full   r23 idle  r26 idle  r27 idle
==================================  =========  =========  =========  ========  ========  ========
Standard cells                      15.195 mW  13.109 mW  12.603 mW  1.879 mW  1.064 mW  0.948 mW
Clock tree                          8.545 mW   6.456 mW   5.946 mW   1.793 mW  0.978 mW  0.862 mW
Clock nets, within the tree         3.600 mW   3.179 mW   3.122 mW   0.533 mW  0.392 mW  0.379 mW
Flops                               2.039 mW   2.041 mW   2.040 mW   0.085 mW  0.085 mW  0.085 mW
Combinational                       4.610 mW   4.612 mW   4.617 mW   0.000 mW  0.000 mW  0.000 mW
==================================  =========  =========  =========  ========  ========  ========

Idle power is 0.9475 mW, inside the 0.95 mW target by 2.5 uW, and 7.52%
of full load. Full load is 12.603 mW against the 12.5 mW target: a miss,
attempt 2 of 3. Flops behind a gate stay at 99.56%.

The tree's 1,748 cells take 5.946 mW at full load. Behind the gates,
656 H-tree level buffers take 1.509 mW, 149 wire cuts 1.853 mW, 314
leaves 0.372 mW and 120 balance buffers 0.613 mW; the guard-interval
subtree alone takes 2.869 mW (3.126 mW in r26). Ahead of every gate, 53
balance buffers take 0.459 mW of the idle power. By cell, 1,040
``clkbuf_16`` behind the gates take 3.015 mW, most of them leaf and
H-tree drivers of ten or so registers.

``clk`` arrival at ss on the flow's SPEF, at the 7,246 register clock
pins: 5.023, 6.408 and 7.362 ns (minimum, mean, maximum), with 19.0
stages on average (r26: 4.930, 6.295, 7.069 ns). The 4.5 ns aimed at is
missed; the tree builder balances every subtree to the delay line's
(runs/r24_tree_stage.rst).

Sign-off checks
---------------

``make -o .../3_place.odb views_update``, then ``make -o .../3_place.odb
-k -j 2 signoff_run own_checks NUM_CORES=12`` in the clone (signoff
1.6d with ``--record``, 01:08 to about 03:00 UTC; the views were copied
into the clone's views/ first, so that 'rebuilt' compares this build's
own). Verdict SIGNOFF FAIL: 29 passed, electrical failed, and lock,
frozen, levels and record were not applicable (no ../shared/lock beside
the clone; record writes the figures rather than comparing them). Every
own check passed (``own checks PASS``).

==============  =======  ==================================================
Check           Verdict  Figures
==============  =======  ==================================================
slack           pass     setup +0.351 ns (shift, ss), +0.380 ns (func, ss);
                         hold +0.051 ns (ff)
clocks          pass     port skew 0.480 ns (limit 0.5), clock-pin slew
                         122.6 ps at tt
electrical      fail     9 pins over 0.5 ns at ss, worst
                         ``clkbuf_0_hclk/A`` 0.559 ns (below)
drc, lvs        pass     0 DRC markers; LVS 10 of 10
routing         pass     0 router violations
antenna, ir     pass     IR drop 0.015%
power           pass     42.88 mW (cells 12.58 mW, macros 30.31 mW estimate)
mutants         pass     28 of 30, 18 of 20 in control
coverage        pass     98.7% lines, 97.9% branches
faults          pass     8 of 8
==============  =======  ==================================================

The flow's ``_045927_`` (r26's 34 pins) is gone: the buffer-removal fix
of 76e8551 kept the placement buffer. The port skew of 0.480 ns is 20 ps
inside the limit, against 0.415 ns in r23.

Slew at two subtree roots
-------------------------

The electrical check failed on the inputs of two tree roots, with
OpenSTA on r27's sign-off SPEF at ss:

* ``hclk``: the port drives ``clkbuf_0_hclk`` 482 um away (0.062 pF of
  wire), 0.559 ns at its input and at the two diodes on the net.
* ``clk_loop``: the unit gate ``u_ugate_loop.u_icg`` (``sdlclkp_4``)
  drives ``clkbuf_0_clk_loop`` 586 um away, 0.512 ns at its input, at
  ``delaybuf_126_clk`` and at a diode.

Both nets were over 0.5 ns in r26 too (0.598 and 0.592 ns, with
``clkbuf_16`` roots): the record of r26 first put all its 42 pins on
``_045927_``, since the check prints only its two worst. In r23 the
250 um wire cuts split both nets. With cuts every 600 um, a net from a
port or a clock gate that ends on a buffer less than 600 um away keeps
its whole wire on a driver weaker than a ``clkbuf_16``. r27's other
nets over 0.45 ns are data nets at 0.462 to 0.474 ns.

The fix (commits ab106b5 and f0892fb, cts_repair.tcl): before the wire
cuts, a buffer on a net driven by an input port or a clock gate that
lies between HS_LEAF_WIRE_UM (250 um) and HS_CLOCK_WIRE_UM (600 um) from
its driver moves towards the driver, to 225 um on the line between
them. The stage count stays, and the wire moves behind the buffer.
Farther buffers stay where they are, since the cuts then put a
``clkbuf_16`` or ``buf_12`` within 216 to 232 um of the gate (r27). A
first version without that bound moved all nine unit roots, up to
1,289 um, and was stopped in its tree stage, since each moved root
would have drawn a long wire to each of its branches.

Picture
-------

runs/r27_routed.png shows the routed design of r27. Its placement is r23's.
