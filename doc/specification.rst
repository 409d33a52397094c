.. ======================================================================
.. specification.rst
.. Hunter-SYNC block specification
.. ======================================================================

=======================================
Hunter-SYNC guard-interval synchronizer
=======================================

1. Design
=========

Hunter-SYNC sits between the digital front end and the FFT of a DVB-T,
DVB-T2 and ISDB-T demodulator. It derotates and resamples the incoming
12-bit I/Q stream, finds symbol start and fractional frequency offset from
the guard-interval correlation, finds the integer frequency offset from
continual-pilot power, and tracks timing and sampling rate from the
scattered pilots that the FFT returns. The level and top module are both
named ``hunter_sync``. It is one flat block in sky130hd with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros as the guard-interval delay
line.

The core clock ``clk`` runs at 82.29 MHz (12.152 ns), nine times the
64/7 Msps sample rate of an 8 MHz channel, so every sample has a slot of
nine cycles. The AHB-Lite fabric clock ``hclk`` runs at 50 MHz and is
asynchronous to ``clk``.

The size is set by the parameter ``CP_CANDIDATES`` (odd, 65 to 97), the
number of integer frequency offsets that the continual-pilot correlator
tests. It sets the acquisition range (plus or minus
``(CP_CANDIDATES - 1) / 2`` carriers), not the throughput. Section 12
records the value chosen and the cell count that set it.

Ports and registers are given in doc/interface.rst. This document gives
the function, bit-exact, together with the pipeline, clocking and physical
plan. The Python model in model/ implements sections 3 to 9 exactly and is
the reference for the testbench.

1.1 Conventions
---------------

All arithmetic is two's complement. The following operators are used
throughout and are exact.

=================  =====================================================
Operator           Meaning
=================  =====================================================
``x >>> k``        Arithmetic shift right by k (floor of x / 2^k)
``rnd(x, k)``      ``(x + 2^(k-1)) >>> k``, rounding half up
``sat(x, w)``      x clamped to [-2^(w-1), 2^(w-1) - 1]
``usat(x, w)``     x clamped to [0, 2^w - 1]
``wrap(x, w)``     x modulo 2^w, read back as signed w-bit
=================  =====================================================

A complex value is written (I, Q). A sample is 12-bit I and 12-bit Q
(``fe_data[23:12]`` is I, ``fe_data[11:0]`` is Q), and the same packing is
used on ``fft_data`` and ``car_data``.

``N = 1024 << NMODE`` is the FFT size (``NMODE`` 0 to 5, 1K to 32K) and
``G`` is the guard length in samples (8 to 8,192, with N + G at most
40,960).

2. Data flow and units
======================

Samples enter on the west, are derotated and resampled, and leave on the
east with symbol start. The corrected stream is also quantized into the
delay line. Carriers come back on the east into the pilot units, and the
loop filters close three loops once per symbol. The units are listed in
the following table.

=====================  ====================================================
Unit                   Function
=====================  ====================================================
``fe_nco``             32-bit phase accumulator, quarter-wave sine table
``fe_derotator``       12 x 12 complex multiplier (four products)
``fe_farrow``          Resampler control and four-tap cubic Farrow filter
``gi_delay_line``      40,960-sample delay line on ten SRAM macros
``gi_correlator``      Quantizer, running sums, metric, peak, CORDIC
``cp_correlator``      Carrier power, candidate window, accumulators, argmax
``sp_estimator``       Scattered-pilot timing error and pilot phase detector
``loop_filters``       Three PI filters with gains as shifts
``sym_timing``         Sample counter, FFT window start, acquisition control
``ahb_slave``          AHB-Lite slave in the fabric domain
``reg_bridge``         Request and acknowledge crossing to the core
``reg_file``           Registers and 64-entry continual-pilot table
``hs_sram``            Wrapper of one SRAM macro
``hs_clock_gate``      Wrapper of ``sky130_fd_sc_hd__sdlclkp``
``hs_sync``            Two-flop synchronizer
``hs_reset_sync``      Reset synchronizer with test bypass
``vec_cordic``         Vectoring CORDIC, one in each angle estimator
=====================  ====================================================

3. Frequency correction
=======================

3.1 Phase accumulator
---------------------

``fe_nco`` keeps a 32-bit phase ``P``, cleared by reset and by restart.
Each accepted input sample is derotated by the current ``P``, and then
``P`` advances by the 32-bit NCO step ``S`` (``P = wrap(P + S, 32)``). The
step is a register of ``loop_filters`` (section 7.4), which the phase
accumulator reads directly, so the NCO holds no copy of it. The value of
``S`` that an input sample adds is the one held two cycles after its
``fe_valid`` (section 10.3 gives when updates become visible).

3.2 Sine table
--------------

The phase index is ``a = P[31:22]``, with quadrant ``q = a[9:8]`` and
offset ``i = a[7:0]``. The quarter-wave table has 257 entries,
``T[j] = round(2047 * sin(pi * j / 512))`` for j = 0 to 256, rounded half
away from zero. Sine and cosine of ``2 * pi * a / 1024`` are:

=====  ==============  ==============
q      sin             cos
=====  ==============  ==============
0      ``T[i]``        ``T[256-i]``
1      ``T[256-i]``    ``-T[i]``
2      ``-T[i]``       ``-T[256-i]``
3      ``-T[256-i]``   ``T[i]``
=====  ==============  ==============

3.3 Derotation
--------------

With input (xI, xQ), cosine c and sine s, the derotated sample is::

    yI = sat(rnd(xI * c + xQ * s, 11), 12)
    yQ = sat(rnd(xQ * c - xI * s, 11), 12)

which is ``x * exp(-j * 2 * pi * a / 1024)``.

4. Sampling-rate correction
===========================

4.1 Resampler control
---------------------

``fe_farrow`` holds four taps p0 (oldest) to p3 (newest) of derotated
samples, a fill count and a 26-bit unsigned position ``A`` with 24
fractional bits, all cleared by reset and restart. The step ``R`` (26 bits
unsigned, 24 fractional bits, about 2^24) comes from ``loop_filters``
(section 7.3). For each derotated sample:

1. The taps shift (p0 = p1, p1 = p2, p2 = p3, p3 = new sample) and the
   fill count increments, saturating at 4.
2. If the fill count is below 4, nothing else happens.
3. Otherwise, while ``A < 2^24`` and fewer than two outputs have been made
   for this sample, an output is made with ``mu = A[23:12]`` and then
   ``A = A + R``.
4. Finally ``A = A - 2^24`` if ``A >= 2^24`` (always true after step 3).

Because ``R`` is held within 2^23 + 1 and 3 * 2^23, each input gives zero,
one or two outputs. The second output of a sample (a burst) leaves one
cycle after the first.

``fe_farrow`` copies ``R`` into its step register (``step_q``, reset to
2^24). The copy holds a new ``R`` from the second cycle in which
``loop_filters`` presents it, whether or not ``fe_valid`` is high, so an
update that arrives during a T2 P1 symbol or after the end of a burst is
not lost.

4.2 Interpolator
----------------

The interpolator is a cubic convolution (Catmull-Rom) filter in Farrow
form, interpolating between p1 and p2 at fractional position mu. With mu
as an unsigned 12-bit fraction::

    b1 = p2 - p0
    b2 = 2*p0 - 5*p1 + 4*p2 - p3
    b3 = -p0 + 3*p1 - 3*p2 + p3
    mu2 = (mu * mu) >> 12
    mu3 = (mu2 * mu) >> 12
    y   = sat(p1 + rnd(b1*mu + b2*mu2 + b3*mu3, 13), 12)

for I and Q alike. The outputs y form the corrected stream, numbered
m = 0, 1, 2 and so on from restart. Every corrected sample leaves on
``fft_data`` with ``fft_valid`` and enters the guard-interval correlator.

5. Guard-interval correlation
=============================

5.1 Quantizer
-------------

Each corrected component v is quantized to a 2-bit code {sign, mag}, with
``sign = v < 0`` and ``mag = (v >= 0 ? v : ~v) >= TQ``, where ``~v`` is
the one's complement and ``TQ`` is the 11-bit threshold register. The code
stands for the value ``(sign ? -1 : 1) * (mag ? 3 : 1)``. A sample is the
4-bit nibble {I code, Q code}, I in bits 3:2.

5.2 Delay line
--------------

The delay line holds 40,960 nibbles, eight per 32-bit word, in ten macros
of 512 words. Corrected sample m is written at line index
``s = m mod 40,960``, in word ``s / 8``, macro ``(s / 8) / 512``, row
``(s / 8) mod 512`` and lane ``s mod 8`` (lane 0 in bits 3:0). Port 0 only
writes, one whole word when lane 7 of a packing register is filled. Port 1
serves three taps that read the samples at delays N, G and N + G. Each
tap prefetches its next word at least eight samples ahead, so port 1
makes at most three reads every eight samples. The G tap takes its
samples from a 24-sample history register when G is below 24, so for
NMODE 0 to 5 with G of 8 to 8,192 (the defined settings) ports 0 and 1
never address one word in the same cycle; with the undefined NMODE 6 and
G of 15 both ports can address one word in one cycle. Port 1 of one macro is
never read in two consecutive cycles, because the kit's model drives its
read data unknown after every rising edge of its clock. Each port of each
macro has its own clock gate, open only in the cycle of its access.

Read data leaves a macro after the falling edge, so capture is a
half-cycle path. A capture register for each column of two macros takes
the word, and the selection among the five columns follows in the next
cycle. Timing figures on this path rest on the macros' typical-only model
and are estimates (section 11.5).

The macros are never cleared. A tap value is used only where section 5.3
allows it, so no unknown value reaches a sum.

5.3 Running sums
----------------

Let r(m) be the quantized value of corrected sample m as a complex
integer. For each corrected sample the correlator forms::

    c(m) = r(m) * conj(r(m - N))            (cI, cQ each in -18 to 18)
    e(m) = |r(m)|^2 + |r(m - N)|^2           (2 to 36)

and updates two running sums over the guard window::

    gamma(m) = gamma(m-1) + c(m) - c(m - G)
    phi(m)   = phi(m-1)   + e(m) - e(m - G)

gamma is two signed 20-bit values and phi an unsigned 20-bit value. Both
are cleared by reset and restart. The term at m is added only when
``m >= N`` (both samples written after restart), and the term at m - G is
subtracted only when ``m - G >= N`` (its addition happened). The sums are
then exact.

5.4 Metric and peak
-------------------

The metric is::

    mag(gamma) = max(|gI|, |gQ|) + (min(|gI|, |gQ|) >> 1)
    M(m)       = mag(gamma(m)) - (phi(m) >> 2)          (signed 22-bit)

The correlator counts corrected samples in spans of N + G, the span
position ``u = m mod (N + G)`` counted from restart. In each span it keeps
the largest M (a later equal value does not replace it), its position
``u_peak`` and gamma at that position. At the end of a span (u = N + G -
1) it reports ``u_peak`` and the angle of gamma (section 5.5), and the
next span starts with the first sample as its peak, unless the span is
blanked (section 5.6).

5.5 Vectoring CORDIC
--------------------

``vec_cordic`` returns the angle of (x, y) as a 16-bit signed value in
units of 2 * pi / 65,536. Inputs are 20-bit signed, sign-extended to 23
bits. If x is negative, (x, y) = (-x, -y) and the angle starts at
-32,768 (which is +pi), otherwise at 0. Then for i = 0 to 11::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]

with ``ATAN[i] = round(atan(2^-i) * 65536 / (2 * pi))`` and z wrapped to
16 bits. The result is z. Two iterations are made each cycle.

5.6 Blanking after a correction
-------------------------------

An acquisition correction changes the NCO step at once, at fractional
lock and at the integer result (section 7.2). The tracking updates of the
frequency loop do not count as corrections. After a correction the delay
line still holds samples derotated at the old frequency, and their
products with the new samples rotate over the window, so the span result
would be noise. The correlator therefore gives no span result until N + G
samples derotated with the new step have been written to the delay line.

Let T be the first cycle in which ``nco_step`` holds the corrected step.
A corrected sample counts as derotated with the new step when the newest
of its four input samples added the new step to P, which is exactly the
case for every sample whose ``z_valid`` falls in cycle T + 10 or later.
The samples with ``z_valid`` in cycles T - 2 to T + 9 were in the
pipeline when the step changed. They are written and summed as usual but
are not counted. A span whose last sample has ``z_valid`` in cycle T - 2
or later gives no result (no ``span_valid``, so neither ``u_peak`` nor
the angle reaches the loops, ``sym_timing`` or ``GI_ANGLE``) unless it is
the N + G-th counted sample or comes after it. A second correction
before the count ends starts it again. The sums, the span position and
the peak search run on, and ``sym_timing`` keeps counting from the last
window start, so ``fft_symbol_start`` continues.

6. Pilot units
==============

6.1 Carrier order
-----------------

Carriers arrive on ``car_data`` with ``car_index`` and ``car_valid``, one
symbol at a time, ascending from index 0 to KMAX with no gap, at most one
per cycle. Each pilot unit keeps the index that it expects next. An index
0 always starts a new symbol. Any other index that differs from the
expected one, or an index above KMAX, sets the unit's order error status
bit, and the unit drops the symbol: it ignores carriers until the next
index 0 and makes no result for that symbol. The continual-pilot unit
checks the order in every state, so the rest of a symbol cut by a
restart sets ``CP_ORDER``. The scattered-pilot unit checks it in the
pilot phase and track states.

The next index 0 must come at least eight cycles after the KMAX carrier.
Otherwise the next symbol can start before the pilot phase detection,
six cycles after KMAX, and loses its timing error when the detection
sets the phase. Two last pilots within six cycles would also meet in the
estimator's CORDIC, where the earlier timing error would be lost. An FFT
returns a symbol only every N + G samples, so this excludes no stream.

6.2 Continual-pilot correlator
------------------------------

Let C = ``CP_CANDIDATES`` and H = (C - 1) / 2. For each carrier the power
is ``pw = usat((cI*cI + cQ*cQ) >> 13, 10)``. A window holds the powers of
the last C carriers. The continual-pilot table holds ``CP_COUNT``
ascending positions k_0, k_1 and so on. When the carrier of index
``k_j + H`` has entered the window, every accumulator d (d = -H to H)
adds the power of carrier ``k_j + d``, and j advances. The accumulators
are 16-bit unsigned. They and the window are cleared at index 0, so for
a position below H the carriers before carrier 0 read zero power.

When the carrier of index KMAX arrives, the symbol is complete: if it had
no order error, the argmax over d is taken (the lowest d wins a tie) and
gives this symbol's offset d_s. A symbol's offset counts as agreeing when
it equals the previous complete symbol's offset. When ``CP_SYMBOLS``
consecutive complete symbols agree (one symbol when ``CP_SYMBOLS`` is 1),
the integer offset d_s is reported to ``sym_timing``, and the count
starts again. The correlator runs only in the integer search state.

6.3 Scattered pilots
--------------------

A symbol with pilot phase l (0 to DY - 1) carries scattered pilots at the
indices k with ``k mod (DX * DY) = DX * l``. The reference sign comes from
an 11-bit PRBS register w, loaded with ``PRBS_SEED`` at index 0 and
stepped once per carrier. For index k the bit is ``b = w[0]``, and the
next state is ``{w[0] ^ w[2], w[10:1]}``. A pilot value v is the carrier
negated when b is 1, else the carrier.

For each scattered pilot except the first of the symbol::

    pI = aI*bI + aQ*bQ,  pQ = aQ*bI - aI*bQ     (a = this pilot, b = the previous)
    z  = z + (rnd(pI, 10), rnd(pQ, 10))          (z: two signed 28-bit sums)

z is cleared at index 0. The last pilot of the symbol is the pilot k with
``k + DX * DY > KMAX``. When it has been added, the timing error of the
symbol is the CORDIC angle of ``(zI >>> 8, zQ >>> 8)`` (taken as 20-bit)
and goes to the sampling-rate loop. A symbol with one scattered pilot
gives no timing error. The scattered-pilot unit runs in the pilot phase
and track states, using the expected phase of the symbol. The expected
phase is 0 at restart and steps by one, modulo DY, at every index 0 in
every state, and a detection sets it as section 6.4 gives.

Before the timing error is formed, the phase that the detector of
section 6.4 finds in the carriers up to and including the last pilot is
compared with the expected phase that selected the pilots. When they
differ, the symbol gives no timing error (no ``sp_err_valid``), so the
sampling-rate filter, its integrator and ``SP_ERROR`` are left unchanged.
This happens at a T2 frame boundary, where the frame length need not be a
multiple of DY and the phase restarts at 0. Because this check guards
what reaches the loop, whether a symbol that begins before the state is
track gives a timing error is left open.

6.4 Pilot phase detector
------------------------

For every carrier with ``k mod DX = 0``, the detector adds
``|cI| + |cQ|`` to the bin ``(k / DX) mod DY`` (16 bins of 24 bits that
saturate at 2^24 - 1, cleared at index 0). At KMAX of a symbol without
order error, the bin with the largest sum (the lowest bin wins a tie) is
the detected phase.
In the pilot phase state the detected phase sets the expected phase of
the next symbol (detected + 1, modulo DY) and acquisition moves to track.
In track the expected phase steps by one per symbol. When the detected
phase differs from the expected phase in two consecutive symbols, the
expected phase for the next symbol is reloaded from the second detection
and the status bit for a phase reload is set. The check of section 6.3
uses the bins up to the last pilot and does not change this rule, which
uses the bins at KMAX. A symbol dropped for an order error makes no
detection and leaves the count of mismatching detections as it was, and
the expected phase steps over it.

7. Loops
========

7.1 PI filter
-------------

Each loop is a PI filter with gains as shifts. For error e (signed
16-bit), proportional shift KP and integral shift KI::

    integ = sat(integ + (e <<< 8 >>> KI), 32)
    out   = sat((e <<< 8 >>> KP) + integ, 32)

The integrator is cleared by reset and restart. When ``FREEZE`` is set,
the three PI filters skip their updates and their outputs hold. The
corrections at lock and at the integer result, the state changes,
``GI_ANGLE`` and ``SP_ERROR`` go on.

7.2 Frequency loop
------------------

At fractional lock the NCO step takes the fractional offset at once:
``S = wrap(S + (theta << (6 - NMODE)), 32)``, where theta is the span's
gamma angle. At the integer result, ``S = wrap(S + (d_s << (22 -
NMODE)), 32)``. In track, each span end gives ``e = theta`` to the
frequency PI filter, and ``S = wrap(S_lock + (out_f >>> 8 << (6 -
NMODE)), 32)`` where ``S_lock`` is the value after the integer result.

7.3 Sampling-rate loop
----------------------

In track, the timing error of each symbol goes to the rate PI filter, and
``R = clamp(2^24 - (out_r >>> 8), 2^24 - 2^20, 2^24 + 2^20)``.

7.4 Timing loop
---------------

In track, each span end gives the timing PI filter the error of u_peak
against ``U_LOCK`` (u_peak at fractional lock), taken modulo N + G the
short way round::

    H = floor((N + G) / 2)
    e = ((u_peak - U_LOCK + H) mod (N + G)) - H

e lies in -H to N + G - 1 - H and always fits 16 bits. A span can start
anywhere in the symbol, since the cycle in which ENABLE or a restart
lands sets it, so a peak near the span edge can move across it. The rule
keeps e continuous there. The FFT window start is
``W = (W_LOCK + (out_t >>> 16)) mod (N + G)``.

8. Symbol timing and acquisition
================================

``sym_timing`` counts corrected samples with the span position u of
section 5.4. At fractional lock it sets the window start
``W_LOCK = (u_peak + G + 1 - BACKOFF) mod (N + G)``. From then on,
``fft_symbol_start`` is asserted with the corrected sample whose u equals
W. ``fft_mode`` is NMODE. BACKOFF places the window at lock only. In
track the sampling-rate loop moves the window to the start of the symbol
body, over some 30 to 50 spans.

In track W changes 29 cycles after a span's last sample, while the first
samples of the next span are being decided. Let p be the u of the next
sample to be decided when W changes, and d the change of the window
offset. The change is judged on the window's next start still to come,
with the offset unwrapped: that start lies at the old W if W is at or
above p (its start in this span has not been given), else at
W + N + G. The change moves it by d. If it then lies at p or later, the
window starts there, which is in the next span, at the new W with no
start in this span, if it lies at N + G or beyond. If it lies before p,
the window starts with sample p. The rule holds whether or not W wraps
modulo N + G (moves across 0). Each window thus gets exactly one start,
and consecutive starts lie N + G plus the change of W apart, except that
a window moved below p starts at p.

The acquisition states, reported in the status register, are:

=======  =================  ==============================================
Code     State              Leaves when
=======  =================  ==============================================
0        Idle               ENABLE is set
1        Search             ``GI_SPANS`` spans have ended (fractional lock)
2        Integer search     The continual-pilot correlator reports d_s
3        Pilot phase        One symbol's detection after the discard count
4        Track              Restart, or ENABLE cleared
=======  =================  ==============================================

No sample is taken or output while ENABLE is clear. An integer result
or a timing error already under way when ENABLE is cleared may still
update ``INT_OFFSET``, ``NCO_STEP``, ``SP_ERROR`` and ``RATE_STEP``. A
restart written while ENABLE is clear clears the units but leaves the
state in Idle. Setting ENABLE restarts every unit and enters search.

After each correction of the NCO step the pilot units ignore the next
``DISCARD`` symbols (counted at index 0), because those symbols were
already inside the FFT. The first symbol counted is the one whose index
0 reaches the port 15 or more cycles after the last sample (``z_valid``)
of the span that gave fractional lock, or 10 or more cycles after the
KMAX carrier that gave the integer result.

9. Commands
===========

Restart, and a write of NMODE or G, are commands. The register file holds
each as a level until every unit that acts on it has acknowledged it, and
a pending command opens those units' clock gates, so a command written
while ``fe_valid`` is low is not lost. A restart clears the NCO phase and
step, the Farrow taps, position and step, the sums and counters of every
unit, the loop integrators and the reported values INT_OFFSET, GI_ANGLE
and SP_ERROR, and enters search. STATUS keeps its bits. The macros are not
cleared. Each sample in flight at a restart is output or dropped whole.
A restart and a clear of ENABLE both clear W, and ``WINDOW`` reads 0
until the next lock.

10. Latency and pipeline
========================

10.1 Sample latency
-------------------

Sample latency is counted from the cycle in which ``fe_valid`` brings the
newest of the four input samples that an output uses to the cycle in
which ``fft_valid`` presents that output.

==========================================================  ======
Stage                                                       Cycles
==========================================================  ======
Port register beside the west pins                          1
Input register                                              1
Phase lookup, four products, sum and round                  4
Farrow tap shift, basis filters, mu products, sum, round    6
Transfer registers from the west half to the east edge      2
Output register                                             1
Single output                                               15
Second output of a burst                                    16
==========================================================  ======

10.2 Pilot latency
------------------

Pilot latency is counted from the cycle in which ``car_valid`` brings the
last scattered pilot of a symbol to the first cycle in which the Farrow
step register holds the updated value.

===================================================  ======
Stage                                                Cycles
===================================================  ======
Port register beside the east pins                   1
Input register and reference sign                    1
Product with the previous pilot, accumulate          3
Vectoring CORDIC, two iterations a cycle             6
Timing error register and loop input                 2
Transfer registers to the loop filters and Farrow    2
PI filter and step register                          3
Total                                                18
===================================================  ======

The phase check of section 6.3 is registered four cycles after the last
pilot's ``car_valid``, beside the product pipeline, and gates the start of
the CORDIC, so it adds no cycle.

10.3 Update timing
------------------

The loops feed back into the sample path, so the cycle in which each
update becomes visible is part of the function. The following table gives
each one, counted from the cycle of the event that causes it. The model
holds the same figures in its latency table.

=====================================================  ======  ========================
Event                                                  Cycles  Visible in
=====================================================  ======  ========================
``fe_valid`` of an input                               2       NCO step that it adds
``fe_valid`` of an input                               6       Farrow step it uses
Last scattered pilot (``car_valid``)                   18      Farrow step register
New ``R`` presented by ``loop_filters``                1       Farrow step register
Acquisition step visible on ``nco_step`` (T)           -2      First uncounted ``z_valid``
Acquisition step visible on ``nco_step`` (T)           10      First counted ``z_valid``
Last sample of a span (``z_valid``)                    14      Span result
Last sample of a span                                  16      Acquisition state
Last sample of a span                                  20      NCO step
Last sample of a span                                  24      Window start W at lock
Last sample of a span                                  29      Window start W in track
Carrier of index KMAX                                  10      Integer result
Integer result                                         4       NCO step
Carrier of index KMAX                                  6       Pilot phase detection
=====================================================  ======  ========================

A ``fft_symbol_start`` decision uses W of the cycle before ``fft_valid``.

The sample and carrier ports land on port registers beside their pins,
and the unit gates and units take the registered valid and data (section
13). This adds one cycle to each figure counted from ``fe_valid`` or
``car_valid``. The pilot latency is 18 cycles, two more than the plan's
16, because of the port register and because the scattered-pilot
estimator registers its timing error once more before the transfer
registers. It stays 8 cycles inside the limit of 26, and the phase check
of section 6.3 adds no cycle. The sample latency is 15 cycles for a
single output and 16 for the second output of a burst, one cycle inside
the limit of 17. At commit 3b250b3 the bench runs (``signoff run
signoff/hunter_sync.toml --only design,bench``) print
``sample_latency_cycles`` 15, or 16 in the run of short_guard, and
``pilot_latency_cycles`` 18.

10.4 Loop update latencies
--------------------------

Every loop result that a register or the sample path shows is updated a
fixed number of cycles after the event that causes it. The following
table gives each figure, counted from the cycle of the event as in
section 10.3, with the stages that make it up. The pilot path follows
the stages of section 10.2, with the extra timing-error register that
section 10.3 gives. The guard path is counted from the span result of
section 10.3, whose own stages this specification does not break down.

===========================  ======================  ======  ===================================
Update                       Event                   Cycles  Derivation
===========================  ======================  ======  ===================================
Span result                  Last sample of a span   14      Section 10.3
``GI_ANGLE``                 Last sample of a span   15      Span result 14, 1
Acquisition state (lock)     Last sample of a span   16      Span result 14, 2
Acquisition state (integer)  Carrier of index KMAX   11      Integer result 10, 1
Acquisition state (track)    Carrier of index KMAX   7       Pilot phase detection 6, 1
NCO step (lock, track)       Last sample of a span   20      Span result 14, 6
Window start W (lock)        Last sample of a span   24      Span result 14, 10
Window start W (track)       New window offset       10      Offset register 1, reduction 9
Window start W (track)       Last sample of a span   29      New window offset 19, 10
Integer result               Carrier of index KMAX   10      Port register 1, section 10.3
``INT_OFFSET``               Carrier of index KMAX   12      Integer result 10, 2
NCO step (integer)           Carrier of index KMAX   14      Integer result 10, 4
Pilot phase detection        Carrier of index KMAX   6       Port register 1, section 10.3
Timing error                 Last scattered pilot    13      Port register 1, input 1,
                                                             products 3, CORDIC 6, loop
                                                             input 1, extra register 1
``SP_ERROR``                 Last scattered pilot    15      Timing error 13, 2
``R`` (``RATE_STEP``)        Last scattered pilot    17      Timing error 13, transfer 2,
                                                             PI filter 2
Farrow step register         Last scattered pilot    18      ``R`` 17, step register 1
===========================  ======================  ======  ===================================

Events on ``car_valid`` are counted at the port, so those figures
include the port register. A new window offset is the cycle in which the
loops present a changed W offset to ``sym_timing``; the window start then
follows after the reduction of section 8. The testbench holds the
figures of this table as constants in tb/hunter_sync_update_checks.sv and
checks that each update comes exactly that many cycles after its event
(``make assertions``, which binds the checks into the design). The
acquisition state at the integer result and at the detection and W in
track counted from the span end are not among those constants. The
figures of ``GI_ANGLE``, ``INT_OFFSET``, ``SP_ERROR``, the timing error
and the acquisition state at the integer result and at the detection
are not in section 10.3.

11. Clocks, resets and crossings
================================

11.1 Clocks
-----------

The following table lists the clocks in each mode.

=======  ======  ==========  ===========  =============================
Clock    Mode    Period      Uncertainty  Notes
=======  ======  ==========  ===========  =============================
clk      func    12.152 ns   0.36 ns      Core, nine cycles a sample
hclk     func    20.0 ns     0.6 ns       AHB fabric, asynchronous
clk      shift   40.0 ns     0.36 ns      Scan shift, 25 MHz
hclk     shift   40.0 ns     0.6 ns       Scan shift, 25 MHz
=======  ======  ==========  ===========  =============================

Hold uncertainty is 0.05 ns for both clocks. Setup is closed at ss,
1.60 V, 100 C with maximum RC and 5% on-chip variation on cells and nets
(10% on the SRAM macros, which have only a typical view), and hold at ff,
1.95 V, -40 C with minimum RC.

11.2 Port budgets
-----------------

Port delays count from the mean clock arrival at the port registers. The
following table gives the budgets in the functional mode and what they
leave inside the block at ss.

===========  ======  ==========  ===========  ==============================
Ports        Clock   Direction   Outside      Inside (period less outside
                                               and setup uncertainty)
===========  ======  ==========  ===========  ==============================
``fe_*``     clk     in          5.5 ns       6.29 ns
``car_*``    clk     in          4.9 ns       6.89 ns
``fft_*``    clk     out         4.3 ns       7.49 ns
AHB, irq     hclk    in and out  9.0 ns       10.4 ns
===========  ======  ==========  ===========  ==============================

In the shift mode every port has 16 ns outside, 40% of the tester cycle.
Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every output
drives 20 fF. Each input lands on a register with at most a gate enable
in front of it, and each output leaves a register directly.

11.3 Resets
-----------

Each reset asserts asynchronously and is released through
``hs_reset_sync`` (two flops) in its own domain. In the fabric's
synchronizer the second flop takes the falling edge of ``hclk``, so the
AHB slave runs from the second rising edge after ``hresetn`` rises. An
address phase at the first rising edge is marked in a flop without reset
(``early_q``) and taken one cycle later. In ``test_mode`` the reset ports
drive the resets directly.

The core's ready level (``ready_q`` in ``reg_bridge``) is cleared by the
core reset and set once the core has seen the request level low after
it. No request is taken while it is low. The request synchronizer in the
core resets high, so only a low that has crossed after the reset can set
it. The fabric synchronizer of the ready level resets high, so that a
fabric reset alone costs no ERROR. The AHB slave answers ERROR while it
sees the level low. doc/interface.rst gives what each reset alone does,
the AHB behaviour after it and the minimum lengths.

11.4 Crossings
--------------

Every signal that crosses between ``clk`` and ``hclk`` is listed in the
following table.

===============================  =========  ==========  ======================
Signal                           From       To          Scheme
===============================  =========  ==========  ======================
Access request level             hclk       clk         Two-flop synchronizer
Access address, data, direction  hclk       clk         Held while requested
Acknowledge level                clk        hclk        Two-flop synchronizer
Read-data holding register       clk        hclk        Held while acknowledged
Core ready level                 clk        hclk        Two-flop synchronizer
Registered interrupt             clk        hclk        Two-flop synchronizer
===============================  =========  ==========  ======================

The handshake is four-phase, so a reset of either side leaves both
levels low, and the ready level keeps a request from before a core reset
from being taken after it. The access registers and the read-data holding register have
no reset, so a reset cannot change data that the other domain is
sampling. Every crossing path is bounded by ``set_max_delay
-ignore_clock_latency`` of 12.0 ns (less than one core period) with
``set_false_path -hold``. There are no multicycle paths.

11.5 SRAM paths on the typical view
-----------------------------------

The SRAM macro has a typical view only (TT 1.8 V 25 C), which is read at
every corner, so the slack of a path through a macro does not show how
much slower a real macro at ss may be. ``make sram_margin`` therefore
states each slack as the growth of the macro's own delay that the path
can take. Setup is read at ss and hold at ff, with sign-off's extraction
of each corner where it exists and the flow's single extraction of the
final database otherwise.

For a read the delay is the macro's clock-to-``dout1`` arc within the
path, with the SDCs' late derate of 1.10. For an input pin group it is
the macro's setup time. The limit is the delay plus the slack, and the
factor is the limit over the delay. The three taps share the column
capture registers, so each tap's read has the worst read margin of all
ten macros, and only the stage from the capture registers into the tap's
``next_q`` is the tap's own. The input setup slacks already carry the
SDCs' guard band of 0.5 ns. The target fails on any slack below
``SRAM_MARGIN_MIN_SLACK`` (0 ns by default) and on any corner, pin group
or path that it cannot read.

The following table gives the worst paths of r44, the release build of
1.3, at ss (``make sram_margin`` on sign-off's maximum-RC extraction of
its recording run). ``dout0`` has no loads, and ``web0`` and ``wmask0``
are tied, so they have no paths.

================================  ========  ========  ========  ======
Path, worst macro                 Slack     Delay     Limit     Factor
================================  ========  ========  ========  ======
Read, ``g_col[4].u_ram_hi``       1.288 ns  0.434 ns  1.722 ns  3.96
``din0``, ``g_col[0].u_ram_lo``   0.295 ns  0.103 ns  0.398 ns  3.87
``addr1``, ``g_col[0].u_ram_lo``  1.245 ns  0.103 ns  1.348 ns  13.09
``addr0``, ``g_col[0].u_ram_lo``  1.293 ns  0.103 ns  1.396 ns  13.55
``csb1``, ``g_col[0].u_ram_hi``   6.702 ns  0.103 ns  6.805 ns  66.07
``csb0``, ``g_col[3].u_ram_lo``   7.047 ns  0.103 ns  7.150 ns  69.42
================================  ========  ========  ========  ======

After the capture the N, GN and G stages keep 5.680, 5.673 and 4.427 ns
at ss. The worst hold slack into a macro pin at ff is 0.193 ns
(``din0`` of ``g_col[2].u_ram_hi``, against a hold time of -0.056 ns),
and a read's hold would fail only if its arc fell below zero.

Against 1.2 (r42, runs/r42_release.rst, section 8), 1.3 has less setup
slack on the read, on the data and address inputs and after the
capture, and more on the chip selects and in hold. The read has
1.097 ns less than r42's 2.385 ns (a factor of 6.25). The worst input,
``din0`` of ``g_col[0].u_ram_lo`` in both builds, has 1.276 ns less
than r42's 1.571 ns (a factor of 16.25), and the worst address input
0.614 ns less than r42's 1.859 ns (``addr1``). The stages after the
capture have 0.50, 0.49 and 1.72 ns less than r42's 6.184, 6.164 and
6.149 ns. The chip selects keep 0.91 and 1.19 ns more than r42's 5.789
and 5.856 ns (``csb1``, ``csb0``), and the worst hold into a macro pin
has 0.103 ns more than r42's 0.090 ns.

12. Size
========

The continual-pilot correlator sets the size. The first estimate of the
plan was 38,000 placed cells. ``make unit_cells`` (flow/scripts/
unit_cells.sh) synthesized every unit alone with Yosys and ABC on the ss
Liberty (run r01). At 97 candidates the correlator had 20,200 cells
(about 184 a candidate) and the block 50,242, so every value in the
allowed range left the block above the estimate, and ``CP_CANDIDATES`` is
65, the value that comes nearest. The acquisition range is then plus or
minus 32 carriers. No function is cut to meet the estimate.

The planned size is now the measured one. The flow's mapping (ABC's area
script on the typical Liberty, runs/r11) gives more and smaller cells
than r01, and placement adds scan flops, port buffers and repair
buffers. The following table gives each unit's placed cells and area in
the integration run r13 (RTL of commit ae255bd, ``make cells_by_unit
PATH_STAGE=3_place.odb``, each unnamed cell counted with the nearest
named cell in its fanout) beside r01's count for the unit alone.

=================  ===========  ===========  ============
Unit               r01 alone    r13 placed   r13 area um2
=================  ===========  ===========  ============
cp_correlator      14,297       23,537       182,265
fe_farrow          7,477        13,477       92,775
sp_estimator       6,434        13,086       98,018
gi_correlator      3,391        8,755        61,219
gi_delay_line      1,614        5,123        56,394
loop_filters       2,619        4,981        41,541
reg_file           3,835        3,994        47,634
fe_derotator       2,376        3,748        26,616
reg_bridge         48           1,908        15,581
sym_timing         1,123        1,898        17,378
fe_nco             962          1,666        12,177
Others             155          673          8,796
hunter_sync        44,120       82,846       660,394
=================  ===========  ===========  ============

The synthesized netlist of r13 has 66,953 cells of 437,961 um2, which the
locked cell ceiling (76,000) binds. The clock tree, timing repair and
antenna diodes come on top of the placed count: the release run r18
(commit 8a0a045) ends with 89,055 standard cells of 746,659 um2, tap,
fill and decap cells aside.

12.1 Reduced cell list
----------------------

The block is mapped on a reduced list of the kit's cells.
flow/scripts/dont_use.py withdraws 53 of the 428 cells of the
sky130_fd_sc_hd Liberty: the full and half adders (``fa``, ``fah``,
``fahcin``, ``fahcon``, ``ha``), ``maj3``, ``mux4``, the ``a2bb2o``,
``a2bb2oi``, ``o2bb2a`` and ``o2bb2ai`` cells, the latches and every
drive-16 cell except ``clkbuf_16`` and ``clkinv_16``. The platform's own
list (probe and low-power cells) applies as well, and ``make cell_list``
checks that no instance lies outside the list.

Run r16 (commit b2b691a, ``make cell_list_cost``) gives the cost of the
withdrawal. It repeats the flow's synthesis with the platform's list only
(full list), and once more with the kit's adder map added, because the
flow maps with ABC, which never picks a full or half adder without that
map. The following table gives the synthesized cells and area of the
block and of the units that change most.

=================  ===========  ===========  ===========  ===========  ===========  ===========
Unit               Reduced      Full         Full, adder  Reduced      Full         Full, adder
                   cells        cells        map cells    um2          um2          map um2
=================  ===========  ===========  ===========  ===========  ===========  ===========
cp_correlator      20,220       19,701       17,324       127,815      126,710      136,632
fe_farrow          11,631       11,400       6,802        66,912       66,561       63,804
sp_estimator       10,627       10,491       7,706        66,261       65,140       61,759
gi_correlator      6,857        6,675        5,077        39,508       38,773       39,135
fe_derotator       3,245        3,173        1,881        19,634       18,619       17,100
hunter_sync        66,943       65,824       53,179       437,961      433,456      440,423
=================  ===========  ===========  ===========  ===========  ===========  ===========

The reduced list costs 1.7% of the cells and 1.0% of the area against
the full list. The full-list netlist uses 117 withdrawn cells (100
``maj3_1``, 16 ``a2bb2oi_1``, 1 ``o2bb2ai_1``). With the adder map it
takes 1,523 ``fa_1`` and 4,570 ``ha_1``, which remove 20.6% of the cells
but add 0.6% of area.

The logic depth of the arithmetic is given in the following table as the
worst register-to-register path into each group's registers, at ss 1.60
V 100 C with ideal clocks, no wire load, no uncertainty and no derate.
Levels count every cell between the two registers.

=======================  ============  ============  ============
Group                    Reduced       Full          Full, adder
                         ns / levels   ns / levels   map
=======================  ============  ============  ============
Derotator multipliers    6.99 / 28     7.22 / 27     11.86 / 25
Farrow multipliers       7.13 / 25     7.18 / 26     12.97 / 31
CP accumulators          6.02 / 26     6.35 / 26     4.59 / 15
Argmax tree              6.75 / 24     7.03 / 20     7.45 / 22
=======================  ============  ============  ============

No withdrawn cell lies on the four worst paths of the full list, and the
differences of 0.06 to 0.33 ns are the spread of the mapping. With the
adder map the multipliers become ripple chains of ``fa_1`` (1.0 to 1.1
ns a stage at ss), so the Farrow squarer has -1.11 ns of setup slack at
the 12.152 ns period before any wire or clock skew is added. The
withdrawal therefore costs about 1% of the logic area and does not
lengthen these paths. The full-list netlists were not placed, so the
cost after repair and routing is not known.

13. Clock gating
================

Gating has two levels. A unit gate for each of seven units (front end,
delay line and correlator, continual pilots, scattered pilots, loops,
symbol timing and output, registers) stops the unit's whole tree when it
has no sample, carrier, access or pending command. Every transfer into a
unit opens that unit's gate, so the enable of each unit gate is the OR
of its busy flag, the restart handshake and the transfers in the
following table. The input valids in it are the port registers'
(``fe_valid`` and ``car_valid`` one cycle later).

====================  ==========================================================
Unit                  Transfers that open the gate
====================  ==========================================================
Front end             ``fe_valid``, new ``R`` (first cycle, from the loops)
Delay line and corr.  ``z_valid``, acquisition step on ``nco_step``
Continual pilots      ``car_valid``, correction event
Scattered pilots      ``car_valid``, correction event
Loops                 Span result, integer result, timing error, lock event
Symbol timing         Corrected sample, span result, integer result, phase
                      detection, new W offset (first cycle, from the loops)
Registers             Access, status events, continual-pilot unit
====================  ==========================================================

The NCO reads ``nco_step`` from the loops' register and needs no gate
for it. ``sym_timing`` runs without an input only to leave Idle, to
return to Idle when ENABLE is cleared and to reduce a new window offset,
and its gate is closed otherwise, in every state. The unit gates are
placed by script beside the clock root in the middle of the north edge,
so the root net stays short.

A raw port valid that runs to the clock root in its arrival cycle
crosses about 1.9 mm of the block and meets the unit gate's early clock.
In the release run (runs/r10) that path from ``car_valid`` was the worst
at ss, 30 ps after extraction and 0.26 ns short after global routing.
The sample and carrier inputs are therefore registered beside their pins
first, and two port gates, which are leaf gates on the ungated clock,
load those registers only when the port presents data. The port valid
flops run on the ungated clock, so each clears in the cycle after its
port. Each port gate must sit beside its pins and its data registers.
The flow's gate script (flow/scripts/clock_gate_place.tcl) moves only
the unit gates, so the port gates are left to the placer. The ungated
clock now also reaches the west and east edges, which adds the wire of
those two branches to the idle power. In the release run r18 the port
valids meet setup at ss with 2.038 ns into ``u_igate_fe`` and 3.068 ns
into ``u_igate_car``, and ``car_valid_q`` reaches ``u_ugate_cp`` with
3.786 ns (sign-off). The following table lists the port registers.

=================  ===============  ===========  ====================
Gate               Enable           Pins         Registers
=================  ===============  ===========  ====================
``u_igate_fe``     ``fe_valid``     West         ``fe_data`` (24)
``u_igate_car``    ``car_valid``    East         ``car_data`` (24),
                                                 ``car_index`` (15)
=================  ===============  ===========  ====================

Leaf gates for each register group follow the pipeline valid bits, so
at full load most registers see one edge in nine. Every gate is an
``sdlclkp`` behind ``hs_clock_gate``, with SCE on ``scan_en``. The flops
that stay ungated are listed by register group, with the reason, in
section 16.1.

13.1 Clock tree
---------------

``clk`` enters on the north edge near the middle, and the seven unit
gates are placed beside its root, within 80 um. The ungated part of the
tree is then only the root buffers, the unit gates' clock pins and the
few ungated flops, so with every unit idle almost nothing toggles. Each
unit gate drives its unit's subtree, which can lie up to 1.9 mm away.

The tree builder (TritonCTS) builds an H-tree below every gate and sends
the clock from the gate to the subtree's root on a single wire, and it
leaves wires between levels and to dispersed leaf clusters as long as the
0.5 ns data slew limit allows. After the tree is built, every clock wire
is therefore cut into pieces of at most 600 um, each driven by a
``buf_12`` or a ``clkbuf_16`` (flow/scripts/cts_repair.tcl), and smaller
buffers are barred for that step. In the release run r10, where this was not
done, a unit gate's net reached 1.057 ns of slew at ss
(``clkbuf_0_clk_sp/A``) and a leaf net of the continual-pilot window
registers, 17 loads across 1.4 mm, gave 460 ps at tt. Release 1.0 cut
every 250 um. A stage costs about 0.25 ns at ss over either length, so
the shorter cuts added stages and power without need (runs/r24). A net
that ends on register clock pins and spans more than 250 um then has
its registers moved behind a ``clkbuf_16`` at their centre, or behind a
``clkbuf_4`` where they are four at most within 60 um, since registers
at the end of 600 um saw up to 159 ps at tt.

An input port or a clock gate (``sdlclkp_4`` at most) drives a long
wire worse than a ``clkbuf_16``. Before the cuts, a buffer on a net
from a port or a gate that lies between 250 and 600 um from its driver
moves towards it, to 225 um on the line between them, so that the wire
lies behind the buffer and the stage count stays. In r27 the roots of
``hclk`` and ``clk_loop``, 482 and 586 um from the port and the gate,
read 0.559 and 0.512 ns at ss on sign-off's extraction
(runs/r27_candidate.rst). A buffer farther away stays where the tree
builder put it, since the cuts then put a ``clkbuf_16`` or ``buf_12``
near the driver.

The tree builder balances each gate's subtrees with chains of delay
buffers, ahead of the port gates and of the ungated registers on the
trunk as well, and it adds no dummy loads (``-dont_use_dummy_load``).
A balance stage that drives one clock input within 60 um is a
``clkbuf_4``, which gives the delay of a ``clkbuf_16`` there (22 stages:
5.460 against 5.280 ns at ss) at about a third of the power. In release
1.0 the 62 balance stages ahead of every gate, all ``clkbuf_16``, took
1.14 of the 1.88 mW of idle power.

The cuts are spaced along straight lines, but the SRAMs block met1 to
met4, so a wire between pins on opposite sides of a macro is routed
through the channel beside it. In r21 the cut on the root net of the
``clk_gi`` gate was legalised to the edge of an upper-row macro, and the
remaining net ran 1,236 um around it to ``clkbuf_0_clk_gi`` (0.5008 ns at
ss). flow/scripts/macro_crossing.tcl therefore measures each clock net's
path through a channel once the cuts are legal. A net longer than 900 um
there has its cut moved into the channel, halfway between the cut before
it and its load, where that cut's own input wire is short, so the
branch keeps its stage count. Otherwise the net gets a ``buf_12`` in the
channel. Data nets get the same treatment before and after global
routing at 600 um, and global-route repair also bounds every data net at
500 um.

Data slew is held below sign-off's 0.5 ns at ss with a margin: every
logic pin is held to 0.475 ns on sign-off's extraction (the SRAM
address and mask pins have their own rule). Global-route repair aims at
0.36 ns on the router's estimates and 15% below each capacitance limit.
It judges the nets that it buffers on placement estimates and leaves many
pins just under its target, and sign-off's extraction read some of those
up to 1.39 times slower (r35, runs/r36_candidate.rst). After the antenna
repair, every cell that drives a signal net with a pin over 0.34 ns on
the global routes therefore takes the next larger drive of its family,
for up to four rounds (flow/scripts/grt_slew_sizing.tcl). In r44, the
release build of 1.3, this resized 2,774 cells (5_1_grt.log), and the
worst logic pin, the input of the data channel buffer
``datacross_6258130``, read 0.4496 ns at ss on sign-off's extraction
(OpenSTA's max-slew report with the functional SDC; 1.2's r42: 2,905
cells and 0.4300 ns). Clock nets are not sized by this step. The worst
clock pins of r44 are the sixteen loads of the ``clkbuf_16``
``clkbuf_0_u_reg_file.gclk_config``, at 0.4100 to 0.4115 ns at ss,
88.5 ps inside sign-off's limit.

Each of the twenty SRAM port gates (``u_lgate_wr`` and ``u_lgate_rd`` in
``hs_sram``) is placed by script 12 um outside its macro, level with the
macro's ``clk0`` or ``clk1`` pin, before the tree is built
(flow/scripts/sram_pins.tcl). The gate's output then drives about 20 um
of wire into a 6.9 fF pin, and the gate's clock pin is a sink of the
delay line's subtree. In r10 the placer put the gates among the logic,
and ``clk0`` of one macro saw 1.454 ns at ss.

The following table gives the cells and targets of the clock network.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Gates                           ``sdlclkp_4`` for every unit, leaf and port gate
Tree buffers                    ``clkbuf_16`` (root, tree and sink buffers)
Balance buffers                 ``clkbuf_4`` within 60 um of their load,
                                else ``clkbuf_16``
Wire cuts                       ``buf_12``, ``clkbuf_16``
Light tree buffers              ``clkbuf_8`` where six buffer or gate inputs
                                at most lie within 400 um, judged again
                                after the leaf splits
Light leaf buffers              ``clkbuf_8`` where sixteen registers at most
                                lie within 150 um and their clock slew stays
                                under 0.175 ns at ss on estimates
Register cuts                   ``clkbuf_16``, or ``clkbuf_4`` for four
                                registers at most within 60 um
Port-register chains            ``clkbuf_4``
Dummy loads, inverters          none in the tree
Leaf clusters                   up to 10 sinks within 50 um
Clock wire between buffers      at most 600 um, 250 um where it ends on
                                register clock pins
Slew at clock pins              at most 150 ps at tt, 0.5 ns at ss
Port registers                  within 0.5 ns (``clk``) or 0.6 ns (``hclk``) of
                                their mean arrival, at every corner
Other skew                      no target, covered by setup and hold repair
                                at ss and ff
==============================  ==============================================

After the tree, flow/scripts/clock_balance.tcl splits every clock leaf
whose sinks span more than 300 um (``HS_LEAF_SPAN_UM``) and gives the
second half a copy of the leaf's driver. A half that still spans more
is split again, down to single sinks, unless it holds a port register,
whose leaves the steps below balance. In r39, split once, a leaf kept
three registers over 700 um, and the far one read 153.7 ps at tt
(runs/r39_candidate.rst).

Each copy joins its leaf's input net, so a light tree buffer above the
leaf can be left driving more than six loads or a net that spans more
than 400 um (``HS_LIGHT_LOADS``, ``HS_LIGHT_NET_UM``). After the splits
every such buffer therefore gets its ``clkbuf_16`` back. In r43, the
first layout of 1.3's RTL, which lacked this step,
``clkbuf_3_6_0_clk_gi_regs`` stayed a ``clkbuf_8`` with five split
copies and a wire cut on its net over 667 um, and all seven pins of the
net read over sign-off's 0.5 ns at ss, up to 0.5098 ns
(runs/r43_candidate.rst). In r44 nine light tree buffers went back to
``clkbuf_16``, that one among them with six loads over 658 um (FLW-0991
in 4_1_cts.log), and no pin of its net reaches 0.40 ns at ss on
sign-off's extraction.

The script then moves the branch of each late port register above the
nearest delay buffer on its path, one stage a round, until the register
lies within 0.25 ns of the mean at ss on estimated wires
(``HS_PORT_SKEW_NS``). A move that would take another port register more
than 0.4 ns early (``HS_PORT_EARLY_NS``) is not made. In the release run r18 it split 15 leaves and moved 4 branches,
and ``fe_valid_q`` stayed 0.509 ns after the mean of 7.214 ns on
estimated wires (4_1_cts.log), since no delay buffer lay on its path:
it was late through four wire-cut stages alone.

A port register that is still late and has no clock gate or inverter on
its path then moves to an earlier tap of the ungated ``clk`` tree
(flow/scripts/port_clock.tcl): of the tree's leaves and buffers within
1,500 um, the one whose arrival plus 0.19 ns for each new stage lands nearest
the mean, with fewer stages and shorter wires preferred, gets a chain of
``clkbuf_4`` stages at most 250 um apart to the register, and the
wire-cut buffers left without loads are removed. A tap net that already
spans more than 250 um is passed over. The
tap's net grows by the new branch, so the register can land later than
predicted; a register still late then moves once more, with the first
round's error as a bias. On r20's placement (a build stopped in the
tree stage, runs/r21_release.rst) ``fe_valid_q`` went from +0.514 ns to
+0.400 ns (predicted +0.196 ns) and then into the window.

An ungated port register whose own branch, from the last buffer that
drives other loads down to its clock pin, carries more than 500 um of
wire (twice ``HS_LEAF_WIRE_UM``) takes the same tap move even when it is
in the window, since each 600 um of that branch costs a wire cut that
toggles in idle. In r29 ``fe_valid_q`` came into the window without a
move and kept 856 um through two ``buf_12`` cuts, and the trunk's cuts
took 0.118 against 0.056 mW idle in r27 (runs/r29_candidate.rst).

Registers behind a port gate cannot take a tap move, and the nearest
delay buffer above them may lie above the gate, where a move would take
the gate's early registers out of the window. At the end of the balance,
a leaf behind a port gate whose port registers are still late therefore
takes its input from the net above its parent buffer, one stage
earlier, where every port register below it stays in the window and the
net stays within 600 um; a parent buffer left without loads is removed.
In r29 the ``car_data_q`` registers behind ``u_igate_car`` spread from
-0.033 to +0.433 ns on estimates, and ``car_data_q[10]`` read 0.533 ns
after the mean at sign-off; with the leaf moves r31 read 0.461 ns
(runs/r31_candidate.rst).

A leaf that already hangs on the port gate's output has no buffer
between it and the gate, so the gate's own clock input moves above the
gate's parent buffer instead, under the same window and wire rules. The
leaf and gate moves together take up to six rounds. In r43 every leaf
behind ``u_lgate_output`` hung on the gate, its 27 output registers
stayed 0.835 ns late on estimates, and sign-off read ``fft_data[7]``
0.733 ns after the mean at ss (runs/r43_candidate.rst). In r44 the
tree stage made eleven moves behind port gates, three of them by
``u_lgate_output`` itself, up to the net above ``clkbuf_0_clk_sym``.
The output registers, up to 1.092 ns late before these moves, ended at
most 0.206 ns early on estimates (FLW-0990 lines in 4_1_cts.log).

``fft_valid`` and ``fft_symbol_start`` are the only port registers on
the sample unit's clock itself, ahead of the output gate that the other
output registers sit behind, so they can arrive early. A port register
more than 0.4 ns before the mean gets ``clkbuf_4`` stages beside it on
its own clock pin, one at a time, until it lies within 0.2 ns of the
mean.
In r39, without the stages, both read over 0.5 ns (0.541 ns at worst)
before the mean at sign-off; in r41's tree stage each took two stages,
from -0.47 to -0.03 ns on estimates. In r44 the two lay 0.139 and
0.098 ns before the mean on estimates when the balance began, and after
the moves above no port register lay more than 0.206 ns early, so the
tree stage added no stage (4_1_cts.log has no FLW-0977 line). At
sign-off ``fft_valid`` and ``fft_symbol_start`` read 0.212 and 0.164 ns
before the mean at ss, and the ``clk`` port registers of r44 spread from
0.247 ns before it (``fft_data[21]``) to 0.377 ns after it
(``car_data_q[18]``, sign-off, sta.tsv of the functional mode).

The following table gives the clock targets as met in r44, the release
build of 1.3, beside r42, the release build of 1.2
(runs/r42_release.rst), each from the clocks check of its sign-off run
with ``--record``. The slew at ss is from ``make clock_report`` on the
flow's SPEF.

==============================  ==================  ==================  ======
Target                          r42 (1.2)           r44 (1.3)           Result
==============================  ==================  ==================  ======
Slew at clock pins, tt          141.8 ps            149.2 ps            Pass
Flop clock pins                 7,481               7,481
Slew at clock pins, ss          0.223 ns            0.222 ns            Pass
``clk`` port registers, ss      0.219 ns            0.377 ns            Pass
Worst ``clk`` port register     ``car_index_q[1]``  ``car_data_q[18]``
Mean ``clk`` arrival, ss        7.231 ns            6.493 ns
``clk`` port registers, tt      0.129 ns            0.185 ns            Pass
``clk`` port registers, ff      0.077 ns            0.109 ns            Pass
``hclk`` port registers, ss     0.229 ns            0.175 ns            Pass
``hclk`` port registers, tt     0.114 ns            0.084 ns            Pass
``hclk`` port registers, ff     0.072 ns            0.052 ns            Pass
==============================  ==================  ==================  ======

1.3 is worse than 1.2 in the ``clk`` port registers at every corner and
in the clock-pin slew at tt, which lies 0.8 ps inside its limit, and
better in the ``hclk`` port registers. Its tree is shallower. In r44
``clk`` reaches the 7,382 register clock pins through 20.2 stages on
average and at a mean of 6.638 ns at ss on the flow's SPEF, against
22.5 stages and 7.409 ns in r42 (``make clock_tree_power``).

In r18, a build before 1.0, ``fe_valid_q`` was 0.622 ns from the mean
at ss and the target was open; with the tree stage's tap move above,
1.0 (r23) closed it at 0.415 ns.

A port register is a flop that captures an input port or drives an
output port. The first flop of every scan chain takes ``scan_in`` and
the last drives ``scan_out``, so both are port registers too. Each core
chain therefore starts on a register that captures ``car_data`` or
``fe_data`` and ends on one that drives ``fft_data``. These are port
registers already, so the scan ports add none off the branches that
clock the other port registers. In r10 chain 4 ended on a delay-line
flop fed straight from the unit gate, 0.79 ns ahead of the mean arrival
of the port registers.

The macros' read data leaves on the falling edge and the column capture
registers take it on the next rising edge. The port gates sit at the
end of the delay line's subtree, reached from the unit gate through the
wire cuts. In r44 the macro clock pins arrived at 5.606 to 8.029 ns at
ss and the capture registers at 5.575 to 5.963 ns, and the half-cycle
read path kept 1.288 ns (``make sram_slack`` with sign-off's
extraction; 1.2's r42: 6.415 to 7.545 ns, 6.378 to 7.744 ns and
2.385 ns). Every SRAM input pin is driven by a ``buf_12`` placed beside
it (sram_pins.tcl, 520 in r44, 4_1_cts.log), the sharpest edge of the
reduced list (44 to 51 ps at ss into 12 fF). In r44 the SRAM input slew
at ss was at most 0.070 ns, against r42's 0.068 ns (sign-off,
max_slew.rpt). Each driver's output net is held
through timing repair, so that repair neither removes the driver nor
buffers behind it, and is released before antenna repair, which must
be able to add a diode on it. The kit's
SRAM tables stop at 0.04 ns of input slew, so the SDCs add a guard band
of 0.5 ns to the macro's setup checks and 0.2 ns to its hold checks, on
top of the clock uncertainty.

14. Scan
========

Full scan runs on eight chains. Chains 0 to 6 hold the core-domain flops,
balanced and stitched by placement between their port-register ends
(section 13.1). Chain 7 holds the fabric-domain flops, led by the
falling-edge stage of the fabric reset synchronizer. No chain crosses a clock domain, because latches outside clock
gates are withdrawn and no lockup latch is available, and no chain ends
on a synchronizer's first stage. In the shift mode ``test_mode`` and
``scan_en`` are 1 and both clocks run at 25 MHz.

The final netlist of r44, the release build of 1.3, has 7,382 core
flops in chains of 1,054 or 1,055 and 99 fabric flops in chain 7 (``make
scan_shift``), 7,481 in all. A shift therefore takes 1,055 cycles,
against 936 for eight equal chains of the same flops, so test time is
about 13% longer than with balanced chains. The chains and the shift
are those of 1.2, whose release build r42 had the same counts. The
release run r10 had 7,180 core and 98 fabric flops.

The SRAM macros are not in the chains. While ``test_mode`` is 1, both
chip selects of every macro are held high (``csb0`` and ``csb1``), so
shift and capture never write a macro and never read one, although
``scan_en`` opens the port gates. In the same mode each ``hs_sram``
returns its own write data in place of the read data, so the column
capture registers load known values at capture, and the write data and
the logic after the capture registers stay observable. Both macros of a
column then return the same word, so the choice between them at the
capture register is not observed, nor are the macros' address and
chip-select inputs.

In the capture cycle ``scan_en`` is 0 and ``test_mode`` stays 1. No
SRAM port may be selected while ``test_mode`` is 1, and no scan flop may
capture an unknown. Note that in the kit's macro model the output turns
unknown after every edge of its port clock, selected or not, so a
read-capture register that loads ``rd_data`` in test mode captures an
unknown even from a deselected port. The capture check (``make scan_capture``, tests/scan)
simulates the final netlist in Icarus with four-state kit cell models and
a macro model in which a word never written reads as unknown. It loads
two pseudo-random patterns, each over as many cycles as the longest chain
and followed by one capture cycle, and fails on any scan flop unknown
after load or capture, any unknown bit unloaded on ``scan_out``, and any
``csb0`` or ``csb1`` other than 1 at a clock edge while ``test_mode`` is
1.

In the functional mode ``scan_out`` shows the last flop of each chain.
Chains may end on data flops without reset, so ``scan_out`` can be
unknown after reset in that mode and carries no function.

15. Floorplan
=============

The outline is a 2:1 rectangle whose core gave 45% starting
utilization at RTL freeze, counted as synthesized standard-cell area
plus macro area over core area. The frozen RTL of commit d695bf1
synthesized (run r08) to 66,343 cells of 433,963.7 um2 and ten macros of
2,845,384.7 um2, so 45% gave a die of 3,846.06 by 1,923.04 um (7.396
mm2) and a core of 3,825.82 by 1,901.28 um, at 45.08%. The outline is
now a constant of the flow (flow/scripts/floorplan_plan.tcl). For a
later netlist, die_size.tcl and ``make utilization`` give its starting
utilization beside the 45.08% at freeze, and the outline does not move.
A later RTL change needs a reason from a report, a review finding or a
failing test.

The macros have met1 to met4 blocked over them. In R0 the write port's
pins lie on the south edge and the read port's on the north edge. The
macros stand in two rows of five along the south of the core, the lower
row R0 and the upper row MX, so each column's two read ports face each
other across the middle channel, which holds the capture registers.
The upper row's write port faces the logic band and the lower row's the
south channel. Both channels are at least as wide as planned (50 and
150 um) and grow by whole rows until each macro edge holds its met4 pins
(1.06 um deep) wholly, with 0.3 um to spare, inside the 6.9 um global
routing cell that the edge cuts. A pin that reaches into the routing
cell below has no capacity there, so global routing overflowed along a
write edge 1.10 um into its cell (runs/r09). Five columns of 683.1 um leave 410 um across the
core for the gaps, so the columns stand at least 60 um apart. The
following table gives the vertical budget of the core.

=============================  ===========
Band                           Height (um)
=============================  ===========
South channel                  59.8
Lower macro row (R0)           416.5
Middle channel                 171.0
Upper macro row (MX)           416.5
Logic band                     837.4
=============================  ===========

The logic band holds 0.43 mm2 of cells in 3.20 mm2. The plan places
the front end on the west, the delay-line control, guard correlator,
loops and registers in the middle under the north pins, and the pilot
units and the output stage on the east. The placer does not yet follow
that order: in the first placement (runs/r02) the continual-pilot
correlator lies on the west half, and guide regions for the units made
the placer diverge or stall (runs/r03, r05). The scripts find macros and
gates by query (flow/scripts/macro_place.tcl, clock_gate_place.tcl).

Pins follow the data flow: the front end on the west, the FFT in both
directions on the east, the AHB, interrupt and scan ports on the north,
and the clocks and resets on the north near the middle. Signals use met1
to met4, and met5 carries nothing but the grid.

16. Power grid
==============

The grid uses met1 rails, met4 straps in the standard-cell area and met5
straps over the whole core, which are also the block's supply pins. The
macros' met4 supply pins (vccd1 and vssd1) join the met5 straps. The
release run r18 of 1.0 gave 45.26 mW at tt in total (sign-off), of which
14.95 mW was the standard cells (8.51 mW clock, 2.04 mW sequential and
4.40 mW combinational) and 30.31 mW the ten macros, 30 mW of it the
estimate of 3 mW each. Its static drop was 0.015% (0.27 mV) on each net
against the limit of 3%, resting on the same estimate; r31, a 1.1
candidate, gave 42.65 mW and the same drop (runs/r31_candidate.rst).
r44, the release build of 1.3, gave 43.20 mW, of which 12.89 mW was the
standard cells and 30.31 mW the macros, and the same drop (sign-off's
power and ir checks; 1.2's r42: 43.75 and 13.44 mW).

16.1 Idle power
---------------

Idle standard-cell power must be at most 15% of the full-load
standard-cell power, and at least 85% of the flops must be behind a
clock gate. ``make idle_power`` runs the workload's bench on the final
netlist in Verilator twice, first for the window times that the bench
reports and then for the SAIF activity of each window. OpenSTA then
gives the power of each window at tt with the routed SPEF, and the
macros are left out of both figures. ``make gated_flops`` traces the
clock pin of every flop through buffers, inverters and gates back to its
clock port.

After the ratio, ``make idle_power`` splits each window's power by class
(build/reports/idle_power_breakdown.rpt). A cell whose outputs all carry
a clock belongs to the clock tree, and the switching power of the clock
nets is that of the cells that drive them. The trunk is the part of the
tree ahead of every gate. The classes must add up to report_power's
groups within 0.1%. Each ungated flop must fall in exactly one register
group of tests/power/ungated_flops.tsv, which gives the reason, and the
ungated flops of the power run and of ``gated_flops`` must be the same.
The breakdown fails on any input that it cannot read or match, and the
ratio keeps its own verdict.

The following table gives the power at tt of r44, the release build of
1.3, beside r42, the release build of 1.2 (runs/r42_release.rst), from
``make idle_power`` with the same workload windows, each database read
with its own netlist activity and routed SPEF. Cell counts are in
brackets.

=============================  =========  =========  ========  ========
Item                           r42 full   r44 full   r42 idle  r44 idle
=============================  =========  =========  ========  ========
Standard cells                 13.474 mW  12.908 mW  1.133 mW  0.938 mW
Clock tree                     6.436 mW   5.907 mW   1.048 mW  0.852 mW
Clock tree share               47.8%      45.8%      92.4%     90.9%
Ungated trunk buffers (clk)    0.937 mW   0.741 mW   0.937 mW  0.741 mW
                               (81)       (70)
Buffers behind a gate (clk)    5.170 mW   4.830 mW   0.000 mW  0.000 mW
                               (1,534)    (1,496)
Clock gates (clk)              0.239 mW   0.246 mW   0.020 mW  0.020 mW
Clock nets, within the tree    3.507 mW   3.099 mW   0.492 mW  0.382 mW
Flops                          2.074 mW   2.075 mW   0.085 mW  0.085 mW
Combinational cells            4.963 mW   4.925 mW   0.000 mW  0.000 mW
=============================  =========  =========  ========  ========

In r44 idle standard-cell power is 7.27% of full load (1.2: 8.41%), and
99.57% of the flops (7,449 of 7,481) are behind a gate (``make
gated_flops``). 1.3 takes less standard-cell power than 1.2, 0.566 mW
(4.2%) less at full load and 0.195 mW (17.2%) less in idle. Its tree
has 1,784 cells against 1.2's 1,833 (``make clock_tree_power``), and in
idle the ungated trunk of ``clk`` (70 buffers, 0.741 mW) still takes
most of the standard-cell power: its latency buffers balance the port
gates and the ungated registers to the gated subtrees (section 13.1).

The following table lists the 32 ungated flops, which take 0.086 mW at
full load and 0.085 mW idle in r44 (0.087 and 0.085 mW in r42).

============================  =====  =====  ========================================
Register group                Flops  Clock  Reason
============================  =====  =====  ========================================
Port valid flops              2      clk    Each clears in the cycle after its port
Reset synchronizers           4      both   They release their domain's reset
Register bridge, core side    3      clk    The request opens the register unit gate
Register bridge, fabric side  6      hclk   Synchronizers sample at every edge
Interrupt registers           2      both   A status change has no later unit edge
AHB slave, reset phase        2      hclk   They act at the first edge after reset
AHB slave, data phase         13     hclk   An address phase can come at any edge
============================  =====  =====  ========================================

The port valid flops also feed the unit gate enables. The core-side
bridge flops are the request synchronizer and ``ready_q``, which must
set after the core reset while the register unit gate is still closed.
The data-phase flops of the AHB slave hold its state, request,
``hreadyout`` and ``hresp``, and a gate for them would have to open on
``hsel``, ``htrans`` and ``hready`` within the same cycle.

17. Verification
================

The bit-exact model (model/hunter_sync_model.py) implements sections 3
to 9 with the update timing of section 10.3, and model/gen_cases.py
writes the test cases in tests/cases/ from it. The self-checking
testbench (tb/) replays each case cycle by cycle and compares every
output, and its other runs cover the AHB protocol, both resets and the
interrupt. Its workload run prints the throughput and the two latencies.

Two cases cover the rules of sections 4.1, 5.6 and 6.3. In t2_frame the
frame length of 7 symbols is not a multiple of DY = 4, so at each frame
boundary in track two symbols give no timing error before the phase is
reloaded. In integer_blank the integer correction of 20 carriers falls
in the middle of a symbol, track starts while the guard correlator still
blanks, and the input stops before the last pilot of the first track
symbol, so the Farrow step register takes that update while ``fe_valid``
is low. In gap_update the last pilot of a track symbol falls in a P1 gap
and the input resumes, so the outputs after the gap depend on the
updated step. Nine cases hold rules that only particular inputs reach.
In span_edge the symbols end at the span edge, so the timing error of
section 7.4 is taken the short way round. In window_move a tracking
update moves W below the next sample to be decided and a later one moves
it back above it (section 8). In window_wrap_pause ``fe_valid`` pauses
for 50 cycles after the input that completes each span, so W changes
before the span's first sample is decided (p = 0), and W moves across 0
downwards with a late start and upwards with a skipped match. In
window_wrap_stream the input comes every nine cycles without a pause,
and W moves across 0 in both directions by four to six samples while p is
2, with a late start and skipped matches. In dense_pilots and product_ties every
carrier is a scattered pilot (DX 1, DY 1), and in product_ties every
negated pilot product is a rounding tie (section 6.3). In
adjacent_pilots four continual-pilot positions lie one carrier apart
(section 6.2), and in weak_pilots the pilot bin wins the phase detection
of section 6.4 by less than one full-scale carrier. In reset_gains the
loops track with GAINS at its reset value.

An assertion in rtl/hunter_sync.sv compares the step
register with ``R`` in every cycle, and ``make assertions`` runs the
whole bench with the RTL's assertions on.
doc/design_review.rst maps each review finding to its test or run.

17.1 Surviving mutants
----------------------

The mutant draw of sign-off (seed 0, ``make mutants``) catches 28 of 30
mutants and 18 of 20 in control logic in the mutants check of r44, the
release build of 1.3 (sign-off run at commit 15b4e3b), as in 1.2's
r42. Two further mutants of the whole draw and one of the control draw
were proved equivalent. The four survivors are given in the following table.

======  ====================  ==========================================  ==========================
Mutant  File                  Change                                      Outcome
======  ====================  ==========================================  ==========================
2       pi_filter.sv:32       Bit 16 of ``SAT_HIGH`` inverted in the      Observable only after at
                              output saturation of the span filter        least 256 track spans
14      fe_derotator.sv:30    ``q_total[9]`` inverted in the compare      Equivalent
                              ``value > 2047``
106     cp_argmax.sv:128      ``busy`` of the argmax tree stuck at 1      Not observable under this
                                                                          specification
109     sp_estimator.sv:284   Pending phase value loaded in every         Not observable under this
                              cycle before a symbol begins, not only      specification
                              at a phase decision
======  ====================  ==========================================  ==========================

Mutant 2 lowers the upper saturation of the span filter's output from
2^31 - 1 to 2^31 - 2^16 - 1. Only the frequency channel reads the low 16
bits, so it shows on ``nco_step`` once the frequency filter's output
comes within 2^16 of 2^31. The integrator grows by at most 2^23 a span
(a full-scale angle with ``KI_F`` = 0), so that takes at least 256
tracking spans, each of at least 1,032 samples, or about 2.4 million
cycles. The input must also hold the span angle near full scale against
the loop, which needs a frequency ramp of 128 carrier spacings. At the
workload run's simulation speed (about 37,000 cycles a second) the test
would take about 65 s, beyond the 40 s that sign-off allows for all
runs together, so it is not in the bench.

Mutant 14 inverts bit 4 of the 15-bit value in the compare only. That
moves the value by 16 within its aligned block of 32, and 2,048 is a
multiple of 32, so the compare gives the same result for every value.
An exhaustive check of the 32,768 values agrees, but the prover did not
decide it in its time.

Mutant 106 keeps the continual-pilot unit clock running, and with it the
register unit clock. Every register of the two units holds its value
without an input, except the pilot position prefetch and its read port
in the register file, which may then fetch a table entry before the
next carrier arrives. The fetched entry differs only if ``CP_COUNT`` or
the table is written while the correlator runs, and doc/interface.rst
(section 2.2) leaves that symbol's result undefined.

Mutant 109 writes the pending phase in every clocked cycle between the
KMAX carrier of a symbol and the next index 0, not only at the phase
decision. The value is the step of the best bin modulo DY. The best bin
is final at the decision, and no carrier is taken before the next
index 0, so the value changes only if ``PILOT`` (DY) is written in that
gap of a few cycles. This specification gives no result for a change
of DY during acquisition.

The mutant run also catches five mutants that earlier runs left: a
lost reset of the east transfer valid (mutant 12, caught by the
held-clock reset with the sample in the output register), the
write-data gate of the AHB slave open outside CHECK (mutant 33, caught
by a fabric reset just after the core has caught a write request), the
continual-pilot drop flag never set (mutant 110, caught by carriers of a
dropped symbol after ``CP_ORDER`` is cleared), and the two that r39 left
in rtl/sp_estimator.sv. These are bit 4 of the in-phase pilot product
(mutant 24, caught by the bench run with product_ties) and bit 12 of the
carrier magnitude of the phase bins (mutant 34, caught by the bench run
with weak_pilots).

17.2 Update latency checks
--------------------------

Each figure of section 10.4 that the testbench holds is shown failing
its own check on a mutant that makes that update one cycle late, and the
NCO step figure of 20 cycles on one mutant for the lock and one for the
tracking update. ``make latency_mutants``
(tests/assertions/latency_mutants.py) copies rtl/ for each mutant, adds
one register stage, and runs the build of ``make assertions`` with the
workload run (run 1). A mutant counts as caught only when the check of
its own figure fires, and the same run must pass on the design as it
stands. The following table gives the result of the latency mutant run
of commit a52c2b4, with the check line in
tb/hunter_sync_update_checks.sv.

========================  ===============================================  ======  ====
Figure                    Mutant (one cycle late)                          Check   Run
========================  ===============================================  ======  ====
Span result, 14           ``span_valid`` registered after the CORDIC       133     1
``GI_ANGLE``, 15          ``gi_angle`` registered after the span register  143     1
Acquisition state, 16     ``acq_state`` registered once more               135     1
NCO step (lock), 20       Lock event delayed before the NCO addend         137     1
NCO step (track), 20      Frequency filter output delayed before the       137     1
                          NCO addend
Window start (lock), 24   Lock event delayed before the reduction          140     1
Window start (track), 10  Window offset delayed before the reduction       140     1
Integer result, 10        ``cp_found`` registered once more                145     1
``INT_OFFSET``, 12        Status register enable delayed                   147     1
NCO step (integer), 14    Integer update delayed before the NCO addend     137     1
Pilot phase detection, 6  ``sp_phase_valid`` registered once more          149     1
Timing error, 13          ``sp_err_valid`` registered after the CORDIC     151     1
``SP_ERROR``, 15          Status register enable delayed                   153     1
``R``, 17                 Rate register enable and ``rate_loaded``         155     1
                          delayed
Farrow step register, 18  Step register fed through one more register      157     1
========================  ===============================================  ======  ====

The checks at lines 137 and 140 accept either of their two events, so
their messages list the history of the second event (integer result or
new window offset) shifted by 16 cycles. ``GI_ANGLE``, ``INT_OFFSET``,
``SP_ERROR`` and the Farrow step register are checked against the event
before them (span result, integer result, timing error and ``R``).
