.. ======================================================================
.. r43_candidate.rst
.. Run r43: first layout of the window-start repair
.. ======================================================================

r43: first layout of the window-start repair
============================================

r43 is the first layout of the RTL that mends the FFT window start
where a tracking change of W moves it across 0 (specification 8). It is
one clean clone of main beside the project's lock, ``build`` linked to
an empty folder, ``make final NUM_CORES=12`` at commit 03c505a, ``make
views`` and then ``make signoff NUM_CORES=12`` at a782fb4, which adds
r43's views and changes no flow input. Two earlier starts in the same
clone, at commits that did not land, were stopped in synthesis and in
global placement when the bench list in design.json changed, and the
build folder was emptied before the third.

1. The repair and its cases
---------------------------

``start_late`` and ``start_skip`` in rtl/sym_timing.sv, the model's
``move_window`` and specification 8 judge a change of W on the window's
next start with the offset unwrapped (commit 1821601). model/gen_cases.py
writes two new cases from the model, which join the bench run of
dvbt_2k and window_move, so the bench keeps its twelve runs.

``make cases_check`` finds every existing case unchanged, so the rule
gives 1.2's starts wherever W does not move across 0. With 1.2's
sym_timing.sv (71dffae) in a scratch copy of main at 03c505a, ``signoff
run signoff/hunter_sync.toml --only lock,design,bench -j 3`` failed the
bench, 15 of 16 items, on the run of the new cases alone:

=====================  =========================================================
Case                   Lines on 1.2's RTL
=====================  =========================================================
window_wrap_pause      ``output 6192 at cycle 56070 is c30ff2 start 0, expected
                       c30ff2 start 1`` (start lost when W moves from 0 to
                       1,031 at p = 0), ``output 7224 at cycle 65408 is fca16d
                       start 1, expected fca16d start 0`` (second start when W
                       moves back)
window_wrap_stream     ``output 5273 at cycle 47490 is 13c0e1 start 1, expected
                       13c0e1 start 0``, output 8434 start 0 where 1 is
                       expected, output 9491 start 1 where 0 is expected (p = 2)
=====================  =========================================================

At 03c505a the same call passed, 16 of 16 items.

2. Course
---------

The following table gives the course of the run (UTC, 2026-12-27 to
28).

=========================  ==============  ====================================
Step                       Time            Notes
=========================  ==============  ====================================
Start                      22:16:11        ``make final NUM_CORES=12``
Synthesis                  to 22:17:33     70,493 cells in synth_stat.txt
Floorplan                  to 22:18:33
Global placement           to 22:34:34     15:22
Resizing, detailed place   to 22:37:56     1:30 and 1:43
Tree                       to 22:42:33     4:33
Global routing             to 22:59:25     16:50, no overflow; slew sizing
                                           resized 2,773 cells
Detailed routing           to 23:17:36     18:09
Fill, final report, GDS    to 23:21:27
Views                      to 23:25:19     LEF and both Liberty models
                                           differ from 1.2's, committed in
                                           a782fb4
Sign-off with --record     to 00:19:46     ``make signoff NUM_CORES=12`` from
                                           23:25:55, beside the own checks
=========================  ==============  ====================================

3. Sign-off
-----------

The sign-off run printed::

    SIGNOFF FAIL hunter_sync (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, levels, record

Two checks failed:

- electrical: seven pins over 0.5 ns at ss in both modes, the worst
  ``clkleaf_split_45/A`` at 0.5098 ns. All seven lie on the ``clk`` tree
  net ``clknet_3_6_0_clk_gi_regs``, whose driver
  ``clkbuf_3_6_0_clk_gi_regs`` is a ``clkbuf_8`` with five leaf-split
  copies and a wire cut, all ``clkbuf_16``, spread over 667 um. The
  light-tree rule had made it a ``clkbuf_8`` before the leaf splits
  added their copies to its net. In r42 the same net held four copies
  and read 0.4956 ns.
- clocks: ``clk`` port registers 0.733 ns from the mean at ss
  (``u_sym_timing.fft_data[7]`` at 7.225 ns, mean 6.491 ns), 27 of 94
  over 0.5 ns. They are the 27 output registers behind
  ``u_lgate_output``. ``clkbuf_0_clk_sym``, the root of the sample
  unit's subtree, lies 1,232 um from the unit gate in r43 (762 um in
  r42), so the trunk takes four wire cuts (two in r42), and the
  registers behind the output gate came 0.962 ns after ``fft_valid``
  (7.586 against 6.624 ns, OpenSTA on sign-off's ss SPEF). The tree
  stage's leaf moves put every leaf of the gate on its output and left
  the registers at +0.835 ns on estimates (4_1_cts.log).

Every other check passed, among them slack (45 of 45), routing, drc,
lvs, antenna, power, mutants, bench and faults (8 of 8). Every own check passed:
idle_power read 7.23% (0.9337 of 12.9164 mW), gated_flops 99.57% (7,449
of 7,481) and utilization 45.39% at start and 51.10% placed.

4. Repairs of the tree stage
----------------------------

Two changes to flow/scripts/clock_balance.tcl mend the two causes.
Each was tried on a copy of r43's 3_place.odb with ``make cts`` alone.

- c4a0947: after the leaf splits, a light tree buffer whose net now has
  more than ``HS_LIGHT_LOADS`` loads or spans more than
  ``HS_LIGHT_NET_UM`` gets its ``clkbuf_16`` back. On r43's placement
  nine buffers went back, ``clkbuf_3_6_0_clk_gi_regs`` among them (six
  loads over 658 um).
- d024536: a late port register whose leaf already hangs on its port
  gate moves the gate's clock input above the gate's parent buffer,
  under the same window and wire rules as the leaf moves, for up to six
  rounds. On r43's placement ``u_lgate_output`` moved three stages, and
  its registers went from +0.835 to -0.206 ns from the mean on
  estimates. 14 port registers stayed more than the balance's 0.25 ns
  late on estimates (``car_data_q[5]`` +0.361 ns), as in r43, where
  sign-off read them inside 0.5 ns.

Both tries ended the tree stage with -0.32 ns setup and +0.10 ns hold
on estimates, as r43's own tree stage did. The release build r44 takes
both (runs/r44_release.rst).
