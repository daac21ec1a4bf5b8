#!/usr/bin/env python3
"""Picture of a global route's congestion map, from the router's heat map table."""

import argparse
import csv
import struct
import sys
import zlib


def colour(value):
    """Blue through green and yellow to red at 100%, magenta above."""
    if value > 100.0:
        return (200, 0, 200)
    stops = [(0.0, (20, 30, 90)), (40.0, (30, 120, 200)), (60.0, (40, 180, 80)),
             (80.0, (230, 210, 40)), (100.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="x0,y0,x1,y1,value (%%) a tile, in um")
    parser.add_argument("picture")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels an um")
    args = parser.parse_args()

    tiles = []
    with open(args.table) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 5 or not header[4].startswith("value"):
            sys.exit(f"{args.table}: header not understood: {header}")
        for row in reader:
            tiles.append(tuple(float(field) for field in row))
    if not tiles:
        sys.exit(f"{args.table}: no tiles")

    width = int(max(tile[2] for tile in tiles) * args.scale + 0.5)
    height = int(max(tile[3] for tile in tiles) * args.scale + 0.5)
    pixels = bytearray(width * height * 3)
    for x0, y0, x1, y1, value in tiles:
        rgb = colour(value)
        for y in range(int(y0 * args.scale), min(height, int(y1 * args.scale))):
            row = height - 1 - y
            for x in range(int(x0 * args.scale), min(width, int(x1 * args.scale))):
                at = (row * width + x) * 3
                pixels[at:at + 3] = bytes(rgb)
    write_png(args.picture, width, height, pixels)

    values = sorted(tile[4] for tile in tiles)
    over = sum(1 for value in values if value > 100.0)
    print(f"congestion map: {len(tiles)} tiles, worst {values[-1]:.0f}%, "
          f"{over} over 100% ({100.0 * over / len(tiles):.2f}%), picture {args.picture}")


if __name__ == "__main__":
    main()
