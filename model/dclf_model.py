"""Bit-exact reference model of dclf, untimed."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cosines import cosine_table

BEAT_CONFIG_FIRST = 1
BEAT_CONFIG_SECOND = 2
BEAT_POSITION = 4

OUT_DC = 1
OUT_COEFFICIENT = 2

VALUE_MIN = -(1 << 19)
VALUE_MAX = (1 << 19) - 1

SMOOTH_CENTRE = 856
SMOOTH_EDGE = 3333
SMOOTH_DIAGONAL = 549
GAP_ONE = 16384
GAP_FLOOR = 8192
BLEND_ZERO = 49152

VARBLOCK_SIDE = {1: 2, 2: 4, 3: 8}
CHANNELS = 3
COEFFICIENTS_PER_BEAT = 4

CASE_DIGITS = 33
TERMINATOR = "f" * CASE_DIGITS


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_shift(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


def wrap16(value):
    return signed(value, 16)


class FrameConfig:
    def __init__(self, first, second):
        self.multiplier = [field(first, 16 * c, 16) for c in range(CHANNELS)]
        self.cfl_x = signed(field(first, 48, 16), 16)
        self.cfl_b = signed(field(first, 64, 16), 16)
        self.width = field(first, 80, 16) + 1
        self.height = field(first, 96, 16) + 1
        self.group_size = 32 << field(first, 112, 2)
        self.smooth = field(first, 114, 1)
        self.recip_mantissa = [field(second, 21 * c, 16) for c in range(CHANNELS)]
        self.recip_shift = [field(second, 21 * c + 16, 5) for c in range(CHANNELS)]

    def group_count(self):
        return -(-self.width // self.group_size) * -(-self.height // self.group_size)

    def group_shape(self, index):
        row, column = divmod(index, -(-self.width // self.group_size))
        left = column * self.group_size
        top = row * self.group_size
        return left, top, min(self.group_size, self.width - left), min(self.group_size, self.height - top)


class Position:
    def __init__(self, residual, selection, strategy, padding=False):
        self.residual = residual
        self.selection = selection
        self.strategy = strategy
        self.padding = padding


PADDING = Position([0, 0, 0], [0, 0, 0], 0, padding=True)


def decode_position(data):
    residual = [signed(field(data, 16 * c, 16), 16) for c in range(CHANNELS)]
    selection = [field(data, 48 + 3 * c, 3) for c in range(CHANNELS)]
    return Position(residual, selection, field(data, 57, 2))


class Group:
    def __init__(self, config, frame_index, index, shape, error):
        self.config = config
        self.frame_index = frame_index
        self.index = index
        self.width, self.height = shape[2:]
        self.error = error
        self.frame_last = False
        self.positions = []

    def full(self):
        return len(self.positions) == self.width * self.height

    def pad(self):
        while not self.full():
            self.positions.append(PADDING)


class Frame:
    def __init__(self, config, index):
        self.config = config
        self.index = index
        self.next_group = 0

    def exhausted(self):
        return self.next_group == self.config.group_count()


class Parser:
    """Cuts the input beats into complete groups and attributes every error event."""

    def __init__(self):
        self.groups = []
        self.frame = None
        self.frame_count = 0
        self.group = None
        self.first_beat = None
        self.pending_error = False

    def error_event(self):
        if self.group is not None:
            self.group.error = True
        else:
            self.pending_error = True

    def close_group(self):
        if self.frame is not None and self.frame.exhausted():
            self.group.frame_last = True
            self.frame = None
        self.groups.append(self.group)
        self.group = None

    def beat(self, last, data):
        kind = data >> 124

        # configuration packet
        if self.first_beat is not None:
            first = self.first_beat
            self.first_beat = None
            if kind == BEAT_CONFIG_SECOND:
                self.frame = Frame(FrameConfig(first, data), self.frame_count)
                self.frame_count += 1
                return
            self.error_event()

        if kind == BEAT_CONFIG_FIRST:
            # a first beat ends the open frame at once, whether or not its packet completes
            if self.group is not None:
                self.group.error = True
                self.group.pad()
                self.group.frame_last = True
                self.groups.append(self.group)
                self.group = None
            self.frame = None
            self.first_beat = data
            return

        if kind != BEAT_POSITION:
            self.error_event()
            return

        # position beat
        if self.group is None:
            if self.frame is None:
                self.error_event()
                return
            shape = self.frame.config.group_shape(self.frame.next_group)
            self.group = Group(self.frame.config, self.frame.index, self.frame.next_group, shape, self.pending_error)
            self.frame.next_group += 1
            self.pending_error = False

        self.group.positions.append(decode_position(data))
        if self.group.full():
            if not last:
                self.group.error = True
            self.close_group()
        elif last:
            self.group.error = True
            self.group.pad()
            self.close_group()


def halve(value):
    return -(-value // 2) if value < 0 else value // 2


def predict(selection, west, north, north_west):
    if selection == 1:
        return west
    if selection == 2:
        return north
    if selection == 3:
        return halve(west + north)
    if selection == 4:
        return west if abs(north - north_west) < abs(west - north_west) else north
    if selection == 5:
        return max(min(west, north), min(max(west, north), west + north - north_west))
    if selection == 6:
        return north_west
    if selection == 7:
        return halve(west + north_west)
    return 0


def neighbours(plane, x, y):
    if x > 0:
        west = plane[y][x - 1]
    elif y > 0:
        west = plane[y - 1][x]
    else:
        west = 0
    north = plane[y - 1][x] if y > 0 else west
    north_west = plane[y - 1][x - 1] if x > 0 and y > 0 else west
    return west, north, north_west


def reconstruct(group):
    width, height = group.width, group.height
    quantized = [[[0] * width for _ in range(height)] for _ in range(CHANNELS)]
    for index, position in enumerate(group.positions):
        y, x = divmod(index, width)
        for c in range(CHANNELS):
            plane = quantized[c]
            west, north, north_west = neighbours(plane, x, y)
            prediction = predict(position.selection[c], west, north, north_west)
            plane[y][x] = wrap16(prediction + position.residual[c])
    return quantized


def dequantize(group, quantized):
    config = group.config
    planes = []
    for c in range(CHANNELS):
        planes.append([[sat(round_shift(q * config.multiplier[c], 6)) for q in row] for row in quantized[c]])
    x_plane, y_plane, b_plane = planes
    for y in range(group.height):
        for x in range(group.width):
            luma = y_plane[y][x]
            x_plane[y][x] = sat(x_plane[y][x] + sat(round_shift(luma * config.cfl_x, 14)))
            b_plane[y][x] = sat(b_plane[y][x] + sat(round_shift(luma * config.cfl_b, 14)))
    return planes


def gap(difference, mantissa, shift):
    scaled = abs(difference) * mantissa << shift
    return min(GAP_ONE, (scaled + 128) >> 8)


def smooth(group, planes):
    config = group.config
    width, height = group.width, group.height
    result = [[row[:] for row in plane] for plane in planes]
    if not config.smooth:
        return result

    for y in range(1, height - 1):
        for x in range(1, width - 1):
            averages = []
            gaps = []
            for c in range(CHANNELS):
                p = planes[c]
                centre = p[y][x]
                edges = p[y - 1][x] + p[y + 1][x] + p[y][x - 1] + p[y][x + 1]
                diagonals = p[y - 1][x - 1] + p[y - 1][x + 1] + p[y + 1][x - 1] + p[y + 1][x + 1]
                average = sat(round_shift(SMOOTH_CENTRE * centre + SMOOTH_EDGE * edges + SMOOTH_DIAGONAL * diagonals, 14))
                averages.append(average)
                gaps.append(gap(average - centre, config.recip_mantissa[c], config.recip_shift[c]))
            blend = max(0, BLEND_ZERO - 4 * max(GAP_FLOOR, *gaps))
            for c in range(CHANNELS):
                centre = planes[c][y][x]
                result[c][y][x] = sat(centre + round_shift((averages[c] - centre) * blend, 14))
    return result


def varblocks(group):
    """Returns the varblock of every position as (x0, y0, strategy) and sets the group's varblock errors."""
    width, height = group.width, group.height
    cover = [[None] * width for _ in range(height)]
    for index, position in enumerate(group.positions):
        y, x = divmod(index, width)
        strategy = position.strategy
        if cover[y][x] is not None:
            if strategy != 0:
                group.error = True
            continue
        cover[y][x] = (x, y, 0)
        if strategy == 0:
            continue
        side = VARBLOCK_SIDE[strategy]
        if x % side or y % side or x + side > width or y + side > height:
            group.error = True
            continue
        for row in range(y, y + side):
            for column in range(x, x + side):
                cover[row][column] = (x, y, strategy)
    return cover


def transform(samples, side):
    table = cosine_table(side)
    rows = [[sat(round_shift(sum(samples[r][j] * table[k][j] for j in range(side)), 14)) for k in range(side)] for r in range(side)]
    return [[sat(round_shift(sum(rows[r][kx] * table[ky][r] for r in range(side)), 14)) for kx in range(side)] for ky in range(side)]


def pack_values(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFFFF) << (20 * i)
    return word


def header(kind, x, y, strategy=0, channel=0, kx=0, ky0=0):
    return (kind << 124) | (x << 114) | (y << 106) | (strategy << 104) | (channel << 102) | (kx << 99) | (ky0 << 96)


def group_beats(group, cover, smoothed):
    beats = []
    for y in range(group.height):
        for x in range(group.width):
            x0, y0, strategy = cover[y][x]
            if (x0, y0) != (x, y):
                continue
            if strategy == 0:
                values = [smoothed[c][y][x] for c in range(CHANNELS)]
                beats.append(header(OUT_DC, x, y) | pack_values(values))
                continue
            side = VARBLOCK_SIDE[strategy]
            for c in range(CHANNELS):
                samples = [smoothed[c][y + r][x:x + side] for r in range(side)]
                coefficients = transform(samples, side)
                for kx in range(side):
                    for ky0 in range(0, side, COEFFICIENTS_PER_BEAT):
                        column = [coefficients[ky][kx] if ky < side else 0 for ky in range(ky0, ky0 + COEFFICIENTS_PER_BEAT)]
                        beats.append(header(OUT_COEFFICIENT, x, y, strategy, c, kx, ky0) | pack_values(column))

    # the last beat carries tlast, bit 122 and the group's error bit
    beats[-1] |= (1 << 122) | (int(group.error) << 123)
    return [(0, beat) for beat in beats[:-1]] + [(1, beats[-1])]


def run(beats, dump=None):
    """Takes input beats as (tlast, tdata) and returns the output beats as (tlast, tdata)."""
    parser = Parser()
    for last, data in beats:
        parser.beat(last, data)
    if parser.group is not None:
        print(f"warning: group {parser.group.index} of frame {parser.group.frame_index} is incomplete and not modelled", file=sys.stderr)

    output = []
    for group in parser.groups:
        cover = varblocks(group)
        quantized = reconstruct(group)
        dequantized = dequantize(group, quantized)
        smoothed = smooth(group, dequantized)
        output += group_beats(group, cover, smoothed)
        if dump is not None:
            dump_group(dump, group, cover, quantized, dequantized, smoothed)
    return output


DUMP_COLUMNS = "frame group x y width height padding strategy top_left group_last frame_last error qX qY qB dX dY dB sX sY sB"


def dump_group(stream, group, cover, quantized, dequantized, smoothed):
    count = group.width * group.height
    for index, position in enumerate(group.positions):
        y, x = divmod(index, group.width)
        x0, y0, strategy = cover[y][x]
        last = index == count - 1
        fields = [group.frame_index, group.index, x, y, group.width, group.height, int(position.padding), strategy, int((x0, y0) == (x, y)),
                  int(last), int(last and group.frame_last), int(last and group.error)]
        fields += [plane[y][x] for plane in quantized]
        fields += [plane[y][x] for plane in dequantized]
        fields += [plane[y][x] for plane in smoothed]
        stream.write(" ".join(str(value) for value in fields) + "\n")


def read_case(path):
    beats = []
    for line in Path(path).read_text().split():
        if line.lower() == TERMINATOR:
            return beats
        if len(line) != CASE_DIGITS:
            raise ValueError(f"{path}: bad beat line {line!r}")
        beats.append((int(line[0], 16), int(line[1:], 16)))
    raise ValueError(f"{path}: no terminator line")


def format_case(beats):
    lines = [f"{last:01x}{data:032x}" for last, data in beats]
    return "\n".join(lines + [TERMINATOR]) + "\n"


def main():
    arguments = argparse.ArgumentParser(description="dclf reference model: prints the output beats of an input case")
    arguments.add_argument("input", help="input case file, one beat a line")
    arguments.add_argument("--dump", help="write the quantized, dequantized and smoothed values of every position to this file")
    options = arguments.parse_args()

    beats = read_case(options.input)
    if options.dump:
        with open(options.dump, "w") as dump:
            dump.write("# " + DUMP_COLUMNS + "\n")
            output = run(beats, dump)
    else:
        output = run(beats)
    sys.stdout.write(format_case(output))


if __name__ == "__main__":
    main()
