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

The block is not signed off. The last release run, r15, rebuilt commit
6a933ee to GDS with ``make signoff`` (runs/r15_release.rst), and its
recording run wrote runs/signoff.csv with the verdict SIGNOFF OPEN. The
items still open are listed in section 9. Every measured figure below
names its run. A figure marked *interim* is the r15 figure of a quantity
that the next release run will measure again, and it will be replaced by
that run's figure.

1.1 Views
---------

The views will be built by ``make views`` into views/ from the final
database of a release run. None has been built from r15, so this
datasheet quotes no figure from them. The following table lists the
views.

=============  ==========================================================
View           Contents
=============  ==========================================================
LEF            Abstract of the die with the signal pins of section 2, the
               VDD and VSS straps of section 5 as pins, and obstructions
               on met1 to met4
Liberty, ss    Functional mode at ss, 1.60 V, 100 C, maximum RC
Liberty, ff    Functional mode at ff, 1.95 V, -40 C, minimum RC
Netlists       Gate-level Verilog of the final database, with the scan
               chains and the ten macros as instances
SPEF           Parasitics of the final routing
SDC            constraints/hunter_sync_func.sdc and hunter_sync_shift.sdc
GDS            Final layout, with the kit's SRAM layout merged in by the
               flow (``ADDITIONAL_GDS`` in flow/config.mk)
=============  ==========================================================

Both Liberty views are in the functional mode, with ``test_mode`` and
``scan_en`` at 0, and the shift mode is described by its SDC only. The
SDCs take their clock reference (section 2) from the
sign-off installation (``source /opt/signoff/sdc.tcl``), so a chip flow
without that file must supply the mean port-register arrival of each
clock itself. In r15, DRC and LVS treated the macro as the kit's black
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
port-register figures come from the r15 sign-off run with extracted
parasitics (signoff/pending), and the ranges over all sinks from
``make clock_report PATH_STAGE=6_final.odb`` on the flow's SPEF, worst
over ss and ff (runs/r15_release.rst).

================================  =================================  ==============
Sinks                             Arrival from the clock pin         Run
================================  =================================  ==============
clk port registers (94), ss       mean 6.515 ns, latest 7.257 ns     r15, interim
clk port registers, spread        0.742 ns ss, 0.437 tt, 0.311 ff    r15, interim
clk, all sinks (7,266)            5.436 to 8.237 ns                  r15, interim
hclk, all sinks (99)              1.633 to 2.180 ns                  r15, interim
================================  =================================  ==============

Because the budgets count from the mean port-register arrival, the
chip's tree must reach the block's ``clk`` pin that much earlier (6.515
ns at ss in r15) than the chip flops that drive or capture the ``clk``
ports. r15 gives no separate mean for the ``hclk`` port registers, which lie within the
1.633 to 2.180 ns of all ``hclk`` sinks. The latest ``clk`` sink is an
SRAM clock pin.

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

The power figure is 45.09 mW at tt over the full-load window of the
workload, and the static drop 0.015% against the limit of 3% on each
net (r15 sign-off). Both rest on the 3 mW estimate for each macro
(section 8), so 30 mW of the power figure is estimated. The standard
cells alone take 14.841 mW at full load and 2.043 mW in idle at tt
(r15, ``make idle_power``).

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
slave holds ``hreadyout`` high and ``hresp`` low from the first ``hclk``
edge of the reset on. Before that edge ``hreadyout`` is unknown in the
final netlist (r15, ``make xcheck``, open in section 9). A transfer may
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
The following table gives the chains of r15 (``make scan_shift``,
passed). The lengths follow from the 7,246 core and 99 fabric flops and
the split of flow/scripts/scan_stitch.tcl, in which the last core chain
takes the remainder.

=====  =====  =====  ==============================  ==========================
Chain  Clock  Flops  First flop                      Last flop
=====  =====  =====  ==============================  ==========================
0 - 5  clk    1,035  Port register of ``fe_data``    Port register of
                     or ``car_data``                 ``fft_data``
6      clk    1,036  Same                            Same
7      hclk   99     ``u_fabric_reset.stage2_q``     An ``hclk`` flop that is
                     (falling edge of ``hclk``)      no synchronizer's first
                                                     stage
=====  =====  =====  ==============================  ==========================

The tester holds ``test_mode`` at 1 throughout. For shift it sets
``scan_en`` to 1 and runs both clocks at 25 MHz, so one load takes
1,036 cycles (41.44 us). For capture it sets ``scan_en`` to 0 for one
cycle. Chain 7 takes ``scan_in[7]`` on the falling edge of ``hclk``, so
that input has half a tester cycle less than the other scan inputs. In
``test_mode`` both chip selects of every macro are held high and each
macro wrapper returns its own write data, so shift and capture never
access a macro and capture loads only known values. r15 shows no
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
gives what the SDCs add for them and what r15 measured (``make
sram_slack`` on sign-off's extraction, interim).

===============================  ======================================  ==============
Item                             Value                                   Source
===============================  ======================================  ==============
Cell derate on the macro         0.90 early, 1.10 late (0.95 and 1.05    SDCs
                                 elsewhere)
Setup check at the macro         0.5 ns guard band on the clock's        SDCs
                                 0.36 ns, 0.86 ns in all
Hold check at the macro          0.2 ns guard band on the clock's        SDCs
                                 0.05 ns, 0.25 ns in all
Input slew at the macro          up to 0.903 ns at ss (``addr0[3]``)     r15 sign-off
Half-cycle read path             0.73 ns slack at ss                     r15 sram_slack
Macro clock, capture registers   6.01 to 8.47 ns, 5.89 to 6.82 ns at ss  r15 sram_slack
Power of each macro              3 mW                                    Specification
                                                                         section 16
===============================  ======================================  ==============

The cell derate does not reach the macro's setup and hold checks, which
is why the guard band is added as clock uncertainty on the macro's clock
pins.

9. Open items
=============

The following table lists every item still open after r15, from
signoff/pending and the README. The sign-off rows are the slack, clocks
and electrical entries of signoff/pending, and their figures are
interim.

====================================  ==================================================  ===================
Item                                  Figure                                              Run
====================================  ==================================================  ===================
Setup, func, ss                       -0.202 ns, ``scan_in[7]`` to                        r15 sign-off
                                      ``u_fabric_reset.stage2_q/SCD``, a half-cycle
                                      path that ``scan_en`` deselects in func
Hold, func and shift, ff              -0.045 ns on 5 scan inputs                          r15 sign-off
                                      (``u_cp_correlator.in_index_q[6]`` to
                                      ``u_reg_file.irq_core/SCD``)
Port-register skew, clk               0.742 ns from the mean at ss, limit 0.5 ns, 26 of   r15 sign-off
                                      94 over, carrier port registers late
Clock-pin slew, tt                    185.9 ps on 10 of 7,345 pins, limit 150 ps          r15 sign-off
Data slew, ss                         971 pins over 0.5 ns, worst 0.903 ns at SRAM        r15 sign-off
                                      ``addr0[3]``, 1 pin over at tt
``hreadyout`` in reset                Unknown before the first ``hclk`` edge              r15 ``make xcheck``
SRAM input drivers                    None inserted in r13 to r15. The fixed script       r13 to r15
                                      (commit d8b3d3b) inserted all 520 on r15's
                                      placed database and has not been in a run.
Unit placement order                  Units off the planned data-flow order. With         r12
                                      regions only registers join them and the wire
                                      length doubles.
Surviving mutants                     2, 14, 106 and 109 (14 equivalent, the others       Mutant run of
                                      beyond a short test or the specification)           commit f0e01ff
====================================  ==================================================  ===================

The hold misses are scan paths that the flow repaired against its own
extraction with 0.05 ns of margin.
