.. ======================================================================
.. integration.rst
.. Hunter-SYNC hard block integration datasheet
.. ======================================================================

=====================================
Hunter-SYNC hard block integration
=====================================

1. Block
========

``hunter_sync`` is delivered as one flat hard block in sky130hd. Its die
is 3,846.06 by 1,923.04 um (7.396 mm2) with the origin at the lower left,
and its core runs from (10.12, 10.88) to (3,835.94, 1,912.16) um
(flow/scripts/floorplan_plan.tcl). The block contains ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in two rows along the south
of the core. It has two asynchronous clocks, ``clk`` for the sample path
and ``hclk`` for the AHB-Lite port, and one supply domain (VDD and VSS).
Ports and registers are defined in doc/interface.rst and the function in
doc/specification.rst.

The release build r44 built the block from a clean clone of the project
beside its lock, with ``build`` linked to an empty folder
(runs/r44_release.rst). ``make final NUM_CORES=12`` ran from 23:41:03
UTC on 2026-12-27 to 00:50:56 on 2026-12-28, and ``make views`` to
00:54:34. The flow started at commit c4a0947, and the clone was brought
to d024536 during global placement, before the tree stage. The two
commits differ only in flow/scripts/clock_balance.tcl, which the tree
stage reads first. ``make signoff NUM_CORES=12`` ran the sign-off
command beside the own checks at commit 15b4e3b, which adds r44's views
and changes no flow input, from 00:54:41 to 01:48:30. r44 is release
1.3, which keeps 1.2's outline, pin names and sides, floorplan and
limits. It mends the FFT window start where a tracking change of W
moves it across 0 (specification section 8). The tree stage also gives
a light tree buffer its ``clkbuf_16`` back when the leaf splits leave
its net with more than six loads or spanning more than 400 um, and
moves the clock input of a port gate above the gate's parent buffer
when the port registers behind the gate are still late
(flow/scripts/clock_balance.tcl).
Nothing else in the RTL, the constraints or the flow differs from 1.2,
but the new synthesis gives a new layout, so every measured figure
below differs from 1.2's.

r44's sign-off run (signoff 1.6d, ``--record``) printed SIGNOFF PASS
with 31 checks passed, and its release run (``make signoff_release
NUM_CORES=12``, alone on the same build folder) printed SIGNOFF PASS
with 32 checks passed, the lock and record checks among
them. Setup passes with 0.025 ns at ss in the functional mode (1.2:
0.242 ns) and 0.486 ns in shift (1.2: 0.625 ns), and hold with 0.055 ns
at ff in both modes, as in 1.2. Clocks and electrical pass at every
corner. Each own check of ``make own_checks`` passed on r44. Every
measured figure below is r44's and names the command or report that
gave it. Release 1.2 is r42 (commit 71dffae, runs/r42_release.rst), and
its figures are marked as 1.2's. Release 1.1 is r37 (commit 46460da,
runs/r37_release.rst), and the few figures kept from it are marked as
1.1's.

1.3's clock arrives earlier than 1.2's, so a chip closed on 1.2's views
is to be timed again on 1.3's. The following table gives the main
changes of the Liberty models (``python3 flow/scripts/lib_compare.py``,
1.2's models of 71dffae against r44's).

=======================  ====  ===========================  ===========================
Timing type              Arcs  ss: worst 1.2, 1.3, mean     ff: worst 1.2, 1.3, mean
                               change (ns)                  change (ns)
=======================  ====  ===========================  ===========================
Clock insertion, late    2     7.964, 7.529, -0.226         2.866, 2.658, -0.110
Setup before ``clk``     113   1.962, 3.349, +0.725         0.553, 0.977, +0.258
Hold after ``clk``       118   5.926, 5.263, -0.673         2.111, 1.860, -0.242
Clock to output          72    11.243, 9.496, -0.651        3.934, 3.286, -0.235
=======================  ====  ===========================  ===========================

Inputs therefore need more setup and less hold, and outputs leave
earlier. At ss the hold requirement of ``car_data[12]`` falls from 5.815
to 3.833 ns, and ``fft_data[23]`` leaves 8.175 ns after ``clk`` instead
of 11.243 ns.

1.1 Views
---------

``make views`` builds the views from the final database of a release run
into build/views. Each Liberty model is written on sign-off's extraction
of its own corner (maximum RC at ss, minimum RC at ff), in an OpenROAD
session of its own and without the SDC's driving cells, so that the
chip's own drivers apply (flow/views.mk). views/ holds r44's LEF and
both Liberty models, committed in 15b4e3b and equal byte for byte to
those that r44's ``make views`` wrote, and r44's rebuilt check compared
them with build/views. ``make views_update`` refreshes them. The
following table lists the views.

=============  ==========================================================
View           Contents
=============  ==========================================================
LEF            Abstract of the die with the signal pins of section 2, the
               VDD and VSS straps of section 5 as pins, and obstructions
               on the wells, li1 and met1 to met4
Liberty, ss    Functional mode at ss, 1.60 V, 100 C, on sign-off's
               maximum RC extraction
Liberty, ff    Functional mode at ff, 1.95 V, -40 C, on sign-off's
               minimum RC extraction
Netlists       Gate-level Verilog of the final database, with the scan
               chains and the ten macros as instances, without and with
               supply connections
SPEF           Parasitics of the final routing from the flow's own
               nominal extraction (6_final.spef), one set for every corner
SDC            constraints/hunter_sync_func.sdc and hunter_sync_shift.sdc
GDS            Final layout, with the kit's SRAM layout merged in by the
               flow (``ADDITIONAL_GDS`` in flow/config.mk)
=============  ==========================================================

The SPEF view is not the extraction that sign-off times with. Sign-off
extracts each corner itself, and the Liberty models and every sign-off
figure below use that extraction. Figures marked as the flow's come from
6_final.spef.

The LEF of r44 holds 203 signal pins (25 west, 69 east and 109 north)
and 69 VDD and 70 VSS rectangles on met5 (hunter_sync_lef.rpt), with
1.2's pin names, sides, counts and supply rectangles. 191 of the 203
signal pins lie elsewhere along their edge than in 1.2, which the pin
report does not show, so a chip top must take the pin positions from
r44's LEF. The following table gives the SHA-256 of each file that
``make views`` wrote for r44, as listed in build/views/SHA256SUMS.

==================================  ================================================================
File                                SHA-256, r44
==================================  ================================================================
``hunter_sync.lef``                 02bfb27c5acd3779391e1eafffc176c03bd12528a3f058e0c504d158b6c7c071
``hunter_sync_ss_100C_1v60.lib``    1ee1464212a7c0d8a1c5440254750844e90b1d21f6a2c8e0b616eeab51002ec9
``hunter_sync_ff_n40C_1v95.lib``    367c9e245ed4bfd5261824cc6309d698da432048ded48635714cd0eed944b5ed
``hunter_sync.v``                   cb22f8483beeab64d8591bda78476dfe632a3ff41d11677f79a5755d30b2ed2c
``hunter_sync_pg.v``                72fb83af919e122441c7f901bcc6310748556e11242469804c614fbbd26ceb8e
``hunter_sync.spef``                751d3e049ac7679d39235f5c232a9d27f8a878f892dbab5cd7b99d803fcc6bda
``hunter_sync_func.sdc``            31275040f079048d6823c451e32f0cca23ac424a354c738d610946d33aaf2d4e
``hunter_sync_shift.sdc``           e6de7a340af295d351d517b043332667836bea80e767f47cb742f96383ea3294
``hunter_sync.gds``                 9ad9a1c908af894b16c67340f7dced89844bd58a96b4e86824406a4e7b54420c
``hunter_sync_lef.rpt``             09953926a4799ff7efeeee78deed4ba01c8c77adac5f1de272bfdfdf4ea361a9
==================================  ================================================================

The SPEF carries the time of its extraction and the GDS the time of each
structure, so their hashes change from build to build.

Both Liberty views are in the functional mode, with ``test_mode`` and
``scan_en`` at 0, and the shift mode is described by its SDC only. The
SDCs take their clock reference (section 2) from the
sign-off installation (``source /opt/signoff/sdc.tcl``), so a chip flow
without that file must supply the mean port-register arrival of each
clock itself. In r44's sign-off, DRC and LVS treated the
macro as the kit's black box and did not check inside it.

2. Pins
=======

Every signal pin is placed by flow/scripts/io_constraints.tcl on the
side that its data flow needs. West and east pins lie on met3 and stay
within the logic band, above the upper macro row (about 1,074.7 um from
the die origin, specification section 15). North pins lie on met2. The
clocks and resets sit within 80 um of the middle of the north edge
(x = 1,923.03 um), and every other north pin may lie anywhere along that
edge (``IO_PLACER_H`` and ``IO_PLACER_V`` in flow/config.mk).

Input and output delays count from the mean clock arrival at the port
registers of the named clock, which are the flops that capture an input
or drive an output. The budget is the part of the period that the chip
may use outside the block. The minimum delay is 0.0 ns on every port in
every mode. The following table gives each pin with its functional
budget (constraints/hunter_sync_func.sdc).

========================  ===  =====  ======  =====  ======  ===============
Port                      Dir  Width  Side    Layer  Clock   Budget (ns)
========================  ===  =====  ======  =====  ======  ===============
*Clocks and resets*
``clk``                   in   1      North   met2   -       -
``rst_n``                 in   1      North   met2   -       12.0 bound
``hclk``                  in   1      North   met2   -       -
``hresetn``               in   1      North   met2   -       12.0 bound
*Front end*
``fe_data``               in   24     West    met3   clk     5.5
``fe_valid``              in   1      West    met3   clk     5.5
*Samples to the FFT*
``fft_data``              out  24     East    met3   clk     4.3
``fft_valid``             out  1      East    met3   clk     4.3
``fft_symbol_start``      out  1      East    met3   clk     4.3
``fft_mode``              out  3      East    met3   clk     4.3
*Carriers from the FFT*
``car_data``              in   24     East    met3   clk     4.9
``car_index``             in   15     East    met3   clk     4.9
``car_valid``             in   1      East    met3   clk     4.9
*AHB-Lite and interrupt*
``hsel``                  in   1      North   met2   hclk    9.0
``haddr``                 in   12     North   met2   hclk    9.0
``htrans``                in   2      North   met2   hclk    9.0
``hwrite``                in   1      North   met2   hclk    9.0
``hsize``                 in   3      North   met2   hclk    9.0
``hwdata``                in   32     North   met2   hclk    9.0
``hready``                in   1      North   met2   hclk    9.0
``hrdata``                out  32     North   met2   hclk    9.0
``hreadyout``             out  1      North   met2   hclk    9.0
``hresp``                 out  1      North   met2   hclk    9.0
``irq``                   out  1      North   met2   hclk    9.0
*Test*
``test_mode``             in   1      North   met2   -       constant
``scan_en``               in   1      North   met2   -       constant
``scan_in[6:0]``          in   7      North   met2   clk     4.861
``scan_out[6:0]``         out  7      North   met2   clk     4.861
``scan_in[7]``            in   1      North   met2   hclk    8.0
``scan_out[7]``           out  1      North   met2   hclk    8.0
========================  ===  =====  ======  =====  ======  ===============

The two resets carry no port budget. Their paths from the pin are bound
to 12.0 ns inside the block, without clock latency, and have no hold
check. ``test_mode`` and ``scan_en`` are held constant in each mode by
case analysis. The scan ports keep 40% of their clock's period in the
functional mode as well. In the shift mode every port has a budget of
16.0 ns against its clock, 40% of the 40 ns tester cycle
(constraints/hunter_sync_shift.sdc).

Every input is timed as driven by a ``sky130_fd_sc_hd__buf_2`` and every
output as loaded with 20 fF, so the chip must not drive an input with a
weaker cell or load an output with more. Each input lands on a register,
at most behind a clock-gate enable (``fe_valid`` and ``car_valid`` enable
their port gates directly), and each output leaves a register.
``htrans[0]`` and ``hwdata[31:27]`` are not read, because SEQ is treated
as NONSEQ and no register field lies above bit 26.

3. Clocks
=========

The chip supplies both clocks. The block generates no clock, and the two
are asynchronous to each other. Every crossing between them is inside
the block and bound to 12.0 ns. The following table gives the clocks of
each mode (signoff/hunter_sync.limits.toml, the SDCs).

=======  ======  ==========  ===========  =============  ====================
Clock    Mode    Period      Frequency    Uncertainty    Source
                                          setup, hold
=======  ======  ==========  ===========  =============  ====================
clk      func    12.152 ns   82.29 MHz    0.36, 0.05 ns  Core clock, nine
                                                         cycles a sample
hclk     func    20.0 ns     50 MHz       0.60, 0.05 ns  AHB fabric clock
clk      shift   40.0 ns     25 MHz       0.36, 0.05 ns  Tester
hclk     shift   40.0 ns     25 MHz       0.60, 0.05 ns  Tester
=======  ======  ==========  ===========  =============  ====================

Setup is closed at ss, 1.60 V, 100 C with maximum RC and hold at ff,
1.95 V, -40 C with minimum RC, each with 5% on-chip variation on cells
and nets (10% on the macros).

The block presents the following clock arrivals at its sinks, all in
the functional mode. The port-register figures come from the clocks
check of r44's sign-off run. The flop ranges come from the sign-off
timing tables of the same run (timing/func/ss_100C_1v60/sta.tsv), and
the macro clock pins from ``make sram_slack``, both with sign-off's
extraction. The last two rows come from ``make clock_report
PATH_STAGE=6_final.odb`` on r44's final database with the flow's
extraction, latest over ss and ff, and count the macro clock pins among
the ``clk`` sinks. The spread of the port registers is the largest
distance of one of them from their mean.

================================  =================================  ======================
Sinks                             Arrival from the clock pin         Run and source
================================  =================================  ======================
clk port registers (94), ss       mean 6.493 ns, latest 6.870 ns     r44 sign-off, clocks
clk port registers, tt and ff     mean 3.520 ns tt, 2.308 ns ff      r44 sign-off, clocks
clk port registers, spread        0.377 ns ss, 0.184 tt, 0.109 ff    r44 sign-off, clocks
hclk port registers (90), ss      mean 1.690 ns, earliest 1.515 ns   r44 sign-off, clocks
hclk port registers, tt and ff    mean 0.918 ns tt, 0.607 ns ff      r44 sign-off, clocks
hclk port registers, spread       0.175 ns ss, 0.084 tt, 0.052 ff    r44 sign-off, clocks
clk flops (7,382), ss             4.712 to 7.904 ns                  r44 sign-off, sta.tsv
clk macro clock pins, ss          5.606 to 8.029 ns                  r44 sram_slack
hclk flops (99), ss               1.487 to 1.794 ns                  r44 sign-off, sta.tsv
clk, all sinks (7,402)            4.799 to 8.078 ns                  r44 clock_report
hclk, all sinks (99)              1.553 to 1.836 ns                  r44 clock_report
================================  =================================  ======================

Because the budgets count from the mean port-register arrival, the
chip's tree must reach the block's ``clk`` pin that much earlier (6.493
ns at ss in r44, against 7.231 ns in 1.2) than the chip flops that drive
or capture the ``clk`` ports, and the ``hclk`` pin 1.690 ns earlier
(1.800 ns in 1.2) than those of the ``hclk`` ports. The latest ``clk``
port register is ``car_data_q[18]``, 0.377 ns after the mean at ss,
inside the specification's 0.5 ns. The earliest ``hclk`` port register
(``u_ahb_slave.hreadyout_q``) is 0.175 ns before its mean. The latest
``clk`` sink at ss is a macro clock pin (8.029 ns), and the latest flop
is ``u_sp_estimator.previous_sign_q`` (7.904 ns). The flow's extraction
puts that flop latest of all, at 8.078 ns. Its figures are given for
comparison with the flow's own reports, and the sign-off figures are
the ones that the budgets assume.

4. Resets
=========

Both resets are active low. Each asserts asynchronously and is released
through a two-flop synchronizer in its own domain, so ``rst_n`` may be
released at any time. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite requires. The second flop of the fabric's
synchronizer takes the falling edge of ``hclk``. The following table
gives the minimum lengths of doc/interface.rst section 3.2.

===========  ==============  ===========================================
Reset        Minimum length  Derivation
===========  ==============  ===========================================
``rst_n``    61 ns           Five ``clk`` periods. The request crossing
                             needs 39.7 ns, and the rest is one more
                             ``hclk`` cycle of synchronizer resolution.
``hresetn``  60 ns           Three ``hclk`` periods. The acknowledge
                             crossing needs 40.5 ns.
===========  ==============  ===========================================

Both lengths count cycles of the running clocks, so ``clk`` and ``hclk``
must run while either reset is low. ``rst_n`` clears the core and drives
every core output to its reset value, with ``fft_valid`` low. While it
is low, samples and carriers are ignored. ``hresetn`` clears the AHB
slave, the fabric synchronizers and ``irq`` and leaves the core state
unchanged. In ``test_mode`` both reset pins drive the block's resets
directly, bypassing the synchronizers.

5. Power, grid and keep-outs
============================

5.1 Supply pins
---------------

The block has one supply domain. VDD and VSS reach every standard cell
and every macro (``vccd1``, ``vssd1``), and their pins are the met5
straps of the grid (flow/scripts/pdn.tcl), to which the chip connects.

5.2 Grid
--------

The following table gives the grid of flow/scripts/pdn.tcl, with
offsets from the core origin.

======  ============  =========  ==========  ==========================
Layer   Width (um)    Pitch      Offset      Extent
======  ============  =========  ==========  ==========================
met1    0.48          5.44 um    0           Rails along the cell rows
met4    1.60          27.14 um   13.57 um    Standard-cell area
met5    1.60          27.20 um   13.60 um    Whole core, supply pins
======  ============  =========  ==========  ==========================

Each pitch holds one VDD and one VSS strap. The rails connect to met4
and met4 to met5. Each macro has its own grid with a 2.0 um halo, which
connects the macro's met4 supply pins to the met5 straps above it.

The power figure is 43.20 mW at tt over the full-load window of the
workload, and the static drop 0.015% (0.274 mV on VDD, 0.27 mV on VSS)
against the specification's limit of 3% on each net (r44 sign-off,
power and ir checks). The ten macros take 30.31 mW of it, of which 30 mW
is the 3 mW estimate for each macro (section 8), and the static drop
rests on the same estimate. The standard cells take 12.89 mW in the
sign-off figure (clock 5.92, sequential 2.07 and combinational
4.90 mW), less than 1.2's 13.44 mW and more than 1.1's 12.44 mW. r44's
``make idle_power``, which reads the flow's extraction, gives 12.907 mW
at full load and 0.938 mW in idle at tt (7.27%), against 1.2's 13.474
and 1.133 mW (8.41%).

5.3 Routing over the block
--------------------------

The block routes its signals on met1 to met4 only, and met5 carries
nothing but the grid (signoff/hunter_sync.limits.toml,
``MAX_ROUTING_LAYER`` in flow/config.mk). The whole die is therefore a
keep-out for chip wiring on met1 to met4. The chip may route on met5
over the block only between the straps, at the kit's met5 spacing from
each of them, and the LEF of ``make views`` gives the strap shapes.
Inside the block the macros carry a 10 um placement halo and met1 to
met4 are blocked over them. No keep-out outside the die is defined.

6. AHB behaviour at reset
=========================

The slave inserts wait states while an access crosses into the core
domain and back. A read or write on an idle bus has a data phase of 6 to
7 ``hclk`` cycles (up to 9), and an access right after another up to 13,
counted with the cycle that has ``hreadyout`` high (doc/interface.rst
section 2.1). ERROR is the two-cycle AHB-Lite response after one wait
state, a data phase of 3 cycles. It is given for a size other than a
word (``hsize`` not 2), an address that is not word-aligned, and any
access while the slave sees the core's ready level low, that is while
the core is held in reset and for a short time after it. Unmapped
offsets and writes to read-only registers end OKAY.

While ``hresetn`` is low the master must drive ``htrans`` IDLE. The
slave holds ``hreadyout`` high and ``hresp`` low from the fall of
``hresetn``, before any ``hclk`` edge. In r44's ``make xcheck`` and
``make xcheck_final`` both outputs were known 2 ns after the reset fell
and held their reset values 4 ns after it, ahead of the first ``hclk``
edge, on the synthesized and the final netlist. A transfer may
start in the first ``hclk`` cycle after ``hresetn`` rises. The slave
samples that address phase while its own reset is still applied and
takes it one cycle later, so the first transfer has one more wait state.
The following table gives the outcome of an access at each reset
(doc/interface.rst section 3.1, rtl/ahb_slave.sv).

=================================================  ===================================
Case                                               Outcome
=================================================  ===================================
First transfer after ``hresetn`` rises             One more wait state, then OKAY
``hresetn`` alone                                  No ERROR, the core stays ready
First transfer after ``hresetn``, ``rst_n`` low    ERROR after a data phase of 5
Access while the slave sees the core in reset      ERROR, not performed
Access up to 145 ns after ``rst_n`` rises          ERROR until the slave sees the core
                                                   ready
Other access that meets a core reset               OKAY and performed, or ERROR and not
                                                   performed
Access waiting when ``rst_n`` fell                 ERROR, never performed later
Write performed just before ``rst_n`` fell         May end ERROR. The reset clears it,
                                                   except in CP_TABLE.
Read acknowledged just before ``rst_n`` fell       May end OKAY with the data from
                                                   before the reset
``hresetn`` during an access                       A write may or may not complete
=================================================  ===================================

The 145 ns is the longest time the core takes to raise its ready level
after ``rst_n`` rises and the slave to see it. ``irq`` is registered in
the ``hclk`` domain and active high. After the write that clears its
last enabled status bit, it is low within four ``hclk`` cycles.

7. Scan
=======

Full scan runs on eight chains, seven on ``clk`` and one on ``hclk``,
and no chain crosses a clock domain. The SRAM macros are in no chain.
The following table gives the chains of r44 (``make scan_shift`` on the
final netlist, passed). The lengths follow from the 7,382 core and 99
fabric flops and the split of flow/scripts/scan_stitch.tcl, which
spreads the core flops evenly over the seven ``clk`` chains.

==========  =====  =====  ==============================  ==============================
Chain       Clock  Flops  First flop                      Last flop
==========  =====  =====  ==============================  ==============================
0, 2, 4     clk    1,054  Port register of ``car_data``   Port register of ``fft_data``
                          (``car_data_q[0]``, ``[11]``,   (``fft_data[0]``, ``[11]``,
                          ``[13]``)                       ``[13]``)
1, 3, 5, 6  clk    1,055  ``car_data_q[10]``, ``[12]``,   ``fft_data[10]``, ``[12]``,
                          ``[14]``, ``[15]``              ``[14]``, ``[15]``
7           hclk   99     ``u_fabric_reset.stage2_q``     ``u_ahb_slave.acc_wdata[12]``,
                          (falling edge of ``hclk``)      no synchronizer's first stage
==========  =====  =====  ==============================  ==============================

The tester holds ``test_mode`` at 1 throughout. For shift it sets
``scan_en`` to 1 and runs both clocks at 25 MHz, so one load takes
1,055 cycles (42.20 us). For capture it sets ``scan_en`` to 0 for one
cycle. Chain 7 takes ``scan_in[7]`` on the falling edge of ``hclk``, so
that input has half a tester cycle less than the other scan inputs. In
``test_mode`` both chip selects of every macro are held high and each
macro wrapper returns its own write data, so shift and capture never
access a macro and capture loads only known values. r44 shows no
unknown scan flop, no unknown unloaded bit and no selected SRAM port in
test mode over two patterns (``make scan_capture``).

In the shift mode the path from ``scan_in[7]`` to its falling-edge flop
has 1.877 ns of setup slack at ss (r44 sign-off,
timing/shift/ss_100C_1v60/sta.tsv). Because ``scan_in`` has no function
in the functional mode, the functional SDC does not time setup from it.
The flow's SDC leaves the test controls free and times the same path
against the functional 8.0 ns budget, and there it is the worst setup
path of the block at -0.141 ns (1.2: -0.226 ns), from ``make
path_classes PATH_STAGE=6_final.odb`` on r44 at the slow corner with the
flow's extraction. The functional budget of ``scan_in[7]`` in section 2
is therefore not met at that flop.

In the functional mode ``test_mode`` and ``scan_en`` must be 0.
``scan_in`` then has no function, and ``scan_out`` shows the last flop
of each chain, which can be unknown after reset. The capture cycle
(``test_mode`` 1, ``scan_en`` 0) has no SDC of its own, so its timing is
covered only through the functional and shift modes.

8. Estimates
============

The kit provides the SRAM macro with a typical Liberty view only
(``TT_1p8V_25C``), and the flow uses it at ss and at ff. Its tables stop
at 0.04 ns of input slew, while the SDCs allow 0.5 ns on every pin, so
figures on paths through the macros are estimates. The following table
gives what the SDCs add for them and what r44 measured. ``make
sram_slack`` and ``make sram_margin`` ran on r44's final database with
sign-off's extraction, ``make path_classes`` with the flow's, and the
input slew is taken from sign-off's max_slew.rpt of each corner.

===============================  ======================================  ==================
Item                             Value                                   Source
===============================  ======================================  ==================
Cell derate on the macro         0.90 early, 1.10 late (0.95 and 1.05    SDCs
                                 elsewhere)
Setup check at the macro         0.5 ns guard band on the clock's        SDCs
                                 0.36 ns, 0.86 ns in all
Hold check at the macro          0.2 ns guard band on the clock's        SDCs
                                 0.05 ns, 0.25 ns in all
Input slew at the macro          up to 0.070 ns at ss (``addr1[7]`` of   r44 sign-off
                                 ``g_col[3].u_ram_hi``), 0.043 ns at tt
Half-cycle read path             1.288 ns slack at ss                    r44 sram_slack
                                 (``g_col[4].u_ram_hi``)
Read path, flow's extraction     1.290 ns slack at ss                    r44 path_classes
Macro clock, capture registers   5.606 to 8.029 ns, 5.575 to 5.963 ns    r44 sram_slack
                                 at ss
Worst input setup, ss            0.296 ns (``din0[21]`` of               r44 sram_slack
                                 ``g_col[0].u_ram_lo``)
Worst input hold, ff             0.193 ns (``din0[31]`` of               r44 sram_slack
                                 ``g_col[2].u_ram_hi``)
Power of each macro              3 mW                                    Specification
                                                                         section 16
===============================  ======================================  ==================

The cell derate does not reach the macro's setup and hold checks, which
is why the guard band is added as clock uncertainty on the macro's clock
pins.

Every SRAM input is driven by a ``buf_12`` beside the pin (520 inserted
in r44's tree stage, 4_1_cts.log). The input slew still exceeds the
view's 0.04 ns table at ss and tt, so the guard band stays. The read
path would fail only if the macro's clock-to-``dout1`` delay grew to
3.96 times its derated value, and the worst input only if the macro's
setup time grew 3.87 times (r44, ``make sram_margin``). Both margins are
smaller than 1.2's (2.385 ns and 6.25 times for the read path, 1.571 ns
and 16.25 times for the input), and the input hold margin is larger
(1.2: 0.090 ns at ff). The macro clock pins now spread over 2.42 ns at
ss, against 1.13 ns in 1.2.

9. Open items
=============

The following table lists every item still open after r44. No check of
r44's recording run failed, and signoff/pending holds no entry. The
items come from the README, RELEASE.md, the specification and the run
records.

====================================  ==================================================  ===================
Item                                  Figure                                              Run
====================================  ==================================================  ===================
Unit placement order                  Units off the planned data-flow order. With         r12, r25
                                      regions only registers join them and the wire
                                      length doubles (r12); with the hierarchy kept,
                                      timed placement diverges (r25).
Surviving mutants                     2 and 14 (all), 106 and 109 (control). The check    r44 sign-off
                                      passes with 28 of 30 and 18 of 20 caught.
Bench run time                        106 s for the bench's runs, against the 40 s that   r44 sign-off
                                      keeps gate-level and mutant runs short
Setup margin at ss                    0.025 ns in the functional mode on the path into    r44 sign-off
                                      ``u_gi_correlator.u_cordic.vector_q[54]``
                                      (1.2: 0.242 ns)
Hold margin at ff                     0.055 ns on the ``car_data[17]`` input path, in     r44 sign-off
                                      both modes
Clock-pin slew at tt                  149.2 ps at ``u_fe_farrow.g_part[1].b2_q[15]``,     r44 sign-off
                                      0.8 ps under the 150 ps limit (1.2: 141.8 ps)
Test controls on the flow's SDC       ``scan_en`` to the scan-enable pins of              r44 path_classes,
                                      ``u_reg_file`` entries and ``test_mode`` through    OpenSTA
                                      the core reset's bypass read down to -0.416 ns
                                      of hold at ss on the flow's extraction. Sign-off
                                      holds both ports constant, so the tester must
                                      change them away from the ``clk`` edge.
Mean ``clk`` arrival                  6.638 ns at ss on the flow's extraction (1.2:       r44 clock_tree_power
                                      7.409 ns, 1.1: 6.326 ns), against the 4.5 ns that
                                      1.1 aimed at. The tree builder balances every
                                      subtree to the delay line's.
Tree depth                            20.2 stages to a ``clk`` register on average and    r44 clock_tree_power
                                      1,784 tree cells (1.2: 22.5 stages and 1,833
                                      cells, 1.1: 19.0 stages and 1,743 cells)
Power target of 1.1                   12.907 mW standard-cell power at full load,         r44 idle_power
                                      against 1.1's target of 12.5 mW. The idle power
                                      of 0.938 mW meets 1.1's target of 0.95 mW.
SRAM input margin at ss               0.296 ns into ``din0[21]`` of                       r44 sram_slack,
                                      ``g_col[0].u_ram_lo``, where the macro's setup      sram_margin
                                      time may grow 3.87 times (1.2: 1.571 ns and
                                      16.25 times)
====================================  ==================================================  ===================

r18 left ``fe_valid_q`` 0.622 ns after the mean ``clk`` arrival, 17 pins
over 0.5 ns (worst 0.577 ns) and one SRAM output over its capacitance
limit. The flow therefore moves a port register that is late through
wire-cut stages alone to an earlier tap of the tree in the tree stage,
repairs at global routing to 0.36 ns and 15% below each capacitance
limit, and adds channel buffers on nets routed around an SRAM. Since
1.1 it also sizes every driver of a net over 0.34 ns on the global
routes after the antenna repair (flow/scripts/grt_slew_sizing.tcl). On
r44 the worst port register is 0.377 ns from the mean, and no pin
exceeds its slew or capacitance limit at any corner (sign-off, clocks
and electrical). OpenSTA on sign-off's extraction at ss, with the limit
set to 0.40 ns, finds 97 pins over it (1.2: 146). The worst of them
reads 0.4496 ns at the input of ``datacross_6258130``, a ``buf_12``
that global routing places in a macro channel on a long data net
(flow/scripts/grt_setup.tcl). 1.2's worst signal pin read 0.4300 ns.
The worst clock-tree pin is the input of
``clkbuf_4_9_0_u_reg_file.gclk_config`` at 0.4115 ns. The ``clk`` tree
net ``clknet_3_6_0_clk_gi_regs``, which read 0.4956 ns in 1.2, reads
below 0.40 ns, and its driver is a ``clkbuf_16`` in r44.

A repair round on the routed database (``make eco``, commit 266d1b6)
was tried on a copy of r18's final database. Its detailed route first
stopped on two ``RESET_B`` pins without an access point (DRT-1231), and
after those nets were routed again it ended with 185 to 192 violations.
The clock repair round (``make clock_eco``, flow/scripts/clock_eco.tcl,
commit 8e00644) gives early port registers and slow clock pins stages
of their own on the routed database. On a copy of r39's build folder its
detailed route kept four shorts on met2 and met3 between the rerouted
clock nets and three signal nets, through two reroutes of those nets
(runs/r39_candidate.rst, section 7). Neither round is therefore part of
``make signoff``.
