Run 21: gain loop and tap adaptation repairs
============================================

Release 1.4's LMS rules failed in two ways, both faults of the specified algorithm, so the specification, the
model and the RTL changed together.

The gain's regressor was ``xf`` alone, while the gain reaches ``y`` through the centre tap. With the centre tap
turned beyond 90 degrees the update points away from the optimum, and GAIN runs into its Q2.14 limit. We now turn
the gain's error back by the power of j nearest to the centre tap's phase, which leaves at most 45 degrees and keeps
the fixed point. The turn acts on the 17-bit difference ahead of its saturation, so it needs no multiplier and no
wider register.

With GAIN_ADAPT and EQ_ADAPT both set, the error fixed only the product of GAIN and the taps. The split wandered,
the centre tap turned past 90 degrees and shrank, and in the long runs the delay loop lost lock. The centre tap is
now never adapted. It keeps its written value, and GAIN carries the observation's gain and phase. The step shift
also rounds to nearest now, by a carry into the accumulator adder, instead of flooring.

Gain loop with a turned centre tap
----------------------------------

``python3 model/lms_runs.py --optimum 14873 15476 --gain-adapt``: ``TAPS = 2``, six tones at -10 dBFS, the
observation the receiver gain (0.763 at 66.9 degrees) times the reference delayed by L = 100.8, no noise. The
configuration writes EQ_COEF_0 0xC516E6FE, DELAY 0x18F333 (L - 1), LOOP_GAINS 0xC6C8 and CTRL 0x115. GAIN starts
at its reset value (16384, 0). The pair error is the power of ``d - y`` relative to ``d`` over the last 4,000
captured pairs. 48,000 cycles take about 1 s.

=====================  =====================  =====================
figure                 release 1.4 rules      repaired
=====================  =====================  =====================
GAIN at cycle 48,001   (32767, -32768)        (14877, 15480)
optimum                (14873, 15476)         (14873, 15476)
pair error             +7.4 dB                -67.2 dB
=====================  =====================  =====================

The model's self-test now repeats this for 48,000 cycles, and again at ``TAPS = 3`` with EQ_ADAPT set. On release
1.4's rules it fails both (GAIN (32767, -32768) at +7.3 dB, and GAIN (32767, -20044) with the centre tap moved at
+0.2 dB). Repaired, the first ends at (14876, 15479) and -69.9 dB, and the second keeps the centre tap and ends at
-60.0 dB.

All loops adapting
------------------

``model/lms_runs.py`` with ``TAPS = 4``, 40 tones within +-10 MHz at -10 dBFS, a receiver gain of 0.7, the channel
shape (0.06+0.03j, 1, -0.04+0.02j, 0.02-0.01j) around the main tap, L = 100.3 and DELAY starting 0.2 samples above
L - 1. LOOP_GAINS 0x3320 (KP 0, KI 2, GAIN_STEP 3, EQ_STEP 3) and CTRL 0x11F, with the centre tap left at 1.0. Each
run took 6,000,000 cycles, about 130 s and 8 GB, four at a time. Figures are from the last block of 250,000 cycles.

=========================  ==========  ==============  ===========  =============  ===========  ===========
run                        W - (L-1)   centre tap      ``|GAIN|``   other taps     pair error   rules
=========================  ==========  ==============  ===========  =============  ===========  ===========
seed 1, 137 deg, 10 dB     +7.92       0.22 at 27 deg  1.80         0.15 to 0.42   -0.1 dB      release 1.4
seed 2, -100 deg, 23 dB    +0.02       0.99 at 50 deg  0.59         0.18 to 1.02   -26.3 dB     release 1.4
seed 1, 137 deg, 10 dB     -0.06       1.0 (written)   0.39         0.31 to 1.31   -14.9 dB     repaired
seed 2, -100 deg, 23 dB    -0.06       1.0 (written)   0.61         0.17 to 0.86   -26.4 dB     repaired
seed 3, -100 deg, 10 dB    -0.06       1.0 (written)   0.40         0.35 to 1.30   -15.0 dB     repaired
seed 4, 60 deg, 10 dB      -0.03       1.0 (written)   0.39         0.36 to 1.33   -15.0 dB     repaired
seed 5, 170 deg, 10 dB     -0.06       1.0 (written)   0.40         0.30 to 1.25   -14.8 dB     repaired
=========================  ==========  ==============  ===========  =============  ===========  ===========

On release 1.4's rules seed 1 turned the centre tap to -98 degrees by cycle 1.75 million, and at 3.6 million the
delay loop slipped to W = 107.2, eight samples off, with the pairs uncorrelated. Seed 2 kept lock but turned the
centre tap by 50 degrees, and GAIN followed it. With the repair every run holds W between 0.02 and 0.12 samples below L - 1
from the first block on. GAIN and the taps settle within 2.5 million cycles and then move by a few percent from block to
block. At 10 dB the other taps do not converge to the channel inverse. They form a low-pass filter that removes
the noise outside the band, and GAIN drops to about 0.4 while the sum of the taps rises to about 3.5. This is the
least-squares solution for a signal that fills a sixth of the band, and not a drift. The offset of W (-0.06 samples)
comes from the timing detector's response to the channel shape and is not changed here.

Step limits
-----------

Short runs (300,000 cycles, 40 tones, 40 dB SNR) set the lowest GAIN_STEP and EQ_STEP in the interface. At
``TAPS = 2`` the gain alone settled at every centre tap phase up to ``mu = 0.1`` and ran away at 0.37. At
``TAPS = 4`` with the gain and taps adapting together on a -7 dBFS signal, GAIN_STEP 1 (``mu = 0.1``) ran away with
EQ_STEP 1 and 3, while GAIN_STEP 2 and EQ_STEP 2 settled. The table therefore keeps ``mu`` at 0.05 or below. Its
rows at -10 and -7 dBFS were run with centre taps of 0.5 at 45 degrees, 1 at 0 degrees and 2 at 45 degrees. The
rows at -4 and 0 dBFS follow from the same rule and were not run, because the 40-tone signal clips there.

The exact regressor ``c_mc * xf`` was tried against the quadrant rule on the gain alone. At GAIN_STEP 0 with
``|c_mc|`` = 2 at 45 degrees it reached -50 dB against the quadrant rule's -29 dB, and at GAIN_STEP 1 both reached
-67 dB. The stated limits keep the quadrant rule on the settled side, so the four multipliers were not spent.

Bench and synthesis
-------------------

The cases were regenerated, and ``python3 model/gen_cases.py --check`` passes. The simulator passes workload, gaps,
delay_ramp, delay_min, delay_max, registers and capture_length on the repaired RTL, and release 1.4's RTL fails
workload (11,675 errors) and gaps on the new vectors. No case sees a saturated gain error, so a scratch copy of gaps
with GAIN preset to minus the channel inverse and GAIN_STEP 8 was replayed as well. Its seven gain updates from a
saturated error match the model.

==============  =============  =========  =============
synthesis       block cells    registers  ``u_lms`` cells
==============  =============  =========  =============
release 1.4     38,287         4,464      7,089
repaired        38,281         4,400      7,100
==============  =============  =========  =============

The first form of the repair turned the 33-bit product and rounded with a separate adder, and took 7,715 cells in
``u_lms``. The centre tap's accumulator (64 flops) is gone. Not run: coverage, mutants, gate-level simulation and
layout. The bench has no test of its own yet for either case.
