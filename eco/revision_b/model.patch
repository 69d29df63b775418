--- a/model/ilb_model.py
+++ b/model/ilb_model.py
@@ -16,6 +16,7 @@
 ADDRESSES_PER_SLOT = 32
 LLR_MIN = -8
 LLR_MAX = 7
+READ_MIN = -7
 
 
 # Stride-by-four permutation
@@ -119,9 +120,11 @@
 
 
 # Saturation
+# Revision B reads a difference of -8 or less as -7, so that the decoder
+# never sees 4'b1000. Stored LLRs and extrinsics keep the full range.
 
 def sat(value):
-    return np.clip(value, LLR_MIN, LLR_MAX)
+    return np.clip(value, READ_MIN, LLR_MAX)
 
 
 def to_nibble(values):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -121,15 +121,54 @@
     return m.from_nibble(value)
 
 
-@pytest.mark.parametrize("function, broken", [(m.sat, False), (wrapping_difference, True)])
+def revision_a_clamp(value):
+    return np.clip(value, -8, 7)
+
+
+@pytest.mark.parametrize("function, broken", [
+    (m.sat, False),
+    (wrapping_difference, True),
+    (revision_a_clamp, True),
+])
 def test_saturation(function, broken):
     differences = np.arange(-15, 16)
-    expected = np.minimum(np.maximum(differences, -8), 7)
+    expected = np.minimum(np.maximum(differences, -7), 7)
     wrong = np.count_nonzero(function(differences) != expected)
     print(f"{len(differences)} differences checked, {wrong} wrong")
     assert bool(wrong) == broken
 
 
+@pytest.mark.parametrize("llr, ext, expected", [
+    (-8, 0, -7),
+    (-8, 1, -7),
+    (-1, 7, -7),
+    (-5, 3, -7),
+    (-8, 7, -7),
+    (-8, -1, -7),
+    (-7, 0, -7),
+    (-8, -8, 0),
+    (7, -8, 7),
+    (7, 0, 7),
+])
+def test_saturation_cases(llr, ext, expected):
+    assert m.sat(llr - ext) == expected
+    beat = m.decoder_read_stream(np.full(m.INDICES, llr), np.full(m.INDICES, ext))[0]
+    assert beat & 0xF == m.to_nibble(expected)
+
+
+def test_no_read_nibble_is_minus_eight():
+    llr, ext = np.meshgrid(np.arange(-8, 8), np.arange(-8, 8))
+    values = m.sat(llr - ext)
+    assert values.min() == -7
+    assert not np.any(m.to_nibble(values) == 0x8)
+
+
+def test_extrinsics_keep_minus_eight():
+    ext = np.full((m.CODEWORDS, m.INDICES), -8)
+    assert set(m.detector_ext_stream(ext)) == {0x8888}
+    assert m.decoder_write_stream(ext[0])[0] == int("8" * 64, 16)
+
+
 def test_decoder_stream_values():
     llr = np.full(m.INDICES, 7)
     ext = np.full(m.INDICES, -8)
@@ -140,7 +179,7 @@
 
     lane_a = m.unpack_nibbles(beats[0] & ((1 << 128) - 1), 32)
     lane_b = m.unpack_nibbles(beats[0] >> 128, 32)
-    assert lane_a[0] == -8
+    assert lane_a[0] == -7
     assert lane_a[1] == 7
     assert lane_b[0] == 2
 
@@ -148,7 +187,9 @@
 def test_decoder_stream_first_iteration_matches_llr():
     rng = np.random.default_rng(2)
     llr = rng.integers(-8, 8, size=m.INDICES)
-    assert m.decoder_read_stream(llr, np.zeros(m.INDICES, dtype=int)) == m.decoder_write_stream(llr)
+    assert np.any(llr == -8)
+    clamped = np.where(llr == -8, -7, llr)
+    assert m.decoder_read_stream(llr, np.zeros(m.INDICES, dtype=int)) == m.decoder_write_stream(clamped)
 
 
 def test_detector_stream_zeroes_retired_and_new():
