#!/usr/bin/env python3
"""Long runs of the gain and tap loops on the reference model."""

import argparse
import cmath
import math
import sys
import time

import numpy as np

import fbrx_model as model

# Channel shape around the main tap, index mc
SHAPE = (complex(0.06, 0.03), complex(1.0, 0.0), complex(-0.04, 0.02), complex(0.02, -0.01))


def word(value):
    return (round(value.real * 16384) & 0xFFFF) | (round(value.imag * 16384) & 0xFFFF) << 16


def coefficient(data):
    return complex(model.signed16(data), model.signed16(data >> 16))


def observation(times, receiver, loop_delay, taps, snr_db, tones, rms, seed):
    mc = (taps - 1) // 2
    shape = SHAPE[1 - mc:1 - mc + taps] if snr_db is not None else (1.0,)
    first = -mc if snr_db is not None else 0
    obs = sum(c * model.tone_signal(times - loop_delay - (first + k), count=tones, rms=rms,
                                    seed=seed)
              for k, c in enumerate(shape))
    obs = obs * receiver / 4
    if snr_db is not None:
        rng = np.random.default_rng(seed + 100)
        noise_rms = math.sqrt(np.mean(abs(obs) ** 2) * 10 ** (-snr_db / 10) / 2)
        obs = obs + noise_rms * (rng.standard_normal(len(times))
                                 + 1j * rng.standard_normal(len(times)))
    return obs


def run(args):
    times = np.arange(args.cycles, dtype=float)
    ref = model.pack(model.tone_signal(times, count=args.tones, rms=args.rms, seed=args.seed), 16)
    centre = cmath.rect(args.centre_mag, math.radians(args.centre_deg))
    if args.optimum is not None:
        optimum = complex(*args.optimum) / 16384
        receiver = 1 / (optimum * centre)
    else:
        receiver = cmath.rect(args.receiver_mag, math.radians(args.receiver_deg))
    obs = model.pack(observation(times, receiver, args.delay, args.taps, args.snr, args.tones,
                                  args.rms,                                   args.seed), 14)

    mc = (args.taps - 1) // 2
    gains = args.kp | args.ki << 4 | args.gain_step << 8 | args.eq_step << 12
    ctrl = 0x111 | (0x2 if args.delay_adapt else 0) | (0x4 if args.gain_adapt else 0) \
        | (0x8 if args.eq_adapt else 0)
    writes = [(model.ADDR_LOOP_GAINS, gains),
              (model.ADDR_DELAY, model.delay_word(args.delay - 1 + args.start_offset)),
              (model.ADDR_EQ_COEF + 4 * mc, word(centre)),
              (model.ADDR_CTRL, ctrl)]
    for address, data in writes:
        print(f"write 0x{address:03x} 0x{data:08x}")
    print(f"receiver gain {abs(receiver):.4f} at {math.degrees(cmath.phase(receiver)):.1f} deg, "
          f"centre tap {abs(centre):.3f} at {args.centre_deg:.1f} deg, TAPS {args.taps}")

    started = time.time()
    result = model.simulate(writes, [1] * args.cycles, ref, [1] * args.cycles, obs,
                            taps=args.taps, trace=True)
    print(f"{args.cycles} cycles in {time.time() - started:.0f} s")

    # Pair error against the reference, per block of captured pairs
    pairs = result.pairs
    block = max(len(pairs) // args.blocks, 1)
    valid = [t for t, v in enumerate(result.trace["valid"]) if v]
    print("   cycle      W          GAIN (I, Q)      |g|   "
          + "  ".join(f"c{k} mag deg" for k in range(args.taps)) + "   error dB")
    for start in range(0, len(pairs) - block + 1, block):
        chunk = pairs[start:start + block]
        d = np.array([complex(*p.ref) for p in chunk])
        y = np.array([complex(*p.obs) for p in chunk])
        error = 10 * math.log10(np.mean(abs(d - y) ** 2) / np.mean(abs(d) ** 2))
        t = chunk[-1].cycle
        gain = result.trace["coef0"][t] * 16384
        taps = "  ".join(f"{abs(result.trace[f'coef{k + 1}'][t]):5.3f} "
                         f"{math.degrees(cmath.phase(result.trace[f'coef{k + 1}'][t])):6.1f}"
                         for k in range(args.taps))
        print(f"{t:8d} {result.trace['word'][t] / 16384:8.3f} ({gain.real:6.0f}, {gain.imag:6.0f}) "
              f"{abs(gain) / 16384:6.3f}  {taps}  {error:7.2f}")

    final = coefficient(result.final[model.ADDR_GAIN])
    print(f"final GAIN ({final.real:.0f}, {final.imag:.0f}), "
          f"optimum ({(1 / (receiver * centre)).real * 16384:.0f}, "
          f"{(1 / (receiver * centre)).imag * 16384:.0f}), {len(valid)} valid pairs")
    return result


def main():
    parser = argparse.ArgumentParser(description="long gain and tap loop runs on the model")
    parser.add_argument("--cycles", type=int, default=48000)
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--tones", type=int, default=6)
    parser.add_argument("--rms", type=float, default=10362.0, help="reference rms, -10 dBFS")
    parser.add_argument("--delay", type=float, default=100.8, help="loop delay L in samples")
    parser.add_argument("--start-offset", type=float, default=0.0, help="DELAY - (L - 1)")
    parser.add_argument("--centre-mag", type=float, default=1.0)
    parser.add_argument("--centre-deg", type=float, default=-113.0)
    parser.add_argument("--optimum", type=int, nargs=2, help="GAIN optimum (I, Q), sets the receiver")
    parser.add_argument("--receiver-mag", type=float, default=0.7)
    parser.add_argument("--receiver-deg", type=float, default=137.0)
    parser.add_argument("--snr", type=float, help="observation to noise in dB, with channel shape")
    parser.add_argument("--kp", type=int, default=8)
    parser.add_argument("--ki", type=int, default=12)
    parser.add_argument("--gain-step", type=int, default=6)
    parser.add_argument("--eq-step", type=int, default=12)
    parser.add_argument("--delay-adapt", action="store_true")
    parser.add_argument("--gain-adapt", action="store_true")
    parser.add_argument("--eq-adapt", action="store_true")
    parser.add_argument("--blocks", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    run(parser.parse_args())
    return 0


if __name__ == "__main__":
    sys.exit(main())
