import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cfe_model as model  # noqa: E402


def fields(beat, *spans):
    values, low = [], 0
    for width in spans:
        values.append((beat >> low) & ((1 << width) - 1))
        low += width
    return values


class Texture(unittest.TestCase):

    def run_tile(self, kind, a, b):
        registers = model.Registers(8)
        pixel = model.PixelSide(8)
        pixel.take_snapshot(registers)
        return pixel.send_tile(model.generate_tile(kind, a, b, 0), 0x00AB)

    def test_uniform(self):
        out = self.run_tile(model.UNIFORM, 1000, 0)
        self.assertEqual(out["record"][0], 0x00AB | (8 << 24) | (0xF << 56))
        for c in range(4):
            area, intensity, spots, peak = fields(out["record"][1 + 3 * c], 11, 22, 10, 12)
            squares, pairs = fields(out["record"][2 + 3 * c], 34, 11)
            contrast, energy, homogeneity = fields(out["record"][3 + 3 * c], 18, 23, 19)
            self.assertEqual((area, intensity, spots, peak), (1024, 1_024_000, 0, 1000))
            self.assertEqual((squares, pairs), (1_024_000_000, 1984))
            self.assertEqual((contrast, energy, homogeneity), (0, 7_872_512, 507_904))
            self.assertEqual(energy / (2 * pairs * pairs), 1.0)

    def test_checkerboard_three_four(self):
        out = self.run_tile(model.CHECKER, 3 * 512 + 100, 4 * 512 + 100)
        for c in range(4):
            channel = out["result"]["channels"][c]
            self.assertEqual(channel["bins"], {(3, 4): 1984})
            contrast, energy, homogeneity = fields(out["record"][3 + 3 * c], 18, 23, 19)
            self.assertEqual((contrast, energy, homogeneity), (1984, 3_936_256, 253_952))
            self.assertEqual(energy / (2 * 1984 * 1984), 0.5)
            self.assertEqual(homogeneity / (256 * 1984), 0.5)
            self.assertEqual(channel["spots"], 0)
            self.assertEqual(channel["area"], 1024)


class Threshold(unittest.TestCase):

    def test_saturates(self):
        self.assertEqual(model.threshold(3900, 120, 0x28), 4095)
        self.assertEqual(model.threshold(4095, 4095, 0xFF), 4095)
        self.assertEqual(model.threshold(256, 32, 0x30), 352)
        self.assertEqual(model.threshold(200, 20, 0x30), 260)
        self.assertEqual(model.threshold(200, 20, 0x60), 320)

    def test_saturated_tile_masks_nothing(self):
        registers = model.Registers(8)
        registers.write(model.BG[0], (120 << 16) | 3900)
        registers.write(model.K, 0x3030_3028)
        registers.write(model.COMMIT, 1)
        pixel = model.PixelSide(8)
        pixel.take_snapshot(registers)
        out = pixel.send_tile(model.generate_tile(model.NOISE, 0, 0, 5), 1)
        self.assertEqual(out["result"]["channels"][0]["threshold"], 4095)
        self.assertEqual(out["result"]["channels"][0]["area"], 0)
        self.assertEqual(out["result"]["channels"][0]["peak"], 0)
        self.assertGreater(out["result"]["channels"][1]["area"], 0)


class Background(unittest.TestCase):

    def test_update_and_restart(self):
        registers = model.Registers(8)
        pixel = model.PixelSide(8)
        pixel.take_snapshot(registers)
        pixel.send_tile(model.generate_tile(model.UNIFORM, 1000, 0, 0), 1)
        # m = 528 x 124,000 / 65536 = 999, d = 528 x 124 x 744 / 65536 = 743, s = 3
        self.assertEqual(pixel.background.mean, [256 + (743 >> 3)] * 4)
        self.assertEqual(pixel.background.dev, [32 + (711 >> 3)] * 4)
        pixel.send_tile(model.generate_tile(model.UNIFORM, 0, 0, 0), 2)
        self.assertEqual(pixel.background.mean[0], 348 + ((0 - 348) >> 3))
        registers.write(model.COMMIT, 3)
        pixel.take_snapshot(registers)
        out = pixel.send_tile(model.generate_tile(model.UNIFORM, 300, 0, 0), 3)
        self.assertEqual(out["result"]["channels"][0]["threshold"], 352)
        self.assertEqual(out["record"][0] >> 16 & 0xFF, 1)

    def test_malformed_tiles_leave_background(self):
        registers = model.Registers(8)
        pixel = model.PixelSide(8)
        pixel.take_snapshot(registers)
        beats = model.tile_beats(model.generate_tile(model.UNIFORM, 2000, 0, 0))
        pixel.send_tile(model.generate_tile(model.UNIFORM, 1000, 0, 0), 1)
        mean = list(pixel.background.mean)
        for n in range(300):
            pixel.beat(beats[n], first=n == 0, last=n == 299)
        for n in range(600):
            pixel.beat(beats[n % 512], first=n == 0)
        pixel.beat(beats[0], first=True)
        pixel.beat(beats[1], first=False)
        self.assertEqual(pixel.drops, 2)
        self.assertEqual(pixel.background.mean, mean)
        for n in range(512):
            out = pixel.beat(beats[n], first=n == 0, last=n == 511, tag=7)
        self.assertEqual(pixel.drops, 3)
        self.assertEqual(out["record"][0] & 0xFFFF, 7)
        self.assertEqual((out["record"][0] >> 28) & 0xFFFF, 1)
        self.assertEqual(pixel.tiles, 2)


class Registers(unittest.TestCase):

    def test_lanes_and_commit(self):
        registers = model.Registers(8)
        self.assertEqual(registers.read(model.ID), (True, 0xCFE1_0084))
        registers.write(model.K + 1, 0x0000_5500, size=0)
        registers.write(model.K + 2, 0x1234_0000, size=1)
        self.assertEqual(registers.read(model.K)[1], 0x1234_5530)
        self.assertEqual(registers.committed.k, (0x30,) * 4)
        registers.write(model.COMMIT, 0)
        self.assertEqual(registers.seq, 0)
        registers.write(model.COMMIT, 1)
        self.assertEqual(registers.committed.k, (0x30, 0x55, 0x34, 0x12))
        self.assertEqual(registers.seq, 1)
        self.assertFalse(registers.write(0x03C, 1))
        self.assertFalse(registers.write(0x048, 1))
        self.assertFalse(registers.write(model.CTRL, 1, size=3))
        self.assertEqual(registers.read(model.STATUS)[1], 0x0001_0001)


class Restart(unittest.TestCase):

    # Mean 100, deviation 0, k = 0 and bg_shift 0. Tile A has a border of 2,000 and tile B a border of 0,
    # both with a ramp from 0 to 4,095 over rows and columns 1 to 30. After A the running mean is 1,998,
    # so B has area 1,001 when it is reloaded and 557 when it is not.
    def setUp(self):
        self.registers = model.Registers(6)
        self.pixel = model.PixelSide(6)

    def configure(self):
        self.registers.write(model.CTRL, 0)
        self.registers.write(model.K, 0)
        for c in range(4):
            self.registers.write(model.BG[c], 100)

    @staticmethod
    def ramp_tile(border):
        tile = [[[border] * 32 for _ in range(32)] for _ in range(4)]
        for c in range(4):
            for r in range(1, 31):
                for x in range(1, 31):
                    tile[c][r][x] = ((r - 1) * 30 + x - 1) * 4095 // 899
        return tile

    def send(self, border, threshold, area):
        out = self.pixel.send_tile(self.ramp_tile(border), 0x9000)
        for channel in out["result"]["channels"]:
            self.assertEqual((channel["threshold"], channel["area"]), (threshold, area))
        return out

    def tile_a(self):
        self.configure()
        self.registers.write(model.COMMIT, 3)
        self.pixel.take_snapshot(self.registers)
        self.send(2000, 100, 1024)
        self.assertEqual((self.pixel.background.mean, self.pixel.background.dev), ([1998] * 4, [1898] * 4))

    def test_any_number_of_restart_commits_reload_once(self):
        for count in range(1, 5):
            for waited in (True, False):
                self.tile_a()
                for _ in range(count):
                    self.registers.write(model.COMMIT, 3)
                    if waited:
                        self.pixel.take_snapshot(self.registers)
                self.pixel.take_snapshot(self.registers)
                self.send(0, 100, 1001)
                self.send(0, 0, 1023)

    def test_request_kept_through_later_snapshot(self):
        self.tile_a()
        self.registers.write(model.COMMIT, 3)
        self.pixel.take_snapshot(self.registers)
        self.registers.write(model.COMMIT, 1)
        self.pixel.take_snapshot(self.registers)
        self.assertEqual(self.pixel.snapshot.restart, 0)
        self.send(0, 100, 1001)

    def test_fabric_reset_discards_request_not_held(self):
        self.tile_a()
        self.registers.write(model.COMMIT, 3)
        self.registers.reset()
        self.configure()
        self.registers.write(model.COMMIT, 1)
        self.pixel.take_snapshot(self.registers)
        self.send(0, 1998, 557)

    def test_request_on_pixel_side_outlives_fabric_reset(self):
        self.tile_a()
        self.registers.write(model.COMMIT, 3)
        self.pixel.take_snapshot(self.registers)
        self.registers.reset()
        self.configure()
        self.registers.write(model.COMMIT, 1)
        self.pixel.take_snapshot(self.registers)
        self.send(0, 100, 1001)

    def test_first_tile_after_pixel_reset(self):
        self.tile_a()
        self.pixel.reset()
        self.pixel.take_snapshot(self.registers)
        self.send(0, 100, 1001)
        self.send(0, 0, 1023)


class Clipped(unittest.TestCase):

    def setUp(self):
        self.registers = model.Registers(8)
        self.pixel = model.PixelSide(8)
        self.pixel.take_snapshot(self.registers)

    def configure(self, mean, dev, k):
        for c in range(4):
            self.registers.write(model.BG[c], (dev << 16) | mean)
        self.registers.write(model.K, k * 0x0101_0101)
        self.registers.write(model.COMMIT, 3)
        self.pixel.take_snapshot(self.registers)

    def send(self, tile):
        return self.pixel.send_tile(tile, 0x0C00)

    @staticmethod
    def flags(out):
        return out["record"][0] >> 60

    @staticmethod
    def quiet_tile():
        return model.generate_tile(model.CELL, 150, 600, 0x77)

    def test_each_channel_masked_and_unmasked(self):
        for mean, dev, k, masked in ((4095, 4095, 0xFF, 0), (300, 20, 0x30, 1)):
            self.configure(mean, dev, k)
            for c in range(4):
                tile = self.quiet_tile()
                tile[c][17][9] = 4095
                out = self.send(tile)
                self.assertEqual(self.flags(out), 1 << c)
                self.assertEqual(out["result"]["channels"][c]["dilated"][17][9], masked)

    def test_first_and_last_pixel(self):
        tile = self.quiet_tile()
        tile[0][0][0] = 4095
        tile[3][31][31] = 4095
        self.assertEqual(self.flags(self.send(tile)), 0b1001)

    def test_full_scale_only(self):
        self.assertEqual(self.flags(self.send(model.generate_tile(model.UNIFORM, 4094, 0, 0))), 0)
        self.assertEqual(self.flags(self.send(model.generate_tile(model.UNIFORM, 4095, 0, 0))), 0xF)

    def test_clipped_then_clean(self):
        tile = self.quiet_tile()
        for c in range(4):
            tile[c][5][5] = 4095
        out = self.send(tile)
        self.assertEqual(self.flags(out), 0xF)
        self.assertEqual([beat >> 60 for beat in out["record"][1:]], [0] * 12)
        self.assertEqual(self.flags(self.send(self.quiet_tile())), 0)

    def test_workload_flags(self):
        # typed in the bench as well, beside the release 1.2 vectors
        flags = [model.workload_records(8)[n][0] >> 60 for n in range(len(model.WORKLOAD_TILES))]
        self.assertEqual(flags, [0, 0, 0x1, 0, 0, 0, 0xE, 0, 0, 0])


class Edge(unittest.TestCase):

    # A flat tile at 100 under a threshold of 360, so that exactly the pixels set to 2,000 have their
    # raw mask set. Each tile restarts the background, which a run of flat tiles would pull below 100.
    def setUp(self):
        self.registers = model.Registers(8)
        self.pixel = model.PixelSide(8)
        self.limits = (300, 20, 0x30)

    def send(self, tile):
        mean, dev, k = self.limits
        for c in range(4):
            self.registers.write(model.BG[c], (dev << 16) | mean)
        self.registers.write(model.K, k * 0x0101_0101)
        self.registers.write(model.COMMIT, 3)
        self.pixel.take_snapshot(self.registers)
        return self.pixel.send_tile(tile, 0x0E00)

    @staticmethod
    def flags(out):
        return (out["record"][0] >> 56) & 0xF

    @staticmethod
    def flat_tile(*places, channels=range(4)):
        tile = model.generate_tile(model.UNIFORM, 100, 0, 0)
        for c in channels:
            for r, x in places:
                tile[c][r][x] = 2000
        return tile

    @staticmethod
    def border_masked(out, c):
        dilated = out["result"]["channels"][c]["dilated"]
        return {(r, x) for r in range(32) for x in range(32) if dilated[r][x] and (r in (0, 31) or x in (0, 31))}

    def test_each_channel_alone(self):
        for c, place in enumerate(((0, 17), (31, 4), (20, 0), (9, 31))):
            out = self.send(self.flat_tile(place, channels=[c]))
            self.assertEqual(self.flags(out), 1 << c)
            self.assertEqual(out["result"]["channels"][c]["threshold"], 360)
            self.assertEqual(out["record"][0] & (0xFFF << 44), 0)

    def test_reach_through_dilation(self):
        out = self.send(self.flat_tile((1, 15)))
        self.assertEqual(self.flags(out), 0xF)
        self.assertEqual(out["result"]["channels"][0]["raw"][0][15], 0)
        self.assertEqual(self.border_masked(out, 0), {(0, 14), (0, 15), (0, 16)})
        self.assertEqual(self.flags(self.send(self.flat_tile((2, 15)))), 0)
        self.assertEqual(self.flags(self.send(self.flat_tile((17, 30)))), 0xF)
        self.assertEqual(self.flags(self.send(self.flat_tile((17, 29)))), 0)

    def test_column_31_rows_10_to_12(self):
        out = self.send(self.flat_tile((10, 31), (11, 31), (12, 31)))
        self.assertEqual(self.flags(out), 0xF)
        self.assertEqual(self.border_masked(out, 2), {(r, 31) for r in range(9, 14)})

    def test_inside_at_29_29(self):
        out = self.send(self.flat_tile((29, 29)))
        self.assertEqual(self.flags(out), 0)
        self.assertEqual(out["result"]["channels"][1]["area"], 9)

    def test_inside_rows_and_columns_1_to_30(self):
        out = self.send(self.flat_tile(*[(r, x) for r in range(2, 30) for x in range(2, 30)]))
        self.assertEqual(self.flags(out), 0)
        self.assertEqual(out["result"]["channels"][3]["area"], 900)

    def test_corners(self):
        for c, place in enumerate(((0, 0), (0, 31), (31, 0), (31, 31))):
            out = self.send(self.flat_tile(place, channels=[c]))
            self.assertEqual(self.flags(out), 1 << c)
            self.assertEqual(len(self.border_masked(out, c)), 3)

    def test_last_pixel_only(self):
        out = self.send(self.flat_tile((31, 31), channels=[1]))
        self.assertEqual(self.flags(out), 0b0010)
        self.assertEqual(self.border_masked(out, 1), {(30, 31), (31, 30), (31, 31)})

    def test_bright_border_unmasked(self):
        tile = model.generate_tile(model.UNIFORM, 100, 0, 0)
        for c in range(4):
            for n in range(32):
                for r, x in ((0, n), (31, n), (n, 0), (n, 31)):
                    tile[c][r][x] = 360
        out = self.send(tile)
        self.assertEqual(self.flags(out), 0)
        self.assertEqual(out["result"]["channels"][0]["area"], 0)
        self.limits = (4095, 4095, 0xFF)
        for c in range(4):
            tile[c][0][5] = model.FULL_SCALE
        out = self.send(tile)
        self.assertEqual(self.flags(out), 0)
        self.assertEqual(out["record"][0] >> 60, 0xF)

    def test_texture_beats_keep_homogeneity(self):
        out = self.send(self.flat_tile(*[(r, x) for r in range(16) for x in range(16)], channels=[0]))
        self.assertEqual(self.flags(out), 0b0001)
        homogeneity = out["result"]["channels"][0]["homogeneity"]
        self.assertGreaterEqual(homogeneity, 65_536)
        self.assertEqual(out["record"][3] >> 41, homogeneity)
        self.assertNotEqual((out["record"][3] >> 56) & 0xF, self.flags(out))

    def test_flagged_then_clear(self):
        self.assertEqual(self.flags(self.send(self.flat_tile((0, 3)))), 0xF)
        self.assertEqual(self.flags(self.send(self.flat_tile((15, 15)))), 0)

    def test_workload_flags(self):
        # typed in the bench as well, beside the release 1.2 vectors
        edges = [(model.workload_records(8)[n][0] >> 56) & 0xF for n in range(len(model.WORKLOAD_TILES))]
        self.assertEqual(edges, [0xF, 0xE, 0xF, 0xF, 0, 0, 0, 0x2, 0xF, 0])


class Vectors(unittest.TestCase):

    # The checked-in vectors hold release 1.2's records, so they differ from this model's only in the
    # header flags, bits 63:56, which are cleared here before comparing.
    def test_checked_in_vectors_are_current(self):
        candidates = [Path.cwd() / "tests/cases/workload.hex",
                      Path(__file__).resolve().parent.parent / "tests/cases/workload.hex"]
        path = next((candidate for candidate in candidates if candidate.exists()), candidates[0])
        scratch = Path(__file__).resolve().parent / "__pycache__" / "workload.hex"
        scratch.parent.mkdir(exist_ok=True)
        model.write_vectors(scratch)
        self.assertEqual(path.read_text(), self.without_flags(scratch.read_text()))

    @staticmethod
    def without_flags(text):
        lines = text.splitlines(keepends=True)
        for n in range(1, len(lines)):
            if lines[n - 1].startswith("// tile"):
                lines[n] = f"{int(lines[n], 16) & ~(0xFF << 56):016x}\n"
        return "".join(lines)


if __name__ == "__main__":
    unittest.main()
