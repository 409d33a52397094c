.. ======================================================================
.. r22_release.rst
.. Run r22: nets around the SRAMs and the release build
.. ======================================================================

r22: nets around the SRAMs and the release build
================================================

r21 left three pins over 0.5 ns of slew at ss on sign-off's extraction
(``clkbuf_0_clk_gi/A`` 0.5008 ns, ``ANTENNA_237/DIODE`` 0.5007 ns,
``wire53655/A`` 0.5005 ns), and a fourth pin at 0.4897 ns
(``place45886/A``) within 5% of the limit. Each net was read on r21's
routed database with sign-off's ss parasitics before anything changed.

- ``clkbuf_0_clk_gi/A`` and ``ANTENNA_237/DIODE`` sit on one clock net,
  from the wire cut ``wire54385`` (``buf_12`` at 1953, 1080 um, input
  slew 0.057 ns) to the root of the ``clk_gi`` subtree at 1954, 651 um.
  The pins lie 430 um apart across the upper-row macro ``g_col[2]``, but
  the net was routed 1,236 um around it through the channel at x = 2284
  um (met1 405 um, met2 225 um, met3 251 um, met4 356 um), with 0.243 pF
  of wire. The cut had been spaced on the straight line and legalised to
  the macro's edge, and the tree stage's estimate never saw the detour.
- ``wire53655/A`` is driven by the placement buffer ``place51335``
  (``buf_12``, input slew 0.236 ns) across the lower-row macro
  ``g_col[2]``: 520 um apart, routed 1,026 um through the channel at x =
  1573 um on met1 and met2, 0.184 pF of wire.
- ``place45886/A`` is a straight 603 um net along the channel between
  the rows, driven by a ``buf_6``. Repair at global routing had left it
  under 0.36 ns on its own estimate.

The diode on the clock net adds 1 fF to 0.25 pF and is not the cause.
The SRAMs block met1 to met4, so the cause of the three worst pins is a
net whose path must go round a macro, which no estimate before routing
measured.

1. Fixes
--------

flow/scripts/macro_crossing.tcl finds, for every net, the loads that
neither L-shaped route can reach without crossing a macro, and the
shortest path to them through a channel 20 um outside the macro. The
following table gives where it acts.

==========================  ==========================================================
Stage                       Action
==========================  ==========================================================
Tree (cts_repair.tcl)       After the wire cuts are legalised, a clock net whose
                            channel path exceeds 900 um has its cut moved halfway
                            along the path from the cut before it, where that cut's
                            input wire is under 225 um; otherwise it gets a
                            ``buf_12`` in the channel
Before global routing       A data net whose channel path exceeds 600 um gets
(grt_setup.tcl)             ``buf_12`` stages in the channel, so that the stage's
                            repair times and sizes them
Global-route repair         ``repair_design -max_wire_length 500`` in place of the
(grt_setup.tcl)             stock helper, for long straight nets
After repair                The crossing pass again, with incremental global
(grt_antenna.tcl)           routing, before the diode pass
==========================  ==========================================================

2. Runs
-------

The following table gives the runs of this series. r22 is one clean
clone at one commit with an empty build folder, ``make signoff
NUM_CORES=12`` and nothing else on the command line.

=====  ========  =============================================================
Run    Commit    Course
=====  ========  =============================================================
e1     ca25ce2   r21's placed database (the same placement as r22's), tree
                 stage and global routing at 4 threads. The tree stage put a
                 new ``buf_12`` on 4 clock nets. The mean ``clk`` arrival
                 rose by 76 ps (7.228 to 7.304 ns, placement parasitics), and
                 the gated port registers ``fe_data_q[10,21,23]`` could no
                 longer move above a delay buffer: +0.341 ns after the tree,
                 against +0.224 ns in r21. Global routing ran to the end.
e2     8e25a3f   The same copy with the cut on ``clk_gi``'s root net moved
                 into the channel and new stages on the other three nets:
                 mean 7.269 ns, ``fe_data_q`` at +0.361 ns by the flow's
                 estimate. In r21 the same registers read 0.13 ns less late
                 at sign-off than in the flow, so this was kept.
r22    e226b8c   The release build, 00:21 to 02:38 for the flow (table
                 below), then views, sign-off with ``--record`` and the own
                 checks side by side.
=====  ========  =============================================================

The following table gives r22's stage times at 12 threads.

=================  ========  ==============================================
Stage              Time      Notes
=================  ========  ==============================================
Synthesis          2:05
Floorplan          0:55
Global placement   31:00     141,070 cells and 3.574 mm2 after detailed
                             placement, equal to r21's
Tree               6:41      3 channel buffers, 1 cut moved, 3 port-register
                             branches moved above a delay buffer,
                             ``fe_valid_q`` to an earlier tap
Global routing     37:16     177 channel buffers on 176 data nets; repair
                             found 4,905 slew misses and 590 long wires
                             (1,340 s); none left across a macro afterwards;
                             1,611 diodes in three rounds
Detailed routing   41:28     0 violations after 9 iterations, 561,186 vias,
                             90 more diodes
Final report       5:59
=================  ========  ==============================================

repair_design ran at 0.36 ns with the 500 um bound and did not meet the
levelization fault of r20 and r21, which only 0.32 ns had shown.

3. Results
----------

The following table compares r22 with r21 on sign-off's extraction
(signoff 1.6d).

================================  ===================  ===================
Item                              r21                  r22
================================  ===================  ===================
Pins over 0.5 ns at ss            3, worst 0.5008 ns   none
Worst slew at ss, logic pins      0.5008 ns            0.4685 ns
Pins over 0.45 ns at ss           4                    19 (17 on one reset
                                                       net at 0.4683 to
                                                       0.4685 ns)
Electrical                        open                 pass
Setup at ss, func and shift       +0.244, +0.436 ns    +0.194, +0.408 ns
Hold at ff                        +0.048 ns            +0.050 ns
Clocks                            pass (row removed)   pass
================================  ===================  ===================

The slew figures over 0.45 ns come from the same sign-off parasitics
read into OpenSTA with the limit set to 0.45 ns (a reading, not a
check). The SRAM address pins stand above their 0.04 ns table limit in
both runs, as [[timing.macro_pin]] allows.

4. The exception-reason fault
-----------------------------

Sign-off passed the fault ``exception_reason`` on r18 and r21. Two
copies of the project on r21's database, ``signoff run --only
exceptions``, showed its rule. With the reset hold exception parted from
the commented ``set_max_delay`` above it by a blank line, reasons failed
on it (1 of 17). With the comment above both lines removed as well, both
failed (2 of 17). A comment above a group of exception lines therefore
counts for each line of the group, and the fault's patch had left the
exception in the commented group. The patch now adds the blank line, and
the 'tool:' row is gone from signoff/pending.

5. Sign-off of r22
------------------

``make signoff`` ran the sign-off command with ``--record`` (02:39 to
04:23 UTC, 12 threads) beside the own checks. Its verdict line was::

    SIGNOFF FAIL hunter_sync (not signed off)

The following table gives the two failed checks and their causes.

=========  ====================================================================
Check      Result and cause
=========  ====================================================================
rebuilt    ``0 of 3 items passed``: views/ held the earlier build's LEF and
           Liberty when the clone was made. r22's are committed in 47e2ad1.
faults     ``4 of 8`` caught. ``withdrawn_cell``, ``ungated_unit``,
           ``cut_scan_chain`` and ``open_unit_gate`` ``exited with 0``: their
           copies ran ``make cell_list``, ``gated_flops``, ``scan_shift`` and
           ``idle_power``, which read the 6_final files of the original
           clone's build folder, not the copy's, since FLOW_BUILD was
           exported by ``make signoff`` into the sign-off command's
           environment. 9b87c2f clears it.
           ``exception_reason`` is now caught (1 of 17 without a reason).
=========  ====================================================================

Every other check passed or had nothing to judge (lock, frozen, levels:
N/A outside the project folder, no frozen design, no hardened block).
The own checks all passed: idle power 12.37% (1.879 of 15.194 mW), 99.56%
of flops gated, no cell outside the reduced list, utilization 45.12% at
start and 50.69% placed, all eight chains shifted (6 x 1,035 and 1,036
on ``clk``, 99 on ``hclk``), scan capture with no unknown flop and no
SRAM access, both four-state runs and the assertions, and 23 exception
reasons. ``signoff lock`` in the project folder passes.

The following table gives the main figures of the run, as runs/signoff.csv
holds them.

=============================  ===================
Figure                         r22
=============================  ===================
Setup at ss, func and shift    +0.194, +0.408 ns
Hold at ff                     +0.050 ns
clk mean arrival, ss           6.560 ns
Port skew (``fe_valid_q``)     0.415 ns
Clock slew at tt               136.6 ps
Placed cells, cell area        89,676, 0.769 mm2
Wire length, vias              3.337 m, 561,186
Power at tt                    45.46 mW
Static IR drop                 0.015%
DRC, router violations         0, 0
=============================  ===================

``signoff run --only rebuilt,faults`` at 9b87c2f on r22's database
(from 04:40, 15 threads) passed rebuilt, ``3 of 3 items passed``, and its
copies now read their own build (``CELL_LIST_DESIGN=/var/tmp/signoff-
.../rel3/build/...``). withdrawn_cell failed cell_list (``1 instances
outside the reduced list (sky130_fd_sc_hd__buf_16)``), ungated_unit
failed gated_flops (67.57%) and cut_scan_chain failed scan_shift
(``chain 3: broken``). open_unit_gate failed idle_power as well, and the run ended at 05:25
with ``PASS  faults       8 of 8 items passed, 2666 s`` and SIGNOFF
PARTIAL. ``make signoff_release`` was started
at 04:38 and stopped at 04:40 in favour of that run, since the whole
release run takes about 105 minutes. Release 1.0 is not recorded.

6. CI
-----

A clean clone of 78e9755 passed ``.ci/run`` with an empty HOME in 1,404 s,
beside two flow runs on the same machine. The
function chain took 17.5 minutes in the mutant runs, and the flow chain
placed in 5.3 minutes without the timing-driven mode (32 minutes with it
in r21).
