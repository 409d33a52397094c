.. ======================================================================
.. r29_candidate.rst
.. Third 1.1 candidate: light leaf buffers and tree roots beside their
.. drivers, on r23's placement
.. ======================================================================

r29: third 1.1 candidate
========================

r29 is the third candidate for release 1.1 and the third attempt at the
full-load power target. It is a clean clone of commit f0892fb
(/var/cache/hunter_sync/c29, build folder c29_build): r27's flow, plus

* light leaf buffers (r24m, commit b71738a): 602 leaf ``clkbuf_16`` of
  sixteen registers at most within 150 um become ``clkbuf_8``, and 17
  go back for slew;
* tree roots beside weak drivers (commits ab106b5 and f0892fb): the
  roots of ``hclk``, ``clk_loop`` and a balance buffer of ``clk_sym``,
  between 250 and 600 um from the port or gate that drives them, move to
  225 um of it (runs/r27_candidate.rst).

Synthesis, floorplan and placement are r23's own databases, copied into
the empty build folder, as for r26 and r27. ``make -o .../3_place.odb
final NUM_CORES=12`` ran from 01:33 to 03:18 UTC on 2026-12-26, beside
r27's sign-off run. A first start at ab106b5 moved all nine unit-gate
roots, up to 1,289 um, and was stopped in its tree stage (FLW-0988).

Flow
----

==============================  ==============  ==============  ==============
Figure                          r23             r27             r29
==============================  ==============  ==============  ==============
Tree stage, time                7:10            6:27            7:43
Setup after the tree (est.)     -0.48 ns        -0.40 ns        -0.33 ns
Global route overflow           0               0               0
Global route wire length        4,512,669 um    4,505,513 um    4,505,341 um
Setup after global route        -0.50 ns        -0.41 ns        -0.35 ns
Detailed route violations       0               0               0
Routed wire length              3,337,046 um    3,335,588 um    3,336,378 um
Design area                     3,687,505 um2   3,674,706 um2   3,667,626 um2
Flow's final setup (flow SDC)   -0.37 ns        -0.25 ns        -0.16 ns
==============================  ==============  ==============  ==============

The setup figures are the flow's, on its own estimates and with the flow
SDC; r29's final worst path starts at the ``test_mode`` input, which
sign-off holds by case analysis in its modes.

Sign-off checks
---------------

``make -o .../3_place.odb views_update``, then ``make -o .../3_place.odb
-k -j 2 signoff_run own_checks NUM_CORES=12`` in the clone (signoff
1.6d with ``--record``, 03:19 to 05:20 UTC, beside r30's and r31's
flows and tree-stage experiments). Verdict SIGNOFF FAIL: 29 passed,
clocks failed, and lock, frozen, levels and record were not applicable.
Every own check passed (``own checks PASS``).

==============  =======  ==================================================
Check           Verdict  Figures
==============  =======  ==================================================
slack           pass     setup +0.325 ns (shift, ss), +0.365 ns (func, ss);
                         hold +0.045 ns (ff)
clocks          fail     port skew 0.533 ns (limit 0.5), clock-pin slew
                         127.7 ps at tt
electrical      pass     no pin over 0.5 ns at ss
drc, lvs        pass     0 DRC markers; LVS 10 of 10
routing         pass     0 router violations
antenna, ir     pass     IR drop 0.015%
power           pass     42.69 mW (macros 30.31 mW at the estimate)
mutants         pass     28 of 30, 18 of 20 in control
coverage        pass     98.7% lines, 97.9% branches
faults          pass     8 of 8
==============  =======  ==================================================

The root moves cleared the electrical failure of r27.

Power
-----

``make idle_power`` (in the own checks) and ``make clock_tree_power``
on r29's final database, with its own netlist, SPEF and SAIF, the same
workload windows and the tt corner as r23's baseline.

==================================  =========  =========  =========  ========  ========  ========
Item                                r23 full   r27 full   r29 full   r23 idle  r27 idle  r29 idle
==================================  =========  =========  =========  ========  ========  ========
Standard cells                      15.195 mW  12.603 mW  12.398 mW  1.879 mW  0.948 mW  0.976 mW
Clock tree                          8.545 mW   5.946 mW   5.745 mW   1.793 mW  0.862 mW  0.890 mW
Clock nets, within the tree         3.600 mW   3.122 mW   3.118 mW   0.533 mW  0.379 mW  0.412 mW
Flops                               2.039 mW   2.040 mW   2.039 mW   0.085 mW  0.085 mW  0.085 mW
Combinational                       4.610 mW   4.617 mW   4.614 mW   0.000 mW  0.000 mW  0.000 mW
==================================  =========  =========  =========  ========  ========  ========

Full load is 12.398 mW, inside the 12.5 mW target (third attempt). Idle
is 0.9758 mW against 0.95 mW, a miss; idle is 7.87% of full load and
flops behind a gate stay at 99.56%. Behind the gates, 904 ``clkbuf_8``
now take 1.351 mW and 449 ``clkbuf_16`` 2.322 mW (r27: 313 and 1,040
cells, 0.884 and 3.015 mW), and the H-tree level buffers fell from
1.509 to 1.316 mW.

The idle rise against r27 (+28 uW) is not the leaves, which sit behind
the gates. The ungated ``clk`` cells ahead of every gate take 0.795 mW
idle against 0.761 mW, and of that the trunk's wire cuts 0.118 against
0.056 mW: in r27 the tap move of port_clock.tcl had moved ``fe_valid_q``
to a chain near its pin, and its old branch was removed; in r29 the root
moves changed the balance (14 branches moved above a delay buffer
against 13), ``fe_valid_q`` came into the flow's window without a tap
move, and it kept 856 um of its own ungated branch through two
``buf_12`` cuts (``max_length54428``, ``wire54427``). The ``hclk`` tree
fell from 0.100 to 0.095 mW.

``clk`` arrival at ss on the flow's SPEF, at the register clock pins:
5.004, 6.360 and 7.296 ns (r27: 5.023, 6.408 and 7.362 ns), 19.0
stages on average.

Port registers behind a port gate
---------------------------------

Sign-off's clocks check failed on one item: ``car_data_q[10]`` 0.533 ns
after the mean clk arrival (6.749 against 6.216 ns at ss), with 13 of
the 94 port registers over 0.5 ns. In r27 the same check read 0.480 ns.
The register's own clock arrival did not change (7.081 against 7.086 ns
with OpenSTA on each run's sign-off SPEF); the mean came 47 ps earlier,
with r29's light leaves and root moves.

The ``car_data_q`` registers hang behind the port gate ``u_igate_car``,
whose 39 registers spread from -0.033 to +0.433 ns of the mean on
r29's tree-stage estimates (flow/scripts/port_offsets.tcl on its
4_cts.odb). The flow's balance moves a
late register's branch above the nearest delay buffer, and the nearest
one is above the gate (0.43 ns), which would take the gate's early
registers below the flow's early bound of -0.4 ns; the tap move of port_clock.tcl serves only
ungated registers. So the late ones stayed at +0.43 ns on estimates,
about 0.1 ns below what sign-off reads.

The fix (commit 07b8f7b, clock_balance.tcl): a leaf whose port
registers are still late takes its input from the net above its parent
buffer, where every port register below it stays in the window and the
net stays within 600 um. On r23's placement (r24n,
runs/r24_tree_stage.rst) it made 12 leaf moves behind the ``fe``,
``car`` and output port gates, and the port registers came within
-0.298 and +0.344 ns of the mean on estimates, against -0.341 and
+0.410 ns. r30, a clean clone of 07b8f7b started at 03:55, was stopped
in detailed routing once the fix for idle power below came; the fifth
candidate, r31 (68f2aa0), carries both.

Picture
-------

runs/r29_routed.png shows the routed design of r29. Its placement is r23's.

Idle power and ``fe_valid_q``
-----------------------------

The fix for r29's idle rise (commit 68f2aa0, port_clock.tcl and
clock_balance.tcl): an ungated port register whose own clock branch
carries more than 500 um of wire takes the tap move whether it is late
or not. On r23's placement (r24o, runs/r24_tree_stage.rst)
``fe_valid_q`` moved as in r27, and the tree's estimate fell by 0.017
mW idle against r24n, with the port registers from -0.316 to +0.344 ns.
