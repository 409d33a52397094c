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

The block is not signed off. The last release run, r21, built the block
from a clean clone and an empty build folder (runs/r21_release.rst:
commit d0c75e2 up to placement, 8d1fc25 for the tree stage, global
routing with ``HS_GRT_MAX_SLEW_NS=0.36``, the default from 0b50002). In
its sign-off run setup passes with 0.244 ns at ss in the functional mode
(0.436 ns in shift), and hold with 0.048 ns at ff in both modes; clocks
passes once its emptied pending row is removed, and electrical stays
open on three pins just over 0.5 ns (section 9). Every own check passed
on r21. The views and figures below that name r18 or r19 are from the
earlier release candidate (runs/r18_release.rst, runs/r19_record.rst);
the committed LEF and Liberty models are r21's. Every measured figure
below names its run.

1.1 Views
---------

``make views`` builds the views from the final database of a release
run. The views below are r18's, built from its 6_final database, and
views/ keeps the LEF and both Liberty models of that build. The
following table lists the views.

=============  ==========================================================
View           Contents
=============  ==========================================================
LEF            Abstract of the die with the signal pins of section 2, the
               VDD and VSS straps of section 5 as pins, and obstructions
               on met1 to met4
Liberty, ss    Functional mode at ss, 1.60 V, 100 C, maximum RC
Liberty, ff    Functional mode at ff, 1.95 V, -40 C, minimum RC
Netlists       Gate-level Verilog of the final database, with the scan
               chains and the ten macros as instances, without and with
               supply connections
SPEF           Parasitics of the final routing
SDC            constraints/hunter_sync_func.sdc and hunter_sync_shift.sdc
GDS            Final layout, with the kit's SRAM layout merged in by the
               flow (``ADDITIONAL_GDS`` in flow/config.mk)
=============  ==========================================================

The LEF of r18 holds 203 signal pins (25 west, 69 east and 109 north)
and 69 VDD and 70 VSS rectangles on met5. The following table gives the
SHA-256 of each file that ``make views`` wrote for r18 (SHA256SUMS).

==================================  ================================================================
File                                SHA-256, r18
==================================  ================================================================
``hunter_sync.lef``                 1ba7cac463ce54d3af42446fbe66e5befc048fbff887d059c4294fd314a18562
``hunter_sync_ss_100C_1v60.lib``    409048fab6cb27d1e1131146b753891925e17c07877db14ad8b68b9fd00c39eb
``hunter_sync_ff_n40C_1v95.lib``    46dfe458ad8bd83968cfb29d20ae2e764d065458a33a94e6bee5134858fd3661
``hunter_sync.v``                   7c5d56d1b1cffe8d786ed698b360776529c037ce7b0bc1d9494e9092865665a1
``hunter_sync_pg.v``                ad88215faffc9a092f0d77eb9848b2b01d59741630aa174c9ae460b759ba0e27
``hunter_sync.spef``                71714b92aa676dd3d39a686a12f1f5cf12bbef94176310fa35dd766341d30def
``hunter_sync_func.sdc``            371157b17255312bd80d820a57ea6f53e9a373326276fd6e0252d196ad6986c1
``hunter_sync_shift.sdc``           60b5597b5355b5915622ff7453c0e6ca8263f42de6561345334e8535e299c422
``hunter_sync.gds``                 0a507ee04a1c04f9cc29ef4421a31bf508b164e7a56a8eed35e7502c9cc5134d
``hunter_sync_lef.rpt``             09953926a4799ff7efeeee78deed4ba01c8c77adac5f1de272bfdfdf4ea361a9
==================================  ================================================================

Both Liberty views are in the functional mode, with ``test_mode`` and
``scan_en`` at 0, and the shift mode is described by its SDC only. The
SDCs take their clock reference (section 2) from the
sign-off installation (``source /opt/signoff/sdc.tcl``), so a chip flow
without that file must supply the mean port-register arrival of each
clock itself. In r18, DRC and LVS treated the macro as the kit's black
box.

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

The block presents the following clock arrivals at its sinks. The
port-register figures come from the clocks check of r18's sign-off run
with extracted parasitics, and the ranges over all sinks from ``make
clock_report PATH_STAGE=6_final.odb`` on r18's final database with the
flow's SPEF, latest over ss and ff. The spread of the port registers is
the largest distance of one of them from their mean.

================================  =================================  ==============
Sinks                             Arrival from the clock pin         Run
================================  =================================  ==============
clk port registers (94), ss       mean 6.552 ns, latest 7.174 ns     r18 sign-off
clk port registers, tt and ff     mean 3.603 ns tt, 2.394 ns ff      r18 sign-off
clk port registers, spread        0.622 ns ss, 0.384 tt, 0.291 ff    r18 sign-off
hclk port registers (90), ss      mean 1.946 ns, earliest 1.570 ns   r18 sign-off
hclk port registers, tt and ff    mean 1.069 ns tt, 0.715 ns ff      r18 sign-off
hclk port registers, spread       0.376 ns ss, 0.191 tt, 0.122 ff    r18 sign-off
clk, all sinks (7,266)            5.119 to 7.786 ns                  r18 clock_report
hclk, all sinks (99)              1.632 to 2.167 ns                  r18 clock_report
================================  =================================  ==============

Because the budgets count from the mean port-register arrival, the
chip's tree must reach the block's ``clk`` pin that much earlier (6.552
ns at ss in r18) than the chip flops that drive or capture the ``clk``
ports, and the ``hclk`` pin 1.946 ns earlier than those of the ``hclk``
ports. The latest ``clk`` port register is ``fe_valid_q``, 0.622 ns
after the mean at ss, which is open in section 9. The latest ``clk``
sink is the ``clk0`` pin of the macro ``g_col[0].u_ram_lo``.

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

The power figure is 45.26 mW at tt over the full-load window of the
workload, and the static drop 0.015% (0.27 mV) against the limit of 3%
on each net (r18 sign-off). The ten macros take 30.31 mW of it, of which
30 mW is the 3 mW estimate for each macro (section 8), and the static
drop rests on the same estimate. The standard cells take 14.95 mW in the
sign-off figure, and 14.991 mW at full load and 1.879 mW in idle at tt
in r18's ``make idle_power`` (12.53%).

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
``hresetn``, before any ``hclk`` edge. In r18's ``make xcheck`` and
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
The following table gives the chains of r18 (``make scan_shift``,
passed). The lengths follow from the 7,246 core and 99 fabric flops and
the split of flow/scripts/scan_stitch.tcl, in which the last core chain
takes the remainder.

=====  =====  =====  ==============================  ==============================
Chain  Clock  Flops  First flop                      Last flop
=====  =====  =====  ==============================  ==============================
0 - 5  clk    1,035  Port register of ``car_data``   Port register of ``fft_data``
                     (``car_data_q[0]``, ``[10]``    (``fft_data[0]``, ``[10]`` to
                     to ``[14]``)                    ``[14]``)
6      clk    1,036  ``car_data_q[15]``              ``fft_data[15]``
7      hclk   99     ``u_fabric_reset.stage2_q``     ``u_ahb_slave.acc_wdata[1]``,
                     (falling edge of ``hclk``)      no synchronizer's first stage
=====  =====  =====  ==============================  ==============================

The tester holds ``test_mode`` at 1 throughout. For shift it sets
``scan_en`` to 1 and runs both clocks at 25 MHz, so one load takes
1,036 cycles (41.44 us). For capture it sets ``scan_en`` to 0 for one
cycle. Chain 7 takes ``scan_in[7]`` on the falling edge of ``hclk``, so
that input has half a tester cycle less than the other scan inputs. In
``test_mode`` both chip selects of every macro are held high and each
macro wrapper returns its own write data, so shift and capture never
access a macro and capture loads only known values. r18 shows no
unknown scan flop, no unknown unloaded bit and no selected SRAM port in
test mode over two patterns (``make scan_capture``).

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
gives what the SDCs add for them and what r18 measured (``make
sram_slack`` on r18's final database with sign-off's extraction, and
sign-off's slew check at ss).

===============================  ======================================  ==============
Item                             Value                                   Source
===============================  ======================================  ==============
Cell derate on the macro         0.90 early, 1.10 late (0.95 and 1.05    SDCs
                                 elsewhere)
Setup check at the macro         0.5 ns guard band on the clock's        SDCs
                                 0.36 ns, 0.86 ns in all
Hold check at the macro          0.2 ns guard band on the clock's        SDCs
                                 0.05 ns, 0.25 ns in all
Input slew at the macro          up to 0.072 ns at ss (``addr1[7]`` of   r18 sign-off
                                 ``g_col[3].u_ram_hi``), 0.045 ns at tt
Half-cycle read path             1.311 ns slack at ss                    r18 sram_slack
Macro clock, capture registers   6.557 to 7.946 ns, 6.261 to 7.311 ns    r18 sram_slack
                                 at ss
Worst input setup, ss            2.887 ns (``din0`` of                   r18 sram_slack
                                 ``g_col[4].u_ram_lo``)
Worst input hold, ff             0.145 ns (``din0`` of                   r18 sram_slack
                                 ``g_col[3].u_ram_hi``)
Power of each macro              3 mW                                    Specification
                                                                         section 16
===============================  ======================================  ==============

The cell derate does not reach the macro's setup and hold checks, which
is why the guard band is added as clock uncertainty on the macro's clock
pins.

Every SRAM input is driven by a ``buf_12`` beside the pin (520 in r18).
The input slew still exceeds the view's 0.04 ns table at ss and tt, so
the guard band stays. The read path would fail only if the macro's
clock-to-``dout1`` delay grew to 3.47 times its derated value (r18,
``make sram_margin``, runs/r18_reports.rst).

9. Open items
=============

The following table lists every item still open after r21. The first
is the electrical entry of signoff/pending, and the rest come from the
README and the specification.

====================================  ==================================================  ===================
Item                                  Figure                                              Run
====================================  ==================================================  ===================
Data and clock-input slew, ss         3 pins over 0.5 ns by at most 0.8 ps:               r21 sign-off
                                      ``clkbuf_0_clk_gi/A`` 0.5008 ns,
                                      ``ANTENNA_237/DIODE`` 0.5007 ns,
                                      ``wire53655/A`` 0.5005 ns; none at tt
Unit placement order                  Units off the planned data-flow order. With         r12
                                      regions only registers join them and the wire
                                      length doubles.
Surviving mutants                     2, 14, 106 and 109 (14 equivalent, the others       Mutant run of
                                      beyond a short test or the specification)           commit f0e01ff
====================================  ==================================================  ===================

r18 left ``fe_valid_q`` 0.622 ns after the mean ``clk`` arrival, 17 pins
over 0.5 ns (worst 0.577 ns) and one SRAM output over its capacitance
limit. r21 moves a port register that is late through wire-cut stages
alone to an earlier tap of the tree in the tree stage, and repairs at
global routing to 0.36 ns and 15% below each capacitance limit: its
worst port register is 0.377 ns from the mean, capacitance passes, and
three pins remain just over the slew limit (runs/r21_release.rst).

A repair round on the routed database (``make eco``, commit 266d1b6)
was tried on a copy of r18's final database. Its detailed route first
stopped on two ``RESET_B`` pins without an access point (DRT-1231), and
after those nets were routed again it ended with 185 to 192 violations.
The round is therefore not part of ``make signoff``.

r18's sign-off ran with the bench of commit 8a0a045 and left mutants 12,
33 and 110 alive as well. The bench of commits 972b1de and e9218b5
catches them, and the mutant run of commit f0e01ff includes both.
