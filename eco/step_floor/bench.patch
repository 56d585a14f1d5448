--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1161,13 +1161,23 @@
     epoch = start_epoch(run, registers, 0, "saturation", stream=streams["rail"])
 
     # Drive taps to the rails at the largest step, leakage off
-    run.hold_at(1900)
+    run.hold_at(960)
     hold = run.held_symbol()
     run.wait_ns(1000)
     epoch.advance(hold)
     if min(epoch.model.saturations) == 0:
         raise RuntimeError(f"saturation: rails not reached in both directions {epoch.model.saturations}")
-    for sram, word, lane in ((0, 4, 2), (0, 4, 3), (0, 5, 0), (2, 0, 0), (2, 1, 1), (4, 3, 2)):
+
+    # Read FF tap 9 at unity, FF taps 6 and 21 (Q) and the FB taps at their rails
+    plus_tap, minus_tap = RAIL_FB_TAPS
+    taps = [(0, 4, 2, 0x4000), (0, 3, 0, 0x7FFF), (1, 2, 3, 0x8000)]
+    for tap, value in ((plus_tap, 0x7FFF), (minus_tap, 0x8000)):
+        taps.append((2 + (tap - 1) // 32, (tap - 1) % 32 // 4, (tap - 1) % 4, value))
+    words = epoch.model.coefficient_words()
+    for sram, word, lane, value in taps:
+        if words[sram, word, lane] != value:
+            raise RuntimeError(f"saturation: word {word} lane {lane} of SRAM {sram} is "
+                               f"{words[sram, word, lane]:04X} at {hold}, not {value:04X}")
         run.read_live(sram, word, lane, exact=hold)
 
     # Switch leakage on
@@ -1176,7 +1186,48 @@
     epoch.model.write("LEAK_SHIFT", 0)
     epoch.model.write("CTRL", 0x000B)
     run.release()
-    run.wait_pairs(2500)
+    run.wait_pairs(1560)
+    run.end()
+    return run
+
+
+def run_step_floor(streams):
+    run = new_run("step_floor", streams)
+    registers = {"CTRL": 0x0009, "STEP_FIXED": 0x0000}
+    bring_up(run, registers)
+    run.read("STEP_FIXED", 0x0000)
+    epoch = start_epoch(run, registers, 0, "step shifts below the floor")
+    taps = ((0, 4, 2), (1, 0, 1), (2, 0, 0), (model.SLICES - 1, 7, 3))
+
+    # Give the regions offsets 0 to 3 in turn, so that table entries 0 and 1 fall below and above the floor
+    region_offset = sum((region % 4) << (2 * region) for region in range(model.SLICES))
+    # STEP_FIXED 3 lies above the floor and is applied as written, unlike entry 0 of the table at
+    # class 0 (shift 2), so the third stretch also shows that STEP_AUTO 0 takes effect
+    changes = (
+        (300, {"STEP_FIXED": 0x0001}),
+        (450, {"STEP_FIXED": 0x0003}),
+        (600, {"STEP_TABLE": 0x3210, "REGION_OFFSET0": region_offset, "THRESH0": 0x1000, "CTRL": 0x000D}),
+        (1300, {}),
+    )
+
+    # Stop the input, read taps and change the step settings
+    for pair, writes in changes:
+        run.hold_at(pair)
+        hold = run.held_symbol()
+        run.wait_ns(1000)
+        epoch.advance(hold)
+        for sram, word, lane in taps:
+            run.read_live(sram, word, lane, exact=hold)
+        for name, value in writes.items():
+            run.write(name, value)
+            run.read(name, value)
+            epoch.model.write(name, value)
+        run.release()
+
+    # Check that window 0 put class 1 in force, so that table entries 0 and 1 both acted
+    if epoch.model.step_class(hold) != 1:
+        raise RuntimeError(f"step_floor: class {epoch.model.step_class(hold)} in force at {hold}, not 1")
+    run.wait_pairs(1400)
     run.end()
     return run
 
@@ -1230,20 +1281,50 @@
     return {"i": i, "q": q, "seg": seg, "fld": fld}
 
 
-def rail_samples(scale=12, echo=24, echo_delay=16, segments=4, seed=23):
-    """Small on-time symbols that ask for a gain above the coefficient range."""
-    levels, seg, fld = stimulus.symbol_levels(segments, seed, field_every=1)
-    on_time = scale * levels.astype(float)
-
-    # Echo each symbol beyond the reach of the FF taps, which drives FF and FB taps to both rails
-    on_time[echo_delay:] += echo * levels[:-echo_delay]
-    on_time[np.arange(len(levels)) % model.SEGMENT > 514] = 0.0
-    rng = np.random.default_rng(seed + 1)
-    i = np.zeros(2 * len(levels))
-    i[0::2] = on_time
-    i += rng.normal(0.0, 0.7, len(i))
-    q = rng.normal(0.0, 0.7, len(i))
-    return {"i": stimulus.quantize(i), "q": stimulus.quantize(q), "seg": seg, "fld": fld, "levels": levels}
+# FB taps that the rail stream drives to +32767 and to -32768
+RAIL_FB_TAPS = (33, 19)
+
+
+def rail_samples(segments=4):
+    """Training levels on every symbol, with a job for each symbol phase t % 4."""
+    # Repeat the 515 training levels of a field-sync segment with nothing between them, so that every
+    # symbol is trained
+    levels = np.tile(model.TRAINING_LEVELS, segments)
+    count = len(levels)
+    seg = (np.arange(count) % len(model.TRAINING_LEVELS) == 0).astype(np.int64)
+    phase = np.arange(count) % 4
+    plus_tap, minus_tap = RAIL_FB_TAPS
+
+    def level_sign(offset):
+        shifted = np.zeros(count, dtype=np.int64)
+        if offset >= 0:
+            shifted[:count - offset] = levels[offset:] // 5
+        else:
+            shifted[-offset:] = levels[:count + offset] // 5
+        return shifted
+
+    i = np.zeros(2 * count, dtype=np.int64)
+    q = np.zeros(2 * count, dtype=np.int64)
+    on_time, odd, quadrature = i[0::2], i[1::2], q[0::2]
+
+    # A quarter of the taps updates in each slot, so every tap learns from one phase only. FF tap 9
+    # learns from phase 0, which gets no on-time sample, and so stays at unity for the other phases.
+
+    # Invert phase 3 at full scale. FF taps 6 and 21 (Q) see its level in the odd sample of symbol
+    # t + 1 and the Q sample of symbol t - 6, too small to cancel the error within their range.
+    on_time[phase == 3] = -511 * level_sign(0)[phase == 3]
+    odd[phase == 0] = 100 * level_sign(-1)[phase == 0]
+    quadrature[phase == 1] = 100 * level_sign(6)[phase == 1]
+
+    # Send phase 1 at full scale, and again through FF tap 6, so that its decisions stay at +-7
+    on_time[phase == 1] = 511 * level_sign(0)[phase == 1]
+    odd[phase == 2] = 511 * level_sign(-1)[phase == 2]
+
+    # Echo phase 1 into phases 2 and 0, larger than FB taps 33 and 19 can cancel with decisions of 7
+    on_time[phase == 2] = -511 * level_sign(-plus_tap)[phase == 2]
+    quadrature[phase == 0] = -150 * level_sign(6 - plus_tap)[phase == 0]
+    odd[phase == 1] = 511 * level_sign(-1 - minus_tap)[phase == 1]
+    return {"i": i, "q": q, "seg": seg, "fld": seg.copy(), "levels": levels}
 
 
 def multipath_samples():
@@ -1262,7 +1343,7 @@
 
 
 RUNS = [run_workload, run_throughput, run_fifo, run_reset_chip, run_reset_core, run_reset_smp,
-        run_host, run_bist, run_saturation, run_impulse]
+        run_host, run_bist, run_saturation, run_impulse, run_step_floor]
 
 
 STREAMS = None
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=host",
       "+test=bist",
       "+test=saturation",
-      "+test=impulse"
+      "+test=impulse",
+      "+test=step_floor"
     ]
   },
   "spec": "doc/specification.rst",
