#!/usr/bin/env python3
"""Long delay loop runs of the reference model on tone signals, W over time and the final pair error.

--model names the folder of the fbrx_model.py to run, so that another release's model can be
compared on the same stimulus (for example one written by git show REV:model/fbrx_model.py).
"""

import argparse
import cmath
import math
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
LEVEL = 32768 * 10 ** (-10 / 20)
RECEIVER_GAIN = 0.7 * cmath.exp(0.3j)
BAND = 10e6 / 115e6


def tones(times, freqs, phases):
    amplitude = LEVEL / math.sqrt(len(freqs))
    total = np.zeros(len(times), complex)
    for freq, phase in zip(freqs, phases):
        total += amplitude * np.exp(1j * (2 * math.pi * freq * times + phase))
    return total


def q214(value):
    return (round(value.real * 16384) & 0xFFFF) | (round(value.imag * 16384) & 0xFFFF) << 16


def setup(model, name, rng):
    """Tone frequencies, loop delay, receiver gain and configuration writes of a run."""
    if name == "reset_gains":
        half = rng.uniform(0.1 * BAND, BAND, 3)
        freqs = np.concatenate([half, -half])
        delay = 439.3333
        gain = RECEIVER_GAIN
        writes = [(model.ADDR_GAIN, q214(1 / gain)),
                  (model.ADDR_DELAY, model.delay_word(delay - 1)),
                  (model.ADDR_CTRL, 0x113)]
    elif name in ("phase_124", "phase_156"):
        freqs = rng.uniform(-BAND, BAND, 6)
        degrees, delay = (124, 691.0893) if name == "phase_124" else (156, 487.0876)
        gain = 0.9 * cmath.exp(1j * math.radians(degrees))
        writes = [(model.ADDR_LOOP_GAINS, 0xCA30),
                  (model.ADDR_DELAY, model.delay_word(delay - 1)),
                  (model.ADDR_CTRL, 0x03)]
    elif name == "one_sided":
        freqs = rng.uniform(0.05 * BAND, BAND, 6)
        turn = cmath.exp(1j * math.radians(-26))
        delay = 884.7253
        gain = RECEIVER_GAIN
        writes = [(model.ADDR_GAIN, q214(turn / gain)),
                  (model.ADDR_EQ_COEF, q214(1 / turn)),
                  (model.ADDR_LOOP_GAINS, 0xCA20),
                  (model.ADDR_DELAY, model.delay_word(delay - 1)),
                  (model.ADDR_CTRL, 0x03)]
    elif name == "bring_up":
        freqs = rng.uniform(-BAND, BAND, 6)
        delay = rng.uniform(100, 900)
        gain = rng.uniform(0.6, 1.0) * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        start = delay - 1 + rng.uniform(-0.4, 0.4)
        writes = [(model.ADDR_LOOP_GAINS, 0xCA68),
                  (model.ADDR_DELAY, model.delay_word(start)),
                  (model.ADDR_CTRL, 0x0F)]
    else:
        raise SystemExit(f"unknown run {name}")
    phases = rng.uniform(0, 2 * math.pi, len(freqs))
    return freqs, phases, delay, gain, writes


def pair_error(model, freqs, phases, delay, gain, writes, word, cycles=6000):
    """Pair error in dB below the reference, with the loops still at delay word `word`."""
    times = np.arange(cycles, dtype=float)
    reference = model.pack(tones(times, freqs, phases), 16)
    observation = model.pack(tones(times - delay, freqs, phases) * gain / 4, 14)
    still = [(address, data) for address, data in writes
             if address not in (model.ADDR_CTRL, model.ADDR_DELAY)]
    still += [(model.ADDR_DELAY, word), (model.ADDR_CTRL, 0x101)]
    result = model.simulate(still, [1] * cycles, reference, [1] * cycles, observation)
    d = np.array([complex(*p.ref) for p in result.pairs])
    y = np.array([complex(*p.obs) for p in result.pairs])
    return 10 * math.log10(np.mean(abs(d - y) ** 2) / np.mean(abs(d) ** 2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", choices=("reset_gains", "phase_124", "phase_156", "one_sided",
                                        "bring_up"))
    parser.add_argument("--model", default=str(ROOT / "model"))
    parser.add_argument("--cycles", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--every", type=int, default=50000, help="cycles between printed W")
    args = parser.parse_args()

    sys.path.insert(0, args.model)
    import fbrx_model as model

    rng = np.random.default_rng(args.seed)
    freqs, phases, delay, gain, writes = setup(model, args.run, rng)
    times = np.arange(args.cycles, dtype=float)
    reference = model.pack(tones(times, freqs, phases), 16)
    observation = model.pack(tones(times - delay, freqs, phases) * gain / 4, 14)
    begin = time.time()
    result = model.simulate(writes, [1] * args.cycles, reference, [1] * args.cycles, observation,
                            trace=True)
    words = np.array(result.trace["word"]) / 16384
    final = result.final[model.ADDR_DELAY]

    # The pair error uses the coefficients that the run ended with
    if args.run == "bring_up":
        writes = writes + [(model.ADDR_GAIN, result.final[model.ADDR_GAIN])]
        writes += [(model.ADDR_EQ_COEF + 4 * k, result.final[model.ADDR_EQ_COEF + 4 * k])
                   for k in range(2)]
    before = pair_error(model, freqs, phases, delay, gain, writes, model.delay_word(words[0]))
    after = pair_error(model, freqs, phases, delay, gain, writes, final)

    tail = words[-min(len(words), 100000):] - (delay - 1)
    print(f"{args.run} seed {args.seed}, L - 1 = {delay - 1:.4f}, "
          f"receiver at {math.degrees(cmath.phase(gain)):.0f} degrees, {args.cycles} cycles: "
          f"W {words[0]:.4f} -> {final / 16384:.4f} ({final / 16384 - (delay - 1):+.4f}), "
          f"last 100,000 cycles {tail.mean():+.4f} ({tail.min():+.4f} to {tail.max():+.4f}), "
          f"pair error {before:.1f} -> {after:.1f} dB, {time.time() - begin:.0f} s")
    print("W:", " ".join(f"{words[k]:.4f}" for k in range(0, len(words), args.every)))


if __name__ == "__main__":
    main()
