.. ======================================================================
.. r11_mapping.rst
.. Speed-script mappings against the area script, at placement
.. ======================================================================

r11: ABC speed script against the area script
=============================================

The flow maps every cell with ABC after Yosys's ``synth``, on the
typical Liberty with the clock period given to ABC. ``ABC_AREA = 1``
selects the area script (strash, dch, map, then buffering and sizing)
and ``ABC_AREA = 0`` the speed script (five rounds of &syn2, &if,
&synch2 and &nf). ``-noabc`` only leaves out the generic ``abc -fast``
pass inside ``synth``. Two runs took the frozen RTL of d695bf1 through
detailed placement in the fixed outline with the speed script, with and
without ``-noabc``, 4 threads each (commit c4c2ccf,
``make detail_place FLOW_BUILD=build/flow_mapS0 ABC_AREA=0 SYNTH_ARGS=-booth``
and ``SYNTH_ARGS="-noabc -booth"`` for S1). The reference is the release
run r10, the area script with ``-noabc`` on the same RTL and outline.
Timing is at ss with ideal clocks and placement parasitics, from the
detailed placement report.

========================  ============  ============  ============
Figure                    r10 area      S1 speed      S0 speed
                          -noabc        -noabc        with abc -fast
========================  ============  ============  ============
Synthesized cells         66,343        53,973        53,775
Synthesized area (um2)    433,964       435,713       432,123
Placed cells              81,287        73,421        73,361
Placed area (um2)         779,252       870,672       863,839
Repair buffers            16,799        22,904        22,892
Worst setup slack         -0.12 ns      -7.07 ns      -8.80 ns
Total negative slack      -0.19 ns      -452.2 ns     -540.6 ns
========================  ============  ============  ============

The speed script gives 19% fewer synthesized cells, but its netlist
misses the clock by 7 to 9 ns after placement and repair, and placement
needs 6,100 more buffers and 12% more area. Its timing-driven global
placement took 38 minutes (S1, 2,278 s) and 39 minutes (S0, 2,343 s) on
4 threads, against 17 minutes (1,045 s) on 12 threads in r10. The area
script with ``-noabc`` stays the flow's mapping.

Cells by unit, counted by flow/scripts/cells_by_unit.tcl (each unnamed
cell with the nearest named cell in its fanout):

================  ========  ========  ========
Unit              r10       S1        S0
================  ========  ========  ========
cp_correlator     23,369    20,137    20,375
fe_farrow         13,484    13,322    13,961
sp_estimator      12,908    11,622    11,128
gi_correlator     8,550     6,881     6,343
loop_filters      4,861     4,089     4,130
delay_line        4,194     4,197     4,110
reg_file          4,033     3,605     3,676
fe_derotator      3,743     3,590     3,609
reg_bridge        1,922     2,039     2,046
sym_timing        1,907     1,663     1,592
fe_nco            1,671     1,633     1,782
Others            645       643       609
================  ========  ========  ========

The why of the speed script's slow paths was not traced beyond the
totals; the worst paths by class were not reported for S0 and S1.
