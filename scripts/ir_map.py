#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static drop map of one rail as a PNG
# ============================================================================

import argparse
import csv
import fnmatch
import struct
import sys
import zlib


def read_drops(path, supply, ground, marked):
    drops = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise ValueError(f"{path}: no column {field!r}")
        for row in reader:
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            mark = any(fnmatch.fnmatchcase(row["Instance"], pattern) for pattern in marked)
            drops.append((float(row["X location"]), float(row["Y location"]), drop, mark))
    if not drops:
        raise ValueError(f"{path}: no pins")
    return drops


# Blue at no drop through green and yellow to red at the scale's top
def colour(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 220)), (0.33, (40, 200, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's drop check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the rail is a ground")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pixels", type=int, default=600, help="width of the picture")
    parser.add_argument("--mark", action="append", default=[],
                        help="instances drawn as large squares, such as hardened blocks fed at one point")
    arguments = parser.parse_args()

    try:
        drops = read_drops(arguments.voltages, arguments.supply, arguments.ground, arguments.mark)
    except (OSError, ValueError) as error:
        print(f"ir map: FAIL: {error}")
        return 1

    width = arguments.pixels
    scale = width / arguments.die[0]
    height = max(1, round(arguments.die[1] * scale))
    worst = [None] * (width * height)
    for x, y, drop, mark in drops:
        column = min(width - 1, max(0, int(x * scale)))
        row = min(height - 1, max(0, height - 1 - int(y * scale)))
        reach = 6 if mark else 0
        for row_at in range(max(0, row - reach), min(height, row + reach + 1)):
            for column_at in range(max(0, column - reach), min(width, column + reach + 1)):
                index = row_at * width + column_at
                if worst[index] is None or drop > worst[index]:
                    worst[index] = drop

    top = max(drop for _, _, drop, _ in drops)
    pixels = bytearray(width * height * 3)
    for index, drop in enumerate(worst):
        if drop is not None:
            pixels[index * 3:index * 3 + 3] = bytes(colour(drop / top if top > 0 else 0.0))
    write_png(arguments.out, width, height, pixels)
    print(f"ir map: {len(drops)} pins, worst drop {top * 1000:.2f} mV "
          f"({100 * top / arguments.supply:.3f}% of {arguments.supply} V), {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
