diff -ruN a/model/cfe_model.py b/model/cfe_model.py
--- a/model/cfe_model.py
+++ b/model/cfe_model.py
@@ -11,7 +11,7 @@
 RECORD_BEATS = 13
 MASK32 = 0xFFFFFFFF
 FULL_SCALE = 4095
-REVISION = 2
+REVISION = 3
 
 # homogeneity weights round(256 / (1 + d))
 WEIGHTS = [256, 128, 85, 64, 51, 43, 37, 32, 28, 26]
@@ -239,6 +239,7 @@
                  for r in range(SIDE)]
 
         clipped = int(any(p == FULL_SCALE for row in pixels for p in row))
+        edge = int(any(dilated[r][x] for r, x in border))
 
         area = intensity = squares = peak = spots = 0
         for r in range(SIDE):
@@ -268,7 +269,7 @@
         result["channels"].append(dict(
             threshold=limit, raw=raw, dilated=dilated, area=area, intensity=intensity, squares=squares,
             peak=peak, spots=spots, pairs=pairs, contrast=contrast, energy=energy, homogeneity=homogeneity,
-            bins=bins, clipped=clipped))
+            bins=bins, clipped=clipped, edge=edge))
     return result
 
 
@@ -277,6 +278,7 @@
     beats = [(tag & 0xFFFF) | ((seq & 0xFF) << 16) | ((levels & 0xF) << 24) | ((index & 0xFFFF) << 28)]
     for c, ch in enumerate(result["channels"]):
         beats[0] |= ch["clipped"] << (60 + c)
+        beats[0] |= ch["edge"] << (56 + c)
     for ch in result["channels"]:
         beats.append(ch["area"] | (ch["intensity"] << 11) | (ch["spots"] << 33) | (ch["peak"] << 43))
         beats.append(ch["squares"] | (ch["pairs"] << 34))
diff -ruN a/model/test_cfe_model.py b/model/test_cfe_model.py
--- a/model/test_cfe_model.py
+++ b/model/test_cfe_model.py
@@ -25,7 +25,7 @@
 
     def test_uniform(self):
         out = self.run_tile(model.UNIFORM, 1000, 0)
-        self.assertEqual(out["record"][0], 0x00AB | (8 << 24))
+        self.assertEqual(out["record"][0], 0x00AB | (8 << 24) | (0xF << 56))
         for c in range(4):
             area, intensity, spots, peak = fields(out["record"][1 + 3 * c], 11, 22, 10, 12)
             squares, pairs = fields(out["record"][2 + 3 * c], 34, 11)
@@ -108,7 +108,7 @@
             out = pixel.beat(beats[n], first=n == 0, last=n == 511, tag=7)
         self.assertEqual(pixel.drops, 3)
         self.assertEqual(out["record"][0] & 0xFFFF, 7)
-        self.assertEqual(out["record"][0] >> 28, 1)
+        self.assertEqual((out["record"][0] >> 28) & 0xFFFF, 1)
         self.assertEqual(pixel.tiles, 2)
 
 
@@ -116,7 +116,7 @@
 
     def test_lanes_and_commit(self):
         registers = model.Registers(8)
-        self.assertEqual(registers.read(model.ID), (True, 0xCFE1_0082))
+        self.assertEqual(registers.read(model.ID), (True, 0xCFE1_0083))
         registers.write(model.K + 1, 0x0000_5500, size=0)
         registers.write(model.K + 2, 0x1234_0000, size=1)
         self.assertEqual(registers.read(model.K)[1], 0x1234_5530)
@@ -192,10 +192,121 @@
         self.assertEqual(flags, [0, 0, 0x1, 0, 0, 0, 0xE, 0, 0, 0])
 
 
+class Edge(unittest.TestCase):
+
+    # A flat tile at 100 under a threshold of 360, so that exactly the pixels set to 2,000 have their
+    # raw mask set. Each tile restarts the background, which a run of flat tiles would pull below 100.
+    def setUp(self):
+        self.registers = model.Registers(8)
+        self.pixel = model.PixelSide(8)
+        self.limits = (300, 20, 0x30)
+
+    def send(self, tile):
+        mean, dev, k = self.limits
+        for c in range(4):
+            self.registers.write(model.BG[c], (dev << 16) | mean)
+        self.registers.write(model.K, k * 0x0101_0101)
+        self.registers.write(model.COMMIT, 3)
+        self.pixel.take_snapshot(self.registers)
+        return self.pixel.send_tile(tile, 0x0E00)
+
+    @staticmethod
+    def flags(out):
+        return (out["record"][0] >> 56) & 0xF
+
+    @staticmethod
+    def flat_tile(*places, channels=range(4)):
+        tile = model.generate_tile(model.UNIFORM, 100, 0, 0)
+        for c in channels:
+            for r, x in places:
+                tile[c][r][x] = 2000
+        return tile
+
+    @staticmethod
+    def border_masked(out, c):
+        dilated = out["result"]["channels"][c]["dilated"]
+        return {(r, x) for r in range(32) for x in range(32) if dilated[r][x] and (r in (0, 31) or x in (0, 31))}
+
+    def test_each_channel_alone(self):
+        for c, place in enumerate(((0, 17), (31, 4), (20, 0), (9, 31))):
+            out = self.send(self.flat_tile(place, channels=[c]))
+            self.assertEqual(self.flags(out), 1 << c)
+            self.assertEqual(out["result"]["channels"][c]["threshold"], 360)
+            self.assertEqual(out["record"][0] & (0xFFF << 44), 0)
+
+    def test_reach_through_dilation(self):
+        out = self.send(self.flat_tile((1, 15)))
+        self.assertEqual(self.flags(out), 0xF)
+        self.assertEqual(out["result"]["channels"][0]["raw"][0][15], 0)
+        self.assertEqual(self.border_masked(out, 0), {(0, 14), (0, 15), (0, 16)})
+        self.assertEqual(self.flags(self.send(self.flat_tile((2, 15)))), 0)
+        self.assertEqual(self.flags(self.send(self.flat_tile((17, 30)))), 0xF)
+        self.assertEqual(self.flags(self.send(self.flat_tile((17, 29)))), 0)
+
+    def test_column_31_rows_10_to_12(self):
+        out = self.send(self.flat_tile((10, 31), (11, 31), (12, 31)))
+        self.assertEqual(self.flags(out), 0xF)
+        self.assertEqual(self.border_masked(out, 2), {(r, 31) for r in range(9, 14)})
+
+    def test_inside_at_29_29(self):
+        out = self.send(self.flat_tile((29, 29)))
+        self.assertEqual(self.flags(out), 0)
+        self.assertEqual(out["result"]["channels"][1]["area"], 9)
+
+    def test_inside_rows_and_columns_1_to_30(self):
+        out = self.send(self.flat_tile(*[(r, x) for r in range(2, 30) for x in range(2, 30)]))
+        self.assertEqual(self.flags(out), 0)
+        self.assertEqual(out["result"]["channels"][3]["area"], 900)
+
+    def test_corners(self):
+        for c, place in enumerate(((0, 0), (0, 31), (31, 0), (31, 31))):
+            out = self.send(self.flat_tile(place, channels=[c]))
+            self.assertEqual(self.flags(out), 1 << c)
+            self.assertEqual(len(self.border_masked(out, c)), 3)
+
+    def test_last_pixel_only(self):
+        out = self.send(self.flat_tile((31, 31), channels=[1]))
+        self.assertEqual(self.flags(out), 0b0010)
+        self.assertEqual(self.border_masked(out, 1), {(30, 31), (31, 30), (31, 31)})
+
+    def test_bright_border_unmasked(self):
+        tile = model.generate_tile(model.UNIFORM, 100, 0, 0)
+        for c in range(4):
+            for n in range(32):
+                for r, x in ((0, n), (31, n), (n, 0), (n, 31)):
+                    tile[c][r][x] = 360
+        out = self.send(tile)
+        self.assertEqual(self.flags(out), 0)
+        self.assertEqual(out["result"]["channels"][0]["area"], 0)
+        self.limits = (4095, 4095, 0xFF)
+        for c in range(4):
+            tile[c][0][5] = model.FULL_SCALE
+        out = self.send(tile)
+        self.assertEqual(self.flags(out), 0)
+        self.assertEqual(out["record"][0] >> 60, 0xF)
+
+    def test_texture_beats_keep_homogeneity(self):
+        out = self.send(self.flat_tile(*[(r, x) for r in range(16) for x in range(16)], channels=[0]))
+        self.assertEqual(self.flags(out), 0b0001)
+        homogeneity = out["result"]["channels"][0]["homogeneity"]
+        self.assertGreaterEqual(homogeneity, 65_536)
+        self.assertEqual(out["record"][3] >> 41, homogeneity)
+        self.assertNotEqual((out["record"][3] >> 56) & 0xF, self.flags(out))
+
+    def test_flagged_then_clear(self):
+        self.assertEqual(self.flags(self.send(self.flat_tile((0, 3)))), 0xF)
+        self.assertEqual(self.flags(self.send(self.flat_tile((15, 15)))), 0)
+
+    def test_workload_flags(self):
+        # typed in the bench as well, beside the release 1.2 vectors
+        edges = [(model.workload_records(8)[n][0] >> 56) & 0xF for n in range(len(model.WORKLOAD_TILES))]
+        self.assertEqual(edges, [0xF, 0xE, 0xF, 0xF, 0, 0, 0, 0x2, 0xF, 0])
+
+
 class Vectors(unittest.TestCase):
 
     # The checked-in vectors hold release 1.2's records, so they differ from this model's only in the
-    # header flags, which are cleared here before comparing.
+    # header flags, bits 63:56, which are cleared here before comparing.
     def test_checked_in_vectors_are_current(self):
         candidates = [Path.cwd() / "tests/cases/workload.hex",
                       Path(__file__).resolve().parent.parent / "tests/cases/workload.hex"]
@@ -210,7 +321,7 @@
         lines = text.splitlines(keepends=True)
         for n in range(1, len(lines)):
             if lines[n - 1].startswith("// tile"):
-                lines[n] = f"{int(lines[n], 16) & ~(0xF << 60):016x}\n"
+                lines[n] = f"{int(lines[n], 16) & ~(0xFF << 56):016x}\n"
         return "".join(lines)
 
 
