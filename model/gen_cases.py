#!/usr/bin/env python3
# ======================================================================
# gen_cases.py
# Test case generator for the Hunter-SYNC testbench
# ======================================================================

import argparse
import math
import os
import shutil
import sys
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import hunter_sync_model as hs  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"

SLOT = 9
LEVEL = 400.0
CARRIER_LEVEL = 500.0
PILOT_BOOST = 7.0 / 3.0
CARRIER_NOISE = 12.0
CARRIER_DELAY = 48
CARRIER_GAP = 32
POST_WAIT = 400
IDLE_TAIL = 20000
MID_SETTLE = 600
MID_RESUME = 4000
PAUSE_RUNS = 40

DVBT_2K_CONTINUAL = (
    0, 48, 54, 87, 141, 156, 192, 201, 255, 279, 282, 333, 432, 450, 483,
    525, 531, 618, 636, 714, 759, 765, 780, 804, 873, 888, 918, 939, 942,
    969, 984, 1050, 1101, 1107, 1110, 1137, 1140, 1146, 1206, 1269, 1323,
    1377, 1491, 1683, 1704)


# ----------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------

@dataclass
class Stream:
    nmode: int
    guard: int
    kmax: int
    dx: int = 3
    dy: int = 4
    seed: int = 0x7FF
    continual: tuple = ()
    offset_carriers: int = 0
    offset_fraction: float = 0.0
    rate_ppm: float = 0.0
    snr_db: float = 25.0
    start_offset: int = 0
    symbols: int = 12
    frame_length: int = 0
    p1_length: int = 0
    fixed_delta: float = None
    stop: tuple = ("timing_error", 1, 2000)
    level: float = LEVEL
    carrier_scale: dict = field(default_factory=dict)
    other_scale: float = 1.0
    # Carrier components on 64 j + 16, so that every product of two
    # carriers is an odd multiple of 512: a rounding tie
    tie_grid: bool = False
    # Cycles that fe_valid stays low after the input that completes a span
    span_pause: int = 0

    @property
    def n(self):
        return 1024 << self.nmode


@dataclass
class Case:
    name: str
    streams: list
    gains: dict
    acq: dict
    tq: int = 400
    ctrl: int = 1
    reset_registers: bool = False
    pre_reads: tuple = ()
    bracket: tuple = None
    bracket_bias: float = 0.0
    anomalies: dict = field(default_factory=dict)
    window_delay: dict = field(default_factory=dict)
    idle_tail: int = 0
    seed: int = 1
    mid_writes: list = field(default_factory=list)
    thresholds: bool = False


def gains_word(kp_f, ki_f, kp_r, ki_r, kp_t, ki_t):
    return kp_f | ki_f << 4 | kp_r << 8 | ki_r << 12 | kp_t << 16 | ki_t << 20


def acq_word(gi_spans, cp_symbols, discard, backoff):
    return gi_spans | cp_symbols << 4 | discard << 8 | backoff << 12


def random_continual(seed, kmax, count, avoid_step):
    rng = np.random.default_rng(seed)
    candidates = [k for k in range(1, kmax) if k % avoid_step]
    chosen = rng.choice(candidates, size=count, replace=False)
    return tuple(sorted(int(k) for k in chosen))


def stream_registers(stream, case):
    words = {
        hs.ADDRESS["MODE"]: stream.nmode,
        hs.ADDRESS["GUARD"]: stream.guard,
        hs.ADDRESS["KMAX"]: stream.kmax,
        hs.ADDRESS["PILOT"]: stream.dx | stream.dy << 8 | stream.seed << 16,
        hs.ADDRESS["GAINS"]: None if case.gains is None else gains_word(**case.gains),
        hs.ADDRESS["ACQ"]: acq_word(**case.acq),
        hs.ADDRESS["QUANT"]: None if case.reset_registers else case.tq,
        hs.ADDRESS["CP_COUNT"]: len(stream.continual),
    }
    words = {address: value for address, value in words.items() if value is not None}
    for j, position in enumerate(stream.continual):
        words[hs.ADDRESS["CP_TABLE"] + 4 * j] = position
    return words


# ----------------------------------------------------------------------
# OFDM stimulus
# ----------------------------------------------------------------------

class Waveform:
    def __init__(self, stream, seed, cycle_base=0, input_base=0):
        self.stream = stream
        n, guard, kmax = stream.n, stream.guard, stream.kmax
        self.n = n
        self.seed = seed
        rng = np.random.default_rng(seed)
        signs = 1.0 - 2.0 * np.array(hs.prbs_bits(stream.seed, kmax + 1))
        carriers = np.arange(kmax + 1)
        scale = np.full(kmax + 1, stream.other_scale)
        for k, value in stream.carrier_scale.items():
            scale[k] = value

        # Symbols in transmit time
        self.starts = []
        self.phases = []
        self.spectra = []
        frame_length = stream.frame_length or 1 << 30
        t = 0
        for s in range(stream.symbols):
            in_frame = s % frame_length
            if in_frame == 0 and s > 0 and stream.p1_length:
                t += stream.p1_length
            phase = in_frame % stream.dy
            spectrum = ((rng.integers(0, 2, kmax + 1) * 2 - 1)
                        + 1j * (rng.integers(0, 2, kmax + 1) * 2 - 1)) / math.sqrt(2)
            pilots = carriers % (stream.dx * stream.dy) == stream.dx * phase
            spectrum[pilots] = PILOT_BOOST * signs[pilots]
            continual = np.array(stream.continual, dtype=int)
            spectrum[continual] = PILOT_BOOST * signs[continual]
            spectrum *= scale
            self.starts.append(t)
            self.phases.append(phase)
            self.spectra.append(spectrum)
            t += n + guard
        self.end = t
        self.useful = np.array(self.starts, dtype=float) + guard

        # Received slots
        epsilon = stream.rate_ppm * 1e-6
        slots = []
        times = []
        owners = []
        j = 0
        symbol = 0
        while True:
            tau = stream.start_offset + j * (1.0 + epsilon)
            if tau >= self.end:
                break
            while symbol + 1 < len(self.starts) and tau >= self.starts[symbol + 1]:
                symbol += 1
            if tau < self.starts[symbol] + n + guard:
                slots.append(j)
                times.append(tau)
                owners.append(symbol)
            j += 1
        slots = np.array(slots)
        times = np.array(times)
        owners = np.array(owners)

        signal = np.zeros(len(slots), dtype=complex)
        frequencies = carriers - kmax // 2
        for s in range(len(self.starts)):
            members = np.nonzero(owners == s)[0]
            if not len(members):
                continue
            if epsilon == 0.0:
                bins = np.zeros(n, dtype=complex)
                bins[frequencies % n] = self.spectra[s]
                symbol_time = np.fft.ifft(bins)
                symbol_time = np.concatenate([symbol_time[-guard:], symbol_time])
                positions = np.rint(times[members] - self.starts[s]).astype(int)
                signal[members] = symbol_time[positions]
            else:
                for block in np.array_split(members, max(1, len(members) // 256)):
                    useful_time = times[block] - self.starts[s] - guard
                    phase = np.exp(2j * np.pi * np.outer(useful_time, frequencies) / n)
                    signal[block] = phase @ self.spectra[s] / n

        # Channel and converter
        offset = (stream.offset_carriers + stream.offset_fraction) / n
        signal *= np.exp(2j * np.pi * offset * slots)
        rms = math.sqrt(np.mean(np.abs(signal) ** 2) / 2.0)
        signal *= stream.level / rms
        sigma = stream.level / 10.0 ** (stream.snr_db / 20.0)
        signal += sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
        i_values = np.clip(np.rint(signal.real), -2048, 2047).astype(int)
        q_values = np.clip(np.rint(signal.imag), -2048, 2047).astype(int)

        self.offset_carriers = offset * n
        self.times = times
        self.slot_cycles = cycle_base + SLOT * slots
        self.cycles = self.slot_cycles
        self.samples = [(int(c), hs.pack(int(a), int(b)))
                        for c, a, b in zip(self.cycles, i_values, q_values)]
        self.input_base = input_base

    def pause_after(self, inputs):
        """Holds fe_valid low for span_pause cycles after each listed input."""
        delay = np.zeros(len(self.samples), dtype=int)
        for index in inputs:
            delay[index + 1:] += self.stream.span_pause
        self.cycles = self.slot_cycles[:len(self.samples)] + delay
        self.samples = [(int(c), word) for c, (_, word) in zip(self.cycles, self.samples)]

    def truncate(self, stop_cycle):
        keep = int(np.searchsorted(self.cycles, stop_cycle, side="right"))
        self.samples = self.samples[:keep]
        self.cycles = self.cycles[:keep]
        self.times = self.times[:keep]

    def position(self, local_input, mu):
        low = self.times[max(local_input - 2, 0)]
        high = self.times[max(local_input - 1, 0)]
        return low + (mu / 4096.0) * (high - low)

    def carrier_words(self, symbol, shift, delta, rng):
        stream = self.stream
        kmax = stream.kmax
        carriers = np.arange(kmax + 1)
        source = carriers - shift
        valid = (source >= 0) & (source <= kmax)
        values = np.zeros(kmax + 1, dtype=complex)
        values[valid] = self.spectra[symbol][source[valid]]
        rotation = np.exp(-2j * np.pi * (carriers - kmax // 2) * delta / self.n
                          + 1j * rng.uniform(0, 2 * np.pi))
        values = values * rotation * CARRIER_LEVEL
        values += CARRIER_NOISE * (rng.standard_normal(kmax + 1)
                                   + 1j * rng.standard_normal(kmax + 1))
        if stream.tie_grid:
            values = 64.0 * np.rint((values - 16.0 - 16.0j) / 64.0) + 16.0 + 16.0j
        i_values = np.clip(np.rint(values.real), -2047, 2047).astype(int)
        q_values = np.clip(np.rint(values.imag), -2047, 2047).astype(int)
        return [hs.pack(int(a), int(b)) for a, b in zip(i_values, q_values)]


# ----------------------------------------------------------------------
# Carrier scheduling
# ----------------------------------------------------------------------

class CarrierPlanner:
    """Sends the carriers of each FFT window after its symbol start."""

    def __init__(self, case, waveforms, latency):
        self.case = case
        self.waveforms = waveforms
        self.latency = latency
        self.sample_cycles = set()
        for waveform in waveforms:
            self.sample_cycles.update(int(c) for c in waveform.cycles)
        self.extra_delay = {}
        self.reset()

    def reset(self):
        self.previous_end = -(1 << 30)
        self.ordinal = 0
        self.local_ordinal = {}
        self.per_state = {}
        self.carriers = []
        self.windows = []
        self.bracket_reads = []

    def source(self, input_index):
        for waveform in reversed(self.waveforms):
            if input_index >= waveform.input_base:
                return waveform
        raise ValueError(input_index)

    def sequence(self, kind, kmax, words, stray_words):
        """Return (cycle offset, index, word) in sending order."""
        cut = kmax // 3
        if kind == "gap":
            pairs = [(k, words[k]) for k in range(kmax + 1) if k != cut]
        elif kind == "repeat":
            pairs = ([(k, words[k]) for k in range(cut + 1)] + [(cut, words[cut])]
                     + [(k, words[k]) for k in range(cut + 1, kmax + 1)])
        elif kind == "early_wrap":
            head = [(p, k, stray_words[k]) for p, k in enumerate(range(cut + 1))]
            tail = [(cut + 1 + CARRIER_GAP + k, k, words[k]) for k in range(kmax + 1)]
            return head + tail
        elif kind == "past_kmax":
            pairs = [(k, words[k]) for k in range(kmax + 1)] + [(kmax + 1, words[0]),
                                                               (kmax + 2, words[1])]
        else:
            pairs = [(k, words[k]) for k in range(kmax + 1)]
        return [(p, k, word) for p, (k, word) in enumerate(pairs)]

    def __call__(self, model, output):
        case = self.case
        latency = self.latency
        ordinal = self.ordinal
        self.ordinal += 1
        state = model.state
        state_ordinal = self.per_state.get(state, 0)
        self.per_state[state] = state_ordinal + 1

        # Window content
        waveform = self.source(output.input)
        local_ordinal = self.local_ordinal.get(id(waveform), 0)
        self.local_ordinal[id(waveform)] = local_ordinal + 1
        rng = np.random.default_rng(list(waveform.seed) + [7, local_ordinal])
        stream = waveform.stream
        local = output.input - waveform.input_base
        position = waveform.position(local, output.mu)
        symbol = int(np.argmin(np.abs(waveform.useful - position)))
        delta = waveform.useful[symbol] - position
        if stream.fixed_delta is not None:
            delta = stream.fixed_delta
        step = hs.wrap(model.nco_step_used[output.input], 32)
        shift = int(round(waveform.offset_carriers - step * stream.n / 2.0 ** 32))
        kind = case.anomalies.get((state, state_ordinal))
        bracket = None
        if case.bracket and state == hs.TRACK:
            if state_ordinal == case.bracket[0]:
                bracket = "new"
            elif state_ordinal == case.bracket[1]:
                bracket = "old"
        if bracket:
            delta += case.bracket_bias
        words = waveform.carrier_words(symbol, shift, delta, rng)
        stray = (waveform.carrier_words(symbol, shift + 5, delta, rng)
                 if kind in ("gap", "repeat", "early_wrap") else None)
        if kind in ("gap", "repeat"):
            words = stray
        sequence = self.sequence(kind, stream.kmax, words, stray)

        # Positions of the last pilot and of KMAX in the sequence
        phase = model.sp.next_phase if state == hs.TRACK else 0
        period = stream.dx * stream.dy
        last_pilot = max(k for k in range(stream.kmax + 1) if k % period == stream.dx * phase)
        pilot_offset = max(p for p, k, _ in sequence if k == last_pilot)
        kmax_offset = max(p for p, k, _ in sequence if k == stream.kmax)

        # Next span end, from the window position in the span
        span = stream.n + stream.guard
        position_in_span = (len(model.outputs) - 1) % span
        span_end = output.cycle + SLOT * (span - 1 - position_in_span)
        drift = abs(model.loops.rate_step - hs.ONE_STEP) * span / hs.ONE_STEP
        keep_out = latency["race_margin"] + SLOT * (4 + int(drift))

        # Start cycle
        start = max(output.cycle + CARRIER_DELAY, self.previous_end + 1 + CARRIER_GAP)
        start += self.extra_delay.get(ordinal, 0) + case.window_delay.get((state, state_ordinal), 0)
        step_read = latency["farrow_step_read"]
        pilot_latency = latency["pilot_to_step"]
        for candidate in range(start, start + SLOT * 400):
            decision = candidate + kmax_offset
            if abs(decision - span_end) < keep_out or abs(decision - span_end - SLOT * span) < keep_out:
                continue
            visible = candidate + pilot_offset + pilot_latency
            if bracket == "new":
                if visible - step_read not in self.sample_cycles:
                    continue
            elif bracket == "old":
                if visible - 1 - step_read not in self.sample_cycles:
                    continue
            elif any(visible + d - step_read in self.sample_cycles for d in range(-3, 3)):
                continue
            start = candidate
            break
        else:
            raise RuntimeError(f"{case.name}: no carrier start for window {ordinal}")

        carriers = [(start + p, k, word) for p, k, word in sequence]
        self.previous_end = carriers[-1][0]
        self.carriers.extend(carriers)
        self.windows.append((ordinal, output.cycle, start, self.previous_end, state,
                             symbol, shift, round(delta, 2), kind, bracket))
        if bracket:
            self.bracket_reads.append((bracket, start + pilot_offset))
        return carriers


# ----------------------------------------------------------------------
# Running a case
# ----------------------------------------------------------------------

def configure(model, words, ops):
    for address, value in words.items():
        model.write(address, value)
        ops.append((1, address, value, 0xFFFFFFFF))


def build_model(case, stream, cp_candidates, latency):
    model = hs.HunterSync(cp_candidates, latency)
    ops = [(2, hs.ADDRESS["ID"], hs.ID_VALUE, 0xFFFFFFFF)]
    configure(model, stream_registers(stream, case), ops)
    for name in case.pre_reads:
        ops.append((2, hs.ADDRESS[name], model.read(hs.ADDRESS[name]), 0xFFFFFFFF))
    if not case.reset_registers:
        configure(model, {hs.ADDRESS["IRQ_EN"]: 0x1F00}, ops)
    configure(model, {hs.ADDRESS["CTRL"]: case.ctrl}, ops)
    ops.append((3, 0, 32, 0))
    return model, ops


def stop_cycle(log, rule):
    kind, count, extra = rule
    times = [entry[1] for entry in log if entry[0] == kind]
    if len(times) < count:
        raise RuntimeError(f"stop rule {rule} not reached ({len(times)} events)")
    return times[count - 1] + extra


def run_with_retries(case, make_model, waveforms, latency, mid_ops=(), carriers=None):
    """Run the model, moving carrier windows that race a state change."""
    planner = CarrierPlanner(case, waveforms, latency)
    for _ in range(12):
        planner.reset()
        model, pre_ops = make_model()
        samples = [s for w in waveforms for s in w.samples]
        ops = [dict(op) for op in mid_ops]
        try:
            if carriers is None:
                model.run(samples, (), ops, planner)
            else:
                model.run(samples, carriers, ops, None)
            return model, planner, pre_ops, ops
        except hs.RaceError as error:
            if carriers is not None:
                raise
            moved = False
            for ordinal, _, start, end, *_ in planner.windows:
                if start - 200 <= error.carrier_cycle <= end + 200:
                    planner.extra_delay[ordinal] = planner.extra_delay.get(ordinal, 0) + SLOT * 12
                    moved = True
            if not moved:
                raise
    raise RuntimeError(f"{case.name}: races not resolved")


def run_with_pauses(case, make_model, waveform, latency):
    """Run the model, pausing the input after the input that completes each
    span. A pause moves later decisions, so the runs repeat until the inputs
    that complete a span stay the same."""
    span = waveform.stream.n + waveform.stream.guard
    inputs = set()
    for _ in range(PAUSE_RUNS):
        waveform.pause_after(inputs)
        model, planner, pre_ops, ops = run_with_retries(case, make_model, [waveform], latency)
        completing = {output.input for count, output in enumerate(model.outputs)
                      if count % span == span - 1}
        if completing == inputs:
            return model, planner, pre_ops, ops
        inputs = completing
    raise RuntimeError(f"{case.name}: span pauses not settled")


def single_stream(case, cp_candidates, latency):
    stream = case.streams[0]
    waveform = Waveform(stream, [case.seed, 1])

    def make_model():
        return build_model(case, stream, cp_candidates, latency)

    def run():
        if stream.span_pause:
            return run_with_pauses(case, make_model, waveform, latency)
        return run_with_retries(case, make_model, [waveform], latency)

    model, planner, _, _ = run()
    waveform.truncate(stop_cycle(model.log, stream.stop))
    model, planner, pre_ops, _ = run()
    return dict(model=model, planner=planner, pre_ops=pre_ops, mid_ops=[], waveforms=[waveform])


def two_streams(case, cp_candidates, latency):
    first, second = case.streams
    if first.span_pause or second.span_pause:
        raise RuntimeError(f"{case.name}: span pauses need a single stream")
    waveform = Waveform(first, [case.seed, 1])

    def make_first():
        return build_model(case, first, cp_candidates, latency)

    model, _, _, _ = run_with_retries(case, make_first, [waveform], latency)
    waveform.truncate(stop_cycle(model.log, first.stop))
    model, planner, _, _ = run_with_retries(case, make_first, [waveform], latency)
    busy_until = max(waveform.samples[-1][0] + 100, planner.carriers[-1][0])
    mid_cycle = busy_until + MID_SETTLE

    # Commands while fe_valid is low
    mid_ops = []
    for address, value in case.mid_writes:
        mid_ops.append(dict(cycle=mid_cycle, op=1, addr=address, data=value, mask=0xFFFFFFFF))
    mid_ops.append(dict(cycle=mid_cycle, op=1, addr=hs.ADDRESS["CMD"], data=1, mask=0xFFFFFFFF))
    mid_ops.append(dict(cycle=mid_cycle, op=3, addr=0, data=64, mask=0))
    mid_ops.append(dict(cycle=mid_cycle, op=2, addr=hs.ADDRESS["STATUS"], data=None, mask=0x1F07))
    resume = mid_cycle + MID_RESUME

    second_wave = Waveform(second, [case.seed, 2], cycle_base=resume,
                           input_base=len(waveform.samples))
    waveforms = [waveform, second_wave]
    result, _, _, _ = run_with_retries(case, make_first, waveforms, latency, mid_ops)
    second_wave.truncate(stop_cycle([e for e in result.log if e[1] > resume], second.stop))
    model, planner, pre_ops, ops = run_with_retries(case, make_first, waveforms, latency, mid_ops)

    # Fresh start on the second stream alone
    def make_fresh():
        return build_model(case, second, cp_candidates, latency)

    fresh_wave = Waveform(second, [case.seed, 2], cycle_base=resume, input_base=0)
    fresh_wave.truncate(second_wave.samples[-1][0])
    fresh, _, _, _ = run_with_retries(case, make_fresh, [fresh_wave], latency)
    after = [(o.cycle, o.word(), o.input - second_wave.input_base)
             for o in model.outputs if o.input >= second_wave.input_base]
    if after != [(o.cycle, o.word(), o.input) for o in fresh.outputs]:
        raise RuntimeError(f"{case.name}: outputs after the restart differ from a fresh start")
    mine = model.post_registers()
    theirs = fresh.post_registers()
    mine["STATUS"] &= 7
    theirs["STATUS"] &= 7
    if mine != theirs:
        raise RuntimeError(f"{case.name}: final registers differ from a fresh start")
    result = dict(model=model, planner=planner, pre_ops=pre_ops, mid_ops=ops, waveforms=waveforms,
                  resume=resume)
    if second.nmode != first.nmode:
        result["mode_change"] = len(model.outputs) - len(after)
        result["new_mode"] = second.nmode
    return result


# ----------------------------------------------------------------------
# Saturation thresholds
# ----------------------------------------------------------------------

# Values before saturation on both sides of each 12-bit limit
THRESHOLD_VALUES = tuple(range(2045, 2050)) + tuple(range(-2050, -2045))
TAIL_MARGIN = 4


def input_phases(model, count):
    phases = []
    phase = 0
    for index in range(count):
        phases.append(phase)
        phase = (phase + model.nco_step_used[index]) & hs.MASK32
    return phases


def derotate_raw(x_i, x_q, phase):
    sine, cosine = hs.sine_cosine(phase)
    return hs.rnd(x_i * cosine + x_q * sine, 11), hs.rnd(x_q * cosine - x_i * sine, 11)


def farrow_raw(p0, p1, p2, p3, mu):
    b1 = p2 - p0
    b2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    b3 = -p0 + 3 * p1 - 3 * p2 + p3
    mu2 = (mu * mu) >> 12
    mu3 = (mu2 * mu) >> 12
    return p1 + hs.rnd(b1 * mu + b2 * mu2 + b3 * mu3, 13)


def craft_input(phase, target_i, target_q):
    """Input whose derotation before saturation is exactly the target, or None."""
    sine, cosine = hs.sine_cosine(phase)
    gain = 2048.0 / (cosine * cosine + sine * sine)
    x_i = int(round((target_i * cosine - target_q * sine) * gain))
    x_q = int(round((target_i * sine + target_q * cosine) * gain))
    for d_i in (0, -1, 1, -2, 2):
        for d_q in (0, -1, 1, -2, 2):
            a, b = x_i + d_i, x_q + d_q
            if (-2048 <= a <= 2047 and -2048 <= b <= 2047
                    and derotate_raw(a, b, phase) == (target_i, target_q)):
                return a, b
    return None


def farrow_taps(target, mu, rng):
    """Taps p0 to p3 whose interpolation at mu is exactly the target."""
    mu2 = (mu * mu) >> 12
    mu3 = (mu2 * mu) >> 12
    p1 = np.arange(-2048, 2048, dtype=np.int64)
    for _ in range(300):
        if rng.integers(0, 2):
            p0, p2, p3 = (int(v) for v in rng.integers(-2048, 2048, 3))
        else:
            # overshoot: p0 and p3 far from p1 and p2
            sign = 1 if rng.integers(0, 2) else -1
            p2 = sign * int(rng.integers(1500, 2048))
            p0, p3 = (-sign * int(rng.integers(1500, 2048)) for _ in range(2))
        b1 = p2 - p0
        b2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
        b3 = -p0 + 3 * p1 - 3 * p2 + p3
        raw = p1 + ((b1 * mu + b2 * mu2 + b3 * mu3 + 4096) >> 13)
        hits = p1[raw == target]
        if len(hits):
            return p0, int(rng.choice(hits)), p2, p3
    return None


def threshold_reach(model, samples, first):
    """Derotator and Farrow values before saturation from input first on."""
    phases = input_phases(model, len(samples))
    rotated = []
    derotator = ([], [])
    for index, (_, word) in enumerate(samples):
        raw = derotate_raw(*hs.unpack(word), phases[index])
        rotated.append(tuple(hs.sat(v, 12) for v in raw))
        if index >= first:
            derotator[0].append(raw[0])
            derotator[1].append(raw[1])
    farrow = ([], [])
    for output in model.outputs:
        if output.input >= first + 3:
            taps = rotated[output.input - 3:output.input + 1]
            for part in (0, 1):
                farrow[part].append(farrow_raw(*(t[part] for t in taps), output.mu))
    return phases, derotator, farrow


def threshold_tail(case, result, cp_candidates, latency):
    """Replaces the inputs after the last span end so that the derotator and
    the Farrow filter reach both sides of each saturation limit."""
    stream = case.streams[0]
    model = result["model"]
    waveform = result["waveforms"][0]
    samples = list(waveform.samples)
    rng = np.random.default_rng([case.seed, 3])
    last_span = max(entry[1] for entry in model.log if entry[0] == "span")
    first = next(i for i, (cycle, _) in enumerate(samples) if cycle > last_span) + TAIL_MARGIN
    phases = input_phases(model, len(samples))
    mus = {}
    for output in model.outputs:
        mus.setdefault(output.input, []).append(output.mu)

    def place(index, target_i, target_q):
        crafted = craft_input(phases[index], target_i, target_q)
        if crafted is None:
            return False
        samples[index] = (samples[index][0], hs.pack(*crafted))
        return True

    # Derotator: one component on a target, the other free
    index = first
    for target in THRESHOLD_VALUES:
        for part in (0, 1):
            for _ in range(500):
                other = int(rng.integers(-1500, 1501))
                if place(index, *((target, other) if part == 0 else (other, target))):
                    break
            else:
                raise RuntimeError(f"{case.name}: no input for derotator value {target}")
            index += 1

    # Farrow: four inputs whose single output lands on a target in one
    # component, the other component free. A small mu cannot overshoot,
    # so the search moves on to later inputs.
    for target in THRESHOLD_VALUES:
        for part in (0, 1):
            while True:
                while len(mus.get(index + 3, [])) != 1:
                    index += 1
                    if index + 3 >= len(samples) - TAIL_MARGIN:
                        raise RuntimeError(f"{case.name}: stream too short for the threshold inputs")
                pairs = None
                for _ in range(200):
                    taps = farrow_taps(target, mus[index + 3][0], rng)
                    if taps is None:
                        break
                    others = [int(v) for v in rng.integers(-1000, 1001, 4)]
                    candidate = [(a, b) if part == 0 else (b, a) for a, b in zip(taps, others)]
                    if all(craft_input(phases[index + j], *candidate[j]) for j in range(4)):
                        pairs = candidate
                        break
                if pairs:
                    for j in range(4):
                        place(index + j, *pairs[j])
                    index += 4
                    break
                index += 1

    # Second run: nothing before the tail moves, every value is reached
    waveform.samples = samples
    before = [(o.cycle, o.word()) for o in model.outputs if o.input < first]
    model, planner, pre_ops, _ = run_with_retries(
        case, lambda: build_model(case, stream, cp_candidates, latency), [waveform], latency)
    if [(o.cycle, o.word()) for o in model.outputs if o.input < first] != before:
        raise RuntimeError(f"{case.name}: threshold inputs change earlier outputs")
    new_phases, derotator, farrow = threshold_reach(model, samples, first)
    if new_phases != phases:
        raise RuntimeError(f"{case.name}: threshold inputs change the NCO phase")
    for unit, values in (("derotator", derotator), ("Farrow", farrow)):
        for part, name in ((0, "I"), (1, "Q")):
            missing = sorted(set(THRESHOLD_VALUES) - set(values[part]))
            if missing:
                raise RuntimeError(f"{case.name}: {unit} {name} never reaches {missing}")
    result.update(model=model, planner=planner, pre_ops=pre_ops)
    return result


# ----------------------------------------------------------------------
# Checks on the generated stimulus
# ----------------------------------------------------------------------

def bracket_effective(case, result, latency):
    """The pilot latency bracket must fail for L - 1 and L + 1."""
    model = result["model"]
    waveforms = result["waveforms"]
    words = [o.word() for o in model.outputs]
    carriers = sorted(result["planner"].carriers)
    for change in (-1, 1):
        shifted = dict(latency)
        shifted["pilot_to_step"] += change
        other, _, _, _ = run_with_retries(
            case, lambda: build_model(case, case.streams[0], model.cp_candidates, shifted),
            waveforms, shifted, carriers=carriers)
        if [o.word() for o in other.outputs] == words:
            raise RuntimeError(f"{case.name}: pilot latency {latency['pilot_to_step'] + change} "
                               "gives the same outputs")


def count_events(log, kind):
    return sum(1 for entry in log if entry[0] == kind)


def integer_sums(case, result, cp_candidates):
    """Accumulator of each candidate in the symbol that gave the first integer result."""
    stream = case.streams[0]
    half = (cp_candidates - 1) // 2
    found = next(entry[1] for entry in result["model"].log if entry[0] == "cp_found")
    kmax_cycle = found - 1 - hs.LATENCY["kmax_to_cp_found"]
    carriers = sorted(result["planner"].carriers)
    end = next(i for i, c in enumerate(carriers) if c[0] == kmax_cycle and c[1] == stream.kmax)
    start = max(i for i in range(end + 1) if carriers[i][1] == 0)
    power = {}
    for _, index, word in carriers[start:end + 1]:
        c_i, c_q = hs.unpack(word)
        power[index] = hs.usat((c_i * c_i + c_q * c_q) >> 13, 10)
    sums = {}
    for d in range(-half, half + 1):
        sums[d] = sum(power.get(k + d, 0) for k in stream.continual if k + half <= stream.kmax)
    return sums


def tie_errors(case, result):
    """(timing error, timing error with the ties of negated products rounded
    down) of each timing error in a case whose carriers are all pilots."""
    stream = case.streams[0]
    signs = hs.prbs_bits(stream.seed, stream.kmax + 1)
    carriers = sorted(result["planner"].carriers)
    found = []
    for entry in result["model"].log:
        if entry[0] != "timing_error":
            continue
        end = next(i for i, c in enumerate(carriers) if c[0] == entry[1])
        start = max(i for i in range(end + 1) if carriers[i][1] == 0)
        z_i = [0, 0]
        z_q = 0
        previous = None
        for _, index, word in carriers[start:end + 1]:
            c_i, c_q = hs.unpack(word)
            a_i, a_q = (-c_i, -c_q) if signs[index] else (c_i, c_q)
            if previous is not None:
                b_i, b_q = previous
                product = a_i * b_i + a_q * b_q
                rounded = hs.rnd(product, 10)
                tie = product % 1024 == 512 and signs[index] != signs[index - 1]
                z_i[0] = hs.wrap(z_i[0] + rounded, 28)
                z_i[1] = hs.wrap(z_i[1] + rounded - int(tie), 28)
                z_q = hs.wrap(z_q + hs.rnd(a_q * b_i - a_i * b_q, 10), 28)
            previous = (a_i, a_q)
        errors = tuple(hs.vec_cordic(z >> 8, z_q >> 8) for z in z_i)
        if errors[0] != entry[2]:
            raise RuntimeError(f"{case.name}: timing error {entry[2]}, replayed {errors[0]}")
        found.append(errors)
    return found


def phase_bins(case, result):
    """Bin sums and carrier counts of the symbol that gave the pilot phase."""
    stream = case.streams[0]
    found = next(entry[1] for entry in result["model"].log if entry[0] == "phase_valid")
    kmax_cycle = found - 1 - hs.LATENCY["kmax_to_phase_valid"]
    carriers = sorted(result["planner"].carriers)
    end = next(i for i, c in enumerate(carriers) if c[0] == kmax_cycle and c[1] == stream.kmax)
    start = max(i for i in range(end + 1) if carriers[i][1] == 0)
    sums = [0] * stream.dy
    counts = [0] * stream.dy
    for _, index, word in carriers[start:end + 1]:
        if index % stream.dx == 0:
            c_i, c_q = hs.unpack(word)
            sums[(index // stream.dx) % stream.dy] += abs(c_i) + abs(c_q)
            counts[(index // stream.dx) % stream.dy] += 1
    return sums, counts


def deepest_peak(case, result):
    """Highest corrected-sample number of a span peak in a case without restart."""
    stream = case.streams[0]
    span = stream.n + stream.guard
    peaks = [entry[3] for entry in result["model"].log if entry[0] == "span"]
    return max(k * span + peak for k, peak in enumerate(peaks))


def span_differences(case, result):
    """u_peak - U_LOCK of each track span, before the timing error takes it modulo N + G."""
    log = result["model"].log
    lock = next(entry[2] for entry in log if entry[0] == "lock")
    return [entry[3] - lock for entry in log if entry[0] == "span" and entry[2] == hs.TRACK]


def summary(case, result):
    model = result["model"]
    log = model.log
    bursts = [entry for entry in log if entry[0] == "burst"]
    resume = result.get("resume", math.inf)
    boundary = [entry[1] for entry in bursts if entry[3] % 8 == 7]
    boundary = [sum(1 for cycle in boundary if cycle < resume),
                sum(1 for cycle in boundary if cycle >= resume)]
    registers = model.post_registers()
    return dict(
        samples=sum(len(w.samples) for w in result["waveforms"]),
        carriers=len(result["planner"].carriers),
        outputs=len(model.outputs),
        starts=sum(o.start for o in model.outputs),
        bursts=len(bursts),
        boundary_bursts=boundary,
        int_found=[entry[2] for entry in log if entry[0] == "cp_found"],
        reloads=count_events(log, "phase_reload"),
        timing_errors=count_events(log, "timing_error"),
        dropped=count_events(log, "error_dropped"),
        blanked=[entry[2] for entry in log if entry[0] == "span_blanked"],
        idle_updates=idle_updates(result),
        registers=registers,
    )


def gap_updates(result):
    """Cycles at which rate-loop updates reach the Farrow step while the input
    is idle, with inputs after them."""
    cycles = np.array(sorted(c for w in result["waveforms"] for c, _ in w.samples))
    found = []
    for entry in result["model"].log:
        if entry[0] == "timing_error":
            visible = entry[1] + hs.LATENCY["pilot_to_step"]
            before = cycles[cycles <= visible]
            if len(before) and visible - before[-1] >= 30 and cycles[-1] > visible:
                found.append(visible)
    return found


def lost_updates_change_outputs(case, result, cp_candidates, updates):
    """Reruns the model with the Farrow step updates at the given cycles left
    out, and tells whether any output differs."""
    model = result["model"]
    carriers = sorted(result["planner"].carriers)

    def make_model():
        other, ops = build_model(case, case.streams[0], cp_candidates, model.latency)
        apply_set = other.apply_set

        def apply_unless_lost(name, value):
            if not (name == "step_q" and other.now in updates):
                apply_set(name, value)

        other.apply_set = apply_unless_lost
        return other, ops

    other, _, _, _ = run_with_retries(case, make_model, result["waveforms"], model.latency,
                                      carriers=carriers)
    return ([(o.cycle, o.word()) for o in other.outputs]
            != [(o.cycle, o.word()) for o in model.outputs])


def window_crossings(case, result, cp_candidates):
    """Reruns the model and lists the track moves of W, each judged on the
    window's next start with the offset unwrapped: (late, skipped or plain,
    cycle, old W, new W, p, wrapped). A skipped move takes that start to
    N + G or beyond while the new W is still to come in the span."""
    model = result["model"]
    carriers = sorted(result["planner"].carriers)
    found = []

    def make_model():
        other, ops = build_model(case, case.streams[0], cp_candidates, model.latency)
        move_window = other.move_window

        def move_and_record(window, upward):
            span = other.cfg.span
            following = other.output_count % span
            previous = other.window
            change = (window - previous) % span if upward else -((previous - window) % span)
            wrapped = window < previous if upward else previous < window
            start = (previous if previous >= following else previous + span) + change
            if start < following:
                kind = "late"
            elif start >= span and window >= following:
                kind = "skipped"
            else:
                kind = "plain"
            found.append((kind, other.now, previous, window, following, wrapped))
            move_window(window, upward)

        other.move_window = move_and_record
        return other, ops

    run_with_retries(case, make_model, result["waveforms"], model.latency, carriers=carriers)
    return found


def starts_without_wrap(case, result, cp_candidates):
    """Reruns the model with the window rule that leaves out the moves
    across 0, and returns fft_symbol_start of every output."""
    model = result["model"]
    carriers = sorted(result["planner"].carriers)

    def make_model():
        other, ops = build_model(case, case.streams[0], cp_candidates, model.latency)

        def move_without_wrap(window, upward):
            following = other.output_count % other.cfg.span
            if upward and other.window < following <= window:
                other.start_suppressed = True
            elif not upward and window < following <= other.window:
                other.start_late = True
            other.window = window

        other.move_window = move_without_wrap
        return other, ops

    other, _, _, _ = run_with_retries(case, make_model, result["waveforms"], model.latency,
                                      carriers=carriers)
    return [o.start for o in other.outputs]


def idle_updates(result):
    """Rate-loop updates that reach the Farrow step 30 cycles or more after the last input."""
    cycles = np.array(sorted(c for w in result["waveforms"] for c, _ in w.samples))
    count = 0
    for entry in result["model"].log:
        if entry[0] == "timing_error":
            visible = entry[1] + hs.LATENCY["pilot_to_step"]
            before = cycles[cycles <= visible]
            if not len(before) or visible - before[-1] >= 30:
                count += 1
    return count


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def make_cases(cp_candidates):
    half = (cp_candidates - 1) // 2
    cases = []

    continual_1k = random_continual(11, 852, 24, 3)
    cases.append(Case(
        name="workload",
        streams=[Stream(nmode=0, guard=128, kmax=852, continual=continual_1k,
                        offset_carriers=3, offset_fraction=0.23, rate_ppm=40.0,
                        start_offset=576, symbols=16, stop=("timing_error", 5, 3000))],
        gains=dict(kp_f=2, ki_f=6, kp_r=0, ki_r=4, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=1, backoff=4),
        bracket=(1, 3), bracket_bias=6.0, idle_tail=IDLE_TAIL, seed=101))

    cases.append(Case(
        name="dvbt_2k",
        streams=[Stream(nmode=1, guard=64, kmax=1704, continual=DVBT_2K_CONTINUAL,
                        offset_carriers=half, offset_fraction=-0.31, rate_ppm=-30.0,
                        start_offset=1000, symbols=14, stop=("span", 9, 2000))],
        gains=dict(kp_f=3, ki_f=7, kp_r=0, ki_r=5, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=2),
        bracket=(1, 3), bracket_bias=8.0, seed=102))

    cases.append(Case(
        name="isdbt_mode1",
        streams=[Stream(nmode=1, guard=256, kmax=1404,
                        continual=random_continual(13, 1404, 30, 3),
                        offset_carriers=-half, offset_fraction=0.12,
                        start_offset=1200, symbols=12, stop=("timing_error", 2, 2000))],
        gains=dict(kp_f=4, ki_f=8, kp_r=2, ki_r=8, kp_t=6, ki_t=5),
        acq=dict(gi_spans=2, cp_symbols=2, discard=0, backoff=3),
        seed=103))

    # The stream starts 7,900 samples into the first symbol, so the first
    # span peaks 292 samples after N and the window opens soon after lock.
    cases.append(Case(
        name="t2_32k",
        streams=[Stream(nmode=5, guard=8192, kmax=27264, dx=24, dy=4,
                        continual=random_continual(17, 27264, 64, 24),
                        offset_carriers=5, offset_fraction=0.37, snr_db=22.0,
                        start_offset=7900, symbols=2, stop=("cp_found", 1, 2700))],
        gains=dict(kp_f=6, ki_f=0, kp_r=8, ki_r=0, kp_t=6, ki_t=0),
        acq=dict(gi_spans=1, cp_symbols=1, discard=0, backoff=4),
        seed=104))

    cases.append(Case(
        name="t2_frame",
        streams=[Stream(nmode=0, guard=128, kmax=852, dx=24, dy=4,
                        continual=random_continual(19, 852, 20, 24),
                        offset_carriers=-2, offset_fraction=0.18, snr_db=28.0,
                        start_offset=600, symbols=16, frame_length=7, p1_length=2048,
                        stop=("phase_reload", 1, SLOT * 2 * 1152 + 1000))],
        gains=dict(kp_f=3, ki_f=7, kp_r=1, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=2),
        seed=105))

    short_streams = [Stream(nmode=0, guard=guard, kmax=852, continual=continual_1k,
                            offset_carriers=1, offset_fraction=-0.27, snr_db=30.0,
                            start_offset=520, symbols=16, fixed_delta=-32.0,
                            stop=("timing_error", 6, 2000))
                     for guard in (16, 23)]
    case = Case(
        name="short_guard",
        streams=short_streams,
        gains=dict(kp_f=3, ki_f=7, kp_r=0, ki_r=0, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=1),
        tq=420, seed=106)
    case.mid_writes = [(hs.ADDRESS["GUARD"], short_streams[1].guard)]
    cases.append(case)

    cases.append(Case(
        name="dl_8k",
        streams=[Stream(nmode=3, guard=1024, kmax=6816,
                        continual=random_continual(23, 6816, 64, 3),
                        offset_carriers=-7, offset_fraction=0.05,
                        start_offset=0, symbols=3, stop=("cp_found", 1, 2700))],
        gains=dict(kp_f=6, ki_f=0, kp_r=8, ki_r=0, kp_t=6, ki_t=0),
        acq=dict(gi_spans=1, cp_symbols=1, discard=0, backoff=3),
        seed=108))

    cases.append(Case(
        name="carrier_order",
        streams=[Stream(nmode=0, guard=64, kmax=852, continual=continual_1k,
                        offset_carriers=-4, offset_fraction=0.31,
                        start_offset=500, symbols=16, stop=("timing_error", 3, 2000))],
        gains=dict(kp_f=3, ki_f=7, kp_r=2, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=2, discard=0, backoff=2),
        anomalies={(hs.INTEGER, 0): "gap", (hs.INTEGER, 1): "repeat",
                   (hs.INTEGER, 2): "early_wrap", (hs.INTEGER, 3): "past_kmax",
                   (hs.TRACK, 1): "gap"},
        seed=109))

    second = Stream(nmode=1, guard=128, kmax=1704, continual=continual_1k,
                    offset_carriers=6, offset_fraction=-0.12,
                    start_offset=900, symbols=8, stop=("cp_found", 1, 2000))
    case = Case(
        name="restart_idle",
        streams=[Stream(nmode=0, guard=64, kmax=852, continual=continual_1k,
                        offset_carriers=2, offset_fraction=0.4,
                        start_offset=400, symbols=8, stop=("cp_found", 1, 2000)),
                 second],
        gains=dict(kp_f=3, ki_f=7, kp_r=2, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=2),
        seed=110)
    case.mid_writes = [(hs.ADDRESS["MODE"], second.nmode), (hs.ADDRESS["GUARD"], second.guard),
                       (hs.ADDRESS["KMAX"], second.kmax)]
    cases.append(case)

    # Two continual pilots, so the integer search is won by less than 256
    cases.append(Case(
        name="full_scale",
        streams=[Stream(nmode=0, guard=32, kmax=852, continual=(200, 517),
                        offset_carriers=21, offset_fraction=0.21, rate_ppm=-60.0, level=1300.0,
                        start_offset=0, symbols=12, stop=("timing_error", 1, 2500))],
        gains=dict(kp_f=3, ki_f=7, kp_r=0, ki_r=4, kp_t=6, ki_t=4),
        acq=dict(gi_spans=1, cp_symbols=1, discard=0, backoff=2),
        tq=1300, seed=111, thresholds=True))
    # The integer window comes late, so track starts while the guard
    # correlator still blanks after the correction of 20 carriers, and the
    # input stops before the last pilot of the first track window.
    cases.append(Case(
        name="integer_blank",
        streams=[Stream(nmode=0, guard=128, kmax=852, continual=continual_1k,
                        offset_carriers=20, offset_fraction=0.14, snr_db=28.0,
                        start_offset=300, symbols=10, stop=("timing_error", 1, -400))],
        gains=dict(kp_f=3, ki_f=7, kp_r=1, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=2),
        window_delay={(hs.INTEGER, 0): SLOT * 900},
        seed=112))

    # The first track window comes late, so its last pilot and the rate
    # update fall in the P1 gap and the outputs after the gap use the new R.
    cases.append(Case(
        name="gap_update",
        streams=[Stream(nmode=0, guard=128, kmax=852, dx=24, dy=4,
                        continual=random_continual(19, 852, 20, 24),
                        offset_carriers=-2, offset_fraction=0.18, rate_ppm=20.0, snr_db=28.0,
                        start_offset=600, symbols=8, frame_length=6, p1_length=2048,
                        stop=("timing_error", 1, SLOT * 2548))],
        gains=dict(kp_f=3, ki_f=7, kp_r=1, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=2),
        window_delay={(hs.TRACK, 0): SLOT * 1500},
        seed=113))

    # Four table positions one apart. Only the carriers at 32 (offset -10
    # from the first position), 49 to 52 (offset 7) carry power, and the
    # weak one at 49 makes 7 win over 8. The input stops at the integer
    # result, so the outputs do not depend on it.
    cases.append(Case(
        name="adjacent_pilots",
        streams=[Stream(nmode=0, guard=64, kmax=87, continual=(42, 43, 44, 45),
                        carrier_scale={25: PILOT_BOOST, 42: 1.0 / PILOT_BOOST,
                                       43: 1.0, 44: 1.0, 45: 1.0},
                        other_scale=0.0, offset_carriers=7, offset_fraction=0.26,
                        start_offset=300, symbols=8, stop=("cp_found", 1, 0))],
        gains=dict(kp_f=3, ki_f=7, kp_r=2, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=1, cp_symbols=1, discard=0, backoff=2),
        seed=114))

    # Every carrier is a scattered pilot, one a cycle. FREEZE holds the
    # loops, so only SP_ERROR shows the pilot products.
    cases.append(Case(
        name="dense_pilots",
        streams=[Stream(nmode=0, guard=64, kmax=84, dx=1, dy=1, continual=(37,),
                        carrier_scale={37: 1.6}, offset_carriers=-3, offset_fraction=0.34,
                        fixed_delta=-4.0, start_offset=300, symbols=8,
                        stop=("timing_error", 1, 200))],
        gains=dict(kp_f=3, ki_f=7, kp_r=2, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=1),
        ctrl=3, seed=115))

    # GAINS and QUANT keep their reset values
    cases.append(Case(
        name="reset_gains",
        streams=[Stream(nmode=0, guard=512, kmax=852, continual=random_continual(29, 852, 40, 3),
                        offset_carriers=5, offset_fraction=-0.22, start_offset=700,
                        symbols=12, stop=("timing_error", 4, 2000))],
        gains=None,
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=3),
        reset_registers=True, pre_reads=("GAINS",), seed=116))

    # Symbols end at the span edge: the peak is at u = 0 at lock and at
    # u = N + G - 1, one sample earlier, in the first track span.
    cases.append(Case(
        name="span_edge",
        streams=[Stream(nmode=0, guard=64, kmax=852, continual=random_continual(31, 852, 40, 3),
                        offset_carriers=-6, offset_fraction=0.29, snr_db=20.0,
                        start_offset=1087, symbols=8, stop=("span", 3, 1500))],
        gains=dict(kp_f=6, ki_f=0, kp_r=2, ki_r=6, kp_t=6, ki_t=0),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=1),
        seed=127))

    # W is 2 after lock, and the sample decided next when W moves is u = 2.
    # The first track span moves W down to 1 and the second back up to 2.
    cases.append(Case(
        name="window_move",
        streams=[Stream(nmode=0, guard=32, kmax=852, continual=random_continual(37, 852, 40, 3),
                        offset_carriers=4, offset_fraction=0.17, start_offset=29, symbols=20,
                        stop=("span", 4, 1500))],
        gains=dict(kp_f=6, ki_f=0, kp_r=2, ki_r=6, kp_t=2, ki_t=0),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=0),
        seed=148))

    # Every carrier is a scattered pilot on the tie grid, so every product
    # is a rounding tie and about half of them are negated. FREEZE holds
    # the loops, so SP_ERROR shows the rounding.
    cases.append(Case(
        name="product_ties",
        streams=[Stream(nmode=0, guard=64, kmax=852, dx=1, dy=1, continual=(37,),
                        carrier_scale={37: 1.6}, other_scale=0.25, tie_grid=True,
                        offset_carriers=-3, offset_fraction=0.34, fixed_delta=-96.0,
                        start_offset=300, symbols=8, stop=("timing_error", 1, 200))],
        gains=dict(kp_f=3, ki_f=7, kp_r=2, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=1),
        ctrl=3, seed=149))

    # Scattered pilots a little above the data carriers, so that the pilot
    # bin of the pilot phase symbol wins by less than 4096 over bin 0,
    # which holds one carrier more. The continual pilots keep their level
    # for the integer search.
    continual = random_continual(41, 852, 24, 3)
    cases.append(Case(
        name="weak_pilots",
        streams=[Stream(nmode=0, guard=64, kmax=852, continual=continual,
                        carrier_scale={k: 1.0 for k in continual}, other_scale=0.04,
                        offset_carriers=2, offset_fraction=0.19, start_offset=1500,
                        symbols=11, stop=("timing_error", 2, 2000))],
        gains=dict(kp_f=3, ki_f=7, kp_r=2, ki_r=6, kp_t=6, ki_t=4),
        acq=dict(gi_spans=2, cp_symbols=1, discard=0, backoff=1),
        ctrl=3, seed=150))

    # fe_valid pauses after the input that completes each span, so W
    # changes before the first sample of the next span is decided (p = 0).
    # W is 1 after lock, and the stray span peaks of an eight-sample guard
    # move it to 0, down to 1,031 and back up to 0.
    cases.append(Case(
        name="window_wrap_pause",
        streams=[Stream(nmode=0, guard=8, kmax=852, continual=random_continual(43, 852, 24, 3),
                        offset_carriers=3, offset_fraction=0.21, rate_ppm=20.0, start_offset=5,
                        symbols=14, span_pause=50, stop=("span", 8, 1500))],
        gains=dict(kp_f=6, ki_f=0, kp_r=2, ki_r=6, kp_t=0, ki_t=3),
        acq=dict(gi_spans=1, cp_symbols=1, discard=0, backoff=1),
        seed=151))

    # The first span holds correlation terms only from u = N on, so lock
    # takes a peak about half a span from the symbol ends. The timing error
    # then flips between about +527 and -527, and W jumps across 0 by four
    # to six samples while p is 2.
    cases.append(Case(
        name="window_wrap_stream",
        streams=[Stream(nmode=0, guard=30, kmax=852, continual=random_continual(47, 852, 24, 3),
                        offset_carriers=-2, offset_fraction=0.14, rate_ppm=20.0, start_offset=552,
                        symbols=12, stop=("span", 7, 1500))],
        gains=dict(kp_f=6, ki_f=0, kp_r=2, ki_r=6, kp_t=0, ki_t=1),
        acq=dict(gi_spans=1, cp_symbols=1, discard=0, backoff=7),
        seed=171))
    return cases


# ----------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------

def write_memh(path, records):
    lines = [f"{len(records):08x}"]
    for record in records:
        lines.extend(f"{word & 0xFFFFFFFF:08x}" for word in record)
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, case, result, cp_candidates, latency):
    model = result["model"]
    planner = result["planner"]
    samples = [s for w in result["waveforms"] for s in w.samples]
    carriers = sorted(planner.carriers)
    mid_ops = result["mid_ops"]
    last_event = max([samples[-1][0]] + [c[0] for c in carriers[-1:]]
                     + [op["cycle"] for op in mid_ops])
    end_cycle = last_event + (case.idle_tail or POST_WAIT)

    post_masks = {"STATUS": 0x1F07, "NCO_STEP": 0xFFFFFFFF, "RATE_STEP": 0x03FFFFFF,
                  "INT_OFFSET": 0xFF, "GI_ANGLE": 0xFFFF, "SP_ERROR": 0xFFFF, "WINDOW": 0xFFFF}
    post_ops = [(2, hs.ADDRESS[name], model.read(hs.ADDRESS[name]), mask)
                for name, mask in post_masks.items()]

    meta = [end_cycle, case.streams[0].nmode,
            latency["pilot_to_step"] if case.bracket else 0, 900, 0, 0, 0, 0]
    if "mode_change" in result:
        meta[4] = result["mode_change"]
        meta[5] = result["new_mode"]

    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    (directory / "README.txt").write_text(
        "Generated by model/gen_cases.py; do not edit\n"
        f"CP_CANDIDATES {cp_candidates}\n")
    write_memh(directory / "ahb_pre.memh", result["pre_ops"])
    write_memh(directory / "samples.memh", samples)
    write_memh(directory / "carriers.memh", carriers)
    write_memh(directory / "expected.memh", [(o.word(), o.input) for o in model.outputs])
    write_memh(directory / "ahb_post.memh", post_ops)
    write_memh(directory / "meta.memh", [meta])
    if mid_ops:
        write_memh(directory / "ahb_mid.memh",
                   [(op["cycle"], op["op"], op["addr"], op["data"], op["mask"]) for op in mid_ops])


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def generate(case, cp_candidates, latency):
    if len(case.streams) == 2:
        result = two_streams(case, cp_candidates, latency)
    else:
        result = single_stream(case, cp_candidates, latency)
    if case.thresholds:
        result = threshold_tail(case, result, cp_candidates, latency)
    if case.bracket:
        if len(result["planner"].bracket_reads) != 2:
            raise RuntimeError(f"{case.name}: bracket windows not reached")
        bracket_effective(case, result, latency)
    return result


def check(case, result, cp_candidates):
    info = summary(case, result)
    half = (cp_candidates - 1) // 2
    stream = case.streams[0]
    name = case.name
    if name in ("dvbt_2k", "isdbt_mode1"):
        expected = half if name == "dvbt_2k" else -half
        if info["int_found"][:1] != [expected]:
            raise RuntimeError(f"{name}: integer offset {info['int_found']} instead of {expected}")
    if name in ("t2_32k", "dl_8k", "workload") and info["int_found"][:1] != [stream.offset_carriers]:
        raise RuntimeError(f"{name}: integer offset {info['int_found']}")
    if name == "t2_frame" and info["reloads"] < 1:
        raise RuntimeError(f"{name}: no phase reload")
    if name == "t2_frame" and info["dropped"] < 1:
        raise RuntimeError(f"{name}: no timing error dropped at the frame boundary")
    if name == "integer_blank":
        if info["int_found"][:1] != [stream.offset_carriers]:
            raise RuntimeError(f"{name}: integer offset {info['int_found']}")
        if hs.TRACK not in info["blanked"]:
            raise RuntimeError(f"{name}: no span blanked in track {info['blanked']}")
        if info["idle_updates"] < 1:
            raise RuntimeError(f"{name}: no rate update while the input is idle")
    if name == "gap_update":
        updates = gap_updates(result)
        if not updates:
            raise RuntimeError(f"{name}: no rate update while the input is idle and resumes after")
        if not lost_updates_change_outputs(case, result, cp_candidates, updates):
            raise RuntimeError(f"{name}: outputs do not depend on the update at {updates}")
    if name == "short_guard" and min(info["boundary_bursts"]) < 1:
        raise RuntimeError(f"{name}: no burst across a word boundary")
    if name == "full_scale":
        if info["int_found"][:1] != [stream.offset_carriers]:
            raise RuntimeError(f"{name}: integer offset {info['int_found']}")
        # bit 8 of the winning sum decides the search
        sums = sorted(integer_sums(case, result, cp_candidates).values())
        if not 256 <= sums[-1] < 512 or sums[-1] - sums[-2] >= 256:
            raise RuntimeError(f"{name}: integer search won by {sums[-1]} over {sums[-2]}")
    if name == "dvbt_2k":
        # a span peak after the subtracted terms read the fifth delay-line macro
        peak = deepest_peak(case, result)
        if peak < 4 * 512 * 8 + stream.guard:
            raise RuntimeError(f"{name}: last span peak at sample {peak}")
    if name == "adjacent_pilots":
        if info["int_found"][:1] != [stream.offset_carriers]:
            raise RuntimeError(f"{name}: integer offset {info['int_found']}")
        # the first two positions alone must give another offset
        pair = replace(case, streams=[replace(stream, continual=stream.continual[:2])])
        sums = integer_sums(pair, result, cp_candidates)
        if max(sums, key=lambda d: (sums[d], -d)) == stream.offset_carriers:
            raise RuntimeError(f"{name}: the first two positions alone find the offset")
    if name == "dense_pilots":
        errors = [entry[2] for entry in result["model"].log if entry[0] == "timing_error"]
        # 0.01 to 0.06 radians a carrier
        if not errors or not all(100 <= abs(e) <= 630 for e in errors):
            raise RuntimeError(f"{name}: timing errors {errors}")
    if name == "product_ties":
        # ties rounded away from zero must move the last error
        errors = tie_errors(case, result)
        if not errors or errors[-1][0] == errors[-1][1]:
            raise RuntimeError(f"{name}: timing errors {errors}")
    if name == "weak_pilots":
        # bin 0 holds one carrier more (KMAX), so 4096 more on every
        # magnitude moves the decision
        sums, counts = phase_bins(case, result)
        detected = sums.index(max(sums))
        raised = [total + 4096 * count for total, count in zip(sums, counts)]
        if detected == 0 or raised.index(max(raised)) == detected:
            raise RuntimeError(f"{name}: bins {sums} of {counts} carriers")
    if name == "reset_gains":
        steps = [entry[3] - hs.ONE_STEP for entry in result["model"].log if entry[0] == "timing_error"]
        if len(steps) < 4 or not all(0 < step < 2000 for step in steps):
            raise RuntimeError(f"{name}: rate steps {steps} from 2^24")
    if name == "span_edge":
        differences = span_differences(case, result)
        if not any(abs(d) > (stream.n + stream.guard) // 2 for d in differences):
            raise RuntimeError(f"{name}: track peaks {differences} from the peak at lock")
    if name == "window_move":
        kinds = [kind for kind, *_ in window_crossings(case, result, cp_candidates)]
        if "late" not in kinds or "skipped" not in kinds:
            raise RuntimeError(f"{name}: window crossings {kinds}")
    if name in ("window_wrap_pause", "window_wrap_stream"):
        moves = window_crossings(case, result, cp_candidates)
        wraps = [(kind, "up" if window < previous else "down", following)
                 for kind, _, previous, window, following, wrapped in moves if wrapped]
        if name == "window_wrap_pause":
            found = ("late", "down", 0) in wraps and ("skipped", "up", 0) in wraps
        else:
            found = any(kind != "plain" and following > 0 for kind, _, following in wraps)
        if not found:
            raise RuntimeError(f"{name}: wrapping moves {wraps}")
        starts = [o.start for o in result["model"].outputs]
        if starts_without_wrap(case, result, cp_candidates) == starts:
            raise RuntimeError(f"{name}: the rule without wrap gives the same window starts")
    if name == "carrier_order":
        status = info["registers"]["STATUS"]
        if not status & hs.STATUS_CP_ORDER or not status & hs.STATUS_SP_ORDER:
            raise RuntimeError(f"{name}: order errors not flagged")
        if hs.wrap(info["registers"]["INT_OFFSET"], 8) != stream.offset_carriers:
            raise RuntimeError(f"{name}: INT_OFFSET {info['registers']['INT_OFFSET']}")
    return info


def main():
    parser = argparse.ArgumentParser(description="Write the Hunter-SYNC test cases")
    parser.add_argument("--cp-candidates", type=int, default=65,
                        help="CP_CANDIDATES of the design (odd, 65 to 97)")
    parser.add_argument("--output", type=Path, default=CASE_DIR)
    parser.add_argument("--case", action="append", help="generate only this case")
    arguments = parser.parse_args()
    if arguments.cp_candidates % 2 == 0 or not 65 <= arguments.cp_candidates <= 97:
        parser.error("CP_CANDIDATES must be odd, 65 to 97")

    latency = dict(hs.LATENCY)
    total_start = time.time()
    total_bytes = 0
    for case in make_cases(arguments.cp_candidates):
        if arguments.case and case.name not in arguments.case:
            continue
        started = time.time()
        result = generate(case, arguments.cp_candidates, latency)
        info = check(case, result, arguments.cp_candidates)
        directory = arguments.output / case.name
        write_case(directory, case, result, arguments.cp_candidates, latency)
        size = sum(p.stat().st_size for p in directory.iterdir())
        total_bytes += size
        registers = " ".join(f"{k}={v:x}" for k, v in info["registers"].items())
        print(f"{case.name:14s} {time.time() - started:6.1f} s  {size / 1e6:5.2f} MB  "
              f"samples {info['samples']}  carriers {info['carriers']}  outputs {info['outputs']}  "
              f"starts {info['starts']}  bursts {info['bursts']} {info['boundary_bursts']}  "
              f"int {info['int_found']}  reloads {info['reloads']}  "
              f"errors {info['timing_errors']} dropped {info['dropped']}  "
              f"blanked {info['blanked']}  idle updates {info['idle_updates']}  {registers}",
              flush=True)
    print(f"total {time.time() - total_start:.1f} s  {total_bytes / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
