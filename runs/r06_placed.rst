.. ======================================================================
.. r06_placed.rst
.. Placed reference design
.. ======================================================================

r06: placed reference
=====================

``make detail_place`` at commit 075ea12 on 8 threads took the full
design through detailed placement in about 25 minutes, with the same
flow as r02 and the clock gate placement that takes the free slot
nearest the root. The following table gives its figures.

============================  ==================================
Figure                        Value
============================  ==================================
Synthesized cells             66,130 (0.432 mm2)
Die                           3,846.06 x 1,923.04 um
Utilization at floorplan      45.06%
Placed cells                  80,254 (15,441 placement buffers)
Tap cells                     58,427
Setup slack at ss             +0.11 ns, TNS 0
Hold slack at ff              +0.16 ns
Scan chains                   7 x 1,022 or 1,023 on clk, 98 on hclk
Floorplan check               every item passes
Early sign-off check          lock, constrained, sdc, exceptions, taps pass
============================  ==================================

The worst setup paths by class at ss, from ``make path_classes``
(flow/scripts/path_classes.tcl, placement parasitics)::

    worst slack max 0.108     worst slack min 0.151    tns max 0.000
    group clk           u_gi_correlator.u_cordic.vector_q[32]/D        +0.108
    group hclk          u_ahb_slave.acc_req/D                          +7.214
    group asynchronous  u_sp_estimator.previous_i_q[5]/RESET_B         +6.251
    from SRAM read data u_delay_line.g_col[4].capture_q[24]/D          +2.985
    to SRAM inputs      u_delay_line.g_col[0].u_ram_lo.u_macro/din0[1] +4.404
    to outputs          fft_data[1]                                    +3.106

The worst core path is the guard correlator's CORDIC, two iterations in
one cycle. The half-cycle read path from the macros to the middle-channel
capture registers keeps 2.99 ns, an estimate on the typical-only model.
The per-unit classes of the script report reset recovery first, so they
say nothing about each unit's data paths; that is a fault of the script
to mend.

The placed cell count is twice the plan's 38,000 although the cell area
is on plan; the flow's area-script mapping with ``-noabc`` keeps many small
gates (r04 compared it with one that adds ``abc -fast``). The placed units
do not follow the planned data-flow order (continual-pilot correlator on
the west half of the band, see r05). Timing rests on ideal clocks and
placement parasitics only: no clock tree, routing or extraction yet, and
paths through the SRAM use its typical-only view, so they are estimates.
