#!/usr/bin/env python3
# ============================================================================
# channel_map.py
# GCell use map of a global route as PNG
# ============================================================================

import argparse
import struct
import sys
import zlib

SCALE = 3
GAP = 12

# Upper limits in percent, coolest first; 100 and over is red
COLOURS = [
    (70, (20, 40, 110)),
    (80, (40, 140, 120)),
    (90, (120, 200, 60)),
    (95, (255, 230, 0)),
    (100, (255, 140, 0)),
]
FULL = (220, 0, 0)
WHITE = (255, 255, 255)


def colour(value):
    for limit, rgb in COLOURS:
        if value < limit:
            return rgb
    return FULL


def read_map(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or len(lines[0]) != 2:
        sys.exit("channel map: %s has no size line" % path)
    columns, rows = int(lines[0][0]), int(lines[0][1])
    body = lines[1:]
    if len(body) != 2 * rows:
        sys.exit("channel map: %s has %d rows, expected %d" % (path, len(body), 2 * rows))
    panels = []
    for panel in range(2):
        grid = []
        for index, words in enumerate(body[panel * rows:(panel + 1) * rows]):
            if len(words) != columns:
                sys.exit("channel map: row %d of panel %d has %d values, expected %d"
                         % (index, panel, len(words), columns))
            try:
                grid.append([int(word) for word in words])
            except ValueError:
                sys.exit("channel map: row %d of panel %d has a value that is not a whole number"
                         % (index, panel))
        panels.append(grid)
    return columns, rows, panels


def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def write_png(path, columns, rows, panels):
    width = 2 * columns * SCALE + GAP
    height = rows * SCALE
    raw = bytearray()
    for pixel_row in range(height):
        # North up
        y = rows - 1 - pixel_row // SCALE
        raw.append(0)
        for panel in range(2):
            for x in range(columns):
                raw += bytes(colour(panels[panel][y][x])) * SCALE
            if panel == 0:
                raw += bytes(WHITE) * GAP
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Vertical and horizontal GCell use, side by side")
    parser.add_argument("map", help="use map written by channel_review.tcl")
    parser.add_argument("image", help="PNG to write")
    args = parser.parse_args()
    columns, rows, panels = read_map(args.map)
    write_png(args.image, columns, rows, panels)
    print("channel map: %d x %d GCells, %s" % (columns, rows, args.image))


if __name__ == "__main__":
    main()
