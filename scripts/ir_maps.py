#!/usr/bin/env python3
"""Maps of the static supply drop from sign-off's ir/NET.voltage.csv files, as PNG."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

# 5x7 glyphs, one string of five columns per row
GLYPHS = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "10001", "01010", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "j": ["00010", "00000", "00110", "00010", "00010", "10010", "01100"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "q": ["00000", "00000", "01101", "10011", "01111", "00001", "00001"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "v": ["00000", "00000", "10001", "10001", "10001", "01010", "00100"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
    "z": ["00000", "00000", "11111", "00010", "00100", "01000", "11111"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "/": ["00000", "00001", "00010", "00100", "01000", "10000", "00000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
}

# Colour scale from no drop (dark blue) to the worst (yellow)
SCALE = [
    (0.00, (48, 18, 59)),
    (0.15, (70, 107, 227)),
    (0.35, (40, 187, 236)),
    (0.50, (50, 241, 153)),
    (0.65, (164, 252, 60)),
    (0.80, (237, 208, 58)),
    (0.92, (251, 128, 34)),
    (1.00, (200, 40, 20)),
]
BACKGROUND = (40, 40, 40)
PAPER = (255, 255, 255)
INK = (0, 0, 0)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


class Image:
    def __init__(self, width, height, fill):
        self.width = width
        self.height = height
        self.pixels = [bytearray(bytes(fill) * width) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            for x in range(max(x0, 0), min(x1, self.width)):
                self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def text(self, x, y, words, rgb, size=2):
        for character in words:
            glyph = GLYPHS.get(character) or GLYPHS.get(character.upper(), GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", header))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))


def read_voltages(path):
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise SystemExit(f"{path}: expected the columns {', '.join(sorted(needed))}, found {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path}:{number}: cannot read the row {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise SystemExit(f"{path}:{number}: not a number in {row}")
            points.append((x, y, volts, row["Instance"].replace("\\", "")))
    if not points:
        raise SystemExit(f"{path}: no rows")
    return points


def read_die(path):
    """The die's corners in um from a DEF's UNITS and DIEAREA."""
    scale = None
    with open(path) as stream:
        for line in stream:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"] and scale:
                numbers = [float(word) / scale for word in words[1:] if word != ";"]
                xs = numbers[0::2]
                ys = numbers[1::2]
                return min(xs), min(ys), max(xs), max(ys)
    raise SystemExit(f"{path}: no UNITS or DIEAREA")


def draw(net, points, ground, supply, die, scale_volts, path):
    drops = [(volts if ground else supply - volts, x, y, instance) for x, y, volts, instance in points]
    worst, worst_x, worst_y, worst_instance = max(drops)
    x0, y0, x1, y1 = die

    # Bins of about three points each, drawn at least 4 px wide, the longer side in 640 px
    map_size = 640
    longer = max(x1 - x0, y1 - y0)
    cell_um = max(math.sqrt((x1 - x0) * (y1 - y0) / len(drops) * 3.0), longer / (map_size / 4))
    columns = max(1, math.ceil((x1 - x0) / cell_um))
    rows = max(1, math.ceil((y1 - y0) / cell_um))
    pixel = max(1, map_size // max(columns, rows))
    grid = [[None] * columns for _ in range(rows)]
    for drop, x, y, _ in drops:
        column = min(columns - 1, max(0, int((x - x0) / cell_um)))
        row = min(rows - 1, max(0, int((y - y0) / cell_um)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # An empty bin among cells takes its neighbours' worst, so only larger gaps (macros) stay empty.
    filled = [list(line) for line in grid]
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is not None:
                continue
            around = [grid[near_row][near_column]
                      for near_row in range(max(row - 1, 0), min(row + 2, rows))
                      for near_column in range(max(column - 1, 0), min(column + 2, columns))
                      if grid[near_row][near_column] is not None]
            if len(around) >= 5:
                filled[row][column] = max(around)
    grid = filled

    # Frame: title above, map with the colour bar to its right
    margin = 16
    title_height = 44
    bar_width = 24
    label_width = 110
    width = margin + columns * pixel + margin + bar_width + label_width
    height = title_height + rows * pixel + margin + 20
    image = Image(width, height, PAPER)
    top = scale_volts if scale_volts > 0 else max(worst, 1e-9)
    share = 100.0 * worst / supply
    image.text(margin, 6, f"{net}  worst {'rise' if ground else 'drop'} {worst * 1e3:.2f} mV ({share:.2f}%)", INK)
    image.text(margin, 24, f"at x {worst_x:.1f} y {worst_y:.1f} um", INK)

    left = margin
    base = title_height + rows * pixel
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            rgb = BACKGROUND if value is None else colour(value / top)
            image.box(left + column * pixel, base - (row + 1) * pixel, left + (column + 1) * pixel, base - row * pixel, rgb)

    # Worst drop: ring and cross in black and white
    centre_x = left + round((worst_x - x0) / (x1 - x0) * columns * pixel)
    centre_y = base - round((worst_y - y0) / (y1 - y0) * rows * pixel)
    for step in range(360):
        angle = math.radians(step)
        for radius, rgb in ((9, INK), (10, PAPER), (11, INK)):
            image.put(centre_x + round(radius * math.cos(angle)), centre_y + round(radius * math.sin(angle)), rgb)
    image.box(centre_x - 14, centre_y, centre_x + 15, centre_y + 1, PAPER)
    image.box(centre_x, centre_y - 14, centre_x + 1, centre_y + 15, PAPER)

    # Die size under the map
    image.text(left, base + 6, f"{x1 - x0:.1f} x {y1 - y0:.1f} um", INK, size=1)

    # Colour bar, 0 at the bottom
    bar_left = left + columns * pixel + margin
    bar_height = rows * pixel
    for step in range(bar_height):
        image.box(bar_left, base - step - 1, bar_left + bar_width, base - step, colour(step / max(bar_height - 1, 1)))
    image.text(bar_left + bar_width + 4, title_height - 3, f"{top * 1e3:.2f} mV", INK, size=1)
    image.text(bar_left + bar_width + 4, title_height + 8, f"{100.0 * top / supply:.2f}%", INK, size=1)
    image.text(bar_left + bar_width + 4, base - 7, "0 mV", INK, size=1)
    image.save(path)
    return worst, share, worst_instance, worst_x, worst_y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, type=Path, help="sign-off's ir folder of one level")
    parser.add_argument("--out", required=True, type=Path, help="folder for the maps")
    parser.add_argument("--def", dest="def_file", type=Path, help="the level's DEF, for the die outline")
    parser.add_argument("--supply", type=float, default=0.70, help="supply in volts at the analysed corner")
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="ground nets, whose drop is a rise")
    parser.add_argument("--scale-pct", type=float, default=0.0,
                        help="top of the colour scale in percent of the supply; default the worst drop of each net")
    arguments = parser.parse_args()

    files = sorted(arguments.ir.glob("*.voltage.csv"))
    if not files:
        raise SystemExit(f"{arguments.ir}: no *.voltage.csv")
    arguments.out.mkdir(parents=True, exist_ok=True)
    print(f"{'net':8} {'points':>7} {'drop mV':>8} {'% supply':>8}  location um and instance")
    for path in files:
        net = path.name[:-len(".voltage.csv")]
        points = read_voltages(path)
        if arguments.def_file:
            die = read_die(arguments.def_file)
        else:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            die = (min(xs), min(ys), max(xs), max(ys))
        ground = net in arguments.ground
        scale = arguments.scale_pct / 100.0 * arguments.supply
        picture = arguments.out / f"{net}.png"
        worst, share, instance, x, y = draw(net, points, ground, arguments.supply, die, scale, picture)
        print(f"{net:8} {len(points):7d} {worst * 1e3:8.3f} {share:8.3f}  ({x:.2f}, {y:.2f}) {instance}  {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
