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
no gap, at most one per cycle (section 6.1 of the specification).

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
0x01C   GAINS        RW      0x00060806   [3:0] KP_F, [7:4] KI_F, [11:8] KP_R,
                                          [15:12] KI_R, [19:16] KP_T,
                                          [23:20] KI_T
0x020   ACQ          RW      0x00001112   [3:0] GI_SPANS, [7:4] CP_SYMBOLS,
                                          [11:8] DISCARD, [15:12] BACKOFF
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
ERROR (bad size or address, core in reset)         3
=================================================  ===============

The longer figures include one cycle of synchronizer resolution on each
crossing. The ERROR response is the AHB-Lite two-cycle response, after
one wait state.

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
                                                   delay-line schedule.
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
synchronizer in its own domain. The following table gives what each reset
alone does.

==========  ============================  =================================  =============
Reset       Clears                        Seen by the other domain           Minimum length
==========  ============================  =================================  =============
``rst_n``   Every core register except    The AHB slave sees the core in     61 ns (five
            the access and read-data      reset two ``hclk`` cycles later    ``clk``
            holding registers. Every      and answers ERROR until the        periods)
            core output goes to its       handshake is idle again. A
            reset value, ``fft_valid``    waiting access ends with ERROR.
            is low.
``hresetn`` The AHB slave, the fabric     The request level falls. The core  20 ns (one
            synchronizers and ``irq``.    drops its acknowledge within three ``hclk``
                                          ``clk`` cycles. Core state is not  period)
                                          changed.
==========  ============================  =================================  =============

While ``rst_n`` is low, samples and carriers are ignored and no
``fft_valid`` is given. While ``hresetn`` is low, ``hreadyout`` is high and
``hresp`` low. The first transfer after ``hresetn`` rises may start in the
cycle after the third rising edge of ``hclk``, when the block's own
reset synchronizer has released the slave. Until the core state has
crossed into the fabric domain (two more cycles), the slave answers
ERROR. A transfer started earlier is ignored and ends OKAY without effect,
so the fabric must not start one.

The minimum length of ``rst_n`` covers the fabric's synchronizer (up to
three ``hclk`` cycles plus the 12 ns crossing bound) less the two ``clk``
cycles that the core's own release adds. A fabric reset during an access
may or may not complete a write. A read that the core acknowledged just
before ``rst_n`` fell may end OKAY with the data from before the reset,
because the read-data holding register has no reset. Either outcome can
occur, and the order is free.

4. Interrupt
============

``irq`` is the OR of STATUS[12:8] and IRQ_EN[12:8], registered in a core
flop, synchronized into the fabric domain and registered again, so it
never dips while one enabled bit is cleared and another is set. After the
write that clears the last enabled bit completes (``hreadyout`` high in
its data phase), ``irq`` is low by that same ``hclk`` edge in simulation
and at most four ``hclk`` cycles later in the worst case of synchronizer
resolution. The handler therefore reads a register back before it
returns.

5. Output stream
================

Every corrected sample leaves on ``fft_data`` with ``fft_valid`` for one
cycle. ``fft_symbol_start`` is asserted with the first sample of each FFT
window from fractional lock on. ``fft_mode`` holds the NMODE of the last
sample output (0 after reset). Sample latency is 14 cycles from the
``fe_valid`` of the newest input sample, and 15 for the second output of
a burst.
