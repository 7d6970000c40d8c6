--- a/model/cde_model.py
+++ b/model/cde_model.py
@@ -25,6 +25,9 @@
 
 BITREV6 = np.array([bitrev6(value) for value in range(POINTS)])
 
+# data path units in the bit order of SAT_UNITS
+UNITS = ("fft_col", "twiddle", "fft_row", "response", "ifft_row", "twiddle_conj", "ifft_col", "output")
+
 
 # Saturation and rounding
 
@@ -226,12 +229,13 @@
     return int(max(np.abs(re).max(), np.abs(im).max()))
 
 
-def engine_block(block, response, scale, shift, rotators=1, valid=None, trace=None):
+def engine_block(block, response, scale, shift, rotators=1, valid=None, trace=None, units=None):
     """One 4,096-sample block through the data path.
 
     Returns the 4,096 output pairs in natural order (before the overlap is
     dropped) and the saturation count. If trace is a dict, it receives the peak
-    magnitude after every unit and after every FFT stage.
+    magnitude after every unit and after every FFT stage. If units is a dict, it
+    receives the number of clamped components of each unit, by its name in UNITS.
     """
     data = np.array(block, dtype=np.int64).reshape(FRAME, 2)
     response = np.array(response, dtype=np.int64).reshape(FRAME, 2)
@@ -245,6 +249,11 @@
         if trace is not None:
             trace[name] = max(trace.get(name, 0), peak)
 
+    def clamped(unit, saturated):
+        if units is not None:
+            units[unit] = units.get(unit, 0) + saturated
+        return saturated
+
     def run_fft(name, unit, re, im, inverse):
         peaks = []
         re, im, saturated = fft64_rows(re, im, scale_field(scale, unit), inverse, rotators, peaks)
@@ -260,49 +269,60 @@
 
     # column FFT and twiddle, rows b, entries j
     re, im, saturated = run_fft("fft_col", 0, re, im, False)
-    count += saturated
+    count += clamped("fft_col", saturated)
     re, im, saturated = rotate(re, im, twiddle_exponents(), conjugate=False)
-    count += saturated
+    count += clamped("twiddle", saturated)
     record("twiddle", _peak(re, im))
 
     # transpose and row FFT, rows j, entries m
     re, im, saturated = run_fft("fft_row", 1, re.T, im.T, False)
-    count += saturated
+    count += clamped("fft_row", saturated)
 
     # response
     re, im, saturated = multiply_response(re, im, response, shift)
-    count += saturated
+    count += clamped("response", saturated)
     record("response", _peak(re, im))
 
     # row IFFT and conjugate twiddle, rows j, entries b
     re, im, saturated = run_fft("ifft_row", 2, re, im, True)
-    count += saturated
+    count += clamped("ifft_row", saturated)
     re, im, saturated = rotate(re, im, twiddle_exponents().T, conjugate=True)
-    count += saturated
+    count += clamped("twiddle_conj", saturated)
     record("twiddle_conj", _peak(re, im))
 
     # transpose and column IFFT, rows b, entries a
     re, im, saturated = run_fft("ifft_col", 3, re.T, im.T, True)
-    count += saturated
+    count += clamped("ifft_col", saturated)
 
     # output corner turn to n = 64a + b and output rounding
     re, count_re = sat10(rnd(re.T.reshape(FRAME), INPUT_SHIFT))
     im, count_im = sat10(rnd(im.T.reshape(FRAME), INPUT_SHIFT))
-    count += count_re + count_im
+    count += clamped("output", count_re + count_im)
     return np.stack([re, im], axis=1), count
 
 
+def unit_mask(units):
+    """SAT_UNITS bits of the units that clamped at least one component."""
+    return sum(1 << bit for bit, name in enumerate(UNITS) if units.get(name, 0))
+
+
 def engine(blocks, response, overlap, scale, shift, rotators=1, valid=None):
-    """Every block through the engine, each block's kept samples and the sticky flags."""
+    """Every block through the engine, each block's kept samples and the sticky flags.
+
+    The flags hold SAT and GAP as booleans and, under "units", the SAT_UNITS
+    bits of each block.
+    """
     outputs = []
-    flags = {"sat": False, "gap": False}
+    flags = {"sat": False, "gap": False, "units": []}
     for index, block in enumerate(blocks):
         block_valid = None if valid is None else valid[index]
         if block_valid is not None and not all(block_valid):
             flags["gap"] = True
-        result, count = engine_block(block, response, scale, shift, rotators, block_valid)
+        units = {}
+        result, count = engine_block(block, response, scale, shift, rotators, block_valid, units=units)
         if count:
             flags["sat"] = True
+        flags["units"].append(unit_mask(units))
         outputs.append([(int(a), int(b)) for a, b in result[overlap:]])
     return outputs, flags
 
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -17,6 +17,24 @@
 SATURATION_SCALE = cde_model.SCALE_DEFAULT & ~0xFFF
 CFGRESET_SCALE = 0x5550FF
 
+# One block for each unit, in which that unit alone clamps, as (tones, hold,
+# SCALE, SHIFT) for stimulus.tone_block, with the example response and the
+# default overlap. The twiddle's block holds each value for a row of 64
+# samples, so every column FFT gives the same large bin, which the twiddle then
+# turns onto an axis. The row IFFT gets two bins in one row and the column IFFT
+# two in one column. The values were picked by running the model over these
+# forms of stimulus, and main() fails if another unit clamps as well.
+UNIT_CASES = {
+    "fft_col": ([(0, 460, 4)], 1, 0x7C3FC0, 26),
+    "twiddle": ([(53, 270, 26)], 64, 0x3C7FCF, 27),
+    "fft_row": ([(0, 410, 28)], 1, 0xFFF01F, 23),
+    "response": ([(3889, 30, 3)], 1, 0x7C7FFF, 0),
+    "ifft_row": ([(2240, 130, 14), (1280, 130, 22)], 1, 0xFC0FFF, 12),
+    "twiddle_conj": ([(34, 410, 15)], 1, 0x1C0FDF, 14),
+    "ifft_col": ([(25, 20, 18), (57, 20, 1)], 1, 0xE0007F, 14),
+    "output": ([(63, 180, 5)], 1, 0x0007DF, 15),
+}
+
 
 def random_blocks(seed, overlap, count):
     stream = stimulus.qpsk_stream(seed, stimulus.stream_length(overlap, count))
@@ -57,6 +75,9 @@
         ("gaps", gaps_blocks, [list(mask) for mask in masks], 1024, default_scale, default_shift),
         ("saturation", dc_block, None, 1024, SATURATION_SCALE, default_shift),
         ("cfgreset", random_blocks(513, 512, 4), None, 512, CFGRESET_SCALE, default_shift),
+    ] + [
+        (f"sat_{unit}", [stimulus.tone_block(tones, hold)], None, 1024, scale, shift)
+        for unit, (tones, hold, scale, shift) in UNIT_CASES.items()
     ]
 
 
@@ -82,6 +103,7 @@
         "response.hex": response_lines,
         "input.hex": input_lines,
         "expected.hex": expected_lines,
+        "units.hex": [f"{units:02x}" for units in flags["units"]],
         "README.txt": [f"Generated by model/gen_vectors.py with the command {COMMAND}."],
     }, flags
 
@@ -109,13 +131,20 @@
     arguments = parser.parse_args()
     results = generate(arguments.output, arguments.cases)
     for name, flags in results.items():
-        print(f"{name}: sat {int(flags['sat'])} gap {int(flags['gap'])}")
+        units = " ".join(f"{mask:02x}" for mask in flags["units"])
+        print(f"{name}: sat {int(flags['sat'])} gap {int(flags['gap'])} units {units}")
     expected = {"saturation": {"sat": True, "gap": False}, "gaps": {"sat": False, "gap": True}}
+    for unit in UNIT_CASES:
+        expected[f"sat_{unit}"] = {"sat": True, "gap": False}
+    failed = 0
     for name, flags in results.items():
-        if flags != expected.get(name, {"sat": False, "gap": False}):
+        if {key: flags[key] for key in ("sat", "gap")} != expected.get(name, {"sat": False, "gap": False}):
             print(f"FAIL: {name} has unexpected flags {flags}")
-            return 1
-    return 0
+            failed = 1
+        if name.startswith("sat_") and flags["units"] != [1 << cde_model.UNITS.index(name[4:])]:
+            print(f"FAIL: {name} clamps in units {flags['units']}, not in {name[4:]} alone")
+            failed = 1
+    return failed
 
 
 if __name__ == "__main__":
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -40,3 +40,18 @@
 
 def stream_length(overlap, count):
     return (count - 1) * (FRAME - overlap) + FRAME
+
+
+def tone_block(tones, hold=1):
+    """One block of summed complex tones, rounded to integer (i, q) pairs.
+
+    Each tone is (bin, amplitude, phase in sixteenths of pi). With hold > 1 each
+    value is held for hold samples.
+    """
+    time = hold * (np.arange(FRAME) // hold)
+    signal = sum(amplitude * np.exp(1j * (2 * np.pi * frequency * time / FRAME + np.pi * phase / 16))
+                 for frequency, amplitude, phase in tones)
+    pairs = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1).astype(np.int64)
+    if pairs.max() > 511 or pairs.min() < -512:
+        raise ValueError(f"tones {tones} leave the 10-bit range")
+    return [(int(i), int(q)) for i, q in pairs]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -114,6 +114,27 @@
         assert count == 0, f"tone at bin {frequency} saturates {count} times"
 
 
+def test_unit_counts_add_up_to_the_saturation_count():
+    response = stimulus.example_response()
+    blocks = [[(stimulus.QPSK_LEVEL, stimulus.QPSK_LEVEL)] * cde_model.FRAME]
+    blocks += [stimulus.tone_block(tones, hold) for tones, hold, _, _ in gen_vectors.UNIT_CASES.values()]
+    for block in blocks:
+        for scale, shift in ((gen_vectors.SATURATION_SCALE, 15), (0, 0), (0x3F, 20)):
+            units = {}
+            _, count = cde_model.engine_block(block, response, scale, shift, units=units)
+            assert sorted(units) == sorted(cde_model.UNITS)
+            assert sum(units.values()) == count
+            assert (cde_model.unit_mask(units) != 0) == (count != 0)
+
+
+def test_unit_cases_clamp_in_their_unit_alone():
+    response = stimulus.example_response()
+    for unit, (tones, hold, scale, shift) in gen_vectors.UNIT_CASES.items():
+        units = {}
+        cde_model.engine_block(stimulus.tone_block(tones, hold), response, scale, shift, units=units)
+        assert cde_model.unit_mask(units) == 1 << cde_model.UNITS.index(unit), (unit, units)
+
+
 def test_engine_matches_double_precision_reference():
     overlap = 1024
     blocks = gen_vectors.random_blocks(99, overlap, 2)
@@ -127,7 +148,7 @@
         noise = sum(np.sum(np.abs(as_complex(o) - r) ** 2) for o, r in zip(outputs, references))
         sqnr = 10 * math.log10(signal / noise)
         assert sqnr >= 45, f"SQNR {sqnr:.2f} dB at rotators {rotators}"
-        assert flags == {"sat": False, "gap": False}
+        assert flags == {"sat": False, "gap": False, "units": [0, 0]}
         assert all(len(kept) == cde_model.FRAME - overlap for kept in outputs)
 
 
@@ -136,7 +157,7 @@
         results = gen_vectors.generate(directory)
         assert results, "no case generated"
         for name in results:
-            for file_name in ("params.hex", "response.hex", "input.hex", "expected.hex", "README.txt"):
+            for file_name in ("params.hex", "response.hex", "input.hex", "expected.hex", "units.hex", "README.txt"):
                 with open(os.path.join(directory, name, file_name)) as handle:
                     fresh = handle.read()
                 with open(os.path.join(gen_vectors.CASES_DIRECTORY, name, file_name)) as handle:
