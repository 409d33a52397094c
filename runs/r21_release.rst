.. ======================================================================
.. r21_release.rst
.. Runs r20 and r21: the late port register and the routed slew
.. ======================================================================

r20 and r21: the late port register and the routed slew
=======================================================

r18 and r19 left two checks open: ``fe_valid_q`` 0.622 ns after the mean
``clk`` arrival at ss, and 17 pins over 0.5 ns of slew at ss with one
SRAM output over its capacitance limit. r20 and r21 carry a fix for each
cause into the flow itself, ahead of routing, in place of the round on
the routed database whose detailed route did not close (runs/r18).

- The port register was late through wire-cut stages alone, with no
  delay buffer on its path for the clock balance to move it above.
  flow/scripts/port_clock.tcl (shared with ``make eco``) moves such a
  register's clock pin to an earlier tap of the ungated tree in the tree
  stage, so that the router routes the new chain with the rest of the
  tree.
- The slew pins were long nets and antenna diodes repaired to 0.4 ns on
  global-route parasitics, which sign-off's extraction read up to 44%
  higher. Repair at global routing now aims lower, and 15% below each
  capacitance limit.

1. Runs
-------

The following table gives the runs of this series. Each was started at
a fixed thread count on a fresh clone with an empty build folder, or on
a copy of one stage's database where stated.

=====  ========  =============================================================
Run    Commit    Course
=====  ========  =============================================================
r20    1fd0ce6   ``make final views NUM_CORES=12``, with the tighter targets
                 (0.32 ns, ``CAP_MARGIN = 15``) in every stage after the
                 tree. The tree stage stopped with SIGSEGV inside
                 repair_design after 12,000 of 88,000 drivers. gdb on a copy
                 of the stage showed the fault on a call in
                 ``StaLevelizeObserver::levelChangedBefore`` under a deep
                 ``Levelize::visit`` recursion: the stack's 8 MB ran out.
r20    164239f   The tree stage again, without a stack limit. It made no
                 progress for 20 minutes after the same driver (recursion
                 without end) and was stopped.
-      1fd0ce6   Three copies of r20's placed database, 4 threads each: the
                 tree stage without the port-register move, and without the
                 capacitance margin, both stopped the same way at the same
                 driver; with 0.4 ns and no margin (d0c75e2) it finished in
                 496 s. The move also landed ``fe_valid_q`` later than
                 predicted (+0.400 ns for +0.196 ns), so 8d1fc25 adds a
                 second move with the first one's error as a bias, which
                 took it into the window on the same database.
-      d0c75e2   Global routing of that copy with 0.32 ns made no progress
                 after 11,000 drivers and was stopped.
r21    8d1fc25   Fresh clone (d0c75e2, moved to 8d1fc25 before the tree
                 stage), ``make final views NUM_CORES=12``. Global routing
                 with 0.32 ns made no progress after 15,000 drivers and was
                 stopped. The global-route stage ran again on a copy of the
                 tree database with ``HS_GRT_MAX_SLEW_NS=0.36`` (5 threads),
                 which commit 0b50002 makes the default, and the run went on
                 from there at 12 threads.
=====  ========  =============================================================

The levelization fault is in OpenROAD's timing engine: with 0.32 ns more
nets get buffers, and one of them starts an incremental levelization
that does not end. Which net it is was not found; 0.36 ns avoids it on
r21's database.

2. Flow
-------

The flow figures of r21 are listed below (logs of the build folder).

=================================  =====================================
Figure                             Value
=================================  =====================================
Synthesized cells, start           45.12% of the fixed core
Placed cells, final                50.63% of the core without filler
                                   (``make utilization``)
Clock balance after the tree       15 leaves split, 4 port-register
                                   branches moved above a delay buffer,
                                   3 delay buffers removed
Port-register tap moves            ``fe_valid_q`` +0.509 ns: one stage
                                   from a leaf 477 um away (predicted
                                   +0.191 ns) left it at +0.396 ns; the
                                   second round (bias 0.205 ns) took it
                                   inside the window, the latest port
                                   register then at +0.224 ns on
                                   estimated wires
Repair after the tree              488 buffers in 1,066 nets, 596 hold
                                   buffers
Global route (0.36 ns, 15% cap     0 overflow, 4.50 m; 5,017 slew
margin)                            violations found, 919 buffers in
                                   4,187 nets, 4,646 cells resized; 61
                                   hold buffers; 1,755 antenna diodes in
                                   three rounds, 0 antenna violations
Detailed route                     0 violations, 559,383 vias
Flow's own extraction, ss          1 pin over 0.5 ns (``place45886/A``
                                   0.51 ns), none over capacitance
Stage times                        synthesis 2.3, global placement 32
                                   (beside a CI run), tree 8.1, global
                                   route 42.5 (5 threads, beside other
                                   runs), detailed route 42.5, final
                                   report 6.7 minutes
=================================  =====================================

The layout picture runs/routed.png is r21's final database
(``make image_final``).

3. Sign-off
-----------

``signoff run signoff/hunter_sync.toml -j 12 --record`` ran on r21's
final database after ``make views_update`` (the views now committed),
beside ``make -k own_checks NUM_CORES=4``, from 22:02. The checks below
had ended by 22:44; drc, levels, goals, faults and record were still
running when this record was written, so the run's verdict and its
runs/signoff.csv were not read, and runs/signoff.csv stays r19's.

===========  ======  ===================================================
Check        Result  Figure or finding
===========  ======  ===================================================
rebuilt      pass    3 of 3 (the views of commit acdc989)
design,      pass
size,
structure,
equiv, rtl
bench,       pass    16 of 16, 3 of 3, 2 of 2 items
coverage,
mutants
gatesim      pass    24 of 24
crossings    pass    8 of 8
slack        pass    45 of 45: setup +0.244 ns at ss (func), +0.436 ns
                     (shift); hold +0.048 ns at ff in both modes (worst
                     of sign-off's timing tables, timing/*/sta.tsv)
clocks       fail    16 of 17: every figure passes (worst port register
                     0.377 ns from the mean, clock-pin slew 132.1 ps at
                     tt), and the pending row for clocks had nothing left
                     to excuse. With the row removed, ``--only
                     clocks,electrical`` on the same database passed
                     clocks (16 of 16)
electrical   open    17 of 19: 3 pins over 0.5 ns at ss in func and
                     shift, ``clkbuf_0_clk_gi/A`` 0.5008 ns,
                     ``ANTENNA_237/DIODE`` 0.5007 ns, ``wire53655/A``
                     0.5005 ns; capacitance passes at every corner
routing,     pass    0 violations, 0 antenna nets
antenna
lvs          pass    10 of 10
power, ir    pass
placement,   pass
macros,
grid,
parasitics,
corners,
sdc,
constrained,
exceptions
===========  ======  ===================================================

Every own check passed (r21_own log): assertions (12 runs), scan_shift
(six chains of 1,035 flops, one of 1,036, one of 99 on ``hclk``),
scan_capture, xcheck and xcheck_final, cell_list (0 instances outside the
reduced list), utilization (45.12% at start, 50.63% placed), gated flops
(99.56%), idle power (12.62%, 1.916 of 15.180 mW; the clock tree 95.5% of
the idle power) and exception_reasons (23 exceptions).

The fault ``exception_reason`` was tried again with signoff 1.6d:
``--only exceptions`` on a copy of the project with the patch applied
and r21's build passed (0 of 17 exceptions without a reason), so the
'tool:' row stays, and ``make exception_reasons`` stands in.

4. What is left
---------------

Three pins exceed 0.5 ns by at most 0.8 ps. ``clkbuf_0_clk_gi/A`` is a
clock input behind a wire-cut buffer, the other two a diode and a wire
buffer on long data nets. The next step is a repair target between 0.32
and 0.36 ns that avoids the levelization fault, or a wire-cut length
below 250 um on the clock net, each judged at global route.
