.. ======================================================================
.. r07_first_route.rst
.. First pass through the clock tree and global routing
.. ======================================================================

r07: first clock tree and global route
======================================

The RTL of commit 9a004f2 was taken through placement, the clock tree and
global routing on 8 threads with the stage scripts that commit 662c6cd
then added (cts_repair.tcl, clock_report.tcl, grt_setup.tcl,
grt_antenna.tcl). Placement took 27 minutes, the tree 5 and global
routing 10. Global routing stopped with overflow, so detailed routing was
not started.

Clock tree
----------

The tree builder balanced the gated branches with 155 delay buffers,
part of them above the unit gates. The figures come from
flow/scripts/clock_report.tcl on 4_cts.odb with placement parasitics at
ss (the report inside the stage was empty because of a variable scope
fault in the script, mended before commit)::

    latency all   clk   sinks   7175  min   4.595 ns  max   6.171 ns  spread  1.575 ns
    latency all   hclk  sinks     98  min   2.349 ns  max   2.486 ns  spread  0.137 ns
    root clk  net clk          loads   2  hpwl     86.1 um  not routed
    tree clock buffers and inverters 1730, clock gates 196

Timing repair after the tree left three setup misses at ss::

    u_ugate_reg.u_icg/GATE                                -1.135
    u_ugate_cp.u_icg/GATE                                 -0.431
    u_gi_correlator.u_cordic.vector_q[32]/D               -0.036
    worst hold slack at ff                                +0.035

Both gate misses start at ``car_valid``. Its 4.9 ns budget counts from
the mean clock arrival (5.49 ns), while the unit gates beside the root
are clocked at 1.07 and 1.86 ns, so the enable has about 2 ns for the
1.9 mm from the east pins to the root and the OR of the enables
(``enable_reg`` holds ``enable_cp``). The plan takes the carrier and
sample valids straight into the unit gates, which cannot meet this with
4 to 5 ns of tree below the gates. The cure lies in the RTL (a port-side
gate that captures the carrier and its valid, so the unit gates see a
registered valid), and it is open.

A second tree built from the same placement with every clock net named
(``-clk_nets``, gated branches not balanced) used 19 delay buffers in
place of 155 and left four setup misses in place of 70 before repair,
with the same worst slack (-1.148 ns), a latency spread of 3.1 ns and 452
hold buffers in place of 261. The balanced tree was kept for now.

Global route
------------

=========  ==========  ==========  ========
Layer      Resources   Usage (%)   Overflow
=========  ==========  ==========  ========
met1       725,720     23.4        0
met2       748,835     18.7        5
met3       797,571     10.2        10
met4       508,394     6.3         4
=========  ==========  ==========  ========

Every one of the nine congested cells lay in the row of global routing
cells from y = 476.1 to 483.0 um, at the read data pins of the lower SRAM
row (columns 2 and 3). The lower row's read edge was at 479.1 um, 3.0 um
inside that row of cells, so the cell that holds the pins kept little
capacity. Commit fc431ea moves both SRAM rows by whole rows so that each
read edge lies near 0.8 um inside a cell (lower row 1.34 um, upper row
0.18 um short of a cell edge), which widens the south and middle channels
to 70.7 and 171.0 um. A second global route of r07 with congestion
allowed stopped again in the incremental route after repair, as it does
not take that option.
