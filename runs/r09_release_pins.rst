.. ======================================================================
.. r09_release_pins.rst
.. Second release attempt, stopped in global routing
.. ======================================================================

r09: second release attempt
===========================

``make final NUM_CORES=12`` ran in a fresh clone of commit 392a2cc, with
the SRAM rows set by the larger covered part of their edges (lower row
at 81.6 um, upper row at 660.96 um) and placement at 40% density.
Global routing was stopped by hand twice, the second time after the
change of commit 20a9094 had been pulled into the clone and global
routing alone had been run again from the same tree.

The register file's congestion of r08 was gone. The tree again used
balancing delay buffers (179) and repair left three unit-gate enables
short (flow/scripts/path_classes.tcl on 4_cts.odb, placement
parasitics)::

    u_ugate_cp.u_icg/GATE     -0.606
    u_ugate_reg.u_icg/GATE    -0.539
    u_ugate_fe.u_icg/GATE     -0.201
    worst hold slack          +0.051
    latency all   clk   sinks   7200  min   4.795 ns  max   6.859 ns  spread  2.064 ns

Global routing
--------------

In the first route, 228 of the 255 congested cells lay in the row of
routing cells from y = 1,076.4 to 1,083.3 um along the upper row's write
edge (1,077.50 um), mostly horizontal, one track short (capacity 14,
usage 15), where the five write ports' buses run with 45% of met1 and
35% of met2 held back. Commit 20a9094 holds back 30% of both. In the
second route the horizontal shortfall was gone, but 147 cells in the
same row kept a vertical overflow with a capacity of 0 or 1::

    violation type: Vertical congestion
        srcs: net:net45529
        comment: capacity:0 usage:1 overflow:1

The write port's met4 pins are 1.06 um deep, and the edge lay only
1.10 um into its routing cell, so the pins reached into the cell below,
which lies under the macro and has no capacity. Commit c99291d keeps
every macro edge's pins wholly inside the cell that the edge cuts, with
0.3 um to spare (lower row at 70.72 um, upper row at 658.24 um). The
release run r10 starts from that commit.
