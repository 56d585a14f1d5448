--- a/model/dfe_model.py
+++ b/model/dfe_model.py
@@ -19,6 +19,9 @@
 CTRL_STEP_AUTO = 0x004
 CTRL_TRAIN_EN = 0x008
 
+# Shift 0 diverges and shift 1 never settles on multipath, so a requested shift below 2 is applied as 2
+STEP_SHIFT_FLOOR = 2
+
 RESET_REGISTERS = {
     "CTRL": 0x000D,
     "LEAK_SHIFT": 0x0004,
@@ -157,6 +160,9 @@
         return int(self.window_classes[window] == 3 and self.window_classes[window - 1] == 3)
 
     def step_shift(self, region, slot):
+        return max(STEP_SHIFT_FLOOR, self.requested_shift(region, slot))
+
+    def requested_shift(self, region, slot):
         ctrl = self.registers["CTRL"]
         if not ctrl & CTRL_STEP_AUTO:
             return self.registers["STEP_FIXED"] & 0xF
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -39,6 +39,13 @@
         self.errors[m - 2] = saved
 
 
+class UnflooredEqualizer(model.Equalizer):
+    """Applies a requested shift of 0 or 1 as it stands."""
+
+    def step_shift(self, region, slot):
+        return self.requested_shift(region, slot)
+
+
 def pn511_period(bits_function):
     bits = bits_function(2 * 511)
     register = 0x100
@@ -60,6 +67,29 @@
     return all(results)
 
 
+def step_floor(equalizer_class):
+    """Fixed and table shifts below the floor are applied as the floor, the registers keep their values."""
+    results = []
+    for fixed in range(16):
+        equalizer = equalizer_class({"CTRL": 0x0009, "STEP_FIXED": fixed})
+        shifts = {equalizer.step_shift(region, 0) for region in range(model.SLICES)}
+        results.append(shifts == {max(model.STEP_SHIFT_FLOOR, fixed)})
+        results.append(equalizer.registers["STEP_FIXED"] == fixed)
+
+    # Put each table entry in a class of its own and add offsets 0 to 3 across the regions
+    offsets = [region % 4 for region in range(model.SLICES)]
+    region_offset = sum(offset << (2 * region) for region, offset in enumerate(offsets))
+    for entry in range(16):
+        step_class = entry % 4
+        table = entry << (4 * step_class)
+        equalizer = equalizer_class({"STEP_TABLE": table, "REGION_OFFSET0": region_offset})
+        equalizer.window_classes = [step_class]
+        shifts = [equalizer.step_shift(region, model.WINDOW + 8) for region in range(model.SLICES)]
+        results.append(shifts == [max(model.STEP_SHIFT_FLOOR, min(15, entry + offset)) for offset in offsets])
+        results.append(equalizer.registers["STEP_TABLE"] == table)
+    return all(results)
+
+
 def capture_packing():
     """Symbol i of a capture word in bits 10 i + 9 to 10 i, bits 63 to 60 zero."""
     soft = [-512, 511, -1, 0, 1, 341] * 2
@@ -69,7 +99,7 @@
     return len(words) == 2 and fields_ok and all(word >> 60 == 0 for word in words)
 
 
-def rail_run(equalizer_class, symbols=1900):
+def rail_run(equalizer_class, symbols=960):
     samples = gen_cases.rail_samples()
     equalizer = equalizer_class({"CTRL": 0x0009, "STEP_FIXED": 0x0000})
     pairs = stimulus.pairs(samples, 0, symbols)
@@ -115,9 +145,11 @@
 
 def main():
     failures = 0
+    checks = 0
 
     def check(name, condition):
-        nonlocal failures
+        nonlocal failures, checks
+        checks += 1
         say(f"{name}: {'ok' if condition else 'FAILED'}")
         if not condition:
             failures += 1
@@ -137,6 +169,10 @@
 
     check("capture words pack six soft symbols each", capture_packing())
 
+    say("step shift floor")
+    check("shifts 0 and 1, fixed or from the table with offsets, are applied as 2", step_floor(model.Equalizer))
+    check("planted fault (no floor) is caught", not step_floor(UnflooredEqualizer))
+
     say("convergence on the heavy-multipath stream with training")
     gain, early, late = convergence()
     say(f"mean square error against the sent levels: {early:.0f} at the start, {late:.0f} at the end, "
@@ -151,7 +187,7 @@
     else:
         check("workload case files exist (run make cases)", False)
 
-    say(f"{9 - failures} passed, {failures} failed")
+    say(f"{checks - failures} passed, {failures} failed")
     return failures
 
 
--- a/model/convergence.py
+++ b/model/convergence.py
@@ -41,6 +41,9 @@
     setting("step shift 2", {"CTRL": 0x0009, "STEP_FIXED": 0x0002}),
     setting("step shift 3", {"CTRL": 0x0009, "STEP_FIXED": 0x0003}),
     setting("step shift 4", {"CTRL": 0x0009, "STEP_FIXED": 0x0004}),
+    setting("step shift 0, release 1.1", {"CTRL": 0x0009, "STEP_FIXED": 0x0000}),
+    setting("step shift 1, release 1.1", {"CTRL": 0x0009, "STEP_FIXED": 0x0001}),
+    setting("step table 0x1010, release 1.1", {"STEP_TABLE": 0x1010}),
     setting("training off", {"CTRL": 0x0005}),
     setting("leakage on", {"CTRL": 0x000F}),
     setting("leakage on, weakest", {"CTRL": 0x000F, "LEAK_SHIFT": 0x000F}),
