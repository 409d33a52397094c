.. ======================================================================
.. r08_release_overflow.rst
.. First release attempt, stopped in global routing
.. ======================================================================

r08: first release attempt
==========================

``make final NUM_CORES=8`` ran in a fresh clone of commit fc431ea, the
frozen RTL (d695bf1) with the SRAM rows moved after r07. It was stopped
by hand 20 minutes into global routing, which was still removing
overflow by dropping the clock nets' non-default rules one at a time.

Synthesis gave 66,343 cells (433,963.7 um2), 45.08% of the core with the
macros, so the outline did not move. Placement met the clock with ideal
clocks (worst setup slack +0.26 ns). The tree builder again balanced the
gated branches with 157 delay buffers::

    latency all   clk   sinks   7200  min   4.651 ns  max   6.089 ns  spread  1.438 ns
    latency all   hclk  sinks     98  min   2.297 ns  max   2.507 ns  spread  0.210 ns
    root clk  net clk          loads   2  hpwl     95.7 um  not routed
    tree clock buffers and inverters 1785, clock gates 197

Repair after the tree left two setup misses, both at the continual-pilot
unit gate (worst -0.275 ns, from ``car_valid`` as in r07), and inserted
272 hold buffers (hold +0.050 ns at ff).

Global routing
--------------

After 25 of its 30 iterations the router reported 306 congested cells in
two groups (congestion-25.rpt):

======================================  =====  ==========================
Place                                   Cells  Nets
======================================  =====  ==========================
x 2,000 to 2,260, y 1,650 to 1,800 um   about  the register file's table
                                        130    entries, their gates and
                                               clock nets, the read muxes
y 1,083.3 to 1,090.2 um, whole width    about  the upper SRAM row's write
                                        170    port pins
======================================  =====  ==========================

The upper row's top edge, which carries the write port, lay at
1,085.66 um, 2.36 um into a routing cell, after r07's change had set only
the read edges. The table of 64 entries of 15 bits, each entry with its
own gate, and its two 64-way read muxes had been packed to the placer's
50% target in a logic band that is 13% full overall.

Commit 392a2cc sets each SRAM row where the larger covered part of its
two edges is least (lower row 1.34 and 1.20 um, upper row 1.10 and
1.44 um, middle channel 162.8 um) and lowers the placement density to
40%. The release run r09 starts from that commit.
