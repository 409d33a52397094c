.. ======================================================================
.. interface.rst
.. Hunter-SYNC ports, registers and reset behaviour
.. ======================================================================

=====================
Hunter-SYNC interface
=====================

1. Ports
========

The block has two clock domains. Every port belongs to one of them, as
the following table shows.

====================  ===  =====  ======  =============================================
Port                  Dir  Width  Domain  Description
====================  ===  =====  ======  =============================================
``clk``               in   1      -       Core clock, 82.29 MHz
``rst_n``             in   1      -       Core reset, active low, asynchronous assert
``hclk``              in   1      -       Fabric clock, 50 MHz
``hresetn``           in   1      -       Fabric reset, active low, asynchronous assert
``fe_data``           in   24     clk     Sample, I in [23:12], Q in [11:0]
``fe_valid``          in   1      clk     Sample valid
``fft_data``          out  24     clk     Corrected sample, I in [23:12], Q in [11:0]
``fft_valid``         out  1      clk     Corrected sample valid
``fft_symbol_start``  out  1      clk     First sample of an FFT window
``fft_mode``          out  3      clk     log2(N) - 10
``car_data``          in   24     clk     Carrier from the FFT, I in [23:12], Q in [11:0]
``car_index``         in   15     clk     Carrier index from the lowest active carrier
``car_valid``         in   1      clk     Carrier valid
``hsel`` ...          in          hclk    AHB-Lite slave inputs
``hrdata``            out  32     hclk    AHB-Lite read data
``hreadyout``         out  1      hclk    AHB-Lite ready
``hresp``             out  1      hclk    AHB-Lite response (1 is ERROR)
``irq``               out  1      hclk    Interrupt, registered, active high
``test_mode``         in   1      -       Test mode, bypasses the reset synchronizers
``scan_en``           in   1      -       Scan shift enable
``scan_in``           in   8      -       Scan chain inputs
``scan_out``          out  8      -       Scan chain outputs
====================  ===  =====  ======  =============================================

1.1 Sample input
----------------

``fe_valid`` is high for one cycle per sample, at most once in any nine
consecutive cycles. The front end holds ``fe_valid`` low during T2 P1
symbols and future-extension frames, so the block sees only N + G
symbols.

1.2 Carrier input
-----------------

Carriers arrive one symbol at a time, ascending from index 0 to KMAX with
no gap, at most one per cycle. The next index 0 must come at least eight
cycles after the KMAX carrier (section 6.1 of the specification).

2. Registers
============

The AHB-Lite slave decodes ``haddr[11:0]``. Only word accesses
(``hsize`` = 2) to word-aligned addresses are supported. The registers
are listed in the following table.

======  ===========  ======  ===========  ======================================
Offset  Name         Access  Reset        Fields
======  ===========  ======  ===========  ======================================
0x000   ID           RO      0x48530100   Block identifier and version
0x004   CTRL         RW      0x00000000   [0] ENABLE, [1] FREEZE
0x008   CMD          WO      -            [0] RESTART (reads 0)
0x00C   MODE         RW      0x00000001   [2:0] NMODE
0x010   GUARD        RW      0x00000100   [13:0] G
0x014   KMAX         RW      0x000006A8   [14:0] KMAX
0x018   PILOT        RW      0x07FF0403   [4:0] DX, [12:8] DY, [26:16] PRBS_SEED
0x01C   GAINS        RW      0x00066206   [3:0] KP_F, [7:4] KI_F, [11:8] KP_R,
                                          [15:12] KI_R, [19:16] KP_T,
                                          [23:20] KI_T
0x020   ACQ          RW      0x00001112   [3:0] GI_SPANS, [7:4] CP_SYMBOLS
                                          (0 acts as 1 in both), [11:8]
                                          DISCARD, [15:12] BACKOFF
0x024   QUANT        RW      0x00000100   [10:0] TQ
0x028   CP_COUNT     RW      0x00000000   [6:0] CP_COUNT (0 to 64)
0x030   STATUS       RO/W1C  0x00000000   [2:0] STATE (RO), [8] LOCK,
                                          [9] CP_ORDER, [10] SP_ORDER,
                                          [11] PHASE_RELOAD, [12] INT_FOUND
0x034   IRQ_EN       RW      0x00000000   [12:8] enables for STATUS[12:8]
0x038   NCO_STEP     RO      0x00000000   NCO step S
0x03C   RATE_STEP    RO      0x01000000   Farrow step R
0x040   INT_OFFSET   RO      0x00000000   [7:0] last d_s, signed
0x044   GI_ANGLE     RO      0x00000000   [15:0] last span angle, signed
0x048   SP_ERROR     RO      0x00000000   [15:0] last timing error, signed
0x04C   WINDOW       RO      0x00000000   [15:0] W
0x100   CP_TABLE[j]  RW      -            [14:0] position k_j, j = 0 to 63
======  ===========  ======  ===========  ======================================


Unmapped offsets and writes to read-only registers end OKAY, reads of
them return 0 and writes are ignored. Signed read-only fields are
zero-extended above the field. NMODE 6 and 7, CP_COUNT above 64 and a G
outside 8 to 8,192 are stored as written and give undefined (but never
unknown) results. The continual-pilot table has no reset value, and only
the entries below CP_COUNT are read.

2.1 Access timing
-----------------

The slave inserts wait states while an access crosses into the core
domain. The following table gives the data-phase length in ``hclk``
cycles, including the cycle with ``hreadyout`` high.

=================================================  ===============
Access                                             Data phase
=================================================  ===============
Read or write, bus idle before                     6 to 7 (up to 9)
Access right after another                         up to 13
First access after ``hresetn`` rises               one more
ERROR (bad size or address, core not ready)        3
=================================================  ===============

The longer figures include one cycle of synchronizer resolution on each
crossing. The ERROR response is the AHB-Lite two-cycle response, after
one wait state. An access that meets a core reset (section 3.1) can wait
longer before its ERROR.

2.2 Where requests meet
-----------------------

The following table gives the outcome wherever two requests can meet on
one register or resource.

=================================================  =====================================
Case                                               Outcome
=================================================  =====================================
AHB clear of a STATUS bit in the cycle a           The bit stays set. The event is never
hardware event sets it                             lost.
Pilot table written while the correlator runs      The correlator reads either value;
                                                   that symbol's result is undefined but
                                                   never unknown. Write the table while
                                                   the state is Idle or Search.
Port 0 and port 1 of one macro                     Never on one row in one cycle, by the
                                                   delay-line schedule, for NMODE 0 to 5
                                                   and G of 8 to 8,192. With the
                                                   undefined NMODE 6 and G of 15 both
                                                   ports can address one row in one
                                                   cycle.
Port 1 of one macro in consecutive cycles          Never, by the schedule.
NMODE or G written mid-symbol                      The write raises the restart command.
                                                   Every unit restarts with the new value
                                                   and acquisition enters search.
Restart written while ``fe_valid`` is low          Held as a level until every unit
                                                   acknowledges it. The unit gates open
                                                   for it, so it is never lost.
Restart written while one is pending               A second round follows once every
                                                   acknowledge has fallen.
Restart written while ENABLE is clear              The units restart, the state stays
                                                   Idle.
=================================================  =====================================

3. Resets
=========

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. The second flop of the fabric's
synchronizer takes the falling edge of ``hclk``, so the AHB slave runs
from the second rising edge after ``hresetn`` rises. The following table
gives what each reset alone does.

===========  ============================  =================================  =============
Reset        Clears                        Seen by the other domain           Minimum length
===========  ============================  =================================  =============
``rst_n``    Every core register except    The core's ready level falls. It   61 ns (five
             the access and read-data      rises once the core has left       ``clk``
             holding registers. Every      reset and seen the request level   periods)
             core output goes to its       low. The slave answers ERROR
             reset value, ``fft_valid``    while it sees the level low.
             is low.
``hresetn``  The AHB slave, the fabric     The request level falls. Core      60 ns (three
             synchronizers and ``irq``.    state is not changed.              ``hclk``
                                                                              periods)
===========  ============================  =================================  =============

While ``rst_n`` is low, samples and carriers are ignored and no
``fft_valid`` is given.

3.1 AHB behaviour at and after each reset
-----------------------------------------

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` low, and the
master must drive ``htrans`` IDLE, as AHB-Lite requires. ``hresetn`` is
released synchronously to ``hclk``, and a transfer may start in the first
cycle after it rises. The slave samples that address phase at the first
rising edge, while its own reset is still applied, and takes it one cycle
later, so that transfer has one more wait state. The slave takes the core
as ready after a fabric reset. If ``rst_n`` is low as well, the first
transfer ends with ERROR after a data phase of five cycles.

The core takes no request until it has seen the request level low after
its own reset. A request that was waiting when ``rst_n`` fell is therefore
never performed after the core leaves reset. It keeps the core's ready
level low until the slave sees that level, drops the request and answers
ERROR. Every other transfer that meets a core reset ends either OKAY,
performed, or ERROR, not performed after the reset. A write that the core
performed just before ``rst_n`` fell can still end with ERROR. The reset
clears its effect, except in CP_TABLE, which has no reset, so writing it
again is harmless. A read that the core acknowledged just before
``rst_n`` fell may end OKAY with the data from before the reset.

With no request waiting, the slave answers ERROR until at most 145 ns
after ``rst_n`` rises: 36.3 ns for the core's reset synchronizer (with
the 12 ns crossing bound), three ``clk`` cycles to sample the request
level and raise the ready level, the 12 ns crossing bound and three
``hclk`` cycles through the slave's synchronizer to its decision.

A fabric reset during an access may or may not complete a write.

3.2 Minimum lengths
-------------------

Both minimum lengths follow from the crossings. In the tables below each
synchronizer samples a settled level at most one period after it
arrives, which covers one cycle of resolution, and every crossing takes
at most the 12 ns bound of the constraints.

A fabric reset drops the request level, and the first request after it
may be raised three ``hclk`` cycles after ``hresetn`` rises. By then the
core must have seen the old request low, and the slave must see the
acknowledge low, or an acknowledge of the old request could complete the
new one. The following table counts from ``hresetn`` falling.

=====================================================  ===========  =========
Step                                                   Cycles       Time (ns)
=====================================================  ===========  =========
Request low at the core's synchronizer                 bound        12.0
First clean sample                                     1 ``clk``    24.2
Through the second flop                                1 ``clk``    36.3
Acknowledge low, no later request taken                1 ``clk``    48.5
Acknowledge low at the slave's synchronizer            bound        60.5
Sampled and through the second flop                    2 ``hclk``   100.5
Less the first request after ``hresetn`` rises         3 ``hclk``   -60.0
Required length                                                     40.5
=====================================================  ===========  =========

``hresetn`` is released at an ``hclk`` edge, so the length is specified as
three ``hclk`` periods (60 ns).

During a core reset, the slave may still raise a request until it sees the
ready level low. That request must reach the core before the core's
request synchronizer takes its first sample after the reset. If it came
later, the core could see the level low first, take the request as a new
one, and perform it while the slave answers ERROR. The following table
counts from ``rst_n`` falling.

=====================================================  ===========  =========
Step                                                   Cycles       Time (ns)
=====================================================  ===========  =========
Ready level low at the slave's synchronizer            bound        12.0
First clean sample                                     1 ``hclk``   32.0
Last edge at which the slave raises a request          1 ``hclk``   52.0
That request at the core's synchronizer                bound        64.0
Less ``rst_n`` rising to the core's first sample       2 ``clk``    -24.3
Required length                                                     39.7
=====================================================  ===========  =========

The specified 61 ns (five ``clk`` periods) leaves 21 ns, one more
``hclk`` cycle of resolution in the slave's synchronizer.

4. Interrupt
============

``irq`` is high while a bit of STATUS[12:8] is set whose enable in
IRQ_EN[12:8] is set. It is registered in a core flop, synchronized into
the fabric domain and registered again, so it never dips while one
enabled bit is cleared and another is set. After the write that clears
the last enabled bit completes (``hreadyout`` high in its data phase),
``irq`` is low by that same ``hclk`` edge in simulation and at most four
``hclk`` cycles later in the worst case of synchronizer resolution. The handler therefore reads a register back before it
returns.

5. Output stream
================

Every corrected sample leaves on ``fft_data`` with ``fft_valid`` for one
cycle. ``fft_symbol_start`` is asserted with the first sample of each FFT
window from fractional lock on. ``fft_mode`` holds the NMODE of the last
sample output (0 after reset). Sample latency is 15 cycles from the
``fe_valid`` of the newest input sample, and 16 for the second output of
a burst (one more than before the port registers were added).
