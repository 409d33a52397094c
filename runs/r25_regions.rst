.. ======================================================================
.. r25_regions.rst
.. Unit regions with the unit hierarchy kept
.. ======================================================================

r25: unit regions, fourth attempt
=================================

r12 showed that regions hold only registers when synthesis is flat. This
run keeps eleven unit modules through synthesis (``HS_UNIT_REGIONS=1``,
flow/scripts/unit_hierarchy.tcl), so that every cell of a unit starts
with its instance name, and places four regions in data-flow order
before the first placement (flow/scripts/unit_regions.tcl). The default
flow exports the same settings as before, byte for byte.

========== ================= ================ ===================================================
Region     x (um)            y (um)           Members
========== ================= ================ ===================================================
front_end  20.2 to 698.7     1079.8 to 1901.3 u_fe_nco, u_fe_derotator, u_fe_farrow, u_igate_fe
guard      698.7 to 1923.3   1079.8 to 1449.8 u_gi_correlator
registers  1923.3 to 2764.6  1531.4 to 1901.3 u_reg_file, u_reg_bridge, u_ahb_slave
pilots     2764.6 to 3825.8  1079.8 to 1901.3 u_cp_correlator, u_sp_estimator, u_sym_timing,
                                              u_east_pipe, u_igate_car
========== ================= ================ ===================================================

Symbol timing joins the pilots: it takes the east pipe's samples and
drives the fft pins on the east edge. The loops stay free: they connect
the guard correlator, the pilot units, the front end (NCO and rate
steps) and the registers, and placed between the guard and register
regions. The delay line and the top-level logic stay free as well.

Runs
----

Build folder /var/cache/hunter_sync/s4/regions (``flow``, 4 threads),
against r23 (/var/cache/hunter_sync/rel4_build/flow, 12 threads).

The untimed run (``FLOW_PLACE_ARGS="GPL_TIMING_DRIVEN=0"``, kept in
``untimed_flow``) converged in global placement, with every region's
overflow below 0.1, but its detailed placement failed twice:

- DPL-0036, 438 cells unplaced: global placement and repair leave cells
  of no region inside the regions (car port registers, port buffers,
  repair buffers), and detailed placement keeps each region for its own
  members, so they found no free site within reach. Such cells now join
  the region they lie in after repair (2,965 cells,
  unit_regions_post.tcl); the delay line is left out of that.
- DPL-0033, region check on four cells: the region edges cut rows and
  sites. The edges now lie on the site and row grid.

Both fixes were applied to the run's resized database, and detailed
placement then passed. The timing-driven run (``make detail_place``,
``flow``) ran the committed scripts from the first placement on, with
synthesis and floorplan kept.

Figures
-------

==============================  ===============  ===============  ===============
Figure                          r23              r25 untimed      r25 timed
==============================  ===============  ===============  ===============
Synthesized cells               66,907           74,870           74,870
Netlist cell area (um2)         436,451          468,259          468,259
Placed cells                    82,648           81,569           90,750
Global placement end            0.099 at 469     0.098 to 0.100   reverted at 406
Global placement time (s)       1,930 (12 thr.)  125 (4 thr.)     1,769 (4 thr.)
HPWL after global place (m)     2.778            2.542            3.458
Repair after placement (s)      33               2,240            37
HPWL after detailed place (um)  2,691,295        2,819,861        3,232,576
Worst setup slack (ns)          -0.139           -9.246           -0.226
Setup TNS (ns)                  -0.236           -8,325           -0.226
==============================  ===============  ===============  ===============

Synthesis with the units kept maps 7,569 more nand2_1 and 2,318 more
nand3_1 cells; the constraint check still matches every SDC object. The
first placement without pins, untimed in both flows, ends at 2.305 m
against r23's 2.147 m. Slack is on placement parasitics at ss, from
``make path_classes``. The untimed run's worst paths end on scan enable
pins: repair chained 50 buf_12 on scan_en to 20.67 ns; its worst data
pin has 0.000 ns. The timed run's worst path is the hclk scan hop into
u_fabric_reset (-0.097 ns in r23), and clk has +0.930 ns.

Region fill, members' area over the region's after repair, was 21.2%,
10.8%, 22.4% and 30.2% untimed and 22.9%, 11.3%, 22.4% and 34.8% timed
(front end, guard, registers, pilots).

Cause of the failure
--------------------

The timed placement diverged at its second timing-driven repair
(GPL-0324: overflow up by 0.257, wire length up 32.4% in one region)
and went back to iteration 406, at overflow 0.193. Repair inserts its
buffers as cells of no region, and the placer counts the regions as
fixed area for such cells, so after the first repair (19,444 new cells,
95,097 um2) they were pushed out of the units they serve: wire length
rose from 2.78 m to 3.97 m between iterations 270 and 400, where r23's
fell back to 3.10 m. After repair 13,561 cells lay inside regions they
did not belong to. The picture (/var/cache/hunter_sync/s4/regions/
placed.png) shows the front end's buffers strung east of its region and
the delay line's logic in the channel between columns 2 and 3, which
the lifted blockages left open.

The untimed run converges, but 2,240 s of repair after placement and a
scan enable chain of 20.67 ns make it no substitute. A next run would
keep the placer's repair virtual with regions (GPL_KEEP_OVERFLOW=0), so
that buffers come only after placement and join their regions as in the
untimed run, and would keep the free cells out of the channels that the
lifted blockages open. Neither was run. The flow stays without regions.

The option's scripts (``HS_UNIT_REGIONS``, unit_hierarchy.tcl,
unit_regions_clear.tcl and the changes to unit_regions.tcl and
unit_regions_post.tcl) are those of commit 0601771. They were taken out
of the flow again after the merge, since the flow stays without regions.
