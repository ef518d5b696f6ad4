--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -27,7 +27,8 @@
 def config_of(phase, lines, confidence, pattern, fill):
     return m.Config(phase=phase, frame_lines=lines, error_shift=confidence & 7, spread_shift=(confidence >> 4) & 7,
                     pattern_enable=pattern & 1, pattern_ratio=(pattern >> 4) & 3,
-                    pattern_activity=(pattern >> 16) & 0xFFF, fill_y=fill & 0xFF, fill_c=fill >> 8)
+                    pattern_activity=(pattern >> 16) & 0xFFF, fill_y=fill & 0xFF, fill_c=fill >> 8,
+                    force_blend=(confidence >> 8) & 1)
 
 
 def run(case, period_count, refill_start):
--- a/model/mci_model.py
+++ b/model/mci_model.py
@@ -24,6 +24,7 @@
     pattern_activity: int = 256
     fill_y: int = 0x10
     fill_c: int = 0x80
+    force_blend: int = 0
 
 
 def block_rows(frame_lines):
@@ -364,7 +365,7 @@
             cost = match_sum[x] + (block_vectors[x >> 3][2] >> 4)
             c1w = 16 - min(16, cost >> config.error_shift)
             weight = max(0, c1w - min(16, spreads[x >> 3] >> config.spread_shift))
-            if fires[x]:
+            if fires[x] or config.force_blend:
                 weight = 0
         yout = (weight * ymc + (16 - weight) * yb + 8) >> 4
         cout = (weight * cmc + (16 - weight) * cb + 8) >> 4
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -86,6 +86,26 @@
     assert only_next.pixels == frames[1][4]
 
 
+def test_force_blend_gives_the_colocated_blend_everywhere():
+    frames = [s.frame_rows(s.SCENE_NATURAL, 5, f, LINES, 6, 2) for f in (0, 1)]
+    vectors = s.vector_rows(s.VECTORS_NATURAL, 5, LINES, 21, 6, 2)
+    free = m.Config(phase=21, frame_lines=LINES, error_shift=5)
+    forced = m.Config(phase=21, frame_lines=LINES, error_shift=5, force_blend=1)
+    blend = line(frames, flat_vectors(0), free, 7)
+    assert line(frames, vectors, free, 7).pixels != blend.pixels
+    for y in (0, 7, 12):
+        unforced = line(frames, vectors, free, y)
+        result = line(frames, vectors, forced, y)
+        assert result.pixels == line(frames, flat_vectors(0), free, y).pixels
+        assert result.fallback == unforced.fallback
+
+    # Rows missing: FILL, counted as before
+    rows = [set(), set()]
+    result = m.compute_line(frames, vectors, forced, rows, set(range(m.block_rows(LINES))), 4)
+    assert set(result.pixels) == {0x8010}
+    assert (result.fallback, result.colocated) == (m.FRAME_WIDTH, m.FRAME_WIDTH)
+
+
 def test_preload_timing_and_minimum_lead():
     rows, blocks = m.preload_schedule(100, [], 768)
     assert rows[0][3] == 100 + 1369
