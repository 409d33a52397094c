.. ======================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. ======================================================================

==================
Plan review record
==================

The plan was reviewed twice by working concrete cases through it, once
before design work (R1 to R15) and once more on the plan and the
requirements alone (R16 to R18). R19 comes from a failing test of the
revised reset rules and R20 from working the reset timing through them
with the crossing bound. R21 comes from the timing of the release run
r10, and R22 from the scan mode of the frozen RTL. R23 to R27 come from
reading the release run's reports, records and databases, and R28 and
R29 from those of r21. R31 to R35 come from a review of the plan for
release 1.1, which recovers clock-tree power in the 1.0 outline. The following
table keeps each finding with its severity, the
fix taken into the plan (or the reason for none) and the test or run that
covers it. Bench runs are named as in design.json, cases as in
tests/cases/, and flow runs as in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - T2 32K PP7 with 61 symbols a frame: the next frame's first symbol
       has pilot phase 1 where a free-running counter expects 2. A P1
       symbol passed on ``fe_valid`` moves timing by 2,048 samples.
     - Serious
     - Pilot phase detector runs in track and reloads after two
       disagreeing symbols. The front end holds ``fe_valid`` low during
       P1 and future-extension frames.
     - Case ``t2_frame`` (frame length not a multiple of DY, gap where P1
       stood), PHASE_RELOAD status checked.
   * - R2
     - DVB-T 2K (KMAX 1,704) and ISDB-T mode 1 (KMAX 1,404) share
       N = 2,048. Without the carrier count the last pilot is known only
       at the next index 0, about 19,000 cycles late.
     - Serious
     - KMAX register. The last pilot is the pilot k with
       k + DX * DY > KMAX, recognised as it arrives.
     - Cases ``dvbt_2k`` and ``isdbt_mode1``, pilot latency bracket.
   * - R3
     - One missing carrier index shifts the window, pilot counter and PRBS
       for the rest of the symbol, and a wrong integer offset reaches the
       NCO.
     - Serious
     - Carriers ascend from index 0 with no gap. Each pilot unit compares
       ``car_index``, restarts at 0, sets a status bit and drops the
       symbol on a mismatch or an index above KMAX.
     - Case ``carrier_order`` (gap, repeat and wrap), status bits and
       INT_OFFSET checked.
   * - R4
     - With ``fe_valid`` low the unit gates are closed, so a one-cycle
       restart or N/G strobe clocks nothing.
     - Serious
     - Commands are levels held until acknowledged, and a pending command
       opens the acting unit's gate.
     - Case ``restart_idle``.
   * - R5
     - The core acknowledges a read, ``rst_n`` falls one fabric cycle
       later, and the fabric samples a read-data register that the reset
       is clearing.
     - Serious
     - The read-data holding register has no reset. Such a read may end
       OKAY with the data from before the reset.
     - Bench run ``test=resets,seed=11`` (``rst_n`` asserted in every cycle of a
       read and of a write handshake).
   * - R6
     - The first Farrow output uses unreset taps and the first scattered
       pilot multiplies an empty register, so sums and state go unknown in
       four-state simulation.
     - Serious
     - No Farrow output until four inputs after reset or restart. The
       pilot product skips the first pilot of each symbol. Valid bits mask
       every unknown value.
     - Every case compares the first outputs after restart. The four-state
       Icarus run (``make xcheck``, ``make xcheck_final``) found no
       control output unknown after reset on the synthesized and final
       netlists of the release run r10.
   * - R7
     - In R0 only the upper row's read port faced north, and the half-cycle
       path from a corner macro left about 0.7 ns.
     - Serious
     - Lower row R0, upper row MX, read ports facing across a 150 um
       middle channel with a capture register per column.
     - Floorplan check in CI (macro orientation). Half-cycle slack at ss
       after placement, an estimate on the typical-only model.
   * - R8
     - At G = 16 a resampler burst at a word boundary makes the G tap fetch
       the word that port 0 writes in the same cycle.
     - Minor
     - Taps under 24 samples come from a 24-sample history register.
     - Case ``short_guard`` (G = 16 and G = 23, bursts at word
       boundaries), and an RTL assertion on same-row access.
   * - R9
     - Reads of one macro's port 1 in consecutive cycles meet read data
       driven unknown after each rising edge.
     - Minor
     - No port 1 read of one macro in two consecutive cycles.
     - RTL assertion on access spacing, case ``dl_8k`` (8K, G = 1,024).
   * - R10
     - Ungated port flops at the die edges keep the root net long when
       idle.
     - Minor
     - Gate enables come from ``fe_valid`` and ``car_valid``, unit gates
       sit beside the clock root, and only synchronizers and the registered
       interrupt stay ungated.
     - Idle-power report and gated-flop count on the routed design of the
       release run r10 (``make idle_power``: 8.18% of full load;
       ``make gated_flops``: 99.62% of flops gated).
   * - R11
     - The OR of status and enables went straight into a synchronizer, so
       ``irq`` could dip, and it falls late after a clearing write.
     - Minor
     - The OR is registered in a core flop before the synchronizer. The
       interface states the fall bound and the read-back rule.
     - Bench run ``test=irq,seed=12``.
   * - R12
     - A 9 ns logic stage leaves about 1 mm of wire at ss.
     - Minor
     - About 8 ns of logic a stage and a plain register stage on every
       transfer over 1 mm.
     - Placed timing at ss, worst paths by class in runs/r06_placed.rst.
   * - R13
     - The latency margins did not match the stage tables.
     - Minor
     - The tables include the transfer stages.
     - Workload figures ``sample_latency_cycles`` and
       ``pilot_latency_cycles`` against the exact figures of the
       specification.
   * - R14
     - The unit estimates add to 39,500 cells at 97 candidates.
     - Minor
     - The first synthesis count sets ``CP_CANDIDATES``.
     - First synthesis, cells by unit (specification section 12).
   * - R15
     - Chain 7 is about a tenth as long as the others.
     - Minor
     - None. Chains do not cross clock domains because no lockup latch is
       available. The longer shift is stated in the specification.
     - ``make scan_shift`` on the final netlist of runs/r10: chains of
       1,025 or 1,026 flops on clk and 98 on hclk, each measured as
       traced.
   * - R16
     - At a T2 P1 symbol or the end of a burst ``fe_valid`` is low while
       the FFT still returns the last symbol. Its rate update came 17
       cycles after the last pilot, but the front end's gate opened only
       for samples, so the Farrow step register kept the old step until
       the next sample (outputs were right, the register was late).
     - Serious
     - Every transfer into a unit opens its gate: the loop's
       ``rate_loaded``, ``offset_loaded`` and ``correction_loaded`` join
       the enables of the front end, symbol timing and the guard
       correlator. An assertion in the top holds the Farrow step register
       equal to the loop's step outside the update cycle.
     - Cases ``integer_blank`` and ``gap_update`` (rate update in an
       input gap, input resumed), run 9, and ``make assertions``, whose
       step-register assertion fired in run 9 with the earlier enable.
       The earlier enable still passes at the ports, because the step
       register caught up before the resampler read it.
   * - R17
     - DX = 3, DY = 4 and 61 symbols a T2 frame. The new frame restarts at
       phase 0 where phase 1 is expected, and the phase reloads only after
       two disagreeing symbols. In between, the estimator took data
       carriers for pilots and each such symbol still updated the timing
       and rate loops.
     - Serious
     - At the last pilot the detected phase is compared with the phase
       that selected the pilots, and a symbol whose phases differ gives no
       timing error. The two-symbol reload stays.
     - Case ``t2_frame`` (frame of 7 symbols, DY = 4), which now drops two
       timing errors. The earlier RTL failed it at output 7,692.
   * - R18
     - N = 8,192, G = 2,048, integer offset 20 carriers. The correction
       lands inside a symbol, so guard and tail samples were derotated at
       two frequencies and the correlation sums to about zero, yet the
       peak and angle were used.
     - Serious
     - After each acquisition correction the guard correlator gives no
       span result until N + G corrected samples have been written. The
       sums and symbol timing keep running.
     - Case ``integer_blank`` (N = 1K, G = 128, 20 carriers), run 9. The
       earlier RTL failed it at output 4,625.
   * - R19
     - AHB-Lite releases HRESETn at an ``hclk`` edge, and the master
       starts a write in the first cycle after. The block's fabric reset
       synchronizer still held the slave for two edges, so the address
       phase was lost and the write ended OKAY without effect. The slave
       then answered ERROR for two more cycles while the raw ``rst_n``
       crossed again.
     - Serious
     - The synchronizer's second flop takes the falling edge, and a flop
       without reset (``early_q``) marks the address phase at the first
       edge, so the slave takes it one cycle later. The core's ready
       level replaces the raw ``rst_n`` synchronizer and resets high in
       the fabric, so a fabric reset alone costs no ERROR.
     - Bench run with a transfer in the first cycle after ``hresetn``.
       ``make -f tests/ahb_reset.mk ahb_reset``, cases "first cycle after
       hresetn" with and without ``rst_n`` low and "hresetn at its
       minimum in a write": all 200 rounds of each failed on d695bf1's
       RTL, none fails now.
   * - R20
     - A write to CMD or CTRL waits for its acknowledge when ``rst_n`` is
       held low for 61 ns. The slave needed up to 92 ns to drop the
       request (12 ns crossing, three ``hclk`` cycles to see the reset,
       one edge to react), while the core left reset at about 85 ns, saw
       the request high and performed the write. The slave answered
       ERROR, so firmware would repeat a write that had landed, such as
       a restart.
     - Serious
     - The core takes no request until it has seen the request level low
       after its own reset (``ready_q``), and its request synchronizer
       resets high. The minimum lengths of both resets are derived from
       the crossings in doc/interface.rst, section 3.2.
     - Bench run with random extra synchronizer cycles.
       ``make -f tests/ahb_reset.mk ahb_reset``, case "rst_n at its
       minimum in a write" with crossing delays of up to the bound and
       one receiving cycle: 26 of 200 rounds failed on d695bf1's RTL,
       none fails now. With 12 ns of ``rst_n``, below the minimum, 26 of
       400 rounds still fail.
   * - R21
     - Release run r10, worst setup at ss: ``car_valid`` from the east
       pins to the GATE pin of ``u_ugate_cp`` beside the clock root, about
       1.9 mm, against the gate's early clock. It closed with +30 ps
       only after extraction and was -0.26 ns after global routing.
       ``fe_valid`` crosses the block from the west pins to ``u_ugate_fe``
       in the same way.
     - Serious
     - Port registers beside the pins: ``fe_valid_q`` and
       ``car_valid_q`` on the ungated clock, the data behind the port
       gates ``u_igate_fe`` and ``u_igate_car``. The unit gates and units
       take the registered valids and data. Sample latency 15 (16),
       pilot latency 18. The ungated clock now reaches both edges, which
       R10 had avoided.
     - Bench at commit 3b250b3, ``sample_latency_cycles`` 15 (16 in
       short_guard) and ``pilot_latency_cycles`` 18 against the limits
       of 17 and 26. Release run r18, sign-off's extraction: the port
       paths meet setup at ss, ``fe_valid`` to ``u_igate_fe`` with
       2.038 ns, ``car_valid`` to ``u_igate_car`` with 3.068 ns and
       ``car_valid_q`` to ``u_ugate_cp`` with 3.786 ns, and every input
       port keeps at least 2.289 ns (``fe_data[12]``). Idle power is
       12.53% of full load (``make idle_power``). Open: ``fe_valid_q``,
       on the ungated clock at the west edge, arrives 0.622 ns after the
       mean of the ``clk`` port registers at ss, against 0.5 ns.
   * - R22
     - In shift, ``scan_en`` opens every SRAM port gate while ``wr_en``
       and ``rd_en`` come from scan flops, so the ten macros are written
       with shift data and port 1 is read in consecutive cycles, which
       R9 forbids. At capture the 160 column capture flops load unknowns.
     - Serious
     - While ``test_mode`` is 1 both chip selects of each macro are high,
       and ``hs_sram`` returns the port's write data as read data.
     - A Verilator probe of ``hs_sram`` with the kit's macro model at
       commit f6653b5, not kept in the repository: the row written
       before 20 shift cycles reads back unchanged, and the read data
       equals the write data throughout. The previous ``hs_sram`` gave
       21 errors in it. ``make scan_capture`` on the release run r10's
       final netlist failed (SRAM ports selected at 28,742 clock edges in
       test mode, 32 column capture flops unknown after capture).
   * - R23
     - The release run r10 kept the stock clock tree. The unit gates'
       nets ran unbuffered to their subtrees (``clkbuf_0_clk_sp/A``
       1.057 ns at ss), the SRAM port gates drove long wires into the
       clock pins (``clk0`` 1.454 ns), a leaf net of 17 loads spread over
       1.4 mm (460 ps at tt), and chain 4 ended on a flop 0.79 ns before
       the mean of the port registers.
     - Serious
     - The clock plan of specification 13.1: port gates placed at their
       macro's clock pins, every clock wire cut at 250 um by ``buf_12``
       or ``clkbuf_16``, and every core chain started on a carrier or
       sample port register and ended on an ``fft_data`` port register.
     - Sign-off's clocks and electrical checks and ``make clock_report``
       on the routed design. In r18 the flow placed the 20 SRAM port
       gates at their clock pins, split 15 clock leaves and moved 4
       port-register branches above a delay buffer (4_1_cts.log). Sign-off
       passes the clock-pin slew at tt (141.5 ps, limit 150 ps), finds
       no clock pin among the 17 pins over 0.5 ns at ss, and keeps the
       ``hclk`` port registers within 0.376 ns of their mean and the
       ``clk`` port registers within 0.384 ns at tt and 0.291 ns at ff.
       Every core chain runs from a ``car_data`` to an ``fft_data`` port
       register (``make scan_shift``). In r18 ``fe_valid_q`` stood
       0.622 ns after the ``clk`` mean at ss (limit 0.5 ns). Its clock
       pin now moves to an earlier tap of the ungated tree in the tree
       stage (flow/scripts/port_clock.tcl). In the release build r22 the
       clocks check passes: ``fe_valid_q`` arrives 0.416 ns after the
       mean of 6.560 ns at ss, the latest port register, and the earliest
       (``fft_data[10]``) 0.337 ns before it.
   * - R24
     - The kit's SRAM tables stop at 0.04 ns of input slew, the typical
       view stands in at ss and ff, and the cell derate does not reach
       the macro's setup and hold checks, so every SRAM check in r10 lay
       outside the tables.
     - Serious
     - A ``buf_12`` beside every SRAM input and a guard band of 0.5 ns
       on setup and 0.2 ns on hold on the macro clock pins in all three
       SDCs. The guard band alone turned r10's hold at the macro inputs
       from +0.009 ns to -0.158 ns at ff (``make sram_slack`` on r10's
       database), which the flow now repairs.
     - ``make sram_slack`` on the routed design of r15 at ss and ff: every
       SRAM pin and the read capture met their checks with the guard
       band, but r15 lacked the drivers (the insertion script matched no
       pin) and 42 SRAM pins broke the 0.5 ns slew limit at ss. r18
       inserted all 520 drivers. ``make sram_slack`` on r18 with
       sign-off's extraction gives a worst setup of 1.311 ns on the read
       capture and 2.887 ns on ``din0`` at ss, and a worst hold of
       0.145 ns on ``din0`` and 0.148 ns on ``csb1`` at ff. The SRAM
       input slew at ss is at most 0.072 ns, still above the table, so
       the guard band stays. The read would fail only at 3.47 times the
       macro's clock-to-``dout1`` delay (``make sram_margin``,
       runs/r18_reports.rst). Before r18 finished, the drivers held as
       dont_touch stopped the flow twice: hold repair after the tree
       with RSZ-3009 in r17, fixed in 46c8622 by holding the drivers'
       output nets instead, and antenna repair with ODB-0373 in r18,
       fixed in 8a0a045 by releasing those nets first. In r18
       ``dout1[10]`` of ``g_col[4].u_ram_hi`` drove 28.79 fF at ss
       against the view's 27.56 fF. Repair at global routing now keeps
       15% below each capacitance limit, and the electrical check passes
       in r21 and r22.
   * - R25
     - The units do not follow the data flow in the logic band, and unit
       regions made global placement diverge (r03, r05).
     - Minor
     - Cause found in r12: the placer counts the core's 1.2 mm2 of
       channel blockages as fixed area inside each region, so the target
       density came out negative. With the blockages lifted the
       placement converges, but only registers carry unit names after
       flat synthesis, so they line the region edges while their logic
       stays central, and the wire length doubles. Not adopted.
     - runs/r12 (third attempt). Open.
   * - R26
     - The model's loop update latencies were moved to the RTL's figures
       after the RTL was written, so the cycle-exact comparison could no
       longer catch a change in them.
     - Minor
     - Specification 10.4 gives each update latency with its derivation.
       tb/hunter_sync_update_checks.sv checks each against a constant,
       bound into the design by ``make assertions``.
     - ``make assertions`` passes all 12 runs at commits bf29cf1 and
       cedf368. In the latency mutant run of commit a52c2b4 (``make latency_mutants``)
       each of the 14 figures fails its own check on a mutant that makes
       its update one cycle late (specification 17.2).
   * - R27
     - Run records and the README said that the flow maps without ABC,
       and the README gave a shift-mode setup figure that no record held.
     - Minor
     - The flow maps every cell with ABC. r01, r04, r06 and the
       specification now say which script, and the speed script was
       tried (r11: 7.07 ns short after placement). README figures come
       from recorded runs.
     - runs/r11, README.
   * - R28
     - The SRAMs block met1 to met4, so a net between pins on opposite
       sides of a macro is routed through the channel beside it, up to
       2.9 times its straight length. No estimate before routing saw
       this, and r21 kept three pins over 0.5 ns at ss on two such nets
       (a clock wire cut legalised to a macro's edge, 1,236 um routed,
       and a placement buffer's net, 1,026 um).
     - Serious
     - flow/scripts/macro_crossing.tcl measures each net's path through
       a channel. Clock nets over 900 um get their cut moved into the
       channel or a new ``buf_12`` there in the tree stage, and data nets
       over 600 um get ``buf_12`` stages in the channel before and after
       global routing. Global-route repair bounds data nets at 500 um.
     - Release build r22 (runs/r22_release.rst): no pin over 0.5 ns at
       ss, worst 0.4685 ns on sign-off's extraction, and electrical
       passes. The release build r23 (runs/r23_release.rst) repeats the
       same database, and electrical passes in its recording and its
       release run.
   * - R29
     - The fault meant to show a missing exception reason left the
       exception in a group under a comment, which sign-off counts as
       that group's reason, so the fault was not caught and stood as a
       fault of the tool.
     - Minor
     - The patch also parts the exception from the group by a blank
       line. ``make exception_reasons`` checks each line on its own.
     - ``signoff run --only exceptions`` on r21's database with the new
       patch fails reasons (1 of 17), and with the group's comment also
       removed, 2 of 17 (runs/r22_release.rst). The faults check of r22
       and of both sign-off runs of r23 catch it.
   * - R30
     - ``make signoff`` exported its own FLOW_BUILD and make's variables
       into the sign-off command, so the fault copies' make targets read
       the original build and four planted faults went uncaught in r22.
     - Serious
     - The Makefile clears FLOW_BUILD, NUM_CORES and make's variables
       for the sign-off command (SIGNOFF_ENV, commit 9b87c2f).
     - ``signoff run --only rebuilt,faults`` on r22's database at
       9b87c2f: faults 8 of 8. r23's recording and release runs: faults
       8 of 8 (runs/r23_release.rst).
   * - R31
     - The views and recorded figures that the release run compares are
       those of the commit it builds, and 1.1 moves the clock arrival, so
       one build cannot both write and pass them.
     - Serious
     - A candidate build whose views and recorded figures are committed,
       then a release build, a clean clone of that commit, that repeats
       the candidate's databases and views byte for byte.
     - Candidate builds r26, r27 and r29 (runs/r26_candidate.rst,
       runs/r27_candidate.rst, runs/r29_candidate.rst) each failed one
       sign-off check. r31 passed with ``--record``, and its views and
       runs/signoff.csv are committed (7897190, 1cf39f8;
       runs/r31_candidate.rst). r32, r31's flow from an empty build
       folder, repeated r23's placement and r31's final database,
       netlists and views byte for byte. r31 was not released, since it
       misses the 0.475 ns logic-pin slew of 1.1 on one
       net (0.4783 ns); r33, with the diode-driver sizing of 07853e3,
       cures that net and misses on another (0.4850 ns,
       runs/r31_candidate.rst), and so does r35. r36, with the driver
       sizing at 0.34 ns after the global-route antenna repair, reads
       0.4432 ns at worst and passes sign-off's slack, clocks and
       electrical checks in a partial run; its views and, from a
       partial run with ``--record`` (17 checks pass), its figures in
       runs/signoff.csv are committed (20501e9, 46460da;
       runs/r36_candidate.rst). The release build r37, a clean clone
       of 46460da beside the lock, repeated r36's final database,
       netlists and views byte for byte, and its sign-off run with
       ``--record`` printed SIGNOFF PASS (31 passed) and left
       runs/signoff.csv unchanged; the release bars passed on r36's
       identical database; r37's own release run, alone on the
       machine, printed SIGNOFF PASS with 32 checks passed, and r37 is
       release 1.1 (runs/r37_release.rst).
   * - R32
     - The power breakdown in the specification was r18's, before the
       port-register taps of r20 and r21, and the ungated-group table
       fails on any database whose groups differ, so 1.0 and 1.1 figures
       were not comparable.
     - Serious
     - A baseline measured on r23's database with 1.0's scripts before
       any change. Each database is read with its own activity, SPEF and
       group table, from the same workload windows and tt corner.
     - runs/r23_power_baseline.rst: ``make idle_power`` of r23 and
       ``make clock_tree_power`` on r23's database, whose tree totals
       equal the breakdown's clock class. The same targets give r26's
       figures.
   * - R33
     - Moving the port valid flops toward the root breaks port skew:
       ``fe_valid_q`` is already 0.415 ns from the mean and about eight
       cut stages from the root.
     - Serious
     - The port valid flops and their gates stay by their pins, and the
       ungated branches to both edges are a fixed part of the idle
       budget. Their balance stages become ``clkbuf_4``.
     - r24 (runs/r24_tree_stage.rst): r24b, with no balance, put all 94
       port registers outside their window. r26's tree stage keeps them
       within -0.422 and +0.378 ns of the mean on placement estimates,
       and sign-off's clocks check passes on r26's and r27's final
       databases (r27: 0.480 ns). r29's failed it at 0.533 ns
       (``car_data_q[10]``, behind the port gate ``u_igate_car``, which
       no delay-buffer move could reach); the leaf moves of 07b8f7b took
       r24n's port registers from +0.410 to +0.344 ns on estimates
       (runs/r24_tree_stage.rst, runs/r29_candidate.rst), and r31's
       sign-off reads 0.461 ns (runs/r31_candidate.rst).
   * - R34
     - Resizing the tree repeated what was tried: clock nets already
       route on met3 and met4, and smaller cuts left 148 to 180 ps at
       tt.
     - Minor
     - Stages first: cuts every 600 um instead of 250 um, no dummy
       loads. A smaller buffer stays only where its tt slew plus the
       flow-to-sign-off difference measured on r23 (-2.8 ps, 139.4 ps on
       the flow's SPEF against 136.6 ps at sign-off) is under 150 ps:
       balance stages that drive one clock input within 60 um, and cuts
       that drive four registers at most.
     - r24: stages from 23.3 to 19.0 on average, tree estimate from
       6.150 to 4.256 mW. Sign-off's clock-pin slew at tt: r27 122.6 ps
       (runs/r27_candidate.rst), r31 120.3 ps with 1,743 tree cells
       (runs/r31_candidate.rst). Light leaves on ``clkbuf_8`` (r24l) read
       145.3 ps at tt on estimates and were held back where a register
       read over 0.175 ns at ss (r24m, 126.8 ps).
   * - R35
     - A region for the delay line would pull the SRAM port gates and
       capture registers out of the channels.
     - Serious
     - The delay line stays out of every region, and the regions are
       removed before the SRAM pins are placed.
     - r25 (runs/r25_regions.rst): the fourth region attempt, with the
       unit hierarchy kept, converges untimed but diverges in timed
       placement, and the flow stays without regions.


Levers of release 1.1
=====================

The 1.1 plan judged four levers in order, each at the stage where it
shows, on its own build folder. What each answered, with the run that
answered it:

1. **The tree's stages and cells.** Answered most of the saving. Cuts
   every 600 um instead of 250 um, no dummy loads, balance stages on
   ``clkbuf_4`` within 60 um, light tree buffers on ``clkbuf_8`` and
   leaves of sixteen registers at most within 150 um on ``clkbuf_8``
   took the tree from 2,476 to 1,743 cells and 23.3 to 19.0 stages
   (runs/r24_tree_stage.rst, r24a to r24o). Routed, the tree draws 5.706
   mW at full load and 0.845 mW idle in r37, against 8.545 and 1.793 mW
   in 1.0 (runs/r37_release.rst, runs/r23_power_baseline.rst). Larger
   clusters (r24h) saved cells but no power, and trunk buffers on
   ``clkbuf_8`` (r24g) pushed the ``fft_data`` port registers to 0.466
   ns from the mean, so both were dropped.
2. **The ungated trunk.** Answered in part. The port valid flops and
   their gates stay by their pins (R33). Moving the unit gates to the
   earliest tap freed no trunk buffer and added 54 behind the gates
   (r24c, dropped), and no other ungated group gained a gate. The trunk
   fell from 83 buffers and 1.605 mW to 70 buffers and 0.729 mW (r37),
   mostly through the balance stages on ``clkbuf_4`` (r24d: idle tree
   estimate from 1.217 to 0.644 mW), and it still takes most of the idle
   power; the 32 ungated flops are 1.0's.
3. **Units in data-flow order.** Did not answer. The fourth region
   attempt, with the unit hierarchy kept, converged untimed but diverged
   in timed placement, since repair buffers join no region and were
   pushed out of the units they serve (runs/r25_regions.rst). The flow
   stays without regions, and 1.1 keeps r23's placement.
4. **Data-path power.** Answered little. ``repair_timing
   -recover_power`` on r26's database stopped with GRT-0029 on
   global-route parasitics and, on placement parasitics, cut
   combinational power at ss from 4.34 to 4.20 mW (runs/r26_candidate.rst);
   it was not taken into the flow. The driver sizing that 1.1 needs for
   its slew margin (r36) costs +0.091 mW at full load instead.

The mean ``clk`` arrival of 4.5 ns aimed at is missed by every lever:
6.326 ns in r37 (6.761 ns in 1.0), since the tree builder balances every
subtree to the delay line's, which spans the macro band (r24b: 7.7 ns
even unbalanced).
