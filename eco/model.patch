--- a/model/vfb_model.py
+++ b/model/vfb_model.py
@@ -160,7 +160,8 @@
 def detection(values):
     best = max(values)
     index = values.index(best)  # first of equal values, so the lowest index
-    return (index << 8) | best
+    saturated = int(best == 255)
+    return (saturated << 11) | (index << 8) | best
 
 
 def unpack(word):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -218,12 +218,23 @@
     ([0] * 8, 0x0000),
     ([1, 9, 3, 9, 9, 0, 0, 9], 0x0109),
     ([0, 0, 0, 0, 0, 0, 200, 200], 0x06c8),
-    ([0, 0, 0, 0, 0, 0, 0, 255], 0x07ff),
+    ([0, 0, 0, 0, 0, 0, 0, 254], 0x07fe),
 ])
 def test_detection_lowest_index_wins(values, expected):
     assert model.detection(values) == expected
 
 
+@pytest.mark.parametrize("values, expected", [
+    ([0, 0, 0, 0, 0, 0, 0, 255], 0x0fff),
+    ([255] * 8, 0x08ff),
+    ([3, 255, 254, 255, 0, 0, 0, 0], 0x09ff),
+    ([254, 254, 0, 0, 0, 0, 0, 253], 0x00fe),
+    ([0] * 8, 0x0000),
+])
+def test_saturation_flag(values, expected):
+    assert model.detection(values) == expected
+
+
 # GOLDEN CASES
 
 def test_first_golden_cell_by_hand():
@@ -239,6 +250,28 @@
     assert model.cell(0, 182, d[0], c[0], model.reciprocal_of(0, TABLES.recip), 0x60, lines) == 200
 
 
+def golden_maxima(name):
+    path = os.path.join(REPOSITORY, "tests", "cases", f"golden_{name}.exp.hex")
+    with open(path) as cases:
+        return [int(line[:4], 16) for line in cases]
+
+
+def test_golden_saturation_train():
+    detections = golden_maxima("c")
+    maxima = [det & 0xff for det in detections]
+    assert len(detections) == 4096
+    for value in (255, 254, 0):
+        assert maxima.count(value) > 0
+    assert sum(1 for value in maxima if value not in (255, 254, 0)) > 3000
+
+
+@pytest.mark.parametrize("name", ["a", "b", "c"])
+def test_golden_flag_bits(name):
+    for det in golden_maxima(name):
+        assert det >> 12 == 0
+        assert (det >> 11) & 1 == ((det & 0xff) == 255)
+
+
 # PROPERTIES
 
 def random_inputs(generator):
@@ -271,7 +304,8 @@
     for a in (0, 255, 256, 700, 1023):
         for rec, det in model.sweep(a, video, window, cfg, TABLES):
             values = model.unpack(rec)
-            assert det >> 11 == 0
+            assert det >> 12 == 0
+            assert (det >> 11) & 1 == (max(values) == 255)
             assert det == model.detection(values)
 
 
