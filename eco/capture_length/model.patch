diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-20 21:27:03.705067311 +0000
+++ b/model/README.rst	2026-12-20 21:37:07.436989333 +0000
@@ -54,11 +54,14 @@
 the stream through the idle cycles. On an invalid beat ``stim.hex`` still carries the sample,
 and the RTL must replace it by zero.
 
-``capture_in_progress`` is set by the clock edge that takes pair 0 and cleared by the edge that
-takes pair 4095. Pair 0 is taken only in a cycle with no step of ``D`` pending, so in continuous
-capture a step that became due during a capture happens in the cycle after pair 4095, and the
-next capture takes its pair 0 after that step's hold-off. The hold-off is loaded when ``D``
-actually changes.
+A capture takes ``512 * (BANKS + 1)`` pairs, where BANKS is the CAPTURE_LENGTH register (7, so
+4,096 pairs, unless the configuration writes it). The model takes BANKS with pair 0, so a capture
+keeps its length to the end. ``capture_in_progress`` is set by the clock edge that takes pair 0
+and cleared by the edge that takes the last pair, which carries TLAST. Pair 0 is taken only in a
+cycle with no step of ``D`` pending, so in continuous capture a step that became due during a
+capture happens in the cycle after its last pair, and the next capture takes its pair 0 after
+that step's hold-off. The hold-off is loaded when ``D`` actually changes. A case that writes
+CAPTURE_LENGTH also lists it in ``final.hex``.
 
 Cases
 -----
@@ -70,22 +73,27 @@
 sign-extended in each 16-bit half. Each case folder holds ``config.hex``, ``stim.hex``,
 ``expect.hex``, ``final.hex`` and ``meta.txt``, whose figures are printed by ``gen_cases.py``.
 
-============ ====== ====== ===========================================================
-case         cycles pairs  exercises
-============ ====== ====== ===========================================================
-workload     12000  11680  every loop adapting from the reset gain and equalizer and a
-                           delay word 0.3 samples off, continuous capture (two full
-                           captures and part of a third)
-gaps         5400   4096   single invalid beats and bursts on each stream, both streams
-                           at once, a reference gap followed ten cycles later by an
-                           observation gap and the reverse, all within one capture
-delay_ramp   8600   8357   the true delay ramps from 100.8 to 101.8, ``s`` takes the
-                           integer crossing during the first capture and ``D`` steps in
-                           the cycle after its last pair, then a second capture starts
-                           after the hold-off of that step
-delay_min    4400   4096   L = 2 (D = 1), the delay word held by its lower clamp of 1.0
-delay_max    5400   4096   L = 1024 (D = 1023), the ring reads its oldest word
-============ ====== ====== ===========================================================
+============== ====== ====== ===========================================================
+case           cycles pairs  exercises
+============== ====== ====== ===========================================================
+workload       12000  11680  every loop adapting from the reset gain and equalizer and a
+                             delay word 0.3 samples off, continuous capture (two full
+                             captures and part of a third)
+gaps           5400   4096   single invalid beats and bursts on each stream, both streams
+                             at once, a reference gap followed ten cycles later by an
+                             observation gap and the reverse, all within one capture
+delay_ramp     8600   8357   the true delay ramps from 100.8 to 101.8, ``s`` takes the
+                             integer crossing during the first capture and ``D`` steps in
+                             the cycle after its last pair, then a second capture starts
+                             after the hold-off of that step
+delay_min      4400   4096   L = 2 (D = 1), the delay word held by its lower clamp of 1.0
+delay_max      5400   4096   L = 1024 (D = 1023), the ring reads its oldest word
+short_captures 6000   5757   continuous captures with CAPTURE_LENGTH 1 (1,024 pairs), each
+                             with TLAST on pair 1023 and the next one back at pair 0, while
+                             the true delay ramps from 100.8 to 101.8. The step of ``D``
+                             becomes due in the third capture and comes in the cycle after
+                             its last pair.
+============== ====== ====== ===========================================================
 
 With these channel taps the timing detector settles about 0.09 samples below ``L - 1``, because
 the taps move the centre of the channel response that much earlier. The equalizer takes up the
diff -ruN a/model/fbrx_model.py b/model/fbrx_model.py
--- a/model/fbrx_model.py	2026-12-20 21:27:03.705133345 +0000
+++ b/model/fbrx_model.py	2026-12-20 22:28:31.261916477 +0000
@@ -24,8 +24,10 @@
 ADDR_GAIN = 0x018
 ADDR_EQ_COEF = 0x020
 ADDR_CAPTURE = 0x030
+ADDR_CAPTURE_LENGTH = 0x038
 
-CAPTURE_PAIRS = 4096
+PAIRS_PER_BANK = 512
+BANKS_RESET = 7
 
 # History slots before t0, more than the deepest look-back (D = 1023 plus the d_err stages)
 HISTORY = 1100
@@ -99,6 +101,8 @@
     ki: int = 12
     gain_step: int = 10
     eq_step: int = 12
+    banks: int = BANKS_RESET
+    banks_written: bool = False
     coef: list = field(default_factory=list)
 
     def __post_init__(self):
@@ -127,6 +131,9 @@
             self.coef[0] = (signed16(data), signed16(data >> 16))
         elif ADDR_EQ_COEF <= address < ADDR_EQ_COEF + 4 * self.taps:
             self.coef[1 + (address - ADDR_EQ_COEF) // 4] = (signed16(data), signed16(data >> 16))
+        elif address == ADDR_CAPTURE_LENGTH:
+            self.banks = data & 7
+            self.banks_written = True
         else:
             raise ValueError(f"the model takes no configuration write to 0x{address:04x}")
 
@@ -222,10 +229,11 @@
     steps = [regs.gain_step] + [regs.eq_step] * taps
     enables = [regs.gain_adapt] + [regs.eq_adapt] * taps
 
-    # Capture state
+    # Capture state, with the length taken at pair 0 for the whole capture
     armed = regs.armed
     busy = False
     count = 0
+    length = PAIRS_PER_BANK * (BANKS_RESET + 1)
     captures = 0
     pairs = []
 
@@ -380,9 +388,11 @@
                         and min(max(word >> 14, 1), 1023) != applied)
         if valid and (busy or (armed and not step_request)):
             index = count if busy else 0
-            pairs.append(Pair(t, index, (d_i, d_q), (o_i, o_q), index == CAPTURE_PAIRS - 1))
+            if index == 0:
+                length = PAIRS_PER_BANK * (regs.banks + 1)
+            pairs.append(Pair(t, index, (d_i, d_q), (o_i, o_q), index == length - 1))
             count = index + 1
-            if index == CAPTURE_PAIRS - 1:
+            if index == length - 1:
                 busy = False
                 armed = continuous
                 captures += 1
@@ -423,6 +433,9 @@
     for k in range(taps):
         final[ADDR_EQ_COEF + 4 * k] = (coef_i[k + 1] & 0xFFFF) | (coef_q[k + 1] & 0xFFFF) << 16
     final[ADDR_CAPTURE] = count | captures << 16
+    # Compared only where the configuration writes it, so that the older cases keep their files
+    if regs.banks_written:
+        final[ADDR_CAPTURE_LENGTH] = regs.banks
     return Result(pairs, final, record if trace else {}, cycles)
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-20 21:27:03.705198578 +0000
+++ b/model/gen_cases.py	2026-12-20 21:36:33.498774445 +0000
@@ -39,11 +39,16 @@
     preset_gain: bool = True
     seed: int = 1
     gaps: list = field(default_factory=list)
+    banks: int = model.BANKS_RESET
 
     @property
     def loop_gains(self):
         return self.kp | self.ki << 4 | self.gain_step << 8 | self.eq_step << 12
 
+    @property
+    def capture_pairs(self):
+        return model.PAIRS_PER_BANK * (self.banks + 1)
+
 
 CASES = [
     Case("workload", 12000, [(0, 300.45)], 0.3,
@@ -74,6 +79,12 @@
          "Largest loop delay (L = 1024, D = 1023), so the ring reads the oldest word. "
          "One capture.",
          ki=0, seed=5),
+    Case("short_captures", 6000, [(0, 100.8), (300, 100.8), (2300, 101.8)], 0.0,
+         "Continuous captures of two banks (CAPTURE_LENGTH 1, 1,024 pairs). Each capture "
+         "ends with TLAST on pair 1023 and the next one starts again at pair 0. The true "
+         "delay ramps by one sample, so a step of D becomes due during a capture and comes "
+         "in the cycle after that short capture's last pair.",
+         ki=0, continuous=True, seed=6, banks=1),
 ]
 
 
@@ -125,6 +136,8 @@
         gain = 1 / CHANNEL_GAIN
         writes.append((model.ADDR_GAIN, (round(gain.real * 16384) & 0xFFFF)
                        | (round(gain.imag * 16384) & 0xFFFF) << 16))
+    if case.banks != model.BANKS_RESET:
+        writes.append((model.ADDR_CAPTURE_LENGTH, case.banks))
     ctrl = 0x10F | (0x10 if case.continuous else 0)
     writes.append((model.ADDR_CTRL, ctrl))
     return writes
@@ -206,6 +219,10 @@
         f"  DELAY       start {truth[0] + case.start_offset:.4f} (L - 1 {case.start_offset:+.2f})",
         f"  GAIN        {'1 / channel gain' if case.preset_gain else 'reset value'}",
         f"  CTRL        CONTINUOUS {int(case.continuous)}, every loop adapting",
+    ]
+    if case.banks != model.BANKS_RESET:
+        lines.append(f"  CAPTURE_LENGTH  BANKS {case.banks}, {case.capture_pairs} pairs a capture")
+    lines += [
         "",
         "Results",
         "  error power per 1000 captured pairs (dB below the reference):",
@@ -242,7 +259,8 @@
     ends = [p.cycle for p in result.pairs if p.last]
     lines.append("  pair 0 of a capture at cycle " + ", ".join(str(c) for c in starts))
     if ends:
-        lines.append("  pair 4095 of a capture at cycle " + ", ".join(str(c) for c in ends))
+        lines.append(f"  pair {case.capture_pairs - 1} of a capture at cycle "
+                     + ", ".join(str(c) for c in ends))
     for t in range(1, len(applied)):
         if applied[t] != applied[t - 1]:
             lines.append(f"  D {applied[t - 1]} -> {applied[t]} at cycle {t}, capture in "
