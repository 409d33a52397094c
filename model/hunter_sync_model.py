#!/usr/bin/env python3
# ======================================================================
# hunter_sync_model.py
# Bit-exact cycle model of Hunter-SYNC
# ======================================================================

import argparse
import heapq
import itertools
import math
import sys
from collections import deque


# ----------------------------------------------------------------------
# Latency table
# ----------------------------------------------------------------------

# Cycle offsets from the trigger cycle (fe_valid, car_valid or z_valid).
# The event latencies below the blank line are the RTL's to report.
LATENCY = {
    "nco_step_read":         2,   # input in c adds nco_step of c + 2
    "farrow_step_read":      6,   # resampler control reads step_q in c + 6
    "z_first":              12,
    "z_second":             13,
    "fft_first":            15,
    "fft_second":           16,
    "window_read":           1,   # fft_symbol_start uses W of fft_valid - 1
    "pilot_to_step":        18,   # last scattered pilot to step_q

    "span_to_nco_step":     20,   # z_valid of span end to nco_step port
    "span_to_window":       24,   # z_valid of span end to W at lock
    "span_to_window_track": 29,   # z_valid of span end to W in track
    "span_to_state":        16,   # z_valid of span end to acq_state
    "kmax_to_cp_found":     10,   # car_valid of KMAX to cp_found
    "cp_found_to_nco_step":  4,   # cp_found to nco_step port
    "kmax_to_phase_valid":   6,   # car_valid of KMAX to sp_phase_valid
    "correction_in_flight":  2,   # z_valid from T - 2 on is blanked after a step in T
    "correction_first":     10,   # first counted z_valid after a step in T

    "race_margin":          64,   # minimum distance of unordered decisions
}


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

MASK32 = (1 << 32) - 1
ONE_STEP = 1 << 24
RATE_MIN = ONE_STEP - (1 << 20)
RATE_MAX = ONE_STEP + (1 << 20)


def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if x < low else high if x > high else x


def usat(x, width):
    high = (1 << width) - 1
    return 0 if x < 0 else high if x > high else x


def wrap(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def unpack(word):
    return wrap(word >> 12, 12), wrap(word, 12)


def pack(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


# ----------------------------------------------------------------------
# NCO and derotator
# ----------------------------------------------------------------------

# All entries are non-negative, so half away from zero is floor(x + 0.5)
SINE_TABLE = tuple(int(math.floor(2047.0 * math.sin(math.pi * j / 512.0) + 0.5))
                   for j in range(257))


def sine_cosine(phase):
    index = (phase >> 22) & 0x3FF
    quadrant = index >> 8
    offset = index & 0xFF
    low = SINE_TABLE[offset]
    high = SINE_TABLE[256 - offset]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def derotate(x_i, x_q, cosine, sine):
    y_i = sat(rnd(x_i * cosine + x_q * sine, 11), 12)
    y_q = sat(rnd(x_q * cosine - x_i * sine, 11), 12)
    return y_i, y_q


class PhaseAccumulator:
    def __init__(self):
        self.phase = 0

    def process(self, x_i, x_q, step):
        sine, cosine = sine_cosine(self.phase)
        self.phase = (self.phase + step) & MASK32
        return derotate(x_i, x_q, cosine, sine)


# ----------------------------------------------------------------------
# Farrow resampler
# ----------------------------------------------------------------------

def interpolate(p0, p1, p2, p3, mu):
    b1 = p2 - p0
    b2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    b3 = -p0 + 3 * p1 - 3 * p2 + p3
    mu2 = (mu * mu) >> 12
    mu3 = (mu2 * mu) >> 12
    return sat(p1 + rnd(b1 * mu + b2 * mu2 + b3 * mu3, 13), 12)


class Resampler:
    def __init__(self):
        self.taps = [(0, 0)] * 4
        self.fill = 0
        self.position = 0

    def process(self, sample, step):
        """Return a list of (y_i, y_q, mu), zero to two entries."""
        self.taps = self.taps[1:] + [sample]
        self.fill = min(self.fill + 1, 4)
        if self.fill < 4:
            return []

        (i0, q0), (i1, q1), (i2, q2), (i3, q3) = self.taps
        outputs = []
        while self.position < ONE_STEP and len(outputs) < 2:
            mu = (self.position >> 12) & 0xFFF
            outputs.append((interpolate(i0, i1, i2, i3, mu),
                            interpolate(q0, q1, q2, q3, mu), mu))
            self.position = (self.position + step) & ((1 << 26) - 1)
        if self.position >= ONE_STEP:
            self.position -= ONE_STEP
        return outputs


# ----------------------------------------------------------------------
# Guard-interval correlator
# ----------------------------------------------------------------------

ATAN = tuple(int(math.floor(math.atan(2.0 ** -i) * 65536.0 / (2.0 * math.pi) + 0.5))
             for i in range(12))


def vec_cordic(x, y):
    x = wrap(x, 20)
    y = wrap(y, 20)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, -32768
    for i in range(12):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        x = wrap(x, 23)
        y = wrap(y, 23)
        angle = wrap(angle, 16)
    return angle


def quantize(value, threshold):
    negative = value < 0
    large = (~value if negative else value) >= threshold
    level = 3 if large else 1
    return -level if negative else level


class SpanReport:
    __slots__ = ("index", "peak_position", "angle", "metric", "gamma")

    def __init__(self, index, peak_position, angle, metric, gamma):
        self.index = index
        self.peak_position = peak_position
        self.angle = angle
        self.metric = metric
        self.gamma = gamma


class GuardCorrelator:
    def __init__(self, n, guard):
        self.n = n
        self.guard = guard
        self.span = n + guard
        self.codes = []
        self.terms = []
        self.gamma_i = 0
        self.gamma_q = 0
        self.phi = 0
        self.peak = None
        self.spans = 0
        self.pending = None
        self.settle_end = None
        self.remaining = 0
        self.blanked = 0

    # Reading: samples from z_valid in cycle start on are blanked, and those
    # from cycle first on are counted until N + G have been
    def correct(self, start, first):
        assert self.pending is None, "two corrections in flight"
        self.pending = (start, first)

    def blank(self, z_cycle):
        if self.pending is not None and z_cycle >= self.pending[0]:
            self.settle_end = self.pending[1]
            self.remaining = self.span
            self.pending = None
        if self.settle_end is None:
            return False
        if z_cycle < self.settle_end:
            return True
        if self.remaining > 0:
            self.remaining -= 1
            return self.remaining > 0
        return False

    def term(self, m):
        a_i, a_q = self.codes[m]
        b_i, b_q = self.codes[m - self.n]
        return (a_i * b_i + a_q * b_q,
                a_q * b_i - a_i * b_q,
                a_i * a_i + a_q * a_q + b_i * b_i + b_q * b_q)

    def process(self, y_i, y_q, threshold, z_cycle):
        m = len(self.codes)
        blanked = self.blank(z_cycle)
        self.codes.append((quantize(y_i, threshold), quantize(y_q, threshold)))

        # Running sums
        if m >= self.n:
            term = self.term(m)
            self.terms.append(term)
            self.gamma_i = wrap(self.gamma_i + term[0], 20)
            self.gamma_q = wrap(self.gamma_q + term[1], 20)
            self.phi = (self.phi + term[2]) & 0xFFFFF
        else:
            self.terms.append(None)
        old = m - self.guard
        if old >= self.n:
            term = self.terms[old]
            self.gamma_i = wrap(self.gamma_i - term[0], 20)
            self.gamma_q = wrap(self.gamma_q - term[1], 20)
            self.phi = (self.phi - term[2]) & 0xFFFFF

        # Metric and span peak
        a = abs(self.gamma_i)
        b = abs(self.gamma_q)
        metric = wrap(max(a, b) + (min(a, b) >> 1) - (self.phi >> 2), 22)
        position = m % self.span
        if position == 0 or metric > self.peak[0]:
            self.peak = (metric, position, self.gamma_i, self.gamma_q)
        if position != self.span - 1:
            return None
        metric, peak_position, g_i, g_q = self.peak
        self.spans += 1
        if blanked:
            self.blanked += 1
            return None
        return SpanReport(self.spans, peak_position, vec_cordic(g_i, g_q), metric, (g_i, g_q))


# ----------------------------------------------------------------------
# Pilot units
# ----------------------------------------------------------------------

class PilotUnit:
    def __init__(self):
        self.expected = 0
        self.dropping = False
        self.discard = 0
        self.active = False

    # Reading: the order check runs on every carrier, whether the unit runs or not

    def check(self, index, kmax):
        """Return 'start', 'error', 'ignore' or 'ok'."""
        if index == 0:
            self.expected = 1
            self.dropping = False
            return "start"
        if self.dropping:
            return "ignore"
        if index != self.expected or index > kmax:
            self.dropping = True
            return "error"
        self.expected = index + 1
        return "ok"

    def corr_event(self, discard):
        self.discard = discard

    # Reading: every index 0 counts down the discard count, and run is sampled there
    def begin_symbol(self, run):
        if self.discard > 0:
            self.discard -= 1
            self.active = False
        else:
            self.active = run


class PilotResult:
    __slots__ = ("order_error", "offset", "found", "timing_error", "phase",
                 "phase_valid", "reload", "complete", "dropped")

    def __init__(self):
        self.order_error = False
        self.offset = None
        self.found = False
        self.timing_error = None
        self.phase = None
        self.phase_valid = False
        self.reload = False
        self.complete = False
        self.dropped = None


class ContinualPilotCorrelator(PilotUnit):
    def __init__(self, candidates):
        super().__init__()
        self.candidates = candidates
        self.half = (candidates - 1) // 2
        self.window = deque([0] * candidates, maxlen=candidates)
        self.sums = [0] * candidates
        self.pointer = 0
        self.previous = None
        self.agreeing = 0

    def start_symbol(self, run):
        self.begin_symbol(run)
        # Reading: carriers below index 0 have power 0 (window cleared at index 0)
        self.window = deque([0] * self.candidates, maxlen=self.candidates)
        self.sums = [0] * self.candidates
        self.pointer = 0

    def process(self, index, c_i, c_q, run, cfg, table):
        result = PilotResult()
        check = self.check(index, cfg.kmax)
        if check == "start":
            self.start_symbol(run)
        elif check == "error":
            result.order_error = True
            return result
        elif check == "ignore":
            return result
        if not self.active:
            return result

        self.window.append(usat((c_i * c_i + c_q * c_q) >> 13, 10))
        # Reading: a position whose k + H lies above KMAX is never accumulated
        while (self.pointer < cfg.cp_count
               and table[self.pointer] + self.half == index):
            for d, power in enumerate(self.window):
                self.sums[d] = (self.sums[d] + power) & 0xFFFF
            self.pointer += 1

        if index == cfg.kmax:
            best = max(self.sums)
            offset = self.sums.index(best) - self.half
            result.complete = True
            result.offset = offset
            # Reading: a differing offset starts a new run of one, a report empties it
            self.agreeing = self.agreeing + 1 if offset == self.previous else 1
            self.previous = offset
            if self.agreeing >= max(cfg.cp_symbols, 1):
                result.found = True
                self.agreeing = 0
        return result


def prbs_bits(seed, count):
    bits = []
    w = seed & 0x7FF
    for _ in range(count):
        bits.append(w & 1)
        w = (w >> 1) | (((w ^ (w >> 2)) & 1) << 10)
    return bits


class ScatteredPilotEstimator(PilotUnit):
    def __init__(self):
        super().__init__()
        self.track = False
        self.prbs = 0
        self.z_i = 0
        self.z_q = 0
        self.previous = None
        self.bins = [0] * 16
        self.phase = 0
        self.next_phase = 0
        self.mismatches = 0

    def start_symbol(self, run, track, cfg):
        self.begin_symbol(run)
        self.track = self.active and track
        # Reading: the expected phase steps at every index 0 seen in track
        if track:
            self.phase = self.next_phase
            self.next_phase = (self.phase + 1) % max(cfg.dy, 1)
        self.prbs = cfg.seed
        self.z_i = 0
        self.z_q = 0
        self.previous = None
        self.bins = [0] * 16

    def process(self, index, c_i, c_q, run, track, cfg):
        result = PilotResult()
        check = self.check(index, cfg.kmax)
        if check == "start":
            self.start_symbol(run, track, cfg)
        elif check == "error":
            result.order_error = True
            return result
        elif check == "ignore":
            return result
        if not self.active:
            return result

        bit = self.prbs & 1
        self.prbs = (self.prbs >> 1) | (((self.prbs ^ (self.prbs >> 2)) & 1) << 10)
        dx = max(cfg.dx, 1)
        dy = max(cfg.dy, 1)

        # Pilot phase detector
        if index % dx == 0:
            slot = (index // dx) % dy
            self.bins[slot] = (self.bins[slot] + abs(c_i) + abs(c_q)) & 0xFFFFFF

        # Reading: the timing error is formed in track only
        if self.track and index % (dx * dy) == dx * self.phase:
            # Reading: the sign strip negates without saturation (13-bit result)
            a_i, a_q = (-c_i, -c_q) if bit else (c_i, c_q)
            if self.previous is not None:
                b_i, b_q = self.previous
                self.z_i = wrap(self.z_i + rnd(a_i * b_i + a_q * b_q, 10), 28)
                self.z_q = wrap(self.z_q + rnd(a_q * b_i - a_i * b_q, 10), 28)
            self.previous = (a_i, a_q)
            # Reading: an order error after the last pilot does not withdraw the error
            if index + dx * dy > cfg.kmax:
                # Reading: a symbol whose carriers up to its last pilot show another phase gives no error
                detected = self.bins[:dy].index(max(self.bins[:dy]))
                if detected == self.phase:
                    result.timing_error = vec_cordic(self.z_i >> 8, self.z_q >> 8)
                else:
                    result.dropped = detected

        if index == cfg.kmax:
            best = max(self.bins[:dy])
            detected = self.bins[:dy].index(best)
            result.complete = True
            result.phase = detected
            if self.track:
                # Reading: only complete symbols count, and a reload empties the count
                self.mismatches = self.mismatches + 1 if detected != self.phase else 0
                if self.mismatches == 2:
                    self.next_phase = (detected + 1) % dy
                    self.mismatches = 0
                    result.reload = True
            else:
                self.next_phase = (detected + 1) % dy
                self.mismatches = 0
                result.phase_valid = True
        return result


# ----------------------------------------------------------------------
# Loop filters
# ----------------------------------------------------------------------

class PiFilter:
    def __init__(self):
        self.integral = 0
        self.output = 0

    def update(self, error, kp, ki):
        self.integral = sat(self.integral + ((error << 8) >> ki), 32)
        self.output = sat(((error << 8) >> kp) + self.integral, 32)
        return self.output


class LoopFilters:
    def __init__(self):
        self.nco_step = 0
        self.nco_lock = 0
        self.rate_step = ONE_STEP
        self.window_offset = 0
        self.frequency = PiFilter()
        self.rate = PiFilter()
        self.timing = PiFilter()

    def fractional_lock(self, theta, nmode):
        self.nco_step = (self.nco_step + (theta << (6 - nmode))) & MASK32
        return self.nco_step

    def integer_result(self, offset, nmode):
        self.nco_step = (self.nco_step + (offset << (22 - nmode))) & MASK32
        self.nco_lock = self.nco_step
        return self.nco_step

    # Reading: the timing error is taken modulo N + G the short way round
    def track_span(self, theta, peak_difference, cfg):
        out_f = self.frequency.update(theta, cfg.kp_f, cfg.ki_f)
        self.nco_step = (self.nco_lock + ((out_f >> 8) << (6 - cfg.nmode))) & MASK32
        half = cfg.span // 2
        timing_error = (peak_difference + half) % cfg.span - half
        out_t = self.timing.update(timing_error, cfg.kp_t, cfg.ki_t)
        self.window_offset = out_t >> 16
        return self.nco_step, self.window_offset

    def track_timing_error(self, error, cfg):
        out_r = self.rate.update(error, cfg.kp_r, cfg.ki_r)
        self.rate_step = min(max(ONE_STEP - (out_r >> 8), RATE_MIN), RATE_MAX)
        return self.rate_step


# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

ADDRESS = {
    "ID": 0x000, "CTRL": 0x004, "CMD": 0x008, "MODE": 0x00C, "GUARD": 0x010,
    "KMAX": 0x014, "PILOT": 0x018, "GAINS": 0x01C, "ACQ": 0x020, "QUANT": 0x024,
    "CP_COUNT": 0x028, "STATUS": 0x030, "IRQ_EN": 0x034, "NCO_STEP": 0x038,
    "RATE_STEP": 0x03C, "INT_OFFSET": 0x040, "GI_ANGLE": 0x044,
    "SP_ERROR": 0x048, "WINDOW": 0x04C, "CP_TABLE": 0x100,
}

CONFIG_RESET = {
    0x004: 0x00000000, 0x00C: 0x00000001, 0x010: 0x00000100,
    0x014: 0x000006A8, 0x018: 0x07FF0403, 0x01C: 0x00066206,
    0x020: 0x00001112, 0x024: 0x00000100, 0x028: 0x00000000,
    0x034: 0x00000000,
}

CONFIG_MASK = {
    0x004: 0x00000003, 0x00C: 0x00000007, 0x010: 0x00003FFF,
    0x014: 0x00007FFF, 0x018: 0x07FF1F1F, 0x01C: 0x00FFFFFF,
    0x020: 0x0000FFFF, 0x024: 0x000007FF, 0x028: 0x0000007F,
    0x034: 0x00001F00,
}

ID_VALUE = 0x48530100

STATUS_LOCK = 1 << 8
STATUS_CP_ORDER = 1 << 9
STATUS_SP_ORDER = 1 << 10
STATUS_PHASE_RELOAD = 1 << 11
STATUS_INT_FOUND = 1 << 12

IDLE, SEARCH, INTEGER, PILOT_PHASE, TRACK = range(5)


class Config:
    def __init__(self, words):
        self.enable = words[0x004] & 1
        self.freeze = (words[0x004] >> 1) & 1
        self.nmode = words[0x00C] & 7
        self.n = 1024 << self.nmode
        self.guard = words[0x010] & 0x3FFF
        self.span = self.n + self.guard
        self.kmax = words[0x014] & 0x7FFF
        self.dx = words[0x018] & 0x1F
        self.dy = (words[0x018] >> 8) & 0x1F
        self.seed = (words[0x018] >> 16) & 0x7FF
        gains = words[0x01C]
        self.kp_f, self.ki_f = gains & 15, (gains >> 4) & 15
        self.kp_r, self.ki_r = (gains >> 8) & 15, (gains >> 12) & 15
        self.kp_t, self.ki_t = (gains >> 16) & 15, (gains >> 20) & 15
        acq = words[0x020]
        self.gi_spans = acq & 15
        self.cp_symbols = (acq >> 4) & 15
        self.discard = (acq >> 8) & 15
        self.backoff = (acq >> 12) & 15
        self.tq = words[0x024] & 0x7FF
        self.cp_count = min(words[0x028] & 0x7F, 64)


# ----------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------

SET, AHB, DECIDE, CARRIER, READ = range(5)


class RaceError(Exception):
    def __init__(self, message, carrier_cycle=None):
        super().__init__(message)
        self.carrier_cycle = carrier_cycle


class Output:
    __slots__ = ("cycle", "data", "start", "second", "input", "mu")

    def __init__(self, cycle, data, start, second, input_index, mu):
        self.cycle = cycle
        self.data = data
        self.start = start
        self.second = second
        self.input = input_index
        self.mu = mu

    def word(self):
        return self.data | (self.start << 24) | (self.second << 25)


class HunterSync:
    def __init__(self, cp_candidates=97, latency=None):
        self.latency = dict(LATENCY)
        if latency:
            self.latency.update(latency)
        for name in ("span_to_nco_step", "span_to_window", "span_to_window_track",
                     "span_to_state", "kmax_to_phase_valid"):
            assert self.latency[name] < self.latency["race_margin"]
        assert (self.latency["kmax_to_cp_found"] + self.latency["cp_found_to_nco_step"]
                < self.latency["race_margin"])
        self.cp_candidates = cp_candidates
        self.words = dict(CONFIG_RESET)
        self.cp_table = [0] * 64
        self.status = 0
        self.int_offset = 0
        self.gi_angle = 0
        self.sp_error = 0
        self.now = 0
        self.outputs = []
        self.log = []
        self.nco_step_used = {}
        self.heap = []
        self.sequence = itertools.count()
        self.restart()

    # Commands and registers
    # Reading: restart sets R to 2^24, clears W and the reported INT_OFFSET, GI_ANGLE and SP_ERROR, and keeps STATUS
    def restart(self):
        self.cfg = Config(self.words)
        cfg = self.cfg
        self.nco = PhaseAccumulator()
        self.resampler = Resampler()
        self.correlator = GuardCorrelator(cfg.n, cfg.guard)
        self.cp = ContinualPilotCorrelator(self.cp_candidates)
        self.sp = ScatteredPilotEstimator()
        self.loops = LoopFilters()
        self.state = SEARCH if cfg.enable else IDLE
        self.spans_in_search = 0
        self.output_count = 0
        self.peak_lock = 0
        self.window_lock = 0
        self.nco_step_port = 0
        self.step_q = ONE_STEP
        self.window = 0
        self.window_on = False
        self.start_late = False
        self.start_suppressed = False
        self.int_offset = 0
        self.gi_angle = 0
        self.sp_error = 0
        self.log.append(("restart", self.now))

    def write(self, address, data):
        if address in CONFIG_MASK:
            previous = self.words[address]
            self.words[address] = data & CONFIG_MASK[address]
            if address == 0x004:
                # Reading: ENABLE set enters search without a clear, ENABLE cleared goes idle
                self.cfg = Config(self.words)
                if self.cfg.enable and not previous & 1:
                    self.state = SEARCH
                elif not self.cfg.enable:
                    self.state = IDLE
            elif address in (0x00C, 0x010):
                # Reading: a write of NMODE or G acts as a restart
                self.restart()
            else:
                self.cfg = Config(self.words)
        elif address == 0x008:
            if data & 1:
                self.restart()
        elif address == 0x030:
            self.status &= ~(data & 0x1F00)
        elif 0x100 <= address < 0x200:
            self.cp_table[(address - 0x100) >> 2] = data & 0x7FFF

    def read(self, address):
        if address == 0x000:
            return ID_VALUE
        if address in CONFIG_MASK:
            return self.words[address]
        if address == 0x030:
            return self.status | self.state
        if address == 0x038:
            return self.nco_step_port
        if address == 0x03C:
            return self.loops.rate_step
        if address == 0x040:
            return self.int_offset & 0xFF
        if address == 0x044:
            return self.gi_angle & 0xFFFF
        if address == 0x048:
            return self.sp_error & 0xFFFF
        if address == 0x04C:
            return self.window & 0xFFFF
        if 0x100 <= address < 0x200:
            return self.cp_table[(address - 0x100) >> 2]
        return 0

    # Event queue
    def push(self, cycle, priority, action, *arguments):
        assert cycle >= self.now, "event scheduled in the past"
        heapq.heappush(self.heap, (cycle, priority, next(self.sequence), action, arguments))

    def schedule_set(self, cycle, name, value):
        self.push(cycle, SET, self.apply_set, name, value)

    def apply_set(self, name, value):
        setattr(self, name, value)

    def add_carriers(self, carriers):
        for cycle, index, data in carriers:
            self.push(cycle, CARRIER, self.carrier, index, data)

    def run(self, samples, carriers=(), ahb_ops=(), on_symbol_start=None):
        """samples: (cycle, data); carriers: (cycle, index, data);
        ahb_ops: dicts with cycle, op, addr, data, mask (read data is filled in)."""
        self.samples = samples
        self.on_symbol_start = on_symbol_start
        for index, (cycle, data) in enumerate(samples):
            self.push(cycle + self.latency["nco_step_read"], READ, self.sample, index)
        self.add_carriers(carriers)
        for op in ahb_ops:
            self.push(op["cycle"], AHB, self.ahb, op)
        while self.heap:
            cycle, _, _, action, arguments = heapq.heappop(self.heap)
            self.now = cycle
            action(*arguments)
        self.check_races()
        return self.outputs

    def ahb(self, op):
        internal = [entry for entry in self.heap if entry[1] in (SET, DECIDE)
                    or entry[3] in (self.farrow, self.output)]
        assert not internal, "AHB command while the pipeline is busy"
        if op["op"] == 1:
            self.write(op["addr"], op["data"])
        elif op["op"] == 2 and op.get("data") is None:
            op["data"] = self.read(op["addr"])
        self.log.append(("ahb", self.now, op["op"], op["addr"]))

    # Sample path
    def sample(self, index):
        if not self.cfg.enable:
            return
        cycle, data = self.samples[index]
        x_i, x_q = unpack(data)
        self.nco_step_used[index] = self.nco_step_port
        rotated = self.nco.process(x_i, x_q, self.nco_step_port)
        self.push(cycle + self.latency["farrow_step_read"], READ, self.farrow, index, rotated)

    def farrow(self, index, rotated):
        cycle = self.samples[index][0]
        latency = self.latency
        outputs = self.resampler.process(rotated, self.step_q)
        if len(outputs) == 2:
            self.log.append(("burst", cycle, self.correlator.spans, len(self.correlator.codes)))
        for second, (y_i, y_q, mu) in enumerate(outputs):
            z_cycle = cycle + (latency["z_second"] if second else latency["z_first"])
            fft_cycle = cycle + (latency["fft_second"] if second else latency["fft_first"])
            blanked = self.correlator.blanked
            report = self.correlator.process(y_i, y_q, self.cfg.tq, z_cycle)
            if self.correlator.blanked != blanked:
                self.log.append(("span_blanked", z_cycle, self.state))
            if report is not None:
                self.push(z_cycle + 1, DECIDE, self.span_end, report, z_cycle)
            output = Output(fft_cycle, pack(y_i, y_q), 0, second, index, mu)
            self.push(fft_cycle - latency["window_read"], READ, self.output, output)

    def output(self, output):
        position = self.output_count % self.cfg.span
        self.output_count += 1
        if self.start_late:
            output.start = 1
            self.start_late = False
        elif self.window_on and position == self.window:
            if self.start_suppressed:
                self.start_suppressed = False
            else:
                output.start = 1
        self.outputs.append(output)
        if output.start:
            self.log.append(("symbol_start", output.cycle, self.state, output.input))
            if self.on_symbol_start is not None:
                self.add_carriers(self.on_symbol_start(self, output))

    # Acquisition and loops
    # Reading: T is the first cycle in which nco_step holds the acquisition step
    def correct(self, cycle):
        self.correlator.correct(cycle - self.latency["correction_in_flight"],
                                cycle + self.latency["correction_first"])

    # Reading: only the fractional lock and the integer result raise corr_event
    def corr_event(self):
        self.cp.corr_event(self.cfg.discard)
        self.sp.corr_event(self.cfg.discard)

    # Reading: FREEZE holds the three PI filters, not the lock and integer steps
    def filters_run(self):
        return self.state == TRACK and not self.cfg.freeze

    def span_end(self, report, z_cycle):
        cfg = self.cfg
        latency = self.latency
        # Reading: GI_ANGLE follows every span end
        self.gi_angle = report.angle
        self.log.append(("span", z_cycle, self.state, report.peak_position, report.angle))
        if self.state == SEARCH:
            self.spans_in_search += 1
            # Reading: GI_SPANS, CP_SYMBOLS, DX and DY of zero count as one
            if self.spans_in_search < max(cfg.gi_spans, 1):
                return
            step = self.loops.fractional_lock(report.angle, cfg.nmode)
            self.schedule_set(z_cycle + latency["span_to_nco_step"], "nco_step_port", step)
            self.correct(z_cycle + latency["span_to_nco_step"])
            self.peak_lock = report.peak_position
            self.window_lock = (report.peak_position + cfg.guard + 1 - cfg.backoff) % cfg.span
            self.schedule_set(z_cycle + latency["span_to_window"], "window", self.window_lock)
            self.schedule_set(z_cycle + latency["span_to_window"], "window_on", True)
            self.state = INTEGER
            self.status |= STATUS_LOCK
            self.corr_event()
            self.log.append(("lock", z_cycle + latency["span_to_state"], report.peak_position,
                             report.angle, self.window_lock))
        elif self.filters_run():
            previous = self.loops.window_offset
            step, offset = self.loops.track_span(report.angle,
                                                 report.peak_position - self.peak_lock, cfg)
            self.schedule_set(z_cycle + latency["span_to_nco_step"], "nco_step_port", step)
            if offset != previous:
                self.push(z_cycle + latency["span_to_window_track"], SET, self.move_window,
                          (self.window_lock + offset) % cfg.span, offset > previous)

    # Reading: a change of W is judged on the window's next start still to
    # come, with the offset unwrapped. That start lies at W if W is at or
    # above the next sample to be decided (p), else at W + N + G. Moved by
    # the change, it starts at p if it lies before p, and gives no start in
    # this span if it lies at N + G or beyond; else the plain match stands.
    def move_window(self, window, upward):
        following = self.output_count % self.cfg.span
        previous = self.window
        wrap = window < previous if upward else previous < window
        if upward and following <= window and (previous < following or wrap):
            self.start_suppressed = True
        elif not upward and ((window < following and (following <= previous or wrap))
                             or (following <= previous and wrap)):
            self.start_late = True
        self.window = window

    def carrier(self, index, data):
        cfg = self.cfg
        latency = self.latency
        cycle = self.now
        c_i, c_q = unpack(data)
        if index == 0:
            self.log.append(("index0", cycle, self.state))

        result = self.cp.process(index, c_i, c_q, self.state == INTEGER, cfg, self.cp_table)
        if result.order_error:
            self.status |= STATUS_CP_ORDER
            self.log.append(("cp_order", cycle))
        if result.complete:
            self.log.append(("cp_symbol", cycle, result.offset))
        if result.found and self.state == INTEGER:
            found = cycle + latency["kmax_to_cp_found"]
            step = self.loops.integer_result(result.offset, cfg.nmode)
            self.schedule_set(found + latency["cp_found_to_nco_step"], "nco_step_port", step)
            self.correct(found + latency["cp_found_to_nco_step"])
            self.int_offset = result.offset
            self.status |= STATUS_INT_FOUND
            self.state = PILOT_PHASE
            self.corr_event()
            self.log.append(("cp_found", found + 1, result.offset))

        result = self.sp.process(index, c_i, c_q, self.state in (PILOT_PHASE, TRACK),
                                 self.state == TRACK, cfg)
        if result.order_error:
            self.status |= STATUS_SP_ORDER
            self.log.append(("sp_order", cycle))
        if result.timing_error is not None:
            self.sp_error = result.timing_error
            if self.filters_run():
                step = self.loops.track_timing_error(result.timing_error, cfg)
                self.schedule_set(cycle + latency["pilot_to_step"], "step_q", step)
            self.log.append(("timing_error", cycle, result.timing_error, self.loops.rate_step))
        if result.dropped is not None:
            self.log.append(("error_dropped", cycle, result.dropped, self.sp.phase))
        if result.complete:
            self.log.append(("sp_symbol", cycle, result.phase, self.sp.phase))
        if result.phase_valid and self.state == PILOT_PHASE:
            self.state = TRACK
            self.log.append(("phase_valid", cycle + latency["kmax_to_phase_valid"] + 1,
                             result.phase))
        if result.reload:
            self.status |= STATUS_PHASE_RELOAD
            self.log.append(("phase_reload", cycle, result.phase))

    # Race check
    def check_races(self):
        """Span ends and carrier decisions are ordered by trigger cycle here,
        so those that the RTL could order differently must lie apart."""
        margin = self.latency["race_margin"]
        changes = [entry[1] for entry in self.log if entry[0] in ("lock", "cp_found", "phase_valid")]
        spans = [entry[1] for entry in self.log if entry[0] == "span"]
        starts = [entry[1] for entry in self.log if entry[0] == "index0"]
        for change in changes:
            for start in starts:
                if abs(start - change) < margin:
                    raise RaceError(f"index 0 at {start} near state change at {change}", start)
        carrier_changes = [entry[1] for entry in self.log if entry[0] in ("cp_found", "phase_valid")]
        for change in carrier_changes:
            for span in spans:
                if abs(span - change) < margin:
                    raise RaceError(f"span end at {span} near state change at {change}", change)

    def post_registers(self):
        names = ("STATUS", "NCO_STEP", "RATE_STEP", "INT_OFFSET", "WINDOW")
        return {name: self.read(ADDRESS[name]) for name in names}


# ----------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------

def selftest():
    # Rounding and saturation
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-1, 1) == 0
    assert rnd(1023, 11) == 0 and rnd(1024, 11) == 1 and rnd(-1024, 11) == 0
    assert rnd(-1025, 11) == -1
    assert sat(2048, 12) == 2047 and sat(-2049, 12) == -2048 and sat(5, 12) == 5
    assert usat(-1, 10) == 0 and usat(1024, 10) == 1023
    assert wrap(1 << 31, 32) == -(1 << 31) and wrap(-1, 20) == -1 and wrap(1 << 20, 20) == 0
    assert unpack(pack(-2048, 2047)) == (-2048, 2047)

    # Sine table
    assert len(SINE_TABLE) == 257
    assert SINE_TABLE[0] == 0 and SINE_TABLE[256] == 2047 and SINE_TABLE[128] == 1447
    for a in range(1024):
        sine, cosine = sine_cosine(a << 22)
        sine_half, cosine_half = sine_cosine(((a + 512) & 1023) << 22)
        assert (sine_half, cosine_half) == (-sine, -cosine)
        sine_quarter, cosine_quarter = sine_cosine(((a + 256) & 1023) << 22)
        assert (sine_quarter, cosine_quarter) == (cosine, -sine)
        assert sine_cosine((1024 - a) % 1024 << 22)[0] == -sine or a in (0, 512)
        assert abs(sine - 2047 * math.sin(2 * math.pi * a / 1024)) <= 0.5
        assert abs(sine * sine + cosine * cosine - 2047 * 2047) < 4100
    assert sine_cosine(0) == (0, 2047) and sine_cosine(1 << 30) == (2047, 0)
    assert sine_cosine(2 << 30) == (0, -2047) and sine_cosine(3 << 30) == (-2047, 0)

    # Derotation
    assert derotate(2047, 0, 2047, 0) == (2046, 0)
    assert derotate(-2048, -2048, 2047, 2047) == (-2048, 0)
    assert derotate(2047, 2047, 2047, 2047) == (2047, 0)
    assert derotate(-2048, 2047, 0, -2047) == (-2046, -2047)
    nco = PhaseAccumulator()
    assert nco.process(100, 0, 1 << 30) == (100, 0)
    assert nco.process(100, 0, 1 << 30) == (0, -100)
    assert nco.phase == 1 << 31

    # Farrow
    for mu in (0, 1, 2048, 4095):
        assert interpolate(7, 7, 7, 7, mu) == 7
    assert interpolate(-300, 100, 900, 2000, 0) == 100
    assert interpolate(0, 0, 1000, 1000, 2048) == 500
    assert interpolate(0, 2047, 2047, 0, 2048) == 2047
    assert interpolate(-2048, -2048, -2048, -2048, 4095) == -2048
    assert interpolate(-2048, 2047, 2047, -2048, 2048) == 2047
    assert interpolate(2047, -2048, -2048, 2047, 2048) == -2048
    resampler = Resampler()
    counts = [len(resampler.process((k, -k), ONE_STEP)) for k in range(8)]
    assert counts == [0, 0, 0, 1, 1, 1, 1, 1]
    resampler = Resampler()
    counts = [len(resampler.process((k, k), RATE_MIN)) for k in range(40)]
    assert counts[:4] == [0, 0, 0, 2] and counts[4:18] == [1] * 14 and counts[18] == 2
    resampler = Resampler()
    counts = [len(resampler.process((k, k), RATE_MAX)) for k in range(40)]
    assert counts[3:19] == [1] * 16 and counts[19] == 0 and 2 not in counts
    resampler = Resampler()
    for k in range(4):
        outputs = resampler.process((100 * k, -100 * k), ONE_STEP)
    assert outputs == [(100, -100, 0)]

    # Quantizer
    assert quantize(0, 256) == 1 and quantize(255, 256) == 1 and quantize(256, 256) == 3
    assert quantize(-1, 256) == -1 and quantize(-256, 256) == -1 and quantize(-257, 256) == -3
    assert quantize(0, 0) == 3 and quantize(-1, 0) == -3

    # CORDIC on the axes and in each quadrant
    assert ATAN[0] == 8192 and ATAN[1] == 4836 and ATAN[11] == 5
    assert vec_cordic(100000, 0) == -3 and vec_cordic(0, 100000) == 16387
    assert vec_cordic(-100000, 0) == 32765 and vec_cordic(0, -100000) == -16387
    for x, y in ((3000, 3000), (-3000, 3000), (-3000, -3000), (3000, -3000),
                 (524287, 1), (-524288, -1), (50, -400), (-70000, 20000), (369, 20)):
        expected = math.atan2(y, x) * 32768 / math.pi
        error = (vec_cordic(x, y) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 12, (x, y)
    assert vec_cordic(0, 0) == wrap(sum(ATAN), 16)

    # PRBS
    assert prbs_bits(0x7FF, 12) == [1] * 11 + [0]

    # PI filter
    pi = PiFilter()
    assert pi.update(-32768, 0, 0) == -(1 << 24)
    pi.integral = (1 << 31) - 100
    assert pi.update(1000, 0, 0) == (1 << 31) - 1 and pi.integral == (1 << 31) - 1
    pi = PiFilter()
    assert pi.update(-3, 8, 9) == -3 + -2

    # Guard correlator on a cyclic signal
    correlator = GuardCorrelator(16, 4)
    pattern = [(300 if (k * 7) % 5 < 2 else -300, -50 if k % 3 else 400) for k in range(16)]
    reports = []
    cycle = 0
    for symbol in range(3):
        for value in pattern[-4:] + pattern:
            report = correlator.process(value[0], value[1], 256, cycle)
            cycle += 9
            if report:
                reports.append(report)
    assert [r.peak_position for r in reports] == [19, 19, 19]
    assert all(r.gamma == (56, 0) and r.metric == 28 for r in reports)

    # Blanking: the sample at first is counted, and the 20th counted ends a span
    correlator.correct(cycle + 9 * 2, cycle + 9 * 20)
    ends = []
    for symbol in range(3):
        for value in pattern[-4:] + pattern:
            ends.append(correlator.process(value[0], value[1], 256, cycle) is not None)
            cycle += 9
    assert [k for k, end in enumerate(ends) if end] == [39, 59] and correlator.blanked == 1
    print("selftest passed")


def main():
    parser = argparse.ArgumentParser(description="Hunter-SYNC reference model")
    parser.add_argument("--selftest", action="store_true", help="run the arithmetic self-checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
