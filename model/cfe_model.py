#!/usr/bin/env python3
"""Reference model of cfe at the level of tiles, commits and records."""

import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

CHANNELS = 4
SIDE = 32
BEATS = 512
RECORD_BEATS = 13
MASK32 = 0xFFFFFFFF
FULL_SCALE = 4095
REVISION = 4

# homogeneity weights round(256 / (1 + d))
WEIGHTS = [256, 128, 85, 64, 51, 43, 37, 32, 28, 26]

# registers
ID, CTRL, COMMIT, STATUS, K = 0x000, 0x004, 0x008, 0x00C, 0x010
BG = [0x014, 0x018, 0x01C, 0x020]
SPOT01, SPOT23 = 0x024, 0x028
QUANT = [0x02C, 0x030, 0x034, 0x038]
TILES, DROPS = 0x040, 0x044

STAGED = [CTRL, K, *BG, SPOT01, SPOT23, *QUANT]
DEFAULTS = {CTRL: 0x0000_0003, K: 0x3030_3030, **{a: 0x0020_0100 for a in BG},
            SPOT01: 0x0800_0800, SPOT23: 0x0800_0800, **{a: 0x0009_0000 for a in QUANT}}
FIELDS = {CTRL: 0x0000_0007, K: 0xFFFF_FFFF, **{a: 0x0FFF_0FFF for a in BG},
          SPOT01: 0x0FFF_0FFF, SPOT23: 0x0FFF_0FFF, **{a: 0x000F_0FFF for a in QUANT}}

# tile kinds of the shared pixel generator
CELL, UNIFORM, CHECKER, NOISE = 0, 1, 2, 3


# pixel generator, written identically in the testbench

def mix(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def pixel_hash(seed, channel, row, column):
    return mix(seed ^ mix((channel << 10) | (row << 5) | column))


def generate_tile(kind, a, b, seed):
    """Pixels [channel][row][column] of a generated tile."""
    params = mix(seed ^ 0xA5A50000)
    centre_row = 6 + (params & 15)
    centre_col = 6 + ((params >> 4) & 15)
    radius2 = 20 + ((params >> 8) & 63)
    tile = []
    for c in range(CHANNELS):
        amplitude = b + (mix(seed ^ (0x100 + c)) & 1023)
        level = a + 40 * c
        plane = []
        for r in range(SIDE):
            row = []
            for x in range(SIDE):
                noise = pixel_hash(seed, c, r, x)
                if kind == UNIFORM:
                    value = a
                elif kind == CHECKER:
                    value = b if (r + x) & 1 else a
                elif kind == NOISE:
                    value = noise & 0xFFF
                else:
                    value = level + (noise & 63)
                    distance2 = (r - centre_row) ** 2 + (x - centre_col) ** 2
                    if distance2 < radius2:
                        value += amplitude - (amplitude * distance2) // radius2
                    if (noise >> 8) & 63 == 0:
                        value += 200 + ((noise >> 14) & 1023)
                value = min(value, 4095)
                row.append(value)
            plane.append(row)
        tile.append(plane)
    return tile


def tile_beats(tile):
    """512 beats of 96 bits in raster order, of_data[24c + 12p +: 12] = pixel p of channel c."""
    beats = []
    for n in range(BEATS):
        r, x = n // 16, 2 * (n % 16)
        word = 0
        for c in range(CHANNELS):
            word |= tile[c][r][x] << (24 * c)
            word |= tile[c][r][x + 1] << (24 * c + 12)
        beats.append(word)
    return beats


def beats_to_tile(beats):
    tile = [[[0] * SIDE for _ in range(SIDE)] for _ in range(CHANNELS)]
    for n, word in enumerate(beats):
        r, x = n // 16, 2 * (n % 16)
        for c in range(CHANNELS):
            tile[c][r][x] = (word >> (24 * c)) & 0xFFF
            tile[c][r][x + 1] = (word >> (24 * c + 12)) & 0xFFF
    return tile


# configuration

@dataclass(frozen=True)
class Config:
    seq: int = 0
    restart: int = 0
    bg_shift: int = 3
    k: tuple = (0x30,) * 4
    init_mean: tuple = (0x100,) * 4
    init_dev: tuple = (0x20,) * 4
    spot: tuple = (0x800,) * 4
    offset: tuple = (0,) * 4
    shift: tuple = (9,) * 4

    @staticmethod
    def from_registers(regs, seq, restart):
        return Config(
            seq=seq, restart=restart, bg_shift=regs[CTRL] & 7,
            k=tuple((regs[K] >> (8 * c)) & 0xFF for c in range(4)),
            init_mean=tuple(regs[BG[c]] & 0xFFF for c in range(4)),
            init_dev=tuple((regs[BG[c]] >> 16) & 0xFFF for c in range(4)),
            spot=tuple((regs[SPOT01 if c < 2 else SPOT23] >> (16 * (c & 1))) & 0xFFF for c in range(4)),
            offset=tuple(regs[QUANT[c]] & 0xFFF for c in range(4)),
            shift=tuple((regs[QUANT[c]] >> 16) & 0xF for c in range(4)))


class Registers:
    """Fabric side: staged registers, committed set, sequence number and restart request."""

    def __init__(self, levels):
        self.levels = levels
        self.reset()

    def reset(self):
        """Fabric reset. A restart request that the hold register has not taken is lost with the set."""
        self.staged = dict(DEFAULTS)
        self.seq = 0
        self.restart_request = False
        self.committed = Config.from_registers(self.staged, 0, 0)
        self.pending = True

    def load_hold(self):
        """The word that the hold register takes for the pixel side, with the restart request."""
        word = replace(self.committed, restart=int(self.restart_request))
        self.restart_request = False
        self.pending = False
        return word

    def write(self, address, data, size=2):
        """Returns True for OKAY, False for ERROR."""
        if not self.mapped(address, size):
            return False
        word = address & ~3
        lanes = self.lanes(address, size)
        if word in STAGED:
            value = (self.staged[word] & ~lanes) | (data & lanes)
            self.staged[word] = value & FIELDS[word]
        elif word == COMMIT and lanes & 1 and data & 1:
            self.seq = (self.seq + 1) & 0xFF
            if data & 2:
                self.restart_request = True
            self.committed = Config.from_registers(self.staged, self.seq, 0)
            self.pending = True
        return True

    def read(self, address, size=2, pixel=None):
        """(OKAY, data) with the whole word; pixel supplies the status fields."""
        if not self.mapped(address, size):
            return False, 0
        word = address & ~3
        if word == ID:
            return True, 0xCFE1_0000 | (self.levels << 4) | REVISION
        if word in STAGED:
            return True, self.staged[word]
        if word == STATUS:
            value = self.seq | (int(self.pending) << 16)
            if pixel is not None and pixel.snapshot is not None:
                value |= (pixel.snapshot.seq << 8) | (1 << 17)
            return True, value
        if word == TILES:
            return True, 0 if pixel is None else (pixel.tiles & 0xFFFF) | ((pixel.records & 0xFFFF) << 16)
        if word == DROPS:
            return True, 0 if pixel is None else pixel.drops & 0xFFFF
        return True, 0

    @staticmethod
    def mapped(address, size):
        word = address & 0xFFC
        return size <= 2 and (word <= 0x038 or word in (TILES, DROPS))

    @staticmethod
    def lanes(address, size):
        width = 1 << size
        first = address & 3 & ~(width - 1)
        mask = 0
        for lane in range(first, first + width):
            mask |= 0xFF << (8 * lane)
        return mask


# tile processing

@dataclass
class Background:
    mean: list = field(default_factory=lambda: [0] * 4)
    dev: list = field(default_factory=lambda: [0] * 4)


def threshold(mean, dev, k):
    return min(4095, mean + ((k * dev) >> 4))


def tile_result(tile, config, background, levels):
    """Masks, image-store beats and record fields of one accepted tile. background is updated."""
    result = {"channels": []}
    for c in range(CHANNELS):
        pixels = tile[c]
        mean, dev = background.mean[c], background.dev[c]
        limit = threshold(mean, dev, config.k[c])
        raw = [[int(pixels[r][x] > limit) for x in range(SIDE)] for r in range(SIDE)]

        border = [(r, x) for r in range(SIDE) for x in range(SIDE) if r in (0, SIDE - 1) or x in (0, SIDE - 1)]
        border_sum = sum(pixels[r][x] for r, x in border)
        deviation_sum = sum(abs(pixels[r][x] - mean) for r, x in border)
        m = (528 * border_sum) >> 16
        d = (528 * deviation_sum) >> 16
        background.mean[c] = mean + ((m - mean) >> config.bg_shift)
        background.dev[c] = dev + ((d - dev) >> config.bg_shift)

        def inside(r, x):
            return 0 <= r < SIDE and 0 <= x < SIDE

        def neighbours(r, x):
            return [(r + i, x + j) for i in (-1, 0, 1) for j in (-1, 0, 1) if (i or j) and inside(r + i, x + j)]

        dilated = [[int(raw[r][x] or any(raw[i][j] for i, j in neighbours(r, x))) for x in range(SIDE)] for r in range(SIDE)]
        level = [[min(levels - 1, max(0, pixels[r][x] - config.offset[c]) >> config.shift[c]) for x in range(SIDE)]
                 for r in range(SIDE)]

        clipped = int(any(p == FULL_SCALE for row in pixels for p in row))
        edge = int(any(dilated[r][x] for r, x in border))

        area = intensity = squares = peak = spots = 0
        for r in range(SIDE):
            for x in range(SIDE):
                if not dilated[r][x]:
                    continue
                p = pixels[r][x]
                area += 1
                intensity += p
                squares += p * p
                peak = max(peak, p)
                if p > config.spot[c] and all(p > pixels[i][j] for i, j in neighbours(r, x)):
                    spots += 1

        bins = {}
        for r in range(SIDE):
            for x in range(SIDE):
                for i, j in ((r, x - 1), (r - 1, x)):
                    if inside(i, j) and dilated[r][x] and dilated[i][j]:
                        key = (min(level[r][x], level[i][j]), max(level[r][x], level[i][j]))
                        bins[key] = bins.get(key, 0) + 1
        pairs = sum(bins.values())
        contrast = sum(count * (j - i) ** 2 for (i, j), count in bins.items() if i < j)
        energy = sum((2 if i == j else 1) * count * count for (i, j), count in bins.items())
        homogeneity = sum(count * WEIGHTS[j - i] for (i, j), count in bins.items())

        result["channels"].append(dict(
            threshold=limit, raw=raw, dilated=dilated, area=area, intensity=intensity, squares=squares,
            peak=peak, spots=spots, pairs=pairs, contrast=contrast, energy=energy, homogeneity=homogeneity,
            bins=bins, clipped=clipped, edge=edge))
    return result


def record_beats(tag, seq, levels, index, result):
    """The 13 beats of a record."""
    beats = [(tag & 0xFFFF) | ((seq & 0xFF) << 16) | ((levels & 0xF) << 24) | ((index & 0xFFFF) << 28)]
    for c, ch in enumerate(result["channels"]):
        beats[0] |= ch["clipped"] << (60 + c)
        beats[0] |= ch["edge"] << (56 + c)
    for ch in result["channels"]:
        beats.append(ch["area"] | (ch["intensity"] << 11) | (ch["spots"] << 33) | (ch["peak"] << 43))
        beats.append(ch["squares"] | (ch["pairs"] << 34))
        beats.append(ch["contrast"] | (ch["energy"] << 18) | (ch["homogeneity"] << 41))
    return beats


def image_beats(tile, result):
    """1,024 image-store beats of 52 bits, is_data[13c +: 13] = {dilated mask, pixel}."""
    beats = []
    for r in range(SIDE):
        for x in range(SIDE):
            word = 0
            for c in range(CHANNELS):
                word |= (tile[c][r][x] | (result["channels"][c]["dilated"][r][x] << 12)) << (13 * c)
            beats.append(word)
    return beats


class PixelSide:
    """Ingest framing, background, configuration copies and the record stream."""

    def __init__(self, levels):
        self.levels = levels
        self.reset()

    def reset(self):
        self.snapshot = None
        self.restart_request = False
        self.background = Background()
        self.loaded = False
        self.open = None
        self.tiles = self.records = self.drops = 0
        self.output = []

    def take_snapshot(self, registers):
        """A restart request stays with the snapshots until a tile's copy takes it."""
        self.snapshot = registers.load_hold()
        self.restart_request = self.restart_request or bool(self.snapshot.restart)

    def beat(self, word, first=False, last=False, tag=0):
        """One beat taken by ingest. Returns the output of a tile that completes, else None."""
        if self.snapshot is None:
            raise RuntimeError("ingest takes no beat before a snapshot")
        if first:
            if self.open is not None:
                self.drops += 1
            copy = replace(self.snapshot, restart=int(self.restart_request))
            self.restart_request = False
            if not self.loaded or copy.restart:
                self.background.mean = list(copy.init_mean)
                self.background.dev = list(copy.init_dev)
                self.loaded = True
            self.open = dict(tag=tag, config=copy, beats=[])
        if self.open is None:
            return None
        self.open["beats"].append(word)
        count = len(self.open["beats"])
        if last and count < BEATS or count == BEATS and not last:
            self.drops += 1
            self.open = None
            return None
        if count < BEATS:
            return None
        tile, self.open = self.open, None
        return self.accept(tile)

    def accept(self, tile):
        pixels = beats_to_tile(tile["beats"])
        result = tile_result(pixels, tile["config"], self.background, self.levels)
        record = record_beats(tile["tag"], tile["config"].seq, self.levels, self.records, result)
        self.tiles += 1
        self.records += 1
        out = dict(tag=tile["tag"], config=tile["config"], result=result, record=record,
                   image=image_beats(pixels, result))
        self.output.append(out)
        return out

    def send_tile(self, tile, tag):
        out = None
        for n, word in enumerate(tile_beats(tile)):
            out = self.beat(word, first=n == 0, last=n == BEATS - 1, tag=tag)
        return out


# workload vectors

WORKLOAD_WRITES = [
    (CTRL, 0x0000_0002),
    (K, 0x2830_1C24),
    (BG[0], 0x0030_00C0), (BG[1], 0x0028_0110), (BG[2], 0x0040_0150), (BG[3], 0x0020_0180),
    (SPOT01, 0x0900_0700), (SPOT23, 0x0A00_0800),
    (QUANT[0], 0x0008_0080), (QUANT[1], 0x0009_0000), (QUANT[2], 0x0007_0100), (QUANT[3], 0x0008_0040),
]

WORKLOAD_TILES = [
    (CELL, 0x1001, 150, 900, 0x0000_1234), (CELL, 0x1002, 180, 1500, 0x0BAD_CAFE),
    (CELL, 0x1003, 200, 2500, 0x2468_ACE0), (CHECKER, 0x1004, 1636, 2148, 0),
    (CELL, 0x1005, 120, 600, 0xDEAD_BEEF), (UNIFORM, 0x1006, 1000, 0, 0),
    (CELL, 0x1007, 260, 3200, 0x0F0F_1E1E), (CELL, 0x1008, 90, 1800, 0x7777_0001),
    (NOISE, 0x1009, 0, 0, 0x1357_9BDF), (CELL, 0x100A, 300, 2000, 0x0000_0003),
]


def workload_records(levels):
    registers = Registers(levels)
    for address, data in WORKLOAD_WRITES:
        registers.write(address, data)
    registers.write(COMMIT, 1)
    pixel = PixelSide(levels)
    pixel.take_snapshot(registers)
    records = []
    for kind, tag, a, b, seed in WORKLOAD_TILES:
        records.append(pixel.send_tile(generate_tile(kind, a, b, seed), tag)["record"])
    return records


def write_vectors(path):
    lines = ["// generated by model/cfe_model.py (python3 model/cfe_model.py vectors); do not edit",
             "// magic, register writes, tiles, then the expected records for COOC_LEVELS 6 to 10",
             "cfe0000000000001",
             f"{len(WORKLOAD_WRITES):016x}"]
    lines += [f"{(address << 32) | data:016x}" for address, data in WORKLOAD_WRITES]
    lines.append(f"{len(WORKLOAD_TILES):016x}")
    for kind, tag, a, b, seed in WORKLOAD_TILES:
        lines.append(f"{(tag << 40) | (kind << 32) | (a << 16) | b:016x}")
        lines.append(f"{seed:016x}")
    for levels in range(6, 11):
        lines.append(f"// COOC_LEVELS {levels}")
        lines.append(f"{levels:016x}")
        for number, record in enumerate(workload_records(levels)):
            lines.append(f"// tile {number}")
            lines += [f"{beat:016x}" for beat in record]
    Path(path).write_text("\n".join(lines) + "\n")


USAGE = """usage:
  cfe_model.py vectors [FILE]             write the workload vectors, by default tests/cases/workload.hex
  cfe_model.py record KIND A B SEED [G]   print the record of one tile under the default configuration"""


def main(argv):
    if len(argv) >= 1 and argv[0] == "vectors":
        write_vectors(argv[1] if len(argv) > 1 else Path(__file__).resolve().parent.parent / "tests/cases/workload.hex")
        return 0
    if len(argv) >= 5 and argv[0] == "record":
        kind, a, b, seed = (int(text, 0) for text in argv[1:5])
        levels = int(argv[5]) if len(argv) > 5 else 8
        registers = Registers(levels)
        pixel = PixelSide(levels)
        pixel.take_snapshot(registers)
        for beat in pixel.send_tile(generate_tile(kind, a, b, seed), 0)["record"]:
            print(f"{beat:016x}")
        return 0
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
