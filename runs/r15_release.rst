.. ======================================================================
.. r15_release.rst
.. Release run of commit 6a933ee to GDS and sign-off
.. ======================================================================

r15: release run
================

A fresh clone of commit 6a933ee ran ``make signoff NUM_CORES=12`` from an
empty build folder: the flow to 6_final.odb, its SPEF and the GDS in 76
minutes, then the sign-off command and the project's own checks side by
side (``make -k -j 2 signoff_run own_checks``, 33 minutes, 109 minutes in
all). The RTL carries the port registers, the SRAM test mode and the AHB
reset rework (R19 to R22), and the flow the clock plan of specification
13.1. Commit 7db9c6d then changed only signoff/pending, and a second
whole sign-off run with ``--record`` on the same database wrote
runs/signoff.csv.

Flow
----

=================================  =====================================
Figure                             Value
=================================  =====================================
Synthesized cells                  66,953 (437,961 um2), 45.14% at start
Placed cells, final                89,574 standard cells, 50.11% of the
                                   core with all cells but filler
SRAM input drivers, port gates     none (see below), 20 gates moved
Wire-cut buffers after the tree    239 in 93 nets
Hold buffers                       446 after the tree, 34 at global route
Global route                       0 overflow, 4.53 m
Antenna diodes                     3,279 at global route, 0 violations
Detailed route                     0 violations, 3.36 m, 556,781 vias
Stage times (12 threads)           synthesis 1.4, global placement 20,
                                   tree 4, global route 9, detailed
                                   route 27, final report 4 minutes
=================================  =====================================

Clock tree figures from ``make clock_report PATH_STAGE=6_final.odb``
(flow SPEF, worst over ss and ff) against the release run r10::

    r10  latency clk   sinks 7200  min 4.088 ns  max 5.634 ns  spread 1.546 ns
    r15  latency clk   sinks 7266  min 5.436 ns  max 8.237 ns  spread 2.801 ns
    r10  latency hclk  sinks   98  min 1.839 ns  max 2.026 ns  spread 0.187 ns
    r15  latency hclk  sinks   99  min 1.633 ns  max 2.180 ns  spread 0.546 ns
    r15  slew  clock pins 7365  worst 0.281 ns  over 150 ps 499  over 0.5 ns 0
    r15  root clk net clk  loads 2  hpwl 172.9 um  162.37 um routed
    r10  tree clock buffers and inverters 1915, clock gates 197
    r15  tree clock buffers and inverters 1875, clock gates 199

The latest ``clk`` pin is an SRAM clock pin in r15. SRAM pin slacks from
``make sram_slack`` (sign-off's extraction of each corner, functional
SDC with the guard band):

==============  ==========  ==========  ==========  ==========
Pins            setup ss    hold ss     setup ff    hold ff
==============  ==========  ==========  ==========  ==========
addr0           3.151 ns    0.810 ns    8.404 ns    0.138 ns
din0            2.246 ns    0.699 ns    8.211 ns    0.099 ns
csb0            6.602 ns    0.829 ns    9.703 ns    0.136 ns
addr1           2.033 ns    1.561 ns    8.049 ns    0.355 ns
csb1            6.275 ns    1.023 ns    9.548 ns    0.201 ns
dout1 capture   0.730 ns    6.146 ns    3.620 ns    6.339 ns
==============  ==========  ==========  ==========  ==========

The macro clock pins arrive at 6.01 to 8.47 ns at ss, their capture
registers at 5.89 to 6.82 ns, so the half-cycle read path keeps 0.73 ns
(3.46 ns in r10, where the macros' clocks came early).

Sign-off
--------

The first whole run ended SIGNOFF FAIL: 26 checks passed, slack and
record failed (the record against r10's csv), clocks and electrical
open on r10's pending rows. The following table gives each check.

===========  ======  ===================================================
Check        Result  Figure or finding
===========  ======  ===================================================
bench        pass    12 runs; 9.000 cycles a sample, latency 15 (16), 18
coverage     pass    98.7% of lines, 97.9% of branches
mutants      pass    26 of 30, 17 of 20 in control
gatesim      pass    synthesized and final netlist, four starts each
equiv, rtl   pass    7,366 registers' next states proved
crossings    pass    7 of 7, the reworked reset schemes included
size         pass    64,991 cells, buffers and ties aside
slack        fail    setup -0.202 ns at ss in func, scan_in[7] to the
                     falling-edge head of chain 7 (SCD); hold -0.045 ns
                     at ff on 5 scan inputs, func and shift; every other
                     setup and hold check passes (shift setup +0.178 ns)
clocks       open    port registers 0.742 ns from their mean at ss (26
                     of 94; 0.437 at tt, 0.311 at ff); clock-pin slew
                     185.9 ps at tt on 10 of 7,345 pins
electrical   open    971 pins over 0.5 ns at ss, 1 at tt
routing,     pass    0 violations, 0 opens, 0 shorts, 0 antenna nets
antenna
drc, lvs     pass    0 markers of 236 rules; the SRAM is the kit's black
                     box
power, ir    pass    45.09 mW at tt over the full-load window (macros at
                     the 3 mW estimate), drop 0.015%
goals        pass    throughput, both latencies, the fixed outline
placement,   pass
macros,
grid, sdc,
constrained,
exceptions,
corners,
parasitics,
structure
===========  ======  ===================================================

The project's own checks on the same database:

===============  ======================================================
Check            Result
===============  ======================================================
assertions       12 runs, no assertion fired, update latencies held
scan_shift       chains of 1,035 (six), 1,036 and 99 flops shift
scan_capture     2 patterns, no flop or unloaded bit unknown, no SRAM
                 port selected in test mode
xcheck           FAIL on both netlists: ``hreadyout`` unknown in reset
                 before the first ``hclk`` edge (``early_q`` has no
                 reset, runs/r14)
cell_list        0 instances outside the reduced list
utilization      core on the fixed outline, 45.14% at start, 50.11%
                 placed
gated_flops      99.56% of flops gated (7,313 of 7,345)
idle_power       13.76% (2.043 of 14.841 mW, tt, routed SPEF), limit 15%
===============  ======================================================

Against r10 the clock class of the slew failures is gone (486 clock
pins over 0.5 ns at ss in r10, 5 wire-cut pins now), and the SRAM clock
pins went from 1.454 ns to a short net beside each gate. What remains is
data nets. The SRAM input drivers are not in this run: sram_pins.tcl
looked the macro pins up by a pattern that matched none, every
``insert_buffer`` call warned RSZ-3015 (no loads) and inserted nothing,
and the stage still reported 520 drivers. Commit d8b3d3b finds the pins
by their exact path and checks each insertion; a test on r15's placed
database inserted all 520. r13 and r14 lacked them too. Their repair works to the 0.5 ns limit itself on estimated
parasitics; 453 of the 971 failing pins are antenna diodes added after
it, 176 are repair-buffer inputs, about 110 are scan-enable pins, and 42
are SRAM data and address pins behind hold buffers. Repair margins
stopped the placement repair (r13) and the routed-design repair stopped
on DRT-1010, so neither runs. The idle ratio rose from 8.18% to 13.76%:
the wire-cut buffers on the ungated trunk, the two port valid flops at
the die edges and their branches toggle in idle.

The port-register skew at ss comes from the carrier port registers
behind ``u_igate_car`` at the east edge (7.26 ns) against a mean of
6.52 ns; the tree does not balance the port registers as a group. The
setup miss at ss is the scan input of the fabric reset synchronizer's
falling-edge stage, which leads chain 7: in func ``scan_en`` holds that
input deselected, but the check stands. The hold misses are scan paths
that the flow repaired with 0.05 ns of margin against its own
extraction.
