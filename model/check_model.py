"""Hand-worked cases of the interface specification against the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dclf_model as model

results = []


def check(name, got, expected):
    results.append(got == expected)
    if got != expected:
        print(f"FAIL {name}: got {got}, expected {expected}")


def config(multiplier=(16384, 16384, 16384), cfl=(0, 0), width=2, height=2, smooth=0, recip=((0, 0), (0, 0), (0, 0))):
    first = (1 << 124) | ((width - 1) << 80) | ((height - 1) << 96) | (smooth << 114)
    first |= multiplier[0] | (multiplier[1] << 16) | (multiplier[2] << 32)
    first |= ((cfl[0] & 0xFFFF) << 48) | ((cfl[1] & 0xFFFF) << 64)
    second = 2 << 124
    for c, (mantissa, shift) in enumerate(recip):
        second |= (mantissa << (21 * c)) | (shift << (21 * c + 16))
    return model.FrameConfig(first, second)


def group(frame_config, strategies=None):
    shape = (0, 0, frame_config.width, frame_config.height)
    result = model.Group(frame_config, 0, 0, shape, False)
    count = frame_config.width * frame_config.height
    strategies = strategies or {}
    result.positions = [model.Position([0, 0, 0], [0, 0, 0], strategies.get(i, 0)) for i in range(count)]
    return result


def lines(text):
    return [(int(line[0], 16), int(line[1:], 16)) for line in text.split()]


# predictions at (1, 1) with W = 5, N = 20, NW = 10
plane = [[10, 20], [5, 0]]
west, north, north_west = model.neighbours(plane, 1, 1)
check("neighbours", (west, north, north_west), (5, 20, 10))
check("zero", model.predict(0, 5, 20, 10), 0)
check("west", model.predict(1, 5, 20, 10), 5)
check("north", model.predict(2, 5, 20, 10), 20)
check("average", model.predict(3, 5, 20, 10), 12)
check("select north", model.predict(4, 5, 20, 10), 20)
check("select west", model.predict(4, 7, 3, 4), 7)
check("gradient", model.predict(5, 5, 20, 10), 15)
check("gradient clamped", model.predict(5, 10, 20, 30), 10)
check("average negative", model.predict(3, -3, -4, 0), -3)
check("average negative even", model.predict(3, -3, -5, 0), -4)
check("average odd toward zero", model.predict(3, 0, -3, -3), -1)
check("north-west", model.predict(6, 5, 20, 10), 10)
check("average north-west", model.predict(7, 5, 20, 10), 7)
check("average north-west negative", model.predict(7, -3, 20, -4), -3)
check("average north-west odd toward zero", model.predict(7, 0, -3, -3), -1)
check("average north-west beyond 16 bits", model.predict(7, 32767, -32768, 32766), 32766)

# group edge rules
check("edge origin", model.neighbours(plane, 0, 0), (0, 0, 0))
check("edge first row", model.neighbours(plane, 1, 0), (10, 10, 10))
check("edge first column", model.neighbours(plane, 0, 1), (10, 10, 10))

# wrap of the quantized DC
wrapped = group(config(width=2, height=1))
wrapped.positions = [model.Position([32767, 0, 0], [0, 0, 0], 0), model.Position([1, -1, 0], [1, 1, 0], 0)]
quantized = model.reconstruct(wrapped)
check("wrap", (quantized[0][0][1], quantized[1][0][1]), (-32768, -1))

# 3x2 group, X with selections 6, 7, 6 over 7, 6, 7: the first row gives 32767, 32767 + 1 and -32768 - 1,
# the second 32767 - 2, 32767 + 4 and (-32765 - 32768) / 2 - 2 with the quotient rounded toward zero, each modulo 2^16
edges = group(config(width=3, height=2))
edges.positions = [model.Position([r, 0, 0], [s, 0, 0], 0) for r, s in [(32767, 6), (1, 7), (-1, 6), (-2, 7), (4, 6), (-2, 7)]]
check("north-west edges and wrap", model.reconstruct(edges)[0], [[32767, -32768, 32767], [32765, -32765, -32768]])

# 2x2 group with W + N = W + NW = -3 at (1, 1), which both averages take to -1 in every channel
for selection in (3, 7):
    odd = group(config(multiplier=(64, 64, 64)))
    odd.positions = [model.Position([r] * 3, [s] * 3, 0) for r, s in [(-3, 0), (-3, 0), (0, 0), (0, selection)]]
    check(f"selection {selection} negative odd sum", [plane[1][1] for plane in model.reconstruct(odd)], [-1, -1, -1])

# single-column group, Y: -5, then -5 + 3 and -2 - 32767
column = group(config(width=1, height=3))
column.positions = [model.Position([0, r, 0], [0, s, 0], 0) for r, s in [(-5, 7), (3, 7), (-32767, 6)]]
check("north-west single column", model.reconstruct(column)[1], [[-5], [-2], [32767]])

# dequantization ties with a multiplier of 32 (2^-9)
ties = group(config(multiplier=(32, 32, 31), width=4, height=1))
planes = model.dequantize(ties, [[[1, -1, 3, -3]], [[0, 0, 0, 0]], [[1, 1, 1, 1]]])
check("dequantization ties", planes[0][0], [1, -1, 2, -2])
check("dequantization below half", planes[2][0], [0, 0, 0, 0])

# chroma-from-luma saturation
saturating = group(config(multiplier=(16384, 65535, 16384), cfl=(16384, -32768), width=1, height=1))
planes = model.dequantize(saturating, [[[100]], [[32767]], [[0]]])
check("cfl saturation", [p[0][0] for p in planes], [524287, 524287, -524288])

# one smoothed position: a = 1004, gap 10000, F = 9152, X = 1000 + round(36608 / 16384)
smoothing = group(config(width=3, height=3, smooth=1, recip=((20000, 5), (16384, 0), (16384, 0))))
x_plane = [[1000, 1010, 1000], [990, 1000, 1020], [1040, 1000, 960]]
flat = [[500] * 3 for _ in range(3)]
smoothed = model.smooth(smoothing, [x_plane, flat, [[300] * 3 for _ in range(3)]])
check("smoothed centre", [p[1][1] for p in smoothed], [1002, 500, 300])
check("border unchanged", smoothed[0][0][1], 1010)
check("gap half rounds up", model.gap(-4, 20001, 5), 10001)
check("gap saturated at one", model.gap(4, 20001, 6), 16384)
impulse = group(config(width=3, height=3, smooth=1))
edge = [[0, 16384, 0], [0, 0, 0], [0, 0, 0]]
diagonal = [[16384, 0, 0], [0, 0, 0], [0, 0, 0]]
centre = [[0, 0, 0], [0, 16384, 0], [0, 0, 0]]
check("smoothing weights", [p[1][1] for p in model.smooth(impulse, [edge, diagonal, centre])], [3333, 549, 856])
blocked = group(config(width=3, height=3, smooth=1, recip=((16384, 6), (16384, 0), (16384, 0))))
check("gap saturated", model.smooth(blocked, [x_plane, flat, flat])[0][1][1], 1000)

# 2x2 transform: rows give 75, 25 and 15, 5; columns 45, 15 and 30, 10
check("transform 2x2", model.transform([[100, 50], [20, 10]], 2), [[45, 15], [30, 10]])
check("transform 4x4 flat", model.transform([[1000] * 4 for _ in range(4)], 4), [[1000, 0, 0, 0]] + [[0] * 4 for _ in range(3)])

# varblocks: a 4x4 at (0, 0) crosses the bottom of a 4x3 group, and a 2x2 inside an accepted 4x4
demoted = group(config(width=4, height=3), {0: 2})
cover = model.varblocks(demoted)
check("demoted", (cover[0][1], cover[2][3], demoted.error), ((1, 0, 0), (3, 2, 0), True))
misaligned = group(config(width=4, height=4), {1: 1})
cover = model.varblocks(misaligned)
check("misaligned", (cover[0][1], cover[1][2], misaligned.error), ((1, 0, 0), (2, 1, 0), True))
covered = group(config(width=4, height=4), {0: 2, 10: 1})
cover = model.varblocks(covered)
check("covered", (cover[2][2], cover[3][3], covered.error), ((0, 0, 2), (0, 0, 2), True))

# early tlast on the second position of a 2x2 group: two padding positions, error on the last beat
config_lines = """
010000001000100000000400040004000
020000000000000000000000000000000
"""
early = config_lines + """
040000000000000000000000000000005
140000000000000000000000000000007
"""
check("early tlast", model.run(lines(early)), lines("""
010000000000000000000000000000500
010040000000000000000000000000700
010000400000000000000000000000000
11C040400000000000000000000000000
"""))

# 2x2 varblock of one sample 256: every coefficient 64, six beats in channel, kx order
block = config_lines + """
040000000000000000200000000000001
040000000000000000000000000000000
040000000000000000000000000000000
140000000000000000000000000000000
"""
check("coefficient beats", model.run(lines(block)), lines("""
020000100000000000000000004000040
020000108000000000000000004000040
020000140000000000000000000000000
020000148000000000000000000000000
020000180000000000000000000000000
124000188000000000000000000000000
"""))

# error between groups goes to the next group
unknown = "030000000000000000000000000000000\n" + config_lines + """
040000000000000000000000000000000
040000000000000000000000000000000
040000000000000000000000000000000
140000000000000000000000000000000
"""
check("error attribution", model.run(lines(unknown))[-1], (1, int("1C0404" + "0" * 26, 16)))

passed = sum(results)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
