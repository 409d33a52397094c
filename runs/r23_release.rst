.. ======================================================================
.. r23_release.rst
.. Run r23: the release build of release 1.0
.. ======================================================================

r23: the release build
======================

r23 is the release build for release 1.0 of ``hunter_sync``: one clean
clone of commit 63763db in a new folder, ``build`` linked to an empty folder, ``make signoff
NUM_CORES=12`` with nothing else on the command line, and then ``make
signoff_release`` on the same build: first with ``NUM_CORES=8`` beside
the recording run, then with ``NUM_CORES=15`` alone. The flow scripts,
constraints and RTL of 63763db are those of e226b8c (r22); the commits
between them change the Makefile's sign-off call (9b87c2f), the views,
the records and the documents.

1. Course
---------

Its ``make signoff`` printed SIGNOFF PASS. Its first release run, run
beside the recording run, printed SIGNOFF FAIL on one check whose router
the kernel stopped for lack of memory; the release run alone printed
SIGNOFF PASS (section 4). The following table gives the course of the
build (UTC, 2026-12-25).

=========================  ==============  ====================================
Step                       Time            Notes
=========================  ==============  ====================================
Clone and start            05:49:46        ``make signoff NUM_CORES=12``
Synthesis                  to 05:52        2:25
Floorplan                  to 05:54        1:15
Global placement           to 06:31        33:57
Resizing, detailed place   to 06:39        3:38 and 3:07
Tree                       to 06:46        7:10
Global routing             to 07:25        39:26
Detailed routing           to 08:15        49:18
Final report               to 08:22        6:23
Views                      to 08:23        ``make views``
Sign-off with --record     08:23 to 10:40  beside the own checks
First release run          08:24 to 10:33  ``make signoff_release NUM_CORES=8``
                                           in build/signoff/release
Release run alone          11:34 to 13:51  ``make signoff_release NUM_CORES=15``
                                           in build/signoff/release, nothing
                                           else running
=========================  ==============  ====================================

The release run started as soon as the recording run had, so the two
ran on the machine (15 cores, 47 GB) with the own checks (section 4).
The flow's stage times include the load of the release run on r22's
database that ran beside it at the lowest priority (section 6).

The flow repeated r22 exactly. The following files of r23 have the same
SHA-256 as r22's (build of e226b8c at the same thread count):
1_2_yosys.v, 3_place.odb, 4_cts.odb, 6_final.odb and 6_final.v, and
r23's ``make views`` wrote the LEF, both Liberty models, both netlists
and both SDCs with the hashes that views/ and RELEASE.md hold. Only the
GDS and the SPEF differ, by the time stamps that they carry.

2. Sign-off with --record
-------------------------

``make signoff`` ran the sign-off command (signoff 1.6d) with
``--record``, 12 threads, from 08:23 to 10:40 UTC, beside the own
checks. Its verdict line was::

    SIGNOFF PASS hunter_sync: 30 passed; not applicable: lock, frozen, levels, record

Lock is not applicable in a clone outside the project folder (``signoff
lock`` passes in the project folder), the configuration freezes nothing,
no macro is a hardened block, and a recording run writes its 20 figures
to runs/signoff.csv instead of comparing them. The file it wrote equals
the committed one. The following table gives the main checks.

=============  =====================  ==========================================
Check          Items                  Figure
=============  =====================  ==========================================
rebuilt        3 of 3                 LEF and both Liberty models equal views/
slack          45 of 45               setup +0.194 ns ss func, +0.408 ns shift;
                                      hold +0.050 ns ff
electrical     19 of 19               no pin over its slew or capacitance limit
clocks         16 of 16               port skew 0.415 ns (``fe_valid_q``, ss),
                                      clock slew 136.6 ps at tt
routing        6 of 6                 0 router violations
drc, lvs       3 of 3, 10 of 10       0 DRC markers; LVS passes
antenna, ir    1 of 1, 2 of 2         antennas pass; static drop 0.015%
power          4 of 4                 45.46 mW at tt
mutants        2 of 2                 28 of 30 (all), 18 of 20 (control)
coverage       3 of 3                 98.7% lines, 97.9% branches
faults         8 of 8                 every planted fault caught
=============  =====================  ==========================================

Every check's notes (figures, survivors, estimates) equal those of r22's
run line for line, except the bench's run time (210 s against 209 s)
and the two checks that failed in r22 (rebuilt, faults), which pass
here. The survivors are mutants 2 and 14 (all) and 106 and 109
(control).

3. Own checks
-------------

``make own_checks`` ran beside the recording run. Every check passed:

=====================  ==================================================
Check                  Result (r23)
=====================  ==================================================
assertions             12 runs, no assertion fired
scan_shift             8 chains of 1,035 (six), 1,036 and 99 flops shifted
scan_capture           2 patterns, no flop unknown after capture, no
                       unloaded bit unknown, no SRAM port selected or
                       accessed in test mode
xcheck, xcheck_final   no unknown control output after reset, ID read
                       OKAY, on the synthesized and on the final netlist
cell_list              0 instances outside the reduced list (89,676 approved)
utilization            core fixed, 45.12% at start (45.08% at freeze),
                       50.69% placed
gated_flops            99.56% of flops behind a clock gate (7,313 of 7,345)
idle_power             12.37% of full load (1.8789 of 15.1944 mW), limit 15%
exception_reasons      23 exceptions, each with a comment right above
=====================  ==================================================

4. Release run
--------------

``make signoff_release NUM_CORES=15`` ran alone on r23's build folder,
in the same clone at 63763db, from 11:34:48 to 13:51:53 UTC, after the
recording run and the own checks had ended. Its verdict line was::

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: lock, frozen, levels

Every check passed: rebuilt 3 of 3 (the committed views), routing 6 of
6, drc 3 of 3, faults 8 of 8 and record 22 of 22 against
runs/signoff.csv among them. Its figures line gives setup
+0.194 ns, hold +0.050 ns, 45.465 mW and 9 cycles a sample, as the
recording run did. One reading of ``free`` during the run, at 12:04,
showed 13 GB used and 33 GB available. This run is release 1.0.

The first release run, ``make signoff_release NUM_CORES=8``, ran from
08:24 to 10:33 UTC beside the recording run and the own checks. Its
verdict line was::

    SIGNOFF FAIL hunter_sync (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

The routing check stopped in error (``5 of 6 items passed``): ``openroad
exited with -9`` in its re-check of one tile (tile46-1.log ends in the
router's set-up). The kernel's log names the cause: ``Out of memory:
Killed process 18576 (openroad.bin)`` with 11.35 GB resident, at the
time that two sign-off runs and the own checks used the machine's 47
GB. This is no finding on the layout: the same check on the same build
passed in the recording run (``6 of 6``, 0 violations), and the whole
release run on r22's database, which equals r23's byte for byte, passed
(section 6). Every other check of the release run passed, rebuilt (3 of
3), faults (8 of 8) and record (22 of 22) included. ``signoff run
--release`` refuses ``--only`` (``SIGNOFF ERROR: a release runs every
check: drop --only``), so the whole release run was repeated alone, as
above.

5. Readings on r23's database
-----------------------------

The following readings ran on r23's final database after the flow, with
sign-off's parasitics where named. They are readings, not checks.

- Slew at ss with the limit set to 0.45 ns (OpenSTA, sign-off's
  ss_100C_1v60 SPEF, constraints/hunter_sync_func.sdc): 19 logic pins
  over 0.45 ns, the worst at 0.4685 ns, 17 of them ``RESET_B`` pins on
  one reset net at 0.4683 to 0.4685 ns. No pin is over 0.5 ns. The SRAM
  address pins stand above their 0.04 ns table limit (up to 0.0711 ns,
  ``g_col[1].u_ram_hi`` ``addr1[8]``), as [[timing.macro_pin]] allows.
  The report equals r22's line for line.
- ``make sram_margin``: PASS, worst read 1.262 ns and input 1.802 ns
  setup at ss, 0.131 ns hold at ff. ``make sram_slack``: macro clock
  pins 2.374 to 2.876 ns at ff. ``make clock_report
  PATH_STAGE=6_final.odb``: ``clk`` 7,266 sinks from 5.144 to 7.839 ns,
  ``hclk`` 99 sinks from 1.620 to 2.154 ns at ss, worst clock-pin slew
  0.212 ns at ss, 2,325 tree buffers and inverters and 199 clock gates.
  ``make path_classes PATH_STAGE=6_final.odb`` ran to its end.

6. Release run on r22's database
--------------------------------

Before r23's flow had ended, ``make signoff_release NUM_CORES=6`` ran on
r22's database from a clone of 63763db (05:52 to 07:50, at the lowest
scheduling priority beside r23's flow). It printed::

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: lock, frozen, levels

with rebuilt 3 of 3, faults 8 of 8 and record 22 of 22. Its build
folder holds r22's results, made at e226b8c, and r23's final database,
netlists and views equal them byte for byte. It is the release bars'
verdict on this layout; section 4 gives the verdict on r23's own build
folder.
