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

To be completed: ERROR responses, crossings, reset behaviour, irq.
