#!/usr/bin/env python3
"""Reference model of fbrx_align, bit exact on the datapath and cycle exact on the loops.

We step the block one core cycle at a time from the first stimulus cycle (t0). Every register
takes its next value from the values of the cycle before, so the pair stream, the hold-off, the
delay split and the three loops line up with the RTL cycle for cycle. Each sample also carries a
flag that marks data never received (invalid beats and ring words not yet written), and the run
stops with an error if such data reaches a valid pair or a loop update.
"""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# Register map
ADDR_CTRL = 0x004
ADDR_DELAY = 0x00C
ADDR_DELAY_APPLIED = 0x010
ADDR_LOOP_GAINS = 0x014
ADDR_GAIN = 0x018
ADDR_EQ_COEF = 0x020
ADDR_CAPTURE = 0x030
ADDR_CAPTURE_LENGTH = 0x038

PAIRS_PER_BANK = 512
BANKS_RESET = 7

# Timing detector scaling
ENVELOPE_SHIFT = 8
TED_SHIFT = 8

# History slots before t0, more than the deepest look-back (D = 1023 plus the d_err stages)
HISTORY = 1100


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def sat32(value):
    return -(1 << 31) if value < -(1 << 31) else (1 << 31) - 1 if value > (1 << 31) - 1 else value


def rnd14(value):
    return (value + 8192) >> 14


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value


def envelope(part_i, part_q):
    """Power of a sample taken to its top bits, |rnd(v >>> ENVELOPE_SHIFT)|^2."""
    part_i = round_shift(part_i, ENVELOPE_SHIFT)
    part_q = round_shift(part_q, ENVELOPE_SHIFT)
    return part_i * part_i + part_q * part_q
def quadrant(c_i, c_q):
    """Power of j nearest to the phase of c_i + j c_q, ties and zero to the real axis."""
    if abs(c_i) >= abs(c_q):
        return 0 if c_i >= 0 else 2
    return 1 if c_q > 0 else 3


def turn_back(value_i, value_q, power):
    """value times conj(j ** power)."""
    return ((value_i, value_q), (value_q, -value_i), (-value_i, -value_q), (-value_q, value_i))[power]


def step_round(value, step):
    return (value + (1 << (step - 1))) >> step if step else value


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def signed14(word):
    word &= 0x3FFF
    return word - 0x4000 if word & 0x2000 else word


def farrow_terms(window, s, mu):
    """Farrow intermediates (A3, B2, B1, A2, A1, A0) for window[k] = oi(t-k), one part."""
    x2 = window[s]
    x1 = window[s + 1]
    x0 = window[s + 2]
    xm = window[s + 3]
    a3 = -xm + 3 * x0 - 3 * x1 + x2
    b2 = 3 * xm - 6 * x0 + 3 * x1
    b1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    a2 = ((a3 * mu) >> 10) + b2
    a1 = ((a2 * mu) >> 10) + b1
    a0 = ((a1 * mu) >> 10) + 6 * x0
    return a3, b2, b1, a2, a1, a0


def farrow(window, s, mu):
    return sat16((farrow_terms(window, s, mu)[5] * 43691 + 32768) >> 16)


def delay_split(word, applied, step_allowed):
    """Split the delay word into (D, s, mu, range flag)."""
    offset = word - (applied << 14)
    if step_allowed and (offset < -8192 or offset >= 24576):
        applied = min(max(word >> 14, 1), 1023)
    offset = word - (applied << 14)
    clamped = min(max(offset, -16384), 32767)
    s = 1 - (clamped >> 14)
    mu = (clamped >> 4) & 0x3FF
    return applied, s, mu, clamped != offset


@dataclass
class Registers:
    """Software-visible state after the configuration writes."""
    taps: int = 2
    run: bool = False
    delay_adapt: bool = False
    gain_adapt: bool = False
    eq_adapt: bool = False
    continuous: bool = False
    armed: bool = False
    delay_word: int = 0x100000
    kp: int = 8
    ki: int = 12
    gain_step: int = 10
    eq_step: int = 12
    banks: int = BANKS_RESET
    banks_written: bool = False
    coef: list = field(default_factory=list)

    def __post_init__(self):
        if not self.coef:
            self.coef = [(0x4000, 0)] + [(0x4000 if k == (self.taps - 1) // 2 else 0, 0)
                                         for k in range(self.taps)]

    def write(self, address, data):
        address &= 0xFFFC
        if address == ADDR_CTRL:
            self.run = bool(data & 1)
            self.delay_adapt = bool(data & 2)
            self.gain_adapt = bool(data & 4)
            self.eq_adapt = bool(data & 8)
            self.continuous = bool(data & 16)
            if data & 0x100:
                self.armed = True
        elif address == ADDR_DELAY:
            self.delay_word = data & 0xFFFFFF
        elif address == ADDR_LOOP_GAINS:
            self.kp = data & 15
            self.ki = (data >> 4) & 15
            self.gain_step = (data >> 8) & 15
            self.eq_step = (data >> 12) & 15
        elif address == ADDR_GAIN:
            self.coef[0] = (signed16(data), signed16(data >> 16))
        elif ADDR_EQ_COEF <= address < ADDR_EQ_COEF + 4 * self.taps:
            self.coef[1 + (address - ADDR_EQ_COEF) // 4] = (signed16(data), signed16(data >> 16))
        elif address == ADDR_CAPTURE_LENGTH:
            self.banks = data & 7
            self.banks_written = True
        else:
            raise ValueError(f"the model takes no configuration write to 0x{address:04x}")


@dataclass
class Pair:
    cycle: int
    index: int
    ref: tuple
    obs: tuple
    last: bool

    @property
    def tdata(self):
        return ((self.obs[1] & 0xFFFF) << 48 | (self.obs[0] & 0xFFFF) << 32
                | (self.ref[1] & 0xFFFF) << 16 | (self.ref[0] & 0xFFFF))


@dataclass
class Result:
    pairs: list
    final: dict
    trace: dict
    cycles: int


def simulate(writes, ref_valid, ref_data, obs_valid, obs_data, taps=2, idle=64, trace=False):
    """Run the stimulus from t0, then `idle` cycles with both streams idle."""
    if not 2 <= taps <= 4:
        raise ValueError("TAPS must be 2 to 4")
    regs = Registers(taps=taps)
    for address, data in writes:
        regs.write(address, data)
    if not regs.run:
        raise ValueError("the configuration must set CTRL.RUN")

    mc = (taps - 1) // 2
    stim_cycles = len(ref_valid)
    cycles = stim_cycles + idle
    ref_valid = [bool(v) for v in ref_valid] + [False] * (idle + 1)
    obs_valid = [bool(v) for v in obs_valid] + [False] * (idle + 1)
    ref_data = [int(v) for v in ref_data] + [0] * (idle + 1)
    obs_data = [int(v) for v in obs_data] + [0] * (idle + 1)

    # Histories, index HISTORY + t; every slot before t0 holds zero data never received
    size = HISTORY + cycles + 32
    ri_i = [0] * size
    ri_q = [0] * size
    ri_bad = [True] * size
    ref_gap = [False] * size
    oi_i = [0] * size
    oi_q = [0] * size
    oi_bad = [True] * size
    obs_gap = [False] * size
    rd_i = [0] * size
    rd_q = [0] * size
    rd_bad = [True] * size
    xf_i = [0] * size
    xf_q = [0] * size
    xf_bad = [True] * size
    xg_i = [0] * size
    xg_q = [0] * size
    xg_bad = [True] * size
    y_i = [0] * size
    y_q = [0] * size
    y_bad = [True] * size
    xg_power = [0] * size
    ted = [0] * size
    ted_bad = [True] * size
    lms_p_i = [0] * size
    lms_p_q = [0] * size
    lms_j = [0] * size
    lms_v = [False] * size

    # Last beats before t0 were invalid
    ref_gap[HISTORY] = True
    obs_gap[HISTORY] = True

    # Delay loop state at t0. The split has settled from the reset D of 64 during the RUN
    # cycles before t0, and the invalid beats of those cycles have loaded the hold-off.
    word = regs.delay_word
    loop_acc = word << 8
    applied, s_now, mu_now, _ = delay_split(word, 64, True)
    s_pipe = [s_now] * 4
    mu_pipe = [mu_now] * 4
    holdoff = applied + 20 + taps
    rr = 0

    # Coefficients: index 0 is the gain, k + 1 is tap k
    coef_i = [c[0] for c in regs.coef]
    coef_q = [c[1] for c in regs.coef]
    acc_i = [c << 16 for c in coef_i]
    acc_q = [c << 16 for c in coef_q]
    steps = [regs.gain_step] + [regs.eq_step] * taps
    enables = [regs.gain_adapt] + [regs.eq_adapt and k != mc for k in range(taps)]

    # Capture state, with the length taken at pair 0 for the whole capture
    armed = regs.armed
    busy = False
    count = 0
    length = PAIRS_PER_BANK * (BANKS_RESET + 1)
    captures = 0
    pairs = []

    acc_low = 1 << 22
    acc_high = (1 << 32) - 1
    ted_low = -(1 << 19)
    ted_high = (1 << 19) - 1
    load_obs = 20 + taps
    kp = regs.kp
    ki = regs.ki
    delay_adapt = regs.delay_adapt
    continuous = regs.continuous
    record = {name: [] for name in ("word", "applied", "s", "mu", "holdoff", "ted", "busy",
                                    "valid", "range")}
    if trace:
        for j in range(taps + 1):
            record[f"coef{j}"] = []

    for t in range(cycles):
        i = HISTORY + t

        # Ring read, then d_ted 11 and d_err 14 + mc cycles later
        source = i - applied
        rd_i[i] = ri_i[source]
        rd_q[i] = ri_q[source]
        rd_bad[i] = ri_bad[source]

        # Farrow, output five cycles later
        s = s_pipe[3]
        mu = mu_pipe[3]
        window_i = (oi_i[i], oi_i[i - 1], oi_i[i - 2], oi_i[i - 3], oi_i[i - 4], oi_i[i - 5])
        window_q = (oi_q[i], oi_q[i - 1], oi_q[i - 2], oi_q[i - 3], oi_q[i - 4], oi_q[i - 5])
        xf_i[i + 5] = farrow(window_i, s, mu)
        xf_q[i + 5] = farrow(window_q, s, mu)
        xf_bad[i + 5] = (oi_bad[i - s] or oi_bad[i - s - 1] or oi_bad[i - s - 2]
                         or oi_bad[i - s - 3])

        # Gain stage, output two cycles later
        gain_i = coef_i[0]
        gain_q = coef_q[0]
        xg_i[i + 2] = sat16(rnd14(gain_i * xf_i[i] - gain_q * xf_q[i]))
        xg_q[i + 2] = sat16(rnd14(gain_i * xf_q[i] + gain_q * xf_i[i]))
        xg_bad[i + 2] = xf_bad[i]

        # Equalizer, output three cycles later
        sum_i = 0
        sum_q = 0
        bad = False
        for k in range(taps):
            c_i = coef_i[k + 1]
            c_q = coef_q[k + 1]
            h_i = xg_i[i - k]
            h_q = xg_q[i - k]
            sum_i += c_i * h_i - c_q * h_q
            sum_q += c_i * h_q + c_q * h_i
            bad = bad or xg_bad[i - k]
        y_i[i + 3] = sat16(rnd14(sum_i))
        y_q[i + 3] = sat16(rnd14(sum_q))
        y_bad[i + 3] = bad

        # Timing detector, output three cycles later
        dref = i - 12
        xg_power[i] = envelope(xg_i[i], xg_q[i])
        product = (xg_power[i] - xg_power[i - 2]) * envelope(rd_i[dref], rd_q[dref])
        ted[i + 3] = min(max(round_shift(product, TED_SHIFT), ted_low), ted_high)
        ted_bad[i + 3] = xg_bad[i] or xg_bad[i - 2] or rd_bad[dref]

        # Pair of this cycle
        valid = holdoff == 0
        ref_index = i - 14 - mc
        d_i = rd_i[ref_index]
        d_q = rd_q[ref_index]
        o_i = y_i[i]
        o_q = y_q[i]
        if valid and (rd_bad[ref_index] or y_bad[i]):
            raise AssertionError(f"cycle {t}: valid pair holds data never received")

        if trace:
            record["word"].append(word)
            record["applied"].append(applied)
            record["s"].append(s_now)
            record["mu"].append(mu_now)
            record["holdoff"].append(holdoff)
            record["ted"].append(ted[i])
            record["busy"].append(busy)
            record["valid"].append(valid)
            for j in range(taps + 1):
                record[f"coef{j}"].append(complex(coef_i[j], coef_q[j]) / 16384)

        # LMS error and regressor
        j = rr
        if j == 0:
            u_index = i - 5 - mc
            u_i = xf_i[u_index]
            u_q = xf_q[u_index]
            u_bad = xf_bad[u_index]
        else:
            u_index = i - 2 - j
            u_i = xg_i[u_index]
            u_q = xg_q[u_index]
            u_bad = xg_bad[u_index]
        difference = (d_i - o_i, d_q - o_q)
        if j == 0:
            difference = turn_back(*difference, quadrant(coef_i[mc + 1], coef_q[mc + 1]))
        e_i = sat16(difference[0])
        e_q = sat16(difference[1])
        update = valid and enables[j]
        if update and u_bad:
            raise AssertionError(f"cycle {t}: LMS regressor holds data never received")
        lms_p_i[i] = e_i * u_i + e_q * u_q
        lms_p_q[i] = e_q * u_i - e_i * u_q
        lms_j[i] = j
        lms_v[i] = update

        # Applied coefficient from the accumulator of pair t - 4
        if lms_v[i - 4]:
            j = lms_j[i - 4]
            coef_i[j] = acc_i[j] >> 16
            coef_q[j] = acc_q[j] >> 16

        # Accumulate pair t - 3
        if lms_v[i - 3]:
            j = lms_j[i - 3]
            acc_i[j] = sat32(acc_i[j] + step_round(lms_p_i[i - 3], steps[j]))
            acc_q[j] = sat32(acc_q[j] + step_round(lms_p_q[i - 3], steps[j]))

        # Delay loop filter
        next_word = word
        error = ted[i]
        if delay_adapt and valid:
            if ted_bad[i]:
                raise AssertionError(f"cycle {t}: delay loop update from data never received")
            loop_acc = min(max(loop_acc + round_shift(error, ki), acc_low), acc_high)
            next_word = min(max(loop_acc + round_shift(error, kp), acc_low), acc_high) >> 8

        # Delay split and the four-cycle copies for the Farrow
        next_applied, next_s, next_mu, range_flag = delay_split(word, applied, not busy)
        s_pipe = [s_now, s_pipe[0], s_pipe[1], s_pipe[2]]
        mu_pipe = [mu_now, mu_pipe[0], mu_pipe[1], mu_pipe[2]]
        if trace:
            record["range"].append(range_flag)

        # Hold-off
        load = holdoff - 1 if holdoff > 0 else 0
        if ref_gap[i]:
            load = max(load, applied + 20 + taps)
        if obs_gap[i]:
            load = max(load, load_obs)
        if next_applied != applied:
            load = max(load, next_applied + 20 + taps)
        next_rr = 0 if holdoff != 0 or rr == taps else rr + 1

        # Capture and stream; a capture never starts in a cycle in which D steps
        offset = word - (applied << 14)
        step_request = ((offset < -8192 or offset >= 24576)
                        and min(max(word >> 14, 1), 1023) != applied)
        if valid and (busy or (armed and not step_request)):
            index = count if busy else 0
            if index == 0:
                length = PAIRS_PER_BANK * (regs.banks + 1)
            pairs.append(Pair(t, index, (d_i, d_q), (o_i, o_q), index == length - 1))
            count = index + 1
            if index == length - 1:
                busy = False
                armed = continuous
                captures += 1
            else:
                busy = True
                armed = False

        # Input registers
        if ref_valid[t]:
            ri_i[i + 1] = signed16(ref_data[t])
            ri_q[i + 1] = signed16(ref_data[t] >> 16)
            ri_bad[i + 1] = False
        else:
            ri_i[i + 1] = 0
            ri_q[i + 1] = 0
            ref_gap[i + 1] = True
        if obs_valid[t]:
            oi_i[i + 1] = signed14(obs_data[t])
            oi_q[i + 1] = signed14(obs_data[t] >> 16)
            oi_bad[i + 1] = False
        else:
            oi_i[i + 1] = 0
            oi_q[i + 1] = 0
            obs_gap[i + 1] = True

        word = next_word
        applied = next_applied
        s_now = next_s
        mu_now = next_mu
        holdoff = load
        rr = next_rr

    final = {
        ADDR_DELAY: word,
        ADDR_DELAY_APPLIED: applied | s_now << 16 | mu_now << 20,
        ADDR_GAIN: (coef_i[0] & 0xFFFF) | (coef_q[0] & 0xFFFF) << 16,
    }
    for k in range(taps):
        final[ADDR_EQ_COEF + 4 * k] = (coef_i[k + 1] & 0xFFFF) | (coef_q[k + 1] & 0xFFFF) << 16
    final[ADDR_CAPTURE] = count | captures << 16
    # Compared only where the configuration writes it, so that the older cases keep their files
    if regs.banks_written:
        final[ADDR_CAPTURE_LENGTH] = regs.banks
    return Result(pairs, final, record if trace else {}, cycles)


# Test vector files

def read_hex(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip().replace("_", "")
        if line:
            lines.append(int(line, 16))
    return lines


def read_register_file(path):
    return [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(path)]


def read_stimulus(path):
    values = read_hex(path)
    ref_valid = [bool(v >> 65 & 1) for v in values]
    obs_valid = [bool(v >> 64 & 1) for v in values]
    ref_data = [v >> 32 & 0xFFFFFFFF for v in values]
    obs_data = [v & 0xFFFFFFFF for v in values]
    return ref_valid, ref_data, obs_valid, obs_data


def taps_of(case):
    for line in (Path(case) / "meta.txt").read_text().splitlines():
        if line.startswith("TAPS"):
            return int(line.split()[-1])
    return 3


def check_case(case):
    """Rerun a case directory and compare with its expected stream and registers."""
    case = Path(case)
    writes = read_register_file(case / "config.hex")
    result = simulate(writes, *read_stimulus(case / "stim.hex"), taps=taps_of(case))
    expected = read_hex(case / "expect.hex")
    got = [p.tdata | p.last << 64 for p in result.pairs]
    errors = []
    if len(got) != len(expected):
        errors.append(f"{len(got)} pairs, expected {len(expected)}")
    for n, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            errors.append(f"pair {n}: {a:017x}, expected {b:017x}")
            break
    for address, data in read_register_file(case / "final.hex"):
        if result.final.get(address) != data:
            errors.append(f"register 0x{address:04x}: {result.final.get(address, 0):08x}, "
                          f"expected {data:08x}")
    return errors


# Self-checks

def lagrange(window, s, position):
    """Cubic Lagrange through xm, x0, x1, x2 at x0 + position."""
    x2, x1, x0, xm = window[s], window[s + 1], window[s + 2], window[s + 3]
    m = position
    return (xm * (-m * (m - 1) * (m - 2) / 6) + x0 * ((m + 1) * (m - 1) * (m - 2) / 2)
            + x1 * (-(m + 1) * m * (m - 2) / 2) + x2 * ((m + 1) * m * (m - 1) / 6))


def check_farrow(trials=20000, seed=1, limit=2.5):
    """Largest distance from 4 x Lagrange over random windows, full-scale inputs included."""
    rng = np.random.default_rng(seed)
    worst = 0.0
    for n in range(trials):
        if n % 4 == 0:
            window = [int(v) for v in rng.choice([-8192, 8191], size=6)]
        else:
            window = [int(v) for v in rng.integers(-8192, 8192, size=6)]
        s = int(rng.integers(0, 3))
        mu = int(rng.integers(0, 1024))
        exact = 4 * lagrange(window, s, mu / 1024)
        if -32768 <= exact <= 32767:
            worst = max(worst, abs(farrow(window, s, mu) - exact))
    return worst, worst <= limit


def farrow_widths():
    """Signed widths that A3, B2, B1, A2, A1 and A0 need over every full-scale window and mu."""
    largest = [0] * 6
    for corner in range(16):
        window = [8191 if corner >> k & 1 else -8192 for k in range(4)] + [0, 0]
        for mu in range(1024):
            for n, term in enumerate(farrow_terms(window, 0, mu)):
                largest[n] = max(largest[n], term if term >= 0 else -term - 1)
    return [value.bit_length() + 1 for value in largest]


def tone_signal(times, count=32, bandwidth=0.087, rms=10362.0, seed=7):
    rng = np.random.default_rng(seed)
    freqs = rng.uniform(-bandwidth, bandwidth, count)
    phases = rng.uniform(0, 2 * math.pi, count)
    amp = rms / math.sqrt(count)
    return amp * np.exp(1j * (2 * math.pi * np.outer(times, freqs) + phases)).sum(axis=1)


def tone_set(times, freqs, rms=10362.0, seed=7):
    phases = np.random.default_rng(seed).uniform(0, 2 * math.pi, len(freqs))
    amp = rms / math.sqrt(len(freqs))
    return amp * np.exp(1j * (2 * math.pi * np.outer(times, freqs) + phases)).sum(axis=1)


def q214(value):
    return (round(value.real * 16384) & 0xFFFF) | (round(value.imag * 16384) & 0xFFFF) << 16


def pack(values, bits):
    """Round and clamp to `bits` per part, each part sign-extended in its 16-bit half."""
    top = 1 << (bits - 1)
    part_i = np.clip(np.round(values.real), -top, top - 1).astype(np.int64) & 0xFFFF
    part_q = np.clip(np.round(values.imag), -top, top - 1).astype(np.int64) & 0xFFFF
    return [int(q << 16 | p) for p, q in zip(part_i, part_q)]


def alignment_error(taps, loop_delay, word, cycles=1500):
    """Error power of a still loop (dB below the reference) with an ideal channel."""
    times = np.arange(cycles, dtype=float)
    ref = pack(tone_signal(times), 16)
    obs = pack(tone_signal(times - loop_delay) / 4, 14)
    writes = [(ADDR_DELAY, word), (ADDR_CTRL, 0x101)]
    result = simulate(writes, [1] * cycles, ref, [1] * cycles, obs, taps=taps)
    d = np.array([complex(*p.ref) for p in result.pairs])
    y = np.array([complex(*p.obs) for p in result.pairs])
    return 10 * math.log10(np.mean(abs(d - y) ** 2) / np.mean(abs(d) ** 2))


def delay_word(samples):
    return int(round(samples * 16384)) & 0xFFFFFF


def coef_word(value):
    return (round(value.real * 16384) & 0xFFFF) | (round(value.imag * 16384) & 0xFFFF) << 16


def turned_centre(gain_step=6, cycles=48000, eq_adapt=False, taps=2):
    """Gain loop with the centre tap at 1.0 and -113 degrees: final GAIN, optimum, pair error in dB."""
    centre = 0xC516E6FE
    optimum = complex(14873, 15476) / 16384
    receiver = 1 / (optimum * complex(signed16(centre), signed16(centre >> 16)) / 16384)
    times = np.arange(cycles, dtype=float)
    ref = pack(tone_signal(times, count=6), 16)
    obs = pack(receiver * tone_signal(times - 100.8, count=6) / 4, 14)
    mc = (taps - 1) // 2
    writes = [(ADDR_LOOP_GAINS, 0xC0C8 | gain_step << 8), (ADDR_DELAY, delay_word(99.8)),
              (ADDR_EQ_COEF + 4 * mc, centre), (ADDR_CTRL, 0x11D if eq_adapt else 0x115)]
    result = simulate(writes, [1] * cycles, ref, [1] * cycles, obs, taps=taps)
    d = np.array([complex(*p.ref) for p in result.pairs[-4096:]])
    y = np.array([complex(*p.obs) for p in result.pairs[-4096:]])
    error = 10 * math.log10(np.mean(abs(d - y) ** 2) / np.mean(abs(d) ** 2))
    gain = result.final[ADDR_GAIN]
    return ((signed16(gain), signed16(gain >> 16)), result.final[ADDR_EQ_COEF + 4 * mc] == centre,
            error)


def self_test():
    failures = 0

    worst, ok = check_farrow()
    print(f"farrow: largest distance from 4 x Lagrange {worst:.3f} LSB "
          f"({'pass' if ok else 'FAIL'})")
    failures += not ok

    widths = farrow_widths()
    ok = all(w <= limit for w, limit in zip(widths, (18, 18, 18, 19, 20, 20)))
    print("farrow: A3, B2, B1, A2, A1, A0 need " + ", ".join(str(w) for w in widths)
          + f" bits ({'pass' if ok else 'FAIL'})")
    failures += not ok

    # Alignment: with W = L - 1 the pair error is small, one sample off it is large
    for taps in (2, 3, 4):
        for loop_delay in (2.0, 37.25, 100.8, 513.6, 1024.0):
            aligned = alignment_error(taps, loop_delay, delay_word(loop_delay - 1))
            if loop_delay < 1024:
                shifted = alignment_error(taps, loop_delay, delay_word(loop_delay))
            else:
                shifted = alignment_error(taps, loop_delay, delay_word(loop_delay - 2))
            ok = aligned < -40 and shifted > -20
            print(f"alignment: TAPS {taps} L {loop_delay:7.2f}: {aligned:6.1f} dB aligned, "
                  f"{shifted:6.1f} dB one sample off ({'pass' if ok else 'FAIL'})")
            failures += not ok

    # Detector sign: negative when the delay word is too large
    times = np.arange(3000, dtype=float)
    ref = pack(tone_signal(times), 16)
    obs = pack(tone_signal(times - 50.4) / 4, 14)
    for offset, sign in ((0.3, -1), (-0.3, 1)):
        writes = [(ADDR_DELAY, delay_word(49.4 + offset)), (ADDR_CTRL, 0x101)]
        result = simulate(writes, [1] * 3000, ref, [1] * 3000, obs, trace=True)
        values = [e for e, v in zip(result.trace["ted"], result.trace["valid"]) if v]
        mean = float(np.mean(values))
        ok = mean * sign > 0
        print(f"detector: word {offset:+.1f} from L - 1 gives mean ted {mean:9.1f} "
              f"({'pass' if ok else 'FAIL'})")
        failures += not ok

    # Detector zero on the true delay for any phase on xg, also with every tone above the carrier
    rng = np.random.default_rng(3)
    spectra = (("two-sided", rng.uniform(-0.087, 0.087, 6)),
               ("one-sided", rng.uniform(0.005, 0.087, 6)))
    times = np.arange(3000, dtype=float)
    for name, freqs in spectra:
        ref = pack(tone_set(times, freqs), 16)
        for degrees in (0, 124, 180, 236):
            turn = complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))
            obs = pack(tone_set(times - 50.4, freqs) * turn / 4, 14)
            means = []
            for offset in (-0.3, 0.3):
                writes = [(ADDR_DELAY, delay_word(49.4 + offset)), (ADDR_CTRL, 0x101)]
                result = simulate(writes, [1] * 3000, ref, [1] * 3000, obs, trace=True)
                values = [e for e, v in zip(result.trace["ted"], result.trace["valid"]) if v]
                means.append(float(np.mean(values)))
            slope = (means[1] - means[0]) / 0.6
            zero = -0.3 - means[0] / slope if slope else math.inf
            ok = slope < 0 and abs(zero) < 0.03
            print(f"detector: {name} tones at {degrees:3d} degrees, zero at L - 1 {zero:+.4f}, "
                  f"slope {slope:7.0f} per sample ({'pass' if ok else 'FAIL'})")
            failures += not ok

    # Closed loop at KP 0, KI 3 with the phase left on xg at 124 degrees
    cycles = 40000
    freqs = np.random.default_rng(5).uniform(-0.087, 0.087, 6)
    times = np.arange(cycles, dtype=float)
    turn = 0.9 * complex(math.cos(math.radians(124)), math.sin(math.radians(124)))
    ref = pack(tone_set(times, freqs), 16)
    obs = pack(tone_set(times - 691.0893, freqs) * turn / 4, 14)
    writes = [(ADDR_LOOP_GAINS, 0xCA30), (ADDR_DELAY, delay_word(690.0893)), (ADDR_CTRL, 0x03)]
    result = simulate(writes, [1] * cycles, ref, [1] * cycles, obs, trace=True)
    worst = max(abs(w / 16384 - 690.0893) for w in result.trace["word"])
    ok = worst < 0.1
    print(f"delay loop: KI 3 at 124 degrees, {cycles} cycles, W within {worst:.4f} of L - 1 "
          f"({'pass' if ok else 'FAIL'})")
    failures += not ok

    # Reset gains on a symmetric spectrum: W stays on L - 1, with no drift from the shifts
    cycles = 150000
    band = np.random.default_rng(4).uniform(0.01, 0.087, 3)
    times = np.arange(cycles, dtype=float)
    channel = 0.7 * complex(math.cos(0.3), math.sin(0.3))
    ref = pack(tone_set(times, np.concatenate([band, -band])), 16)
    obs = pack(tone_set(times - 439.3333, np.concatenate([band, -band])) * channel / 4, 14)
    writes = [(ADDR_GAIN, q214(1 / channel)), (ADDR_DELAY, delay_word(438.3333)),
              (ADDR_CTRL, 0x113)]
    result = simulate(writes, [1] * cycles, ref, [1] * cycles, obs)
    drift = result.final[ADDR_DELAY] / 16384 - delay_word(438.3333) / 16384
    ok = abs(drift) < 0.005
    print(f"delay loop: reset gains, {cycles} cycles, W moved {drift:+.4f} "
          f"({'pass' if ok else 'FAIL'})")
    failures += not ok
    # Gain loop with the centre tap turned beyond 90 degrees, alone and with the taps adapting
    for taps, eq_adapt in ((2, False), (3, True)):
        gain, centre_kept, error = turned_centre(eq_adapt=eq_adapt, taps=taps)
        # With the taps adapting the outer taps take a share of the gain, so only GAIN alone is held
        # to the optimum
        near = eq_adapt or (abs(gain[0] - 14873) <= 64 and abs(gain[1] - 15476) <= 64)
        ok = near and centre_kept and error < -40
        print(f"gain loop: TAPS {taps}, EQ_ADAPT {int(eq_adapt)}, centre tap 0xC516E6FE: GAIN {gain}, "
              f"centre tap {'kept' if centre_kept else 'changed'}, pair error {error:.1f} dB "
              f"({'pass' if ok else 'FAIL'})")
        failures += not ok

    print("self-test", "FAILED" if failures else "passed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="fbrx_align reference model")
    parser.add_argument("cases", nargs="*", help="case directories to rerun and compare")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    args = parser.parse_args()
    ok = True
    if args.self_test:
        ok = self_test() and ok
    for case in args.cases:
        errors = check_case(case)
        print(f"{case}: {'pass' if not errors else 'FAIL'}")
        for line in errors:
            print(f"  {line}")
        ok = ok and not errors
    if not args.self_test and not args.cases:
        parser.error("give case directories or --self-test")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
