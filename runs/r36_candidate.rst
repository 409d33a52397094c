.. ======================================================================
.. r36_candidate.rst
.. Logic-pin slew at ss after r31: why the global-route repair leaves
.. slow pins, and the candidates r34, r35 and r36
.. ======================================================================

r34 to r36: logic-pin slew at ss
================================

r31 passed sign-off and meets both power targets, but one logic pin read
0.4783 ns at ss on sign-off's extraction, over the 0.475 ns that 1.1
holds logic pins to, and r33's fix for it left another at 0.4850 ns
(runs/r31_candidate.rst). r34, r35 and r36 are built from r31's
databases up to 4_cts.odb, copied into an empty build folder (r32
showed them to be the flow's own), with ``make -o .../4_cts.odb final
NUM_CORES=12``. Each differs from r31 only in the global-route stage.
Slew is read as for r31: ``signoff run --only parasitics`` (or a partial
run that includes it) on the candidate, then OpenSTA on its
ss_100C_1v60 SPEF with constraints/hunter_sync_func.sdc and the limit
set to 0.45 ns; the SRAM address and mask pins, held by
[[timing.macro_pin]], are left out of the logic pins.

Why the global-route repair left slow pins (r34)
------------------------------------------------

r31's 5_1_grt.odb, loaded as the stage loads it (both corners, the
stage's SDC) and read on its own global routes with the limit at the
stage's HS_GRT_MAX_SLEW_NS of 0.36 ns, has 1,370 pins over the limit,
272 of them over 0.40 ns; ``_079942_/Y`` reads 0.441 ns and
``place49008/A`` 0.475 ns. The stage's repair_design had found 4,914
slew violations and worked through every driver (5_1_grt.log), so the
slow pins come after its own judgement: it times the nets that it buffers and the nets whose
cells legalisation then moves on placement estimates, and only the
incremental global route after it gives them their routes and detours.
The diodes of the antenna repair come later still.

r34 (clone /var/cache/hunter_sync/c34, commit 66ad524, made there on
top of the diode-driver sizing of 07853e3 and not kept) tried a second
repair_design at the start of grt_antenna.tcl, on the stage's own
routes. Run alone on r31's 5_1_grt.odb it resized 191 cells and added
78 buffers, ``_079942_`` became an ``a21oi_2`` (0.277 ns), and 261 pins
stayed over 0.36 ns, the worst logic pin at 0.414 ns. In the flow
(``make -o .../4_cts.odb final NUM_CORES=12`` from r31's databases, from
11:57 UTC) it resized 136 cells and added 39 buffers, but the flow's
worst setup at the end of the stage fell from -0.35 to -0.69 ns: on the
path from ``u_sp_estimator.in_index_q[9]`` to ``bin_read_q[17]``, the
worst functional path of r31's sign-off (+0.399 ns there), it put a
``clkbuf_1`` and a ``clkdlybuf4s25_1`` on a long net as wire buffers,
0.70 ns between them. r34 was stopped in detailed routing (12:35).

r35: driver sizing after the antenna repair
-------------------------------------------

r35 (clone /var/cache/hunter_sync/c35, commit 56edba1) replaces both
fixes with one step, flow/scripts/grt_slew_sizing.tcl, after the antenna
repair: each round, every standard cell that drives a signal net with a
pin over the limit takes the next larger drive of its own family from
the cell list, for up to four rounds (HS_GRT_SIZE_ROUNDS). Sizing leaves
the wires, and so the antenna ratios, as they were, and adds no cell to
a path. Run alone on r31's 5_1_grt.odb at 0.36 ns it resized 190 cells
(169, 18, 2 and 1 a round; 34 ``nor2_1`` to ``nor2_2``, 29 ``buf_4`` to
``buf_6``, 18 ``o21ai_0`` to ``o21ai_1``, ...), the pins over 0.36 ns
fell from 1,370 to 301 (clock nets, and drivers already at their
family's largest drive, the worst logic pin ``_111180_/Y`` of an
``a2111oi_4`` at 0.426 ns), ``_079942_`` became an ``a21oi_2`` (0.277
ns) and ``place49008/A`` read 0.345 ns. The flow's worst setup stayed at
-0.35 ns and hold at +0.09 ns.

``make -o .../4_cts.odb final NUM_CORES=12`` from r31's databases ran
from 12:41 to 14:21 UTC. Global routing took 37:52 and resized the same
190 cells, with 299 pins left over 0.36 ns; setup -0.35 ns, hold +0.09
ns. Detailed routing ended with 0 violations and 3,336,009 um of wire,
design area 3,668,213 um2, and the flow's final setup read -0.14 ns, as
in r31. CI (``.ci/run`` on a clean clone of 56edba1, empty HOME) passed
in 21 min 57 s beside the routing.

``signoff run --only parasitics`` on r35 (14:21 to 14:26) and OpenSTA on
its ss SPEF: ``_079942_/Y`` now reads 0.2953 ns and ``place49008/A``
0.3360 ns, but ``_082449_/Y`` (a ``nand3_1`` driving 60 um to one
``nand2_1``, net ``_027517_``) reads 0.4850 ns and ``_116698_/A2``
0.4740 ns, so r35 misses the 0.475 ns target by 10 ps, as r33 did.

Every logic pin that read over 0.42 ns on r35's sign-off extraction had
read between 0.344 and 0.360 ns on the global routes, that is, just
under the repair's own target, where repair_design leaves many pins:
``_082449_/Y`` 0.349 ns there against 0.4850 ns (wire capacitance 11 fF
against 17 fF, 1.39 times the slew), ``_116698_/A2`` 0.355 against
0.4740 ns (71 against 95 fF on a ``buf_4``'s 401 um net). Of the pins
that read 0.34 ns or less on the global routes, none read over 0.418 ns
at sign-off; over pins above 0.35 ns at sign-off, the median ratio of
the two slews is 1.06, the 99th percentile 1.26 and the largest 1.39.

r36: driver sizing aimed at 0.34 ns
-----------------------------------

r36 (clone /var/cache/hunter_sync/c36, commit cc93e53) is r35 with the
sizing step aimed at HS_GRT_SIZE_SLEW_NS = 0.34 ns instead of the
repair's 0.36 ns; the stage's own target is set again after the step.
Run alone on r31's 5_1_grt.odb it resized 2,557 cells (2,066, 414, 62
and 15 a round), with the flow's worst setup unchanged at -0.35 ns and
hold +0.07 ns (from +0.09 ns). OpenSTA on r31's final database, SPEF
and full-load SAIF at tt put the first 1,000 of these resizes (the log
lists no more) at +0.032 mW, and r35's 190 at +0.005 mW.

``make -o .../4_cts.odb final NUM_CORES=12`` from r31's databases ran
from 14:33 to 15:49 UTC, at first beside that reading.

==============================  ==============  ==============  ==============
Figure                          r31             r35             r36
==============================  ==============  ==============  ==============
Global route, time              39:04           37:52           32:16
Cells resized by the sizing     -               190             2,557
Pins over the sizing target     -               299 (0.36 ns)   1,495 (0.34 ns)
  left on global routes
Setup, hold after global route  -0.35, +0.09    -0.35, +0.09    -0.35, +0.07
  (flow, estimates)
Global route wire length        4,505,396 um    4,505,396 um    4,505,396 um
Detailed route violations       0               0               0
Routed wire length              3,335,603 um    3,336,009 um    3,338,924 um
Design area                     3,667,499 um2   3,668,213 um2   3,677,504 um2
Flow's final setup (flow SDC)   -0.14 ns        -0.14 ns        -0.16 ns
Worst logic pin slew at ss      0.4783 ns       0.4850 ns       0.4432 ns
  (sign-off's SPEF)
==============================  ==============  ==============  ==============

The pins left over the target are on clock nets, which the step leaves
to the tree, or driven by cells already at their family's largest drive.
The flow's setup figures use the flow SDC, which also times the scan
paths that sign-off's modes hold by case analysis.

Slew at ss on sign-off's extraction
-----------------------------------

``signoff run --only parasitics,slack,clocks,electrical -j 10`` on r36
(15:49 to 15:57 UTC), then OpenSTA on its ss SPEF as above: no logic pin
over 0.45 ns. With the limit at 0.40 ns the worst logic pins are
``_080403_/Y`` and ``place43546/A`` at 0.4432 ns (an ``a21oi`` driving
one ``buf``), ``_093365_/Y`` at 0.4268 ns and ``place47377/A`` at
0.4154 ns; the clock pins of ``u_sym_timing.u_lgate_output`` and its
leaves read 0.4370 ns. ``_079942_/Y`` reads 0.2912, ``place49008/A``
0.2771, ``_116698_/A2`` 0.3371 and ``place49406/X`` 0.3225 ns. r36 meets
the 0.475 ns that 1.1 holds logic pins to, by 32 ps.

Partial sign-off of r36
-----------------------

The same partial run printed PASS for parasitics (3 of 3), slack (45 of
45), clocks (16 of 16) and electrical (19 of 19):

==============  ==================================================
Figure          r36 (r31)
==============  ==================================================
Setup           +0.360 ns func at ss (+0.399), +0.373 ns shift
                (+0.370)
Hold            +0.010 ns at ff, ``car_data[10]`` to
                ``car_data_q[10]`` (+0.033 ns, the same path)
Port skew       0.441 ns (0.461)
Clock-pin slew  120.3 ps at tt (120.3)
==============  ==================================================

The hold slack of the port path fell by 23 ps: the input path from
``car_data[10]`` runs through three buffers to the register, and the
sizing step made the last of them, ``place52285``, a ``buf_4`` (a
``buf_2`` in r31), which shortens the path. The recording run below
repeats these four checks with the same figures.

Recording run
-------------

runs/signoff.csv holds the figures of r36 since commit 46460da. They
come from ``signoff run signoff/hunter_sync.toml --only
bench,size,placement,routing,power,parasitics,slack,constrained,exceptions,corners,clocks,electrical,sdc,grid,macros,ir,antenna
--record`` in r36's clone, the checks whose figures the file holds and
those that their figures rest on; with ``--only``, ``--record`` renews
the figures of the checks that run. The first such run (dc05eb5, ``-j
12``, 17:05 to 17:23 UTC) passed all 17 checks and failed only record,
on the pending row for the record check that named r31's figures; the
row went out in the same commit as the file. The run again at 46460da
(``-j 4``, 17:27 to 17:47 UTC) printed

    SIGNOFF PARTIAL hunter_sync (not signed off): 17 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults

and left runs/signoff.csv as committed. The file against r31's:

=====================  ==============  ==============
Figure (runs/signoff)  r31             r36
=====================  ==============  ==============
setup_slack_ns         0.370019        0.36043
hold_slack_ns          0.033325        0.010189
power_mw               42.6512         42.7448
cell_area_um2          749017          759022
wire_length_um         3.3356e+06      3.33892e+06
=====================  ==============  ==============

The other 15 figures (bench windows and latencies, synthesized cells,
die and core area, period, endpoints and exceptions) equal r31's. The
checks that this run left out (the lock, function, logic, layout decks,
rebuilt and faults groups) run in the release build's whole sign-off
run, whose flow repeats r36's databases.

Own checks
----------

``make -k own_checks NUM_CORES=4`` on r36 (16:10 to 16:46 UTC) printed
``own checks PASS`` for assertions, scan_shift (8 chains of
1035/1035/1035/1035/1035/1035/1036/99 flops), scan_capture (no flop or
unloaded bit unknown, no SRAM port selected in test mode), xcheck,
xcheck_final, cell_list (0 instances outside the reduced list),
utilization (placed 50.56%), gated_flops (99.56%), idle_power and
exception_reasons (23 exceptions).

Power
-----

``make idle_power`` on r36's final database (15:49 to 16:07 UTC, and
again in the own checks with the same figures) and
``make clock_tree_power``, as for r31:

==================================  =========  =========  ========  ========
Item                                r31 full   r36 full   r31 idle  r36 idle
==================================  =========  =========  ========  ========
Standard cells                      12.368 mW  12.459 mW  0.935 mW  0.930 mW
Clock tree                          5.711 mW   5.706 mW   0.849 mW  0.845 mW
Clock nets, within the tree         3.102 mW   3.097 mW   0.385 mW  0.381 mW
Flops                               2.040 mW   2.042 mW   0.085 mW  0.085 mW
Combinational                       4.617 mW   4.712 mW   0.000 mW  0.000 mW
==================================  =========  =========  ========  ========

Both power targets still hold: 12.459 mW at full load (at most 12.5,
+0.091 mW from r31, almost all of it in the resized combinational
cells) and 0.930 mW idle (at most 0.95), 7.47% of full load, with
99.56% of the flops behind a gate. The tree keeps its 1,743 cells.
``clk`` arrives at the register clock pins at ss on the flow's SPEF at
5.023, 6.326 and 7.301 ns (r31: 5.057, 6.345 and 7.339 ns), 19.0 stages
on average.

Worst paths by class
--------------------

``make clock_report`` and ``make path_classes`` with
``PATH_STAGE=6_final.odb`` (flow SDC, flow SPEF, slow corner): the worst
``clk`` path is +0.545 ns (``u_sp_estimator.bin_read_q[17]``), the SRAM
read data +1.564 ns, the SRAM inputs +2.303 ns, the outputs +2.753 ns,
the inputs +5.605 ns and the reset recovery paths +0.866 ns. The one
negative figure, -0.062 ns, is again the scan input ``SCD`` of
``u_fabric_reset.stage2_q`` on ``hclk``, which sign-off's modes time
with ``scan_en`` held.

Picture
-------

runs/r36_routed.png shows the routed design of r36. Its placement is
r23's.
