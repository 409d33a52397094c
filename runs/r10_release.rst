.. ======================================================================
.. r10_release.rst
.. Release run from a clean checkout to GDS and sign-off
.. ======================================================================

r10: release run
================

A fresh clone of commit c99291d ran ``make final NUM_CORES=12`` from an
empty build folder to 6_final.odb, its SPEF and the GDS in 90 minutes.
Commit fdf860f, which changed only the Makefile and run records, was then
pulled into the clone, and ``make signoff NUM_CORES=12`` found the flow up
to date and ran the sign-off command and the project's checks side by
side (35 minutes). The RTL is the frozen RTL of commit d695bf1.

Flow
----

=================================  =====================================
Figure                             Value
=================================  =====================================
Synthesized cells                  66,343 (433,963.7 um2)
Die, core                          3,846.06 x 1,923.04 um, 45.08% at start
SRAM rows                          lower at 70.72 um, upper at 658.24 um
Placed standard cells              86,145 (fill, tap and decap aside)
Global route                       0 overflow, 4.27 m, after 5 iterations
Antenna diodes                     2,114 at global route, 0 violations left
Detailed route                     0 violations, 539,660 vias
Worst setup after global route     -0.264 ns (u_ugate_cp enable), 13 ends
=================================  =====================================

Clock tree figures from flow/scripts/clock_report.tcl on 6_final.odb
with the extracted SPEF (``make clock_report PATH_STAGE=6_final.odb``)::

    latency all   clk   sinks   7200  min   4.088 ns  max   5.634 ns  spread  1.546 ns
    latency all   hclk  sinks     98  min   1.839 ns  max   2.026 ns  spread  0.187 ns
    root clk  net clk          loads   2  hpwl     91.6 um  87.32 um routed
    root hclk net hclk         loads   3  hpwl    473.9 um  465.23 um routed
    tree clock buffers and inverters 1915, clock gates 197

Sign-off
--------

``signoff run signoff/hunter_sync.toml`` on the routed design, modes func
and shift at ss 1.60 V 100 C, tt and ff 1.95 V -40 C, with extracted
parasitics. The following table gives each check's result.

===========  ======  ===================================================
Check        Result  Figure or finding
===========  ======  ===================================================
bench        pass    12 runs; 9.000 cycles a sample, latency 14 (15), 17
coverage     pass    98.7% of lines, 97.9% of branches
mutants      pass    28 of 30, 19 of 20 in control
gatesim      pass    synthesized and final netlist, four starts each
equiv, rtl   pass    compared with scan_en and test_mode at 0
size         pass    66,333 synthesized cells
slack        pass    setup +0.030 ns at ss (car_valid to u_ugate_cp),
                     hold +0.009 ns at ff, both modes
corners,     pass
parasitics
placement,   pass
macros,
grid,
routing,
antenna
power, ir    pass    41.9 mW at tt over the full-load window (30.3 mW
                     of it the macros' 3 mW estimate), drop 0.015%
drc, lvs     pass    0 markers; the SRAM is the kit's black box
sdc,         pass
constrained,
exceptions
goals        pass    throughput and both latencies within limits
structure    open    six unread AHB inputs not listed (listed since)
crossings    open    five schemes not listed (listed since)
clocks       open    port register 0.79 ns from the mean (limit 0.5),
                     clock slew 460 ps at tt (limit 150)
electrical   open    889 pins over 0.5 ns slew at ss, worst the SRAM
                     clock pins (1.454 ns)
record       open    no runs/signoff.csv yet
===========  ======  ===================================================

The verdict was SIGNOFF FAIL, only because the pending list still named
the checks that now pass. The pending list now holds clocks, electrical,
the record and the placed cell count.

The project's own checks all passed on the same database:

===============  ======================================================
Check            Result
===============  ======================================================
assertions       12 runs, no assertion fired (229 s)
scan_shift       chains of 1,025, 1,026, 1,026, 1,025, 1,026, 1,026,
                 1,026 and 98 flops, measured as traced (103 s)
xcheck           synthesized and final netlist, no unknown control
                 output after reset, ID read OKAY
cell_list        0 instances outside the reduced list (86,145 checked)
utilization      45.08% at start, 49.74% placed
gated_flops      99.62% of flops behind a clock gate (7,250 of 7,278)
idle_power       idle 0.949 mW over full load 11.602 mW, 8.18% (limit
                 15%), typical corner with the routed SPEF
===============  ======================================================

The open items come from the clock tree. The port gates of the SRAM
clock pins and the unit gates drive long nets that the tree builder
leaves unbuffered, and the last flop of scan chain 4 is a port register
of ``scan_out[4]`` that sits 0.79 ns early. The unit gates' enables from
``car_valid`` close with 30 ps to spare at ss only after extraction; the
flow's own estimate after global routing had them 0.26 ns short.
