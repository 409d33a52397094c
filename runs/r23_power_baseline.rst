.. ======================================================================
.. r23_power_baseline.rst
.. Power and clock tree of release 1.0, the baseline for 1.1
.. ======================================================================

r23 power baseline
==================

Release 1.0 is r23 (commit 63763db). Its power was measured once more,
before any change, as the baseline for release 1.1. Every figure below
comes from r23's own databases in its build folder: the final database
6_final.odb, the flow's routed SPEF 6_final.spef, and the two SAIF
windows that ``make idle_power`` wrote in r23's own-check run (full
load 727,321.5 to 1,391,294.6 ns, 54,638 cycles; idle 1,393,294.6 to
1,634,328.6 ns, 19,834 cycles, from the workload run of the bench). The
power figures are at tt (1.80 V, 25 C), the arrivals at ss (1.60 V,
100 C) with the functional SDC and its 5% OCV.

The class breakdown is that of ``make idle_power`` with the scripts of
63763db (build/reports/idle_power_breakdown.rpt of r23). The tree tables
come from ``make clock_tree_power`` (flow/scripts/clock_tree_roles.tcl,
tests/power/tree_power.tcl, tests/power/tree_breakdown.py, commit
6a8c594), run on the same database, SPEF and SAIF files. Its two totals,
8.5451 mW and 1.7934 mW, equal the clock class of the breakdown to the
last digit. The same two targets give the 1.1 figures.

Power by class
--------------

The following table gives r23's standard-cell power by class. The macros
are left out.

====================================  ======  =========  =========
Class                                 Cells   Full load  Idle
====================================  ======  =========  =========
Clock buffers behind a gate (clk)     2,165   6.525 mW   0.000 mW
Clock gates (clk)                     196     0.247 mW   0.020 mW
Clock buffers, ungated trunk (clk)    83      1.605 mW   1.605 mW
Clock tree of hclk                    32      0.168 mW   0.168 mW
Clock tree                            2,476   8.545 mW   1.793 mW
Flops behind a gate                   7,313   1.954 mW   0.000 mW
Flops on an ungated clock             32      0.086 mW   0.085 mW
Combinational cells                   78,154  4.610 mW   0.000 mW
Standard cells                        -       15.195 mW  1.879 mW
====================================  ======  =========  =========

Idle power is 12.37% of full load, and 99.56% of the flops are behind
a gate.

Clock tree by role
------------------

The tree walk starts at each clock port and passes buffers, inverters
and gates. It finds 2,476 cells, of which 199 are gates, and 7,266
``clk`` and 99 ``hclk`` sinks. The 2,325 cells that ``make
clock_report`` counts are the clkbuf and clkinv cells of the whole
netlist. The following table gives the ``clk`` cells by role, ahead of
every gate (trunk) and behind one.

==========================  ======  ==========  ==========  ==========
Role                        Cells   Trunk cells Full load   Idle
==========================  ======  ==========  ==========  ==========
H-tree level                660     4           1.751 mW    0.099 mW
Tree and register roots     193     3           0.458 mW    0.079 mW
Leaf and leaf split         329     0           0.420 mW    0.000 mW
Wire cut (buf_12 mostly)    237     12          3.092 mW    0.283 mW
Latency buffer              188     62          2.243 mW    1.141 mW
Dummy load                  641     2           0.166 mW    0.003 mW
Unit, port, leaf and SRAM   196     9           0.247 mW    0.020 mW
port gates
==========================  ======  ==========  ==========  ==========

Every buffer of the tree is a ``clkbuf_16`` (1,385) or a ``buf_12``
(222). The 641 dummy loads are the tree builder's, of fourteen cells
from ``clkbuf_1`` to ``clkbuf_16``, with no output. The latency buffers
are the tree builder's balance stages (``delaybuf_*``), each a
``clkbuf_16`` that drives one more ``clkbuf_16`` about 12 um away.

The trunk of ``clk`` takes 1.625 mW in idle, and its 62 latency buffers
1.141 mW of it, 61% of all idle standard-cell power. They form the
chains that delay the two port gates and the eight ungated ``clk``
registers to the mean arrival: 25 stages ahead of the ungated registers
(``delaybuf_164`` to ``delaybuf_188``, 0.46 mW), 7 and 13 stages ahead
of the port gates, and 17 shared stages on the way, which the unit gates
tap at stages 4 to 14.

Behind the gates, the guard-interval subtree (``u_ugate_gi``, delay
line and correlator, open in 80% of the full-load cycles) takes
3.934 mW, and 2.199 mW of it are 113 ``buf_12`` wire cuts on 25.6 mm of
clock wire. The front end's subtree takes 1.705 mW. The other five
subtrees take 1.028 mW together.

==================  ======  ==========
Unit gate           Cells   Full load
==================  ======  ==========
``u_ugate_gi``      451     3.934 mW
``u_ugate_fe``      225     1.705 mW
``u_ugate_sym``     81      0.564 mW
``u_ugate_sp``      260     0.213 mW
``u_ugate_cp``      712     0.148 mW
``u_ugate_reg``     421     0.102 mW
``u_ugate_loop``    181     0.001 mW
==================  ======  ==========

Clock arrival
-------------

The following table gives the ``clk`` arrival at ss, as the latest rise
at each clock pin.

==============================  ========  ========  ========  ==========
Pins, parasitics                Minimum   Mean      Maximum   Stages
==============================  ========  ========  ========  ==========
7,246 registers, flow SPEF      5.144 ns  6.761 ns  7.839 ns  18 to 31
7,246 registers, sign-off's     5.242 ns  6.888 ns  7.973 ns  18 to 31
20 SRAM clock pins, flow SPEF   6.406 ns  6.953 ns  7.730 ns  21 to 27
==============================  ========  ========  ========  ==========

A register's clock passes 23.3 cells on average, at 0.29 ns each. The
tree builder balances every gate's subtree to the slowest one, the
delay line's, whose SRAM port gates and capture registers are spread
over the whole macro band.
