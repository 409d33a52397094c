.. ======================================================================
.. r16_cell_list_cost.rst
.. Synthesis on the reduced and the full cell list
.. ======================================================================

r16: cost of the reduced cell list
==================================

The block is mapped on a reduced list of the kit's cells. The flow's
synthesis (``make synth``, ``ABC_AREA = 1``, ``-noabc -booth``, flat, no
adder map) ran three times on the RTL of commit b2b691a, each in its own
build folder. The reduced run uses the 53 cells that
flow/scripts/dont_use.py withdraws together with the platform's own list.
The full run takes the platform's list only (``DONT_USE_LIST`` names an
empty file), so only the cell list differs. Because the flow gives Yosys
no adder map, ABC maps single-output cells only and never picks a full or
half adder. A third run therefore adds the kit's adder map
(platforms/sky130hd/cells_adders_hd.v) to the full list, which changes a
second setting and shows what the adder cells would give. The reduced run
has the same cells by master as the synthesized netlist of the release
run r15.

Cells and area are counted by flow/scripts/cells_by_unit.tcl on
1_synth.odb. Depth is the worst register-to-register path into each
group's registers (OpenSTA in OpenROAD, ss 1.60 V 100 C Liberty, ideal
clocks, no wire load, no uncertainty and no derate). Levels are the cells
between the launch and the capture register, buffers and inverters
included.

Commands, commit b2b691a, 4 threads at most (three syntheses of two
threads side by side, then single-threaded reports)::

  make cell_list_cost
  flow/scripts/cell_list_cost.sh build/cell_list_cost_b2b691a

The first took 2 min 46 s (5 min 50 s of CPU), the second 3 min 9 s, and
both wrote the same build/cell_list_cost/cell_list_cost.rpt. The
following table gives the synthesized cells and area by unit.

================  ========  ========  ===========  ==========  ==========  ===========
Unit              Reduced   Full      Full, adder  Reduced     Full        Full, adder
                  cells     cells     map cells    um2         um2         map um2
================  ========  ========  ===========  ==========  ==========  ===========
cp_correlator     20,220    19,701    17,324       127,815     126,710     136,632
fe_farrow         11,631    11,400    6,802        66,912      66,561      63,804
sp_estimator      10,627    10,491    7,706        66,261      65,140      61,759
gi_correlator     6,857     6,675     5,077        39,508      38,773      39,135
loop_filters      4,121     4,068     4,092        29,726      29,331      31,823
reg_file          3,365     3,366     3,364        34,333      34,335      34,329
fe_derotator      3,245     3,173     1,881        19,634      18,619      17,100
delay_line        2,290     2,297     2,351        20,580      20,592      21,173
sym_timing        1,613     1,624     1,497        12,223      12,261      12,764
reg_bridge        1,388     1,389     1,387        8,822       8,802       8,785
fe_nco            1,319     1,373     1,398        8,153       8,332       8,920
Others            267       267       300          3,995       3,999       4,199
hunter_sync       66,943    65,824    53,179       437,961     433,456     440,423
================  ========  ========  ===========  ==========  ==========  ===========

Against the full list the reduced list costs 1,119 cells (1.7%) and 4,506
um2 (1.0%). The full run uses 117 withdrawn cells: 100 ``maj3_1``, 16
``a2bb2oi_1`` and 1 ``o2bb2ai_1``, and no adder, mux4, latch or drive-16
cell. With the adder map the full list takes 1,523 ``fa_1`` and 4,570
``ha_1`` (with 13 ``a2bb2oi_1`` and 4 ``o2bb2ai_1``), has 20.6% fewer
cells but 0.6% more area, because a ``fa_1`` is as large as several of
the gates it replaces.

The following table gives the worst path into each group.

=======================  =========  ============  ============  ============
Group (capture regs)     Registers  Reduced       Full          Full, adder
                                    ns / levels   ns / levels   map
=======================  =========  ============  ============  ============
Derotator multipliers    72         6.99 / 28     7.22 / 27     11.86 / 25
Farrow multipliers       166        7.13 / 25     7.18 / 26     12.97 / 31
CP accumulators          1,040      6.02 / 26     6.35 / 26     4.59 / 15
Argmax tree              438        6.75 / 24     7.03 / 20     7.45 / 22
=======================  =========  ============  ============  ============

The Farrow group holds the interpolator's digit products, the squarer and
the cube halves, and the argmax group its staged values and indices. On
the reduced list the worst Farrow path runs from ``square_mu_q[1]`` into
``cube_low_q[13]``, and the worst derotator path from ``low_beat_q`` (the
digit select) into ``q_cos_q[12]``. No withdrawn cell lies on any of the
four worst paths of the full run, whose paths are 0.06 to 0.33 ns longer
than the reduced run's. This is the spread of ABC's area mapping, not a
gain of the reduced list.

With the adder map the multipliers become ripple chains of ``fa_1``,
whose SUM output takes 1.01 to 1.10 ns at ss::

  1    0.006    1.060    5.778 v _91159_/SUM (sky130_fd_sc_hd__fa_1)
  1    0.006    1.097    6.875 v _91130_/SUM (sky130_fd_sc_hd__fa_1)
  1    0.006    1.097    6.781 v _90556_/SUM (sky130_fd_sc_hd__fa_1)

The squarer path reaches 12.97 ns (slack -1.11 ns) and the derotator
11.86 ns (slack -0.01 ns) against the 12.152 ns clock, with ideal clocks
and no wires. The accumulators get shorter (4.59 ns, 15 levels).

Not checked: placement, repair and routed timing of the full-list
netlists, so the figures compare mapping only. The run-to-run spread of
ABC under a small change of the cell set was not measured beyond the
repeated run, which gave the same report. The withdrawn cells of the full
run were counted for the block, not by unit. The latch, mux4 and
drive-16 withdrawals have no measured cost here because the full runs
did not choose those cells, and the placement stages, where drive-16
buffers would be offered to repair, were not run.
