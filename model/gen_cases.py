"""Writes the input and expected output beats of every test case."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dclf_model
from dclf_model import BEAT_CONFIG_FIRST, BEAT_CONFIG_SECOND, BEAT_POSITION, CHANNELS, neighbours, predict, wrap16

REPOSITORY = Path(__file__).resolve().parent.parent

Q_MIN = -(1 << 15)
Q_MAX = (1 << 15) - 1

SELECTIONS_NATURAL = {5: 40, 1: 10, 2: 10, 3: 12, 4: 12, 0: 8, 6: 4, 7: 4}
STRATEGIES_MIXED = {0: 60, 1: 12, 2: 10, 3: 12}
STRATEGIES_LARGE = {0: 20, 1: 15, 2: 20, 3: 45}


def reciprocal(multiplier):
    """Mantissa and shift of 1/multiplier, with the smallest shift whose mantissa fits 16 bits."""
    for shift in range(32):
        step = multiplier << shift
        mantissa = ((1 << 29) + step) // (2 * step)
        if mantissa <= 0xFFFF:
            return mantissa, shift
    raise ValueError(multiplier)


def config_beats(multiplier, cfl, width, height, code, smooth, recip=None, reserved=0, last=0):
    if recip is None:
        recip = [reciprocal(m) for m in multiplier]
    first = BEAT_CONFIG_FIRST << 124
    for c in range(CHANNELS):
        first |= multiplier[c] << (16 * c)
    first |= (cfl[0] & 0xFFFF) << 48
    first |= (cfl[1] & 0xFFFF) << 64
    first |= (width - 1) << 80
    first |= (height - 1) << 96
    first |= code << 112
    first |= smooth << 114
    first |= (reserved & 0x1FF) << 115
    second = BEAT_CONFIG_SECOND << 124
    for c in range(CHANNELS):
        mantissa, shift = recip[c]
        second |= (mantissa << (21 * c)) | (shift << (21 * c + 16))
    second |= (reserved & ((1 << 61) - 1)) << 63
    return [(last, first), (last, second)]


def position_beat(residual, selection, strategy):
    data = BEAT_POSITION << 124
    for c in range(CHANNELS):
        data |= (residual[c] & 0xFFFF) << (16 * c)
        data |= selection[c] << (48 + 3 * c)
    data |= strategy << 57
    return (0, data)


def other_beat(kind, payload=0, last=0):
    return (last, (kind << 124) | payload)


def weighted(rng, weights):
    keys = sorted(weights)
    pick = rng.randrange(sum(weights[k] for k in keys))
    for key in keys:
        pick -= weights[key]
        if pick < 0:
            return key
    raise AssertionError


class Scene:
    """Smooth image-like quantized DC: ramps, round bumps, a few hard edges and sparse noise."""

    def __init__(self, rng, amplitude, width, height, edges=2, noise=12):
        self.base = [rng.randrange(-a // 2, a // 2 + 1) for a in amplitude]
        self.ramp = [(rng.randrange(-a, a + 1), rng.randrange(-a, a + 1)) for a in amplitude]
        self.bumps = []
        for _ in range(4):
            radius = rng.randrange(4, 5 + max(width, height) // 2)
            centre = (rng.randrange(width), rng.randrange(height))
            self.bumps.append((centre, radius * radius, [rng.randrange(-a, a + 1) for a in amplitude]))
        self.edges = []
        for _ in range(edges):
            slope = (rng.randrange(-8, 9), rng.randrange(-8, 9))
            offset = slope[0] * rng.randrange(width) + slope[1] * rng.randrange(height)
            self.edges.append((slope, offset, [rng.randrange(-a, a + 1) for a in amplitude]))
        self.noise = noise
        self.seed = rng.getrandbits(30)

    def value(self, c, x, y):
        v = self.base[c]
        v += (self.ramp[c][0] * x + self.ramp[c][1] * y) >> 6
        for (cx, cy), radius2, height in self.bumps:
            distance2 = (x - cx) ** 2 + (y - cy) ** 2
            if distance2 < radius2:
                v += height[c] * (radius2 - distance2) // radius2
        for slope, offset, step in self.edges:
            if slope[0] * x + slope[1] * y > offset:
                v += step[c]
        hashed = ((x * 73856093) ^ (y * 19349663) ^ (c * 83492791) ^ self.seed) & 0xFFFF
        if hashed * 100 < self.noise * 0x10000:
            v += 1 if hashed & 1 else -1
        return max(Q_MIN, min(Q_MAX, v))


def tile(rng, width, height, weights):
    """Declared strategy of every position, as a valid tiling of varblocks."""
    declared = [[0] * width for _ in range(height)]
    covered = [[False] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            if covered[y][x]:
                continue
            options = {0: weights[0]}
            for strategy, side in dclf_model.VARBLOCK_SIDE.items():
                if x % side == 0 and y % side == 0 and x + side <= width and y + side <= height and weights.get(strategy):
                    options[strategy] = weights[strategy]
            strategy = weighted(rng, options)
            declared[y][x] = strategy
            side = dclf_model.VARBLOCK_SIDE.get(strategy, 1)
            for row in range(y, y + side):
                for column in range(x, x + side):
                    covered[row][column] = True
    return declared


def encode_group(target, declared, selections, last=True):
    """Position beats that rebuild the target planes exactly with the given predictor selections."""
    height = len(declared)
    width = len(declared[0])
    beats = []
    for y in range(height):
        for x in range(width):
            residual = []
            for c in range(CHANNELS):
                west, north, north_west = neighbours(target[c], x, y)
                residual.append(wrap16(target[c][y][x] - predict(selections[y][x][c], west, north, north_west)))
            beats.append(position_beat(residual, selections[y][x], declared[y][x]))
    if last:
        beats[-1] = (1, beats[-1][1])
    return beats


def random_selections(rng, width, height, weights=SELECTIONS_NATURAL):
    return [[[weighted(rng, weights) for _ in range(CHANNELS)] for _ in range(width)] for _ in range(height)]


def scene_group(rng, scene, shape, strategies):
    left, top, width, height = shape
    target = [[[scene.value(c, left + x, top + y) for x in range(width)] for y in range(height)] for c in range(CHANNELS)]
    if isinstance(strategies, dict):
        declared = tile(rng, width, height, strategies)
    else:
        declared = strategies(width, height)
    return encode_group(target, declared, random_selections(rng, width, height))


def shapes(width, height, code):
    size = 32 << code
    return [(left, top, min(size, width - left), min(size, height - top)) for top in range(0, height, size) for left in range(0, width, size)]


def scene_frame(rng, settings, strategies, amplitude=(120, 600, 200), edges=2, noise=12):
    """A configuration packet and every group of one frame, drawn from one scene."""
    multiplier, cfl, width, height, code, smooth = settings
    scene = Scene(rng, amplitude, width, height, edges, noise)
    beats = config_beats(multiplier, cfl, width, height, code, smooth)
    for shape in shapes(width, height, code):
        beats += scene_group(rng, scene, shape, strategies)
    return beats


def all_large(width, height):
    return [[3 if x % 8 == 0 and y % 8 == 0 and x + 8 <= width and y + 8 <= height else 0 for x in range(width)] for y in range(height)]


def declare(width, height, places):
    declared = [[0] * width for _ in range(height)]
    for (x, y), strategy in places.items():
        declared[y][x] = strategy
    return declared


def case_workload():
    rng = random.Random(101)
    beats = []
    beats += scene_frame(rng, ((24576, 16384, 12288), (-1638, 3277), 96, 40, 1, 1), STRATEGIES_MIXED)
    beats += scene_frame(rng, ((8192, 20480, 16384), (2458, -4915), 72, 36, 0, 0), STRATEGIES_MIXED, amplitude=(200, 900, 300))
    beats += scene_frame(rng, ((32768, 12288, 28672), (819, 1638), 40, 40, 2, 1), STRATEGIES_MIXED, amplitude=(80, 500, 150), edges=3, noise=20)
    return beats


def case_thru_8x8():
    rng = random.Random(202)
    beats = scene_frame(rng, ((16384, 16384, 16384), (0, 2048), 256, 6, 3, 1), {0: 1})
    beats += scene_frame(rng, ((16384, 16384, 16384), (0, 2048), 8, 32, 3, 1), {0: 1})
    return beats


def case_thru_64x64():
    rng = random.Random(303)
    return scene_frame(rng, ((16384, 16384, 16384), (-1024, 1024), 256, 24, 3, 1), all_large)


def case_edges():
    rng = random.Random(404)
    frames = [(1, 1, 0), (2, 2, 0), (3, 3, 0), (4, 4, 0), (5, 5, 0), (2, 1, 0), (1, 2, 0), (1, 256, 3), (256, 1, 3), (3, 256, 3), (256, 4, 3), (65, 33, 0), (300, 5, 3)]
    beats = []
    for index, (width, height, code) in enumerate(frames):
        multiplier = (16384 + 1024 * index, 12288 + 512 * index, 20480 - 768 * index)
        cfl = (512 * index - 3000, 2500 - 300 * index)
        beats += scene_frame(rng, (multiplier, cfl, width, height, code, 1), STRATEGIES_LARGE)
    return beats


def case_frames():
    rng = random.Random(505)
    settings = [
        ((16384, 16384, 16384), (0, 0), 40, 36, 0, 1),
        ((9000, 30000, 4100), (-6000, 7000), 70, 10, 1, 0),
        ((40000, 5000, 60000), (12000, -300), 130, 8, 2, 1),
        ((2000, 24000, 33333), (-16384, 16383), 260, 5, 3, 0),
        ((20000, 10000, 14000), (3000, 3000), 17, 9, 0, 1),
    ]
    beats = []
    for setting in settings:
        beats += scene_frame(rng, setting, STRATEGIES_MIXED, amplitude=(60, 300, 100))
    return beats


def clean_group(rng, width, height, declared=None, last=True):
    scene = Scene(rng, (60, 300, 100), width, height, edges=1)
    target = [[[scene.value(c, x, y) for x in range(width)] for y in range(height)] for c in range(CHANNELS)]
    if declared is None:
        declared = tile(rng, width, height, STRATEGIES_MIXED)
    return encode_group(target, declared, random_selections(rng, width, height), last)


def plain_config(width, height, code=0, smooth=1, multiplier=(16384, 16384, 16384), cfl=(1000, -1000), **options):
    return config_beats(multiplier, cfl, width, height, code, smooth, **options)


def case_malformed():
    rng = random.Random(606)
    beats = []

    # position before any configuration, charged to the next group
    beats += clean_group(rng, 1, 1)
    beats += plain_config(129, 3)
    beats += clean_group(rng, 32, 3)

    # unknown beat types between groups
    beats += [other_beat(0), other_beat(3, 0x1234), other_beat(15, (1 << 124) - 1, last=1)]
    beats += clean_group(rng, 32, 3)

    # unknown beat type inside a group, tlast on it ignored
    group = clean_group(rng, 32, 3)
    beats += group[:40] + [other_beat(7, 0xABCDEF, last=1)] + group[40:]

    # second configuration beat inside a group
    group = clean_group(rng, 32, 3)
    beats += group[:50] + [plain_config(8, 8)[1]] + group[50:]

    # clean edge group closes the frame
    beats += clean_group(rng, 1, 3)

    # position while no frame is open
    beats += clean_group(rng, 2, 1)
    beats += plain_config(3, 3)
    beats += clean_group(rng, 3, 3)

    # second configuration beat alone
    beats += [plain_config(4, 4)[1]]
    beats += plain_config(4, 4, multiplier=(8192, 24576, 16384))
    beats += clean_group(rng, 4, 4)

    # first configuration beat followed by another packet
    beats += [plain_config(30, 30)[0]]
    beats += plain_config(6, 5, cfl=(-2000, 500))
    beats += clean_group(rng, 6, 5)

    # first configuration beat followed by a position, which then finds no open frame
    beats += [plain_config(30, 30)[0]]
    beats += clean_group(rng, 2, 2)
    beats += plain_config(5, 4)
    beats += clean_group(rng, 5, 4)

    # early tlast, with an accepted 4x4 varblock completed by padding
    beats += plain_config(8, 6)
    group = clean_group(rng, 8, 6, declare(8, 6, {(4, 0): 2, (0, 4): 1}), last=False)
    beats += group[:13] + [(1, group[13][1])]

    # early tlast at the end of row 5 of a 16x16 group, inside an accepted 64x64 varblock
    beats += plain_config(16, 16)
    group = clean_group(rng, 16, 16, declare(16, 16, {(0, 0): 3, (8, 8): 3}), last=False)
    beats += group[:95] + [(1, group[95][1])]

    # missing tlast closes at the counted end, and the late one is early for the next group
    beats += plain_config(40, 3)
    first = clean_group(rng, 32, 3, last=False)
    second = clean_group(rng, 8, 3, last=False)
    beats += first + [(1, second[0][1])]

    # missing tlast on the last group of a frame, then a stray position
    beats += plain_config(5, 2)
    beats += clean_group(rng, 5, 2, last=False)
    beats += clean_group(rng, 1, 1)
    beats += plain_config(2, 2)
    beats += clean_group(rng, 2, 2)
    beats += plain_config(100, 12)

    # varblock checks: misaligned, overlapping, crossing the bottom edge, crossing the right edge
    beats += clean_group(rng, 32, 12, declare(32, 12, {(0, 0): 3, (8, 0): 1, (10, 2): 2, (16, 4): 1, (24, 8): 2}))
    beats += clean_group(rng, 32, 12, declare(32, 12, {(0, 0): 3, (2, 2): 1, (8, 0): 2, (12, 4): 2, (16, 8): 1}))
    beats += clean_group(rng, 32, 12, declare(32, 12, {(0, 0): 3, (8, 8): 3, (16, 8): 2, (28, 8): 2}))
    beats += clean_group(rng, 4, 12, declare(4, 12, {(0, 0): 3, (0, 8): 2}))
    beats += plain_config(8, 8)
    beats += clean_group(rng, 8, 8, declare(8, 8, {(0, 0): 2, (4, 4): 2, (4, 0): 1}))

    # first configuration beat in the middle of a group
    beats += plain_config(8, 8, cfl=(0, 0))
    group = clean_group(rng, 8, 8, declare(8, 8, {(0, 0): 1, (4, 0): 2}))
    beats += group[:30]
    beats += plain_config(40, 4, code=0, smooth=0)

    # first configuration beat between groups ends the frame without an error
    beats += clean_group(rng, 32, 4)

    # three configurations in a row, the middle frame abandoned, and a third packet while both banks hold groups
    beats += plain_config(16, 8, multiplier=(12000, 13000, 14000))
    beats += clean_group(rng, 16, 8, all_large(16, 8))
    beats += plain_config(9, 9, multiplier=(5000, 6000, 7000))
    beats += plain_config(6, 4, multiplier=(9000, 10000, 11000), smooth=0)
    beats += clean_group(rng, 6, 4)
    beats += plain_config(7, 5, multiplier=(20000, 21000, 22000), reserved=(1 << 61) - 1, last=1)

    # reserved bits are ignored
    group = clean_group(rng, 7, 5)
    beats += [(last, data | (((1 << 65) - 1) << 59)) for last, data in group]
    return beats


def extreme_group(rng, width, height):
    values = [Q_MIN, Q_MIN + 1, -4097, -4096, -513, -96, -32, -1, 0, 1, 31, 32, 96, 512, 4095, 4096, Q_MAX - 1, Q_MAX]
    target = [[[rng.choice(values) for _ in range(width)] for _ in range(height)] for _ in range(CHANNELS)]
    selections = random_selections(rng, width, height, {s: 1 for s in range(8)})
    return encode_group(target, tile(rng, width, height, STRATEGIES_MIXED), selections)


def case_extremes():
    rng = random.Random(707)
    beats = []

    # residual wrap and predictor ranges on a hand-made first row
    beats += config_beats((1, 8192, 65535), (0, 0), 16, 16, 0, 1)
    chain = [
        ([Q_MAX, Q_MAX, Q_MAX], [0, 0, 0]),
        ([1, 1, 1], [1, 1, 1]),
        ([-1, -1, -1], [1, 1, 1]),
        ([Q_MIN, Q_MIN, Q_MIN], [0, 0, 0]),
        ([Q_MIN, 0, -1], [3, 3, 3]),
        ([Q_MAX, Q_MAX, 5], [5, 5, 5]),
        ([-1, Q_MIN, Q_MAX], [4, 4, 4]),
        ([Q_MAX, Q_MIN, 7], [6, 7, 2]),
    ]
    row = [position_beat(residual, selection, 0) for residual, selection in chain]
    rest = extreme_group(rng, 16, 16)
    beats += row + rest[8:]

    # reciprocals of 2^-14, 0.5 and the largest multiplier against flat and stepped regions
    beats += config_beats((1, 8192, 65535), (0, 0), 24, 12, 0, 1)
    target = [[[0] * 24 for _ in range(12)] for _ in range(CHANNELS)]
    for y in range(12):
        for x in range(24):
            target[0][y][x] = (x * 7 + y * 3) % 32 + (64 if x >= 16 and y >= 6 else 0)
            target[1][y][x] = 200 + (x + 2 * y) // 3 + (3 if x >= 8 and y >= 4 else 0)
            target[2][y][x] = 40 + (1 if (x + y) % 11 == 0 else 0) + (2 if y >= 8 else 0) + (3 if x >= 20 else 0)
    beats += encode_group(target, tile(rng, 24, 12, {0: 5, 1: 1}), random_selections(rng, 24, 12))

    # saturation in dequantization and chroma-from-luma
    beats += config_beats((16384, 65535, 16384), (32767, -32768), 12, 8, 0, 0)
    beats += extreme_group(rng, 12, 8)

    # rounding ties in dequantization and chroma-from-luma
    beats += config_beats((1, 64, 96), (8192, -8192), 12, 8, 0, 1)
    target = [[[rng.choice([-96, -32, 32, 96, 160]) + 64 * rng.randrange(-3, 4) for _ in range(12)] for _ in range(8)]]
    target += [[[rng.randrange(-2000, 2001) | 1 for _ in range(12)] for _ in range(8)]]
    target += [[[rng.randrange(-300, 301) | 1 for _ in range(12)] for _ in range(8)]]
    beats += encode_group(target, tile(rng, 12, 8, STRATEGIES_MIXED), random_selections(rng, 12, 8))

    # transform saturation: checkerboards of the largest and smallest values
    beats += config_beats((65535, 65535, 65535), (0, 0), 16, 8, 0, 0)
    target = []
    for c in range(CHANNELS):
        plane = []
        for y in range(8):
            plane.append([Q_MAX if (x + y + c) % 2 == 0 else Q_MIN for x in range(16)])
        target.append(plane)
    declared = declare(16, 8, {(0, 0): 1, (2, 0): 1, (0, 2): 1, (4, 0): 2, (8, 0): 3, (0, 4): 2})
    beats += encode_group(target, declared, random_selections(rng, 16, 8))

    # reciprocals as given: zero mantissa blends fully, the largest saturates every gap
    beats += config_beats((16384, 16384, 16384), (2000, -2000), 8, 8, 0, 1, recip=[(0, 0), (0, 0), (0, 0)])
    beats += extreme_group(rng, 8, 8)
    beats += config_beats((16384, 16384, 16384), (2000, -2000), 8, 8, 0, 1, recip=[(0xFFFF, 31), (0, 0), (0, 0)])
    beats += scene_group(rng, Scene(rng, (40, 200, 80), 8, 8), (0, 0, 8, 8), STRATEGIES_MIXED)
    return beats


def case_bands():
    rng = random.Random(808)
    beats = []

    # single-group frame of one 64x64 varblock
    beats += scene_frame(rng, ((16384, 16384, 16384), (0, 0), 8, 8, 0, 1), all_large)

    # 16x12 group: the band at row 8 crosses the bottom edge and is demoted
    beats += config_beats((16384, 20000, 12000), (1500, -1500), 16, 12, 0, 1)
    scene = Scene(rng, (120, 600, 200), 16, 12)
    beats += scene_group(rng, scene, (0, 0, 16, 12), lambda width, height: declare(width, height, {(0, 0): 3, (8, 0): 3, (0, 8): 3, (8, 8): 3}))

    # 256-wide group of 17 rows with 64x64 varblocks on rows 0 to 15, then a narrow group
    beats += scene_frame(rng, ((16384, 16384, 16384), (-800, 800), 264, 17, 3, 1), all_large)

    # group ending in a 64x64 band
    def ending_band(width, height):
        declared = tile(rng, width, 8, STRATEGIES_MIXED)
        return declared + all_large(width, height)[8:]
    beats += scene_frame(rng, ((20000, 16384, 12000), (1000, 2000), 64, 16, 1, 1), ending_band)

    # groups whose last word is covered while the transform is idle, in either bank, then frames that need both banks again
    def large_on_right(width, height):
        return declare(width, height, {(8, 0): 3})
    beats += scene_frame(rng, ((16384, 18000, 14000), (600, -600), 16, 8, 0, 1), large_on_right)
    beats += scene_frame(rng, ((15000, 16384, 17000), (-900, 300), 16, 8, 0, 1), large_on_right)
    for index in range(3):
        beats += scene_frame(rng, ((16384 + 800 * index, 16384, 16384), (0, 0), 4, 4, 0, 1), {0: 1})
    return beats


def zoned_group(rng, width, height, index, rows):
    """Selections 6 and 7 in turn, over zones of high, low and random values along columns or rows."""
    # W and NW share a column, so column zones take W + NW past the 16-bit range and wrap the
    # residual where a high zone meets a low one. Row zones do the same down the first column.
    high = [Q_MAX, Q_MAX - 1] + [rng.randrange(16384, Q_MAX) for _ in range(6)]
    low = [Q_MIN, Q_MIN + 1] + [rng.randrange(Q_MIN, -16384) for _ in range(6)]
    target = [[[0] * width for _ in range(height)] for _ in range(CHANNELS)]
    selections = [[[0] * CHANNELS for _ in range(width)] for _ in range(height)]
    for y in range(height):
        for x in range(width):
            for c in range(CHANNELS):
                zone = ((y if rows else x) + c + index) % 3
                if zone == 0:
                    target[c][y][x] = rng.choice(high)
                elif zone == 1:
                    target[c][y][x] = rng.choice(low)
                else:
                    target[c][y][x] = rng.randrange(Q_MIN, Q_MAX + 1)
                selections[y][x][c] = 6 if (x + y + c + index) % 2 == 0 else 7
                if x >= 2 and y >= 1 and rng.randrange(100) < 15:
                    selections[y][x][c] = rng.randrange(6)
    return encode_group(target, declare(width, height, {}), selections)


def case_predictors():
    rng = random.Random(909)
    beats = []

    # a multiplier of 2^-4 and no smoothing or chroma-from-luma, so that every DC beat gives q x 16 of each channel
    exact = ((1024, 1024, 1024), (0, 0))
    frames = [
        (33, 6, [(32, 6, False), (1, 6, True)]),
        (20, 5, [(20, 5, True)]),
        (1, 9, [(1, 9, True)]),
        (9, 1, [(9, 1, False)]),
        (40, 3, [(32, 3, True), (8, 3, False)]),
        (6, 8, [(6, 8, False)]),
        (4, 8, [(4, 8, False)]),
    ]
    index = 0
    for width, height, groups in frames:
        beats += config_beats(*exact, width, height, 0, 0)
        for group_width, group_height, rows in groups:
            beats += zoned_group(rng, group_width, group_height, index, rows)
            index += 1

    # image-like planes with varblocks and smoothing, mostly selections 6 and 7
    beats += config_beats((16384, 12288, 20480), (1200, -900), 24, 10, 0, 1)
    scene = Scene(rng, (120, 600, 200), 24, 10)
    target = [[[scene.value(c, x, y) for x in range(24)] for y in range(10)] for c in range(CHANNELS)]
    weights = {0: 1, 1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 7, 7: 7}
    beats += encode_group(target, tile(rng, 24, 10, STRATEGIES_MIXED), random_selections(rng, 24, 10, weights))
    return beats


# W + N and W + NW at (1, 1), the selections of X, Y and B there, and the DC beat of (1, 1).
# a sum of -3 gives -1 toward zero where a shift gives -2, -1 gives 0 and -32767 gives -16383,
# and 3 and -4 give 1 and -2 either way
ROUNDING_FRAMES = [
    (-3, [3, 3, 3], 0x14040400000000000FFFFFFFFFFFFFFF),
    (-3, [7, 7, 7], 0x14040400000000000FFFFFFFFFFFFFFF),
    (3, [3, 7, 3], 0x14040400000000000000010000100001),
    (-4, [7, 3, 7], 0x14040400000000000FFFFEFFFFEFFFFE),
    (-1, [3, 7, 3], 0x14040400000000000000000000000000),
    (-32767, [7, 3, 7], 0x14040400000000000FC001FC001FC001),
]


def rounding_frame(pair_sum, selection):
    """One 2x2 group with W = 0 and N = NW = pair_sum at (1, 1), and the dequantized DC equal to q."""
    beats = config_beats((64, 64, 64), (0, 0), 2, 2, 0, 0)
    beats.append(position_beat([pair_sum] * CHANNELS, [0] * CHANNELS, 0))
    beats.append(position_beat([pair_sum] * CHANNELS, [0] * CHANNELS, 0))
    beats.append(position_beat([0] * CHANNELS, [0] * CHANNELS, 0))
    beats.append((1, position_beat([0] * CHANNELS, selection, 0)[1]))
    return beats


def case_rounding():
    beats = []
    for pair_sum, selection, _ in ROUNDING_FRAMES:
        beats += rounding_frame(pair_sum, selection)

    # the expected beats are typed from the specification, so a model that rounds the averages
    # any other way stops the generation here
    output = dclf_model.run(beats)
    if len(output) != 4 * len(ROUNDING_FRAMES):
        raise ValueError(f"rounding: {len(output)} output beats, expected {4 * len(ROUNDING_FRAMES)}")
    for index, (_, _, expected) in enumerate(ROUNDING_FRAMES):
        last, data = output[4 * index + 3]
        if (last, data) != (1, expected):
            raise ValueError(f"rounding frame {index}: DC beat of (1, 1) is {last:x}{data:032x}, expected 1{expected:032x}")
    return beats


CASES = {
    "workload": case_workload,
    "thru_8x8": case_thru_8x8,
    "thru_64x64": case_thru_64x64,
    "edges": case_edges,
    "frames": case_frames,
    "malformed": case_malformed,
    "extremes": case_extremes,
    "bands": case_bands,
    "predictors": case_predictors,
    "rounding": case_rounding,
}


def main():
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else REPOSITORY / "tests" / "cases"
    target.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        beats = build()
        output = dclf_model.run(beats)
        (target / f"{name}.in").write_text(dclf_model.format_case(beats))
        (target / f"{name}.out").write_text(dclf_model.format_case(output))
        positions = sum(1 for _, data in beats if data >> 124 == BEAT_POSITION)
        print(f"{name:12s} {len(beats):6d} input beats {positions:6d} positions {len(output):6d} output beats")


if __name__ == "__main__":
    main()
