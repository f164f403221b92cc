--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -405,8 +405,9 @@
         "",
         "Each case holds ``in.txt``, one input beat a line (``in_last``, then ``in_data`` in 12 hex digits), and",
         "``out.txt``, the expected output beats (``out_last``, then ``out_data`` in 16 hex digits). Lines that start",
-        "with ``#`` are comments. Every case begins with its own configuration packet and ends with a status beat,",
-        "so the cases can run after a reset or back to back.",
+        "with ``#`` are comments. Every case begins with its own configuration packet and ends with a status beat.",
+        "Its status words number the regions from 0 (bits 63:61), as after a reset, so every case must start from a",
+        "reset.",
         "",
     ]
     rows = [("Case", "Exercises", "Status beats")]
--- a/model/unwrap_model.py
+++ b/model/unwrap_model.py
@@ -48,6 +48,8 @@
 FLAG_UNKNOWN_TYPE = 1 << 58
 FLAG_REJECTED_CONFIG = 1 << 59
 FLAG_LONG_CONFIG = 1 << 60
+REGION_LSB = 61
+REGION_NUMBERS = 8  # the field counts status beats since reset, modulo 8
 
 STAGES = ("A", "B", "eigen", "C", "D", "p", "x", "r")
 
@@ -260,8 +262,9 @@
     return [(0, int(v)) for v in words]
 
 
-def status_word(solution, flags):
-    word = solution.residual & RESIDUAL_MASK
+def status_word(solution, flags, region_number=0):
+    word = (region_number % REGION_NUMBERS) << REGION_LSB
+    word |= solution.residual & RESIDUAL_MASK
     word |= solution.iterations << ITERATIONS_LSB
     if solution.converged:
         word |= FLAG_CONVERGED
@@ -277,21 +280,29 @@
     limit: int
     threshold: int
     first_beat: int  # index of the header in the input
+    number: int = 0  # region number of the status word
 
 
 class Unwrapper:
     """Packet parser and sequencer state, from reset."""
 
     def __init__(self, preconditioner=None):
+        self.preconditioner = preconditioner
+        self.reset()
+
+    def reset(self):
+        """State at the end of a reset: configuration, pending flags and region count."""
         self.limit = LIMIT_RESET
         self.threshold = THRESHOLD_RESET
         self.pending = 0
-        self.preconditioner = preconditioner
+        self.status_beats = 0
 
     def run(self, beats):
         """Output beats (last, data) and Region records for a list of input beats.
 
-        A packet cut off by the end of the list produces no output.
+        A packet cut off by the end of the list produces no output. The configuration, the pending
+        flags and the count of status beats carry over to the next call. reset() sets them as a reset
+        does, so a region that a reset cuts off is not counted.
         """
         outputs = []
         regions = []
@@ -354,11 +365,13 @@
 
             phase, weight = unpack_pixels(data_beats)
             solution = solve(phase, weight, self.limit, self.threshold, self.preconditioner)
-            status = status_word(solution, flags | self.pending)
+            number = self.status_beats % REGION_NUMBERS
+            status = status_word(solution, flags | self.pending, number)
             self.pending = 0
+            self.status_beats += 1
             outputs.extend(output_beats(solution.x))
             outputs.append((1, status))
-            regions.append(Region(solution, status, self.limit, self.threshold, header))
+            regions.append(Region(solution, status, self.limit, self.threshold, header, number))
 
             if flags & FLAG_LONG:
                 position = discard_to_last(position)
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -396,6 +396,39 @@
     assert status >> 61 == 0
 
 
+# REGION NUMBER
+
+def header_only_regions(count):
+    return [(1, region_header())] * count
+
+
+def region_numbers(regions):
+    return [region.status >> model.REGION_LSB for region in regions]
+
+
+def test_region_number_counts_status_beats_modulo_8():
+    _, regions = run(header_only_regions(10))
+    assert region_numbers(regions) == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]
+    assert [region.number for region in regions] == region_numbers(regions)
+
+
+def test_region_number_leaves_the_other_bits():
+    phase, weight = small_region(20)
+    outputs, regions = run([(1, config_beat(1, 0))] + region_packet(phase, weight) + region_packet(phase, weight))
+    assert regions[1].status == regions[0].status | 1 << model.REGION_LSB
+    assert outputs[:1024] == outputs[1025:2049]
+
+
+def test_reset_returns_the_region_number_to_zero():
+    unwrapper = model.Unwrapper()
+    _, first = unwrapper.run([(1, config_beat(4, 9))] + header_only_regions(3))
+    _, back_to_back = unwrapper.run(header_only_regions(1))
+    unwrapper.reset()
+    _, after_reset = unwrapper.run(header_only_regions(2))
+    assert region_numbers(first + back_to_back + after_reset) == [0, 1, 2, 3, 0, 1]
+    assert (after_reset[0].limit, after_reset[0].threshold) == (32, 0)
+
+
 # CASES
 
 CASE_NAMES = [
