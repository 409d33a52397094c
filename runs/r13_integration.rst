.. ======================================================================
.. r13_integration.rst
.. Integration of the RTL changes and the clock plan, to global route
.. ======================================================================

r13: integration run to global routing
======================================

The SRAM input drivers that the clock-tree stage reported were never
inserted in this run (runs/r15). The RTL of commit ae255bd (port
registers on the carrier and sample
inputs, SRAMs deselected in test mode, the AHB reset rework) went through
synthesis and placement in build/flow with ``make grt NUM_CORES=8``. The
clock-tree and global-route stages were then run three times as the
scripts changed (``do-cts do-5_1_grt`` on the same placement, the last at
commit cabc530 on 3 threads). Before it, two tree experiments (ctsA and
ctsB) rebuilt the tree of the release run r10's placement with the SRAM
pin script and the first wire-cut settings.

Synthesis and placement
-----------------------

=================================  =====================================
Figure                             Value
=================================  =====================================
Synthesized cells                  66,953 (437,961 um2)
Starting utilization               45.14% (45.08% at freeze)
Placed standard cells              82,846
Setup after detailed placement     -0.09 ns, TNS -0.17 ns (ideal clocks)
=================================  =====================================

Clock tree
----------

Every clock wire is cut at 250 um after the tree (cts_repair.tcl). The
first tree let the cut take any buffer of drive 12 or more that was not
withdrawn, and the repair chose ``bufbuf_8`` and ``clkdlybuf4s18_2``
(0.3 to 0.4 ns a stage at ss), so an SRAM clock pin came 14.3 ns after
the root and 4,407 endpoints missed hold. With only ``buf_12`` and
``clkbuf_16`` allowed for the cut:

============================  ==============  ===============  =============
Figure (flow report, ss/ff)   r10 tree        r13 first tree   r13 tree
============================  ==============  ===============  =============
``clk`` latency               4.09-5.63 ns    6.91-14.29 ns    5.86-8.65 ns
``hclk`` latency              1.84-2.03 ns    1.71-3.08 ns     1.72-2.34 ns
Tree buffers and inverters    1,915           1,820            1,815
Wire-cut buffers              -               238              239
Hold buffers after the tree   -               not finished     687
============================  ==============  ===============  =============

The r10 column is from its routed database with the extracted SPEF, the
r13 columns from placement estimates; the latest ``clk`` pins are the
SRAM clock pins in both r13 trees.

Clock-pin slew at global routing was measured by a scratch script with
one corner loaded and the global-route parasitics read from the guides;
the same count is now part of flow/scripts/clock_report.tcl, which
takes the worst over the loaded corners.

=====================================  ==========  =========  ==========
Design                                 tt worst    ss worst   over 150 ps
                                                              at tt
=====================================  ==========  =========  ==========
r10 (stock tree)                       1.069 ns    -          58
ctsB (r10 placement, cuts by drive 8)  0.148 ns    0.228 ns   0
r13 tree                               0.127 ns    0.193 ns   0
=====================================  ==========  =========  ==========

r10 went from 58 pins over 150 ps at global routing to 134 (flops and
macro pins) after detailed routing and extraction, so the estimate is
optimistic.

The port registers' arrivals were estimated on the r13 tree with the
placement parasitics: the first flops of the chains (column capture
registers in the middle channel, which take ``scan_in``) came up to
1.6 ns and the chain ends (which drive ``scan_out``) up to 1.2 ns ahead
of the mean of 110 port registers. The chains now start and end on
functional port registers (commit 0caa407), which this run does not
have.

Global routing
--------------

A first global route with 40% slew and 20% capacitance margins in every
repair ran its repair at about 1,000 nets a minute and was stopped; a
placement repair with the same margins stopped with signal 11 after
10,000 of 84,775 nets. The margins were dropped (commit cabc530). The
last global route:

=================================  =====================================
Figure                             Value
=================================  =====================================
Overflow                           0 on every layer, 4.49 m
Repair                             378 slew violations, 225 buffers, 81 s
Setup after repair                 -0.405 ns, 2 endpoints, both
                                   ``u_fabric_reset.stage2_q/SCD``
Hold after repair                  met, 9 buffers
Antenna diodes                     2,787 in five passes
=================================  =====================================

The two setup endpoints are the scan input of the fabric reset
synchronizer's falling-edge stage. The flow SDC leaves ``scan_en`` free,
so it times that shift path as a half cycle of the 50 MHz ``hclk``;
sign-off holds ``scan_en`` at 0 in func and times shift at 25 MHz. The
run was not routed further.
