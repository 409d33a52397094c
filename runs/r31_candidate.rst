.. ======================================================================
.. r31_candidate.rst
.. Fifth 1.1 candidate: every tree-stage fix of r27 and r29, on r23's
.. placement; the first 1.1 candidate that passes sign-off
.. ======================================================================

r31: fifth 1.1 candidate
========================

r31 is the fifth candidate for release 1.1. It is a clean clone of
commit 68f2aa0 (/var/cache/hunter_sync/c31, build folder c31_build):
r29's flow, plus

* leaf moves behind port gates (commit 07b8f7b, clock_balance.tcl): a
  late leaf behind a port gate takes its input from above its parent
  buffer (runs/r29_candidate.rst, r24n);
* the tap move for long ungated branches (commit 68f2aa0,
  port_clock.tcl): ``fe_valid_q`` moves to a chain near its pin, as in
  r27 (r24o).

Synthesis, floorplan and placement are r23's own databases, copied into
the empty build folder, as for r26 to r29. ``make -o .../3_place.odb
final NUM_CORES=12`` ran from 04:47 UTC on 2026-12-26 until the end of
a working session stopped it at the start of detailed routing (05:40),
and ``make -o .../5_1_grt.odb final NUM_CORES=12`` went on from the
saved global-route database from 05:58 to 07:11.

Before sign-off the clone was moved to commit 2587d67, which differs
from 68f2aa0 only in records, documents and one pending row, and two
commits were made in it: 7897190 (the views that ``make views_update``
wrote from r31's final database, and signoff/pending emptied) and
1cf39f8 (runs/signoff.csv as the recording run wrote it).

Flow
----

==============================  ==============  ==============  ==============
Figure                          r23             r29             r31
==============================  ==============  ==============  ==============
Tree stage, time                7:10            7:43            10:33
Setup after the tree (est.)     -0.48 ns        -0.33 ns        -0.33 ns
Global route overflow           0               0               0
Global route wire length        4,512,669 um    4,505,341 um    4,505,396 um
Setup after global route        -0.50 ns        -0.35 ns        -0.35 ns
Detailed route violations       0               0               0
Routed wire length              3,337,046 um    3,336,378 um    3,335,603 um
Design area                     3,687,505 um2   3,667,626 um2   3,667,499 um2
Flow's final setup (flow SDC)   -0.37 ns        -0.16 ns        -0.14 ns
==============================  ==============  ==============  ==============

The setup figures are the flow's, on its own estimates and with the flow
SDC, which also times the scan paths that sign-off's modes hold by case
analysis. The tree stage ran beside r29's sign-off run.

Sign-off checks
---------------

``make -o .../3_place.odb views_update``, then ``make -o .../3_place.odb
-k -j 2 signoff_run own_checks NUM_CORES=12`` in the clone, on cores 0
to 11 (signoff 1.6d with ``--record``, 07:26 to 09:27 UTC). A first
start at 07:13 was stopped after its first checks: with the views
updated, the pending row for 'rebuilt' had nothing under it, and that
fails the check; the three rows were then removed (7897190).

Verdict::

    SIGNOFF PASS hunter_sync: 30 passed; not applicable: lock, frozen, levels, record

Lock is not applicable in a clone outside the project folder, the
configuration freezes nothing, no macro is a hardened block, and a
recording run writes its figures instead of comparing them. Every own
check passed (``own checks PASS``).

==============  =======  ==================================================
Check           Verdict  Figures
==============  =======  ==================================================
slack           pass     worst +0.370 ns (shift, ss, recovery from
                         ``rst_n`` to a ``RESET_B`` of the delay line);
                         setup +0.399 ns (func, ss,
                         ``u_sp_estimator.in_index_q[9]`` to
                         ``bin_read_q[17]``); hold +0.033 ns (ff,
                         ``car_data[10]`` to ``car_data_q[10]``)
clocks          pass     port skew 0.461 ns (limit 0.5), ``car_data_q[10]``
                         at 6.666 against a mean of 6.205 ns at ss;
                         clock-pin slew 120.3 ps at tt
electrical      pass     no pin over its limit at any corner
rebuilt         pass     3 of 3 (LEF and both Liberty models)
drc, lvs        pass     0 DRC markers; LVS 10 of 10
routing         pass     0 router violations, 0 opens, 0 shorts
antenna, ir     pass     0 nets; IR drop 0.015%
power           pass     42.65 mW (macros 30.31 mW at the estimate)
mutants         pass     28 of 30, 18 of 20 in control
coverage        pass     98.7% lines, 97.9% branches
faults          pass     8 of 8
==============  =======  ==================================================

The leaf moves cleared r29's failure (0.533 ns there), and electrical
stays clean as in r29.

Power
-----

``make idle_power`` (in the own checks) and ``make clock_tree_power``
on r31's final database, with its own netlist, SPEF and SAIF, the same
workload windows and the tt corner as r23's baseline.

==================================  =========  =========  =========  ========  ========  ========
Item                                r23 full   r29 full   r31 full   r23 idle  r29 idle  r31 idle
==================================  =========  =========  =========  ========  ========  ========
Standard cells                      15.195 mW  12.398 mW  12.368 mW  1.879 mW  0.976 mW  0.935 mW
Clock tree                          8.545 mW   5.745 mW   5.711 mW   1.793 mW  0.890 mW  0.849 mW
Clock nets, within the tree         3.600 mW   3.118 mW   3.102 mW   0.533 mW  0.412 mW  0.385 mW
Flops                               2.039 mW   2.039 mW   2.040 mW   0.085 mW  0.085 mW  0.085 mW
Combinational                       4.610 mW   4.614 mW   4.617 mW   0.000 mW  0.000 mW  0.000 mW
==================================  =========  =========  =========  ========  ========  ========

Both power targets are met in one build for the first time: 12.368 mW
at full load (at most 12.5) and 0.935 mW idle (at most 0.95). Idle is
7.56% of full load, and 99.56% of the flops sit behind a gate (7,313 of
7,345).

The tree has 1,743 cells (r23: 2,325 buffers and inverters). Ahead of
every gate, 92 cells take 0.753 mW idle, 52 of them latency buffers at
0.453 mW (the balance of the gated subtrees to the delay line's) and 6
wire cuts at 0.049 mW (r29: 0.118 mW): ``fe_valid_q`` took the tap move
as in r27. Behind the gates, 900 ``clkbuf_8`` take 1.342 mW and 449
``clkbuf_16`` 2.330 mW at full load.

``clk`` arrival at ss on the flow's SPEF, at the register clock pins:
5.057, 6.345 and 7.339 ns (r29: 5.004, 6.360 and 7.296 ns), 19.0 stages
on average. The 4.5 ns aimed at is missed, as in every candidate: the
tree builder balances every subtree to the delay line's (r24b).

Slew at ss on sign-off's extraction
-----------------------------------

OpenSTA on sign-off's ss_100C_1v60 SPEF of r31, with
constraints/hunter_sync_func.sdc and the limit set to 0.45 ns: 42 pins
over 0.45 ns and none over 0.5 ns. Apart from the SRAM address pins
under [[timing.macro_pin]] (up to 0.0711 ns), the worst logic pin is
``place49008/A`` at 0.4783 ns, a ``buf_2`` input on net ``net49000``,
which its driver ``place49009/X`` reads at 0.4777 ns. That misses the
0.475 ns that the logic pins are held to in 1.1 (r23: 0.4685 ns) by
3.3 ps, and it is the only net over 0.475 ns; the next logic pin reads
0.4577 ns.

Cause: ``place49009`` is a ``buf_4`` that drives 372 um of wire to one
``buf_2``, and the third pass of the antenna repair at global routing
put fifteen diodes beside that ``buf_2``. The repair of the stage comes
before the diodes, so nothing sized the driver again. On r31's global
route estimates 46 buffers that drive diodes read over the stage's
0.36 ns target, the worst at 0.520 ns.

Fix (commit 07853e3, grt_antenna.tcl): after the antenna repair, a
buffer that drives a diode and reads over HS_GRT_MAX_SLEW_NS takes the
next larger ``buf_`` until it reads within it. Run alone on r31's
5_1_grt.odb, it resized those 46 buffers, and ``net49000`` read 0.344
against 0.475 ns. The sixth candidate, r33, a clean clone of 07853e3
with r31's databases up to 4_cts.odb copied in (which r32 showed to be
the flow's own), ran ``make -o .../4_cts.odb final NUM_CORES=12`` from
09:48 to 11:17 UTC. At global routing the new step resized 42 buffers
(``net49000``: ``buf_4`` to ``buf_6``, 0.475 to 0.344 ns on estimates),
the antenna pass after it repaired two nets, global-route wire length
stayed at 4,505,396 um, detailed routing ended with 0 violations and
3,335,345 um of wire, and the flow's final setup (flow SDC) read -0.15
ns. Its sign-off has not run yet. Main carries the revert of the fix
(6132f49) until r33 passes sign-off, so that its flow stays the one that
built the committed views.

The fix is not enough. ``signoff run --only parasitics`` on r33 (11:20
to 11:27 UTC) and the same OpenSTA reading on its ss SPEF give 4 pins
over 0.45 ns, none of them on a diode net: ``_079942_/Y`` and
``place43646/A`` read 0.4850 ns (r31: 0.4533 ns), ``_116698_/A2``
0.4657 and ``place49406/X`` 0.4538 ns. ``_079942_`` is an ``a21oi_1``
whose net ``_025036_`` runs 46 um to one ``buf_2``; its wire capacitance
rose from 10 to 11 fF with r33's routing, and its falling edge from
0.229 to 0.244 ns. On r31's global-route estimates the pin read 0.441
ns, above the stage's 0.36 ns repair target, although larger ``a21oi``
cells are on the cell list. Why the repair at global routing left it is
not yet known, so r33 misses the 0.475 ns target too, by 10 ps, on a
different net.

Worst paths by class
--------------------

``make clock_report`` and ``make path_classes`` with
``PATH_STAGE=6_final.odb`` (the flow SDC and the flow's SPEF, slow
corner): the worst ``clk`` path is +0.528 ns
(``u_gi_correlator.best_im_q[12]`` enable), the SRAM read data +1.579
ns, the SRAM inputs +2.072 ns, the outputs +2.728 ns and the reset
recovery paths +0.877 ns. The one negative figure, -0.052 ns, is the
scan input ``SCD`` of ``u_fabric_reset.stage2_q`` on ``hclk``, which
sign-off's modes time with ``scan_en`` held (its shift mode reads
+0.534 ns of setup at ss, worst over every path).

Repeating the flow from an empty build
--------------------------------------

r32 is ``make final NUM_CORES=12`` in a clean clone of 2587d67 (the
flow of 68f2aa0) with an empty build folder, started at 06:11 UTC on
cores 12 to 14 while r31 routed, and on every core from 09:30 to 10:25.
Its 1_2_yosys.v, 1_synth.odb, 2_floorplan.odb and every placement
database up to 3_place.odb have the SHA-256 of r23's, and its 4_cts.odb,
5_route.odb, 6_final.odb, 6_final.def and 6_final.v those of r31's.
``make views`` on r32 then wrote the LEF and both Liberty models that
views/ holds (r31's) and r31's two netlists, byte for byte. Only its
5_1_grt.odb differs from r31's: it is 44 bytes longer (one internal list
of the database has 277 entries against 276), while a dump of every
instance (master, place, orientation), net, routing guide and preferred
access point reads the same in both, and the two global-route logs
match line for line but for times. The flow therefore repeats from an
empty build folder at 12 threads, also on three cores, and r31's copied
placement is the one that the flow makes.

Picture
-------

runs/r31_routed.png shows the routed design of r31. Its placement is
r23's.
