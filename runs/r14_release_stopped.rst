.. ======================================================================
.. r14_release_stopped.rst
.. Release run of commit 0caa407, stopped after global routing
.. ======================================================================

r14: release run, stopped at global routing
===========================================

A fresh clone of commit 0caa407 ran ``make signoff NUM_CORES=12`` from an
empty build folder. It carried the AHB change of commit 58f6897, which
masked the unreset ``early_q`` with the fabric reset so that
``hreadyout`` is high in reset before the first ``hclk`` edge (``make
xcheck`` had failed on it). The fabric reset leaves its synchronizer
from a falling-edge flop, so that mask made a half-cycle path into the
``hreadyout`` port::

    Startpoint: u_fabric_reset.stage2_q$_DFF_NN0_ (falling edge, hclk)
    Endpoint:   hreadyout (output port clocked by hclk)
    10.000  clock hclk (fall edge)
    11.800  u_fabric_reset.stage2_q/CLK_N
    13.709  hreadyout (out)             data arrival time
    12.562                              data required time (9.0 ns budget)
    -1.148                              slack (VIOLATED)

That is the functional SDC at ss on the database after the tree, with
placement parasitics; the flow's own repair reported -5.22 ns after the
tree and -5.10 ns after global routing on the same endpoint and could not
mend it. The run was stopped after global routing, and commit 6a933ee
took the mask out again, so ``make xcheck`` fails once more (open).

Figures up to global routing, which the run of 6a933ee repeats:

=================================  =====================================
Figure                             Value
=================================  =====================================
Wire-cut buffers after the tree    252 in 103 nets
Hold buffers after the tree        676
``clk`` latency (flow report)      5.50 to 8.74 ns
``hclk`` latency                   1.69 to 2.30 ns
Tree buffers and inverters         1,822, with 199 clock gates
Global routing                     0 overflow, 4.51 m
Repair at global routing           325 slew violations, 181 buffers
Antenna diodes                     2,043 in the first pass
=================================  =====================================
