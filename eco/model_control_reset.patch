--- a/model/afc_model.py
+++ b/model/afc_model.py
@@ -27,6 +27,8 @@
 DEFAULT_PILOT_GAIN = 32
 DEFAULT_RATE_GAIN = 16
 DEFAULT_SMOOTHING_SHIFT = 3
+CONTROL_RESET = 0b000                # every loop off until CONTROL is written
+LOOPS_ON = 0b111
 
 
 # INTEGER HELPERS
@@ -405,7 +407,7 @@
 
 class Estimator:
     def __init__(self, prefix_gain=DEFAULT_PREFIX_GAIN, pilot_gain=DEFAULT_PILOT_GAIN,
-                 rate_gain=DEFAULT_RATE_GAIN, loop_enable=0b111):
+                 rate_gain=DEFAULT_RATE_GAIN, loop_enable=CONTROL_RESET):
         self.prefix_gain = prefix_gain
         self.pilot_gain = pilot_gain
         self.rate_gain = rate_gain
@@ -414,6 +416,9 @@
         self.rate_word = 0
         self.angles = []                        # (kind, carrier, angle)
 
+    def write_control(self, value):
+        self.loop_enable = value & LOOPS_ON
+
     def write_increment(self, carrier, value):
         self.loops[carrier].increment = value & 0xFFFFFFFF
 
--- a/model/closed_loop.py
+++ b/model/closed_loop.py
@@ -1,19 +1,23 @@
-from afc_model import CARRIERS, Derotator, Framer, Tracker, prefix_correlate, wrap
+from afc_model import CARRIERS, LOOPS_ON, Derotator, Framer, Tracker, prefix_correlate, wrap
 from ofdm_signal import OfdmSource, WordStream, pilot_bins
 
 SUBCARRIER_INCREMENT = 2.0 ** 32 / 1024         # increment of one subcarrier spacing
 
 
 def run(symbols, offsets=(0.0,) * CARRIERS, drift=0.0, snr_db=None, seed=1,
-        timing_offset=0, prefix_offsets=8, smoothing_shift=3, transform=pilot_bins, rate_delay=0, **gains):
+        timing_offset=0, prefix_offsets=8, smoothing_shift=3, transform=pilot_bins, rate_delay=0,
+        loop_enable=LOOPS_ON, **gains):
     """Runs the block on every carrier with the rate word fed back to the sources.
 
+    The loops are on from the first symbol, as after a write of CONTROL that
+    follows the reset.
+
     A symbol is generated with the rate word after the pilots of two symbols
     earlier, which is when a correction reaches the synthesizer. rate_delay
     adds whole symbol periods to that, as a long FFT round trip does.
     """
     tracker = Tracker(transform, prefix_offsets=prefix_offsets,
-                      smoothing_shift=smoothing_shift, **gains)
+                      smoothing_shift=smoothing_shift, loop_enable=loop_enable, **gains)
     streams = [WordStream(OfdmSource(seed + 17 * carrier, offsets[carrier], drift, snr_db),
                           timing_offset)
                for carrier in range(CARRIERS)]
--- a/model/test_loops.py
+++ b/model/test_loops.py
@@ -5,7 +5,8 @@
 
 import closed_loop
 import loop_poles
-from afc_model import (CARRIERS, Estimator, PilotResult, PrefixResult, Tracker, arctangent, wrap)
+from afc_model import (CARRIERS, LOOPS_ON, SETTLED_BURSTS, Estimator, PilotResult, PrefixResult, Tracker,
+                       arctangent, wrap)
 from ofdm_signal import PILOT_BINS, OfdmSource, WordStream, pilot_bins
 
 
@@ -91,7 +92,7 @@
     def test_hold_independent_of_pilot_latency(self):
         prefix = PrefixResult(True, 0, 1000, 300, [], [], [], [])
         pilot = PilotResult(True, 1000, 350, 1000, 1)
-        early, late = Estimator(), Estimator()
+        early, late = Estimator(loop_enable=LOOPS_ON), Estimator(loop_enable=LOOPS_ON)
         used_early, used_late = [], []
         for burst in range(6):
             used_early.append(early.increment_load(0))
@@ -106,10 +107,32 @@
         self.assertNotEqual(used_early[1], used_early[2])
 
 
+    def test_loops_off_until_control_written(self):
+        prefix = PrefixResult(True, 0, 1000, 300, [], [], [], [])
+        pilot = PilotResult(True, 1000, 350, 1000, 1)
+        estimator = Estimator()
+        used = []
+        for burst in range(SETTLED_BURSTS + 2):
+            used.append(estimator.increment_load(0))
+            estimator.prefix_result(0, burst, prefix)
+            estimator.pilot_result(0, burst, pilot)
+        self.assertEqual(set(used), {0})
+        self.assertEqual(estimator.rate_word, 0)
+        self.assertEqual(estimator.loops[0].settled, SETTLED_BURSTS)
+
+        estimator.write_control(LOOPS_ON)
+        for burst in range(SETTLED_BURSTS + 2, SETTLED_BURSTS + 5):
+            used.append(estimator.increment_load(0))
+            estimator.prefix_result(0, burst, prefix)
+            estimator.pilot_result(0, burst, pilot)
+        self.assertEqual(used[-2], 0)
+        self.assertNotEqual(used[-1], 0)
+        self.assertNotEqual(estimator.rate_word, 0)
+
     def test_terms_rounded_separately(self):
         prefix = PrefixResult(True, 0, 1000, -297, [], [], [], [])
         pilot = PilotResult(True, 1000, -350, 1000, 1)
-        estimator = Estimator(prefix_gain=3, pilot_gain=5)
+        estimator = Estimator(prefix_gain=3, pilot_gain=5, loop_enable=LOOPS_ON)
         for burst in range(3):
             estimator.increment_load(0)
             estimator.prefix_result(0, burst, prefix)
@@ -132,7 +155,7 @@
             count[0] += 1
             return None if count[0] == 4 else pilot_bins(real, imag)
 
-        tracker = Tracker(transform)
+        tracker = Tracker(transform, loop_enable=LOOPS_ON)
         stream = WordStream(OfdmSource(seed=4, offset=0.05))
         for _ in range(8):
             tracker.words(0, *stream.next_symbol())
