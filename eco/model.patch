--- model/rcor_model.py
+++ model/rcor_model.py
@@ -156,6 +156,7 @@
     record: bool
     wide_differences: int = 0
     snapshot: list = None
+    clamps: list = None
 
 
 def run_pass(tile, p, inverse, coverage=None):
@@ -186,16 +187,16 @@
 
 
 def run_product(measurement, reference):
-    saturations = 0
+    clamps = []
     record = False
     for k in range(TILE_SIZE):
         product, count = multiply(measurement.samples[k], reference.samples[k], PRODUCT_MODE)
         measurement.samples[k] = product
-        saturations += count
+        clamps.append(count)
         record = record or sample_uses_top_bit(product)
     measurement.exponent = measurement.exponent + reference.exponent + 1
     measurement.record = record
-    return Step("product", True, saturations, record)
+    return Step("product", True, sum(clamps), record, clamps=clamps)
 
 
 @dataclass
@@ -670,14 +671,25 @@
     tiles: int = 0
 
 
+RELEASES = ("1.0", "1.1")
+
+
 class Core:
     """Transaction-level model of the clk_core control: one call of cycle() is one edge.
 
     The passes and the peak search take no time here, so RUNNING is only seen
     while a finished pair waits for the result register.
+
+    A CLEAR restarts the counters from the events of its own cycle (release 1.1):
+    cycle() applies it before it counts that cycle's framing events, result load
+    and saturations. With release="1.0" the clear is applied after the cycle's
+    framing events, which it drops, as the 1.0 netlist does.
     """
 
-    def __init__(self):
+    def __init__(self, release="1.1"):
+        if release not in RELEASES:
+            raise ValueError(f"release {release} is none of {', '.join(RELEASES)}")
+        self.release = release
         self.memory = {"M": [0] * TILE_SIZE, "R": [0] * TILE_SIZE}
         self.reset()
 
@@ -722,6 +734,10 @@
             self.memory[stream][self.beats[stream]] = word
             self.beats[stream] += 1
 
+        # restart the counters ahead of this cycle's events
+        if command is not None and command.clear and self.release != "1.0":
+            self.clear_counters()
+
         # abandon on framing
         if framing_events:
             self.frame_count = min(COUNTER_MAX, self.frame_count + framing_events)
@@ -741,13 +757,16 @@
         self.start_pair()
         return taken["M"], taken["R"]
 
+    def clear_counters(self):
+        self.saturation_count = 0
+        self.frame_count = 0
+        self.pairs = 0
+        self.framing_flag = False
+        self.saturated_flag = False
+
     def apply(self, command):
-        if command.clear:
-            self.saturation_count = 0
-            self.frame_count = 0
-            self.pairs = 0
-            self.framing_flag = False
-            self.saturated_flag = False
+        if command.clear and self.release == "1.0":
+            self.clear_counters()
         if command.load_centre:
             self.pending_centre = centre_from_address(command.centre)
         if command.stop:
--- model/test_model.py
+++ model/test_model.py
@@ -569,10 +569,10 @@
     check(registers.read(0x008) == 3 and not core.result_valid and not core.armed, "mid-tile first is not a framing event")
     check(not core.ready("M") and not core.ready("R"), "ready outputs stay high after framing")
 
-    # CLEAR in the cycle of a framing event loses the event
+    # CLEAR in the cycle of a framing event counts the event
     registers.write(0x000, 1)
     core.cycle((0, 1), None, model.Command(clear=True))
-    check(registers.read(0x008) == 0 and registers.read(0x001) >> 4 & 1 == 0, "CLEAR with framing")
+    check(registers.read(0x008) == 1 and registers.read(0x001) >> 4 & 1 == 1, "CLEAR with framing")
 
     # START and STOP in one write: STOP wins
     registers.write(0x000, 3)
@@ -630,6 +630,61 @@
     print("  runs, framing, CLEAR, STOP, LOAD_CENTRE, result hold, counter limit, resets")
 
 
+@section
+def clear_in_the_cycle_of_events():
+    square = gen_cases.square_tile()
+    for release, frames in (("1.1", 2), ("1.0", 0)):
+        core = model.Core(release)
+        registers = model.Registers(core)
+
+        # framing events on both streams in the cycle of a CLEAR
+        registers.write(0x000, 1)
+        core.cycle((0, 1), None)
+        registers.write(0x000, 1)
+        core.cycle((0, 1), (0, 2), model.Command(clear=True))
+        status = registers.read(0x001)
+        check(registers.read(0x008) == frames and status >> 4 & 1 == (frames > 0) and not core.armed,
+              f"release {release}: FRAME_COUNT {registers.read(0x008)} STATUS {status:x} after CLEAR with framing")
+
+        # CLEAR on the last beat of a pair, whose result load and saturations fall in that cycle here
+        registers.write(0x003, 1)
+        registers.write(0x000, 1)
+        stream = beats(square)
+        feed(core, stream[:-1], stream[:-1])
+        core.cycle(stream[-1], stream[-1], model.Command(clear=True))
+        saturations = core.results[-1].correlation.saturations
+        status = registers.read(0x001)
+        check(saturations > 0 and registers.read(0x007) == saturations and status >> 16 == 1 and status >> 5 & 1
+              and registers.read(0x008) == 0 and not status >> 4 & 1,
+              f"release {release}: SAT_COUNT {registers.read(0x007)} STATUS {status:x} after CLEAR on the last beat")
+        core.take_result()
+
+        # a CLEAR alone
+        registers.write(0x000, 8)
+        check(registers.read(0x007) == 0 and registers.read(0x008) == 0 and registers.read(0x001) >> 4 == 0,
+              f"release {release}: counters after a CLEAR alone")
+
+    try:
+        model.Core("1.2")
+        check(False, "an unknown release is accepted")
+    except ValueError:
+        pass
+
+    # the clear set: two product steps in a row clamp parts, and nothing saturates after them
+    for index, (result, _) in enumerate(gen_cases.case_words(*gen_cases.SETS["clear"]())[1]):
+        steps = result.correlation.steps
+        product = next(step for step in steps if step.name == "product")
+        counts = [product.clamps[2 * s] + product.clamps[2 * s + 1] for s in range(gen_cases.PRODUCT_STEPS)]
+        last = max(s for s, count in enumerate(counts) if count)
+        check(last >= 1 and counts[last - 1] > 0 and counts[last - 1] != counts[last],
+              f"clear[{index}]: product steps {last - 1} and {last} clamp {counts[last - 1]} and {counts[last]}")
+        check(sum(counts) == product.saturations and sum(step.saturations for step in steps) == product.saturations,
+              f"clear[{index}]: saturations outside the product pass")
+        check(not any(step.halved for step in steps[:steps.index(product)]), f"clear[{index}]: a forward pass halves")
+    print(f"  release 1.1 counts the events of a CLEAR's cycle, release 1.0 drops its framing events;"
+          f" clear set clamps {counts[last - 1]} and {counts[last]} parts in product steps {last - 1} and {last}")
+
+
 # vector files
 
 @section
@@ -669,6 +724,14 @@
             check(core.frame_count == 0 and not core.armed and core.pairs == pairs, f"{name}: end state of the run")
             check(os.path.exists(stored) and filecmp.cmp(fresh, stored, shallow=False),
                   f"tests/cases/{name}.hex is not what the generator writes")
+        for name in gen_cases.STEP_SETS:
+            fresh = os.path.join(directory, f"{name}_steps.hex")
+            stored = os.path.join(gen_cases.CASES, f"{name}_steps.hex")
+            with open(fresh) as handle:
+                words = [int(line, 16) for line in handle.read().splitlines()[1:]]
+            check(len(words) == 1 + words[0] * gen_cases.STEP_WORDS, f"{name}_steps: {len(words)} words")
+            check(os.path.exists(stored) and filecmp.cmp(fresh, stored, shallow=False),
+                  f"tests/cases/{name}_steps.hex is not what the generator writes")
 
     # expectations of the sets
     sets = {name: gen_cases.case_words(*gen_cases.SETS[name]())[1]
@@ -719,7 +782,8 @@
 def main():
     started = time.time()
     for run in (bank_map_and_schedule, correlation_against_floating_point, twiddle_table, multiplier_modes,
-                saturation_and_exponents, parabola_fit, window_and_ties, framing_and_counters, vector_files):
+                saturation_and_exponents, parabola_fit, window_and_ties, framing_and_counters,
+                clear_in_the_cycle_of_events, vector_files):
         run()
     print(f"{len(failures)} failures in {time.time() - started:.1f} s")
     for failure in failures:
--- model/gen_cases.py
+++ model/gen_cases.py
@@ -14,6 +14,8 @@
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 HEADER = "// generated by model/gen_cases.py, do not edit"
 PAIR_WORDS = 4 * model.TILE_SIZE + 4
+PRODUCT_STEPS = model.TILE_SIZE // 2
+STEP_WORDS = PRODUCT_STEPS + 2
 
 
 # tile construction
@@ -78,6 +80,15 @@
     return tile
 
 
+def tone_tile(bins, value):
+    # Each segment holds the same tones at multiples of 16 bins, whose twiddles are exact
+    row = [0j] * model.BINS
+    for tone in bins:
+        for b in range(model.BINS):
+            row[b] += value * 1j ** (tone // 16 * b)
+    return to_words(row * model.SEGMENTS)
+
+
 def designed_tile(peak, values, background):
     # A full-scale impulse well outside the window keeps the rounding of the small values below an LSB or so
     segment, bin_ = peak
@@ -155,6 +166,13 @@
     return pairs, None
 
 
+def clear_set():
+    # No pass halves before the product, so the tones reach the spectrum at (-32768, -32768) in
+    # positions 0 to 2 of both tiles. Products 0 to 2 clamp their real parts, in steps 0 and 1.
+    tile = tone_tile((0, 32, 16), complex(-32, -32))
+    return [(tile, tile, f"tones at bins 0, 16 and 32, run {run}") for run in range(3)], None
+
+
 # Peak, then the peak sample, bin neighbours below and above, segment neighbours below and above
 FIT_DESIGNS = (
     ((1, 5), ((150, 50), (100, 45), (110, 40), (125, 0), (75, 15)), True,
@@ -194,8 +212,12 @@
     "centre": centre_set,
     "small": small_set,
     "fits": fits_set,
+    "clear": clear_set,
 }
 
+# Sets that also get a table of saturations by product step
+STEP_SETS = ("clear",)
+
 
 # file writing
 
@@ -211,6 +233,19 @@
     return words, [(result, note) for result, (_, _, note) in zip(results, pairs)]
 
 
+def step_words(results):
+    # For each pair: forward saturations, the parts clamped in each product step, inverse saturations
+    words = [len(results)]
+    for result in results:
+        steps = result.correlation.steps
+        product = next(step for step in steps if step.name == "product")
+        forward = sum(step.saturations for step in steps[:steps.index(product)])
+        inverse = sum(step.saturations for step in steps[steps.index(product) + 1:])
+        words += [forward] + [product.clamps[2 * s] + product.clamps[2 * s + 1] for s in range(PRODUCT_STEPS)]
+        words += [inverse]
+    return words
+
+
 def summary(name, index, result, note):
     correlation = result.correlation
     peak = result.peak
@@ -257,15 +292,30 @@
         handle.writelines(f"{word:08x}\n" for word in words)
     for index, (result, note) in enumerate(results):
         print(summary(name, index, result, note))
+    if name in STEP_SETS:
+        steps = step_words([result for result, _ in results])
+        with open(os.path.join(directory, f"{name}_steps.hex"), "w") as handle:
+            handle.write(HEADER + "\n")
+            handle.writelines(f"{word:08x}\n" for word in steps)
+        for index in range(len(results)):
+            counts = steps[2 + index * STEP_WORDS:2 + index * STEP_WORDS + PRODUCT_STEPS]
+            print(f"{name}[{index}] product steps with clamped parts:"
+                  f" {', '.join(f'{s}: {count}' for s, count in enumerate(counts) if count)}")
     core, registers = run_on_core(words)
     print(set_summary(name, core, registers))
     return path, results, core
 
 
 def main(arguments):
+    # Write every set, or the sets named after the folder
     directory = arguments[0] if arguments else CASES
+    names = arguments[1:] or list(SETS)
+    unknown = [name for name in names if name not in SETS]
+    if unknown:
+        print(f"gen_cases: no set {', '.join(unknown)}", file=sys.stderr)
+        return 1
     os.makedirs(directory, exist_ok=True)
-    for name in SETS:
+    for name in names:
         write_set(name, directory)
     return 0
 
