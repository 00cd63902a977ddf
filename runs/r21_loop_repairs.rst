Run 21: the delay loop's rounding and the envelope timing detector
==================================================================

Release 1.4's delay loop failed two ways, and both were faults of the specified algorithms, so the model shared
them. At the reset gains (KP 8, KI 12) ``W`` walked off lock by about 0.03 sample in every 250,000 cycles. The
cause was the floor in ``ted >>> KI``: it takes half an LSB of ``acc`` (2^-23 sample) per update on average, and
the loop balances that only with a standing detector output of 2^(KI-1), which means standing off the true delay.
Both shifts of the PI filter now round (``rnd(v, k)``, with 2^(k-1) added before the shift). The RTL adds back the
last bit shifted out, which gives the same value without a decoder ahead of the shifter.

The second fault was the detector itself. ``Re(diff * conj(dref))`` on ``xg`` has its slope scaled by the cosine of
the phase left on ``xg`` and its zero moved by the sine of that phase times the mean frequency of the signal. Beyond
90 degrees the loop runs away, and with all tones on one side of the carrier it locks off the delay. We replaced it
with an early-late detector on the envelopes, ``rnd((env(xg(t)) - env(xg(t-2))) * env(dref), 8)`` with ``env(v) =
|rnd(v, 8)|^2``, in the same three stages, so ``ted`` keeps its latency and the hold-off margins stand. Its slope
for the bench's signal is about 3,600 per sample against about 4,800 for the old detector at zero phase, so the
reset gains stay sensible.

Runs
----

Every figure comes from the bit-exact model (``scripts/loop_runs.py``), with release 1.4's model taken from
``de5c1cf`` for the before column. Tones are at -10 dBFS with no noise. The pair error is measured with the loops
still, at the run's first and last ``W``. The reset-gain run took about 60 s per model for 3 million cycles, and
the 22 bring-up runs about 45 s each, four at a time.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Run (``L - 1``, cycles)
     - Start W
     - Release 1.4
     - Repaired
   * - reset gains, six tones at +-f, inverse gain preset, CTRL 0x113 (438.3333, 3 million)
     - 438.3333
     - 438.1193, pairs 60.8 to 22.3 dB
     - 438.3337, pairs 60.8 to 60.8 dB
   * - 124 degrees on ``xg``, KP 0, KI 3, CTRL 0x03 (690.0893, 40,000)
     - 690.0893
     - 686.2999, still falling
     - 690.0853
   * - same, 400,000 cycles
     - 690.0893
     -
     - 690.0916, last 100,000 cycles within -0.025 to +0.034
   * - 156 degrees on ``xg`` (486.0876, 40,000)
     - 486.0876
     - 480.5008, still falling
     - 486.1030
   * - same, 400,000 cycles
     - 486.0876
     -
     - 486.0878, last 100,000 cycles within -0.025 to +0.034
   * - six tones above the carrier, -26 degrees on ``xg`` and +26 on tap 0, KP 0, KI 2 (883.7253, 400,000)
     - 883.7253
     - 884.8273, pairs 62.1 to 8.7 dB
     - 883.7308 (mean of the last 100,000 cycles +0.0016), pairs 62.1 to 54.3 dB
   * - bring-up, CTRL 0x0F, KI 6, random phase and six random tones, W within 0.4 of the truth (3 million)
     - seeds 1 to 6
     - W off by +0.035, +0.144, -0.464, +0.145, +0.017, +0.218
     - W off by +0.0004 to +0.0009
   * - same, seeds 1 to 16
     -
     -
     - every run within +0.0004 to +0.0015, pairs 33.0 to 52.6 dB

The one-sided run's last ``W`` sits 0.0055 above the truth because KP 0 passes ``ted`` straight to ``W``, which is
the +-0.03 sample of jitter that the interface gives for KP 0. The bring-up runs' pair error is set by how far the
gain and the taps had converged at the reset steps, not by the delay. The repaired loop ends 0.0004 to 0.0015 sample
above the truth in every run. About 0.0005 of that is expected, because the split truncates the fraction to the 10
bits of ``mu``, so the applied delay is on average 2^-11 sample below ``W`` and the loop lifts ``W`` to put the
applied delay on the truth. We did not trace the rest.

The model's self-test now holds these cases in short form, and each check was seen to fail on release 1.4's
algorithms:

.. code-block:: text

   detector: two-sided tones at 124 degrees, zero at L - 1 -2.0527, slope    2940 per sample (FAIL)
   detector: one-sided tones at 124 degrees, zero at L - 1 +5.1488, slope    1958 per sample (FAIL)
   delay loop: KI 3 at 124 degrees, 40000 cycles, W within 3.8221 of L - 1 (FAIL)
   delay loop: reset gains, 150000 cycles, W moved -0.0170 (FAIL)

and after the repair:

.. code-block:: text

   detector: two-sided tones at 124 degrees, zero at L - 1 -0.0011, slope   -3336 per sample (pass)
   detector: one-sided tones at 124 degrees, zero at L - 1 -0.0010, slope    -498 per sample (pass)
   delay loop: KI 3 at 124 degrees, 40000 cycles, W within 0.0317 of L - 1 (pass)
   delay loop: reset gains, 150000 cycles, W moved +0.0000 (pass)

Bench and synthesis
-------------------

The regenerated cases pass ``gen_cases.py --check``. The simulator passes all twelve bench tests, and sign-off with
``--only lock,design,bench`` passes 16 of 16 bench items, ``--only coverage`` passes, and ``--only mutants`` caught
30 of 30 and 20 of 20. With either half of the repair taken out of the RTL the workload case fails. The mean
``W`` over the last 2,000 cycles of each case moved by 0.033 sample at most, and it still sits 0.07 to 0.15 below
``L - 1`` as it did before the repair. Both detectors put their zero there, so we take it to come from the cases'
channel taps rather than from either detector.

.. list-table::
   :header-rows: 1

   * - Synthesis (unit cells, registers)
     - Release 1.4
     - Repaired
   * - ``u_timing_detector``
     - 2,725, 248
     - 2,121, 127
   * - ``u_delay_loop``
     - 1,301, 139
     - 1,375, 139
   * - total
     - 38,287, 4,464
     - 37,812, 4,343

The timing estimate after synthesis has no detector or loop path among its worst, which stay in the Farrow and the
LMS engine (0.112 ns).

Not checked
-----------

No layout was run. The detector has 121 fewer flops, so the scan-group shares of the plan (G1 at 1,504 flops) and
every layout-derived figure of release 1.4 no longer describe this RTL. The release 1.5 patch
(``eco/adapt_hold/model.patch``) no longer applies to the model, because three of its hunks carry the old detector
and loop filter lines. ``make hold-tree`` already stopped before this change, at the release 1.2 patch that the
tree now holds. Noise on the observation was not run, and neither were signal levels other than -10 dBFS.
