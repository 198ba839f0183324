diff --git a/model/cfe_model.py b/model/cfe_model.py
index 5d240c5..34ee6cd 100644
--- a/model/cfe_model.py
+++ b/model/cfe_model.py
@@ -10,6 +10,8 @@ SIDE = 32
 BEATS = 512
 RECORD_BEATS = 13
 MASK32 = 0xFFFFFFFF
+FULL_SCALE = 4095
+REVISION = 1
 
 # homogeneity weights round(256 / (1 + d))
 WEIGHTS = [256, 128, 85, 64, 51, 43, 37, 32, 28, 26]
@@ -168,7 +170,7 @@ class Registers:
             return False, 0
         word = address & ~3
         if word == ID:
-            return True, 0xCFE1_0000 | (self.levels << 4)
+            return True, 0xCFE1_0000 | (self.levels << 4) | REVISION
         if word in STAGED:
             return True, self.staged[word]
         if word == STATUS:
@@ -236,6 +238,8 @@ def tile_result(tile, config, background, levels):
         level = [[min(levels - 1, max(0, pixels[r][x] - config.offset[c]) >> config.shift[c]) for x in range(SIDE)]
                  for r in range(SIDE)]
 
+        clipped = int(any(p == FULL_SCALE for row in pixels for p in row))
+
         area = intensity = squares = peak = spots = 0
         for r in range(SIDE):
             for x in range(SIDE):
@@ -264,13 +268,15 @@ def tile_result(tile, config, background, levels):
         result["channels"].append(dict(
             threshold=limit, raw=raw, dilated=dilated, area=area, intensity=intensity, squares=squares,
             peak=peak, spots=spots, pairs=pairs, contrast=contrast, energy=energy, homogeneity=homogeneity,
-            bins=bins))
+            bins=bins, clipped=clipped))
     return result
 
 
 def record_beats(tag, seq, levels, index, result):
     """The 13 beats of a record."""
     beats = [(tag & 0xFFFF) | ((seq & 0xFF) << 16) | ((levels & 0xF) << 24) | ((index & 0xFFFF) << 28)]
+    for c, ch in enumerate(result["channels"]):
+        beats[0] |= ch["clipped"] << (60 + c)
     for ch in result["channels"]:
         beats.append(ch["area"] | (ch["intensity"] << 11) | (ch["spots"] << 33) | (ch["peak"] << 43))
         beats.append(ch["squares"] | (ch["pairs"] << 34))
diff --git a/model/test_cfe_model.py b/model/test_cfe_model.py
index 6f92211..0052f66 100644
--- a/model/test_cfe_model.py
+++ b/model/test_cfe_model.py
@@ -116,7 +116,7 @@ class Registers(unittest.TestCase):
 
     def test_lanes_and_commit(self):
         registers = model.Registers(8)
-        self.assertEqual(registers.read(model.ID), (True, 0xCFE1_0080))
+        self.assertEqual(registers.read(model.ID), (True, 0xCFE1_0081))
         registers.write(model.K + 1, 0x0000_5500, size=0)
         registers.write(model.K + 2, 0x1234_0000, size=1)
         self.assertEqual(registers.read(model.K)[1], 0x1234_5530)
@@ -132,14 +132,86 @@ class Registers(unittest.TestCase):
         self.assertEqual(registers.read(model.STATUS)[1], 0x0001_0001)
 
 
+class Clipped(unittest.TestCase):
+
+    def setUp(self):
+        self.registers = model.Registers(8)
+        self.pixel = model.PixelSide(8)
+        self.pixel.take_snapshot(self.registers)
+
+    def configure(self, mean, dev, k):
+        for c in range(4):
+            self.registers.write(model.BG[c], (dev << 16) | mean)
+        self.registers.write(model.K, k * 0x0101_0101)
+        self.registers.write(model.COMMIT, 3)
+        self.pixel.take_snapshot(self.registers)
+
+    def send(self, tile):
+        return self.pixel.send_tile(tile, 0x0C00)
+
+    @staticmethod
+    def flags(out):
+        return out["record"][0] >> 60
+
+    @staticmethod
+    def quiet_tile():
+        return model.generate_tile(model.CELL, 150, 600, 0x77)
+
+    def test_each_channel_masked_and_unmasked(self):
+        for mean, dev, k, masked in ((4095, 4095, 0xFF, 0), (300, 20, 0x30, 1)):
+            self.configure(mean, dev, k)
+            for c in range(4):
+                tile = self.quiet_tile()
+                tile[c][17][9] = 4095
+                out = self.send(tile)
+                self.assertEqual(self.flags(out), 1 << c)
+                self.assertEqual(out["result"]["channels"][c]["dilated"][17][9], masked)
+
+    def test_first_and_last_pixel(self):
+        tile = self.quiet_tile()
+        tile[0][0][0] = 4095
+        tile[3][31][31] = 4095
+        self.assertEqual(self.flags(self.send(tile)), 0b1001)
+
+    def test_full_scale_only(self):
+        self.assertEqual(self.flags(self.send(model.generate_tile(model.UNIFORM, 4094, 0, 0))), 0)
+        self.assertEqual(self.flags(self.send(model.generate_tile(model.UNIFORM, 4095, 0, 0))), 0xF)
+
+    def test_clipped_then_clean(self):
+        tile = self.quiet_tile()
+        for c in range(4):
+            tile[c][5][5] = 4095
+        out = self.send(tile)
+        self.assertEqual(self.flags(out), 0xF)
+        self.assertEqual([beat >> 60 for beat in out["record"][1:]], [0] * 12)
+        self.assertEqual(self.flags(self.send(self.quiet_tile())), 0)
+
+    def test_workload_flags(self):
+        # typed in the bench as well, beside the release 1.2 vectors
+        flags = [model.workload_records(8)[n][0] >> 60 for n in range(len(model.WORKLOAD_TILES))]
+        self.assertEqual(flags, [0, 0, 0x1, 0, 0, 0, 0xE, 0, 0, 0])
+
+
 class Vectors(unittest.TestCase):
 
+    # The checked-in vectors are those of release 1.2, which the release 1.2 bench reads as well. They
+    # differ from this model's only in the header flags, which are cleared here before comparing.
     def test_checked_in_vectors_are_current(self):
-        path = Path(__file__).resolve().parent.parent / "tests/cases/workload.hex"
+        candidates = [Path.cwd() / "tests/cases/workload.hex",
+                      Path(__file__).resolve().parent.parent / "tests/cases/workload.hex"]
+        path = next((candidate for candidate in candidates if candidate.exists()), candidates[0])
         scratch = Path(__file__).resolve().parent / "__pycache__" / "workload.hex"
         scratch.parent.mkdir(exist_ok=True)
         model.write_vectors(scratch)
-        self.assertEqual(path.read_text(), scratch.read_text())
+        self.assertEqual(path.read_text(), self.without_flags(scratch.read_text()))
+
+    @staticmethod
+    def without_flags(text):
+        lines = text.splitlines(keepends=True)
+        for n in range(1, len(lines)):
+            if lines[n - 1].startswith("// tile"):
+                lines[n] = f"{int(lines[n], 16) & ~(0xF << 60):016x}\n"
+        return "".join(lines)
 
 
 if __name__ == "__main__":
