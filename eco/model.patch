diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -229,6 +229,36 @@
     return f"I reaches 32767 and -32768, Q reaches -32768, largest accumulator {largest} < 2^27"
 
 
+@check
+def saturation_flag():
+    # a full-scale code reaches 2^26 on its diagonal: limited at SHIFT 11, not at 12
+    full = make_chips(1, 8, lambda a, i, c: (-512, -512))
+    expect(spg.burst_saturated(full, 1, 8, 11), "full scale at SHIFT 11 not limited")
+    expect(not spg.burst_saturated(full, 1, 8, 12), "full scale at SHIFT 12 limited")
+
+    # an imaginary part limited comes with a limited diagonal
+    rotated = make_chips(2, 8, lambda a, i, c: (511, 511) if i == 0 else (-511, 511))
+    entries = entries_by_key(spg.burst(rotated, 2, 8, 0))
+    expect(entries[(0, 1)][1] == -32768 and entries[(0, 0)][0] == 32767, f"bin 0 is {entries[(0, 1)]}")
+    expect(spg.burst_saturated(rotated, 2, 8, 0), "a limited imaginary part does not set the flag")
+
+    # the real part's upper bound gives the same flag, from clean to clipped at every shift
+    rng = random.Random(11)
+    counts = [0, 0]
+    for trial in range(240):
+        shift = trial % 16
+        codes = rng.randint(1, 4)
+        antennas = rng.randint(1, 8)
+        top = min(511, max(8, int(math.sqrt(3 * (1 << (15 + shift)) / (16 * antennas)) * rng.uniform(0.7, 1.4))))
+        chips = random_chips(rng, codes, antennas, -top - 1, top)
+        flag = spg.burst_saturated(chips, codes, antennas, shift)
+        expect(flag == spg.burst_saturated_high_real(chips, codes, antennas, shift),
+               f"trial {trial}: K={codes} A={antennas} SHIFT={shift} top {top}")
+        counts[flag] += 1
+    expect(all(counts), f"{counts[0]} clean and {counts[1]} limited bursts")
+    return f"both flags agree on {counts[0]} clean and {counts[1]} limited random bursts"
+
+
 # Entry count, order and link formats
 
 @check
diff -ruN a/model/spg_model.py b/model/spg_model.py
--- a/model/spg_model.py
+++ b/model/spg_model.py
@@ -93,6 +93,13 @@
     return sat16((acc + rounding) >> shift)
 
 
+def limited(acc, shift):
+    """Whether sat16 changes the scaled value."""
+    rounding = 1 << (shift - 1) if shift else 0
+    value = (acc + rounding) >> shift
+    return value != sat16(value)
+
+
 def entry_index(i, j):
     return i * (i + 1) // 2 + j
 
@@ -121,7 +128,7 @@
 
 
 def config_word(codes, antennas, shift):
-    """Ring segment bits [11:0], reserved bit 7 at 0."""
+    """Ring segment bits [11:0], with the read-only bit 7 written as 0."""
     check_config(codes, antennas, shift)
     return (codes - 1) | ((antennas - 1) << 4) | (shift << 8)
 
@@ -153,6 +160,35 @@
     return entries
 
 
+def burst_saturated(chips, codes, antennas, shift):
+    """Saturation flag of one completed burst: an entry limited in its real or imaginary part."""
+    check_config(codes, antennas, shift)
+    check_chips(chips, codes, antennas)
+    for k in range(BINS):
+        real, imag = fold_bin(chips, codes, antennas, k)
+        for i in range(codes):
+            for j in range(i + 1):
+                accr, acci = accumulate(real[i], imag[i], real[j], imag[j])
+                if limited(accr, shift) or limited(acci, shift):
+                    return True
+    return False
+
+
+def burst_saturated_high_real(chips, codes, antennas, shift):
+    """The flag as the lanes compute it, from the real part's upper bound alone."""
+    check_config(codes, antennas, shift)
+    check_chips(chips, codes, antennas)
+    rounding = 1 << (shift - 1) if shift else 0
+    for k in range(BINS):
+        real, imag = fold_bin(chips, codes, antennas, k)
+        for i in range(codes):
+            for j in range(i + 1):
+                accr, _ = accumulate(real[i], imag[i], real[j], imag[j])
+                if (accr + rounding) >> shift > ENTRY_MAX:
+                    return True
+    return False
+
+
 # Response beats
 
 def chip_word(chip):
