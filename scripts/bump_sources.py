#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Bump feed points of the top's supply for sign-off
# ============================================================================

import argparse
import re
import sys


def read_def(path, layer, nets):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in die.groups()]

    start = text.find("SPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        raise ValueError("no SPECIALNETS section")
    special = text[start:end]

    straps = {}
    for net in nets:
        match = re.search(r"^\s*- %s\b.*?;\s*$" % re.escape(net), special, re.S | re.M)
        if not match:
            raise ValueError("no special net %s" % net)
        found = []
        pattern = r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % re.escape(layer)
        for width, x0, y0, x1, y1 in re.findall(pattern, match.group(0)):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            found.append((int(width) / units, x0 / units, y0 / units, x1 / units, y1 / units))
        if not found:
            raise ValueError("no %s straps on %s" % (layer, net))
        straps[net] = found
    return die, straps


def feed_points(die, straps, nets, layer, pitch, first, pad, offsets):
    points = {net: [] for net in nets}
    column = 0
    x = first
    while x + pad / 2 <= die[2]:
        row = 0
        y = first
        while y + pad / 2 <= die[3]:
            net = nets[(column + row) % 2]
            under = 0
            for width, x0, y0, x1, y1 in straps[net]:
                if x0 == x1 and abs(x0 - x) <= pad / 2 and min(y0, y1) <= y <= max(y0, y1):
                    for offset in offsets:
                        points[net].append((layer, round(x0, 3), round(y + offset, 3)))
                    under += 1
                elif y0 == y1 and abs(y0 - y) <= pad / 2 and min(x0, x1) <= x <= max(x0, x1):
                    for offset in offsets:
                        points[net].append((layer, round(x + offset, 3), round(y0, 3)))
                    under += 1
            if under == 0:
                raise ValueError("no %s strap of %s under the bump at (%.1f, %.1f)" % (layer, net, x, y))
            row += 1
            y += pitch
        column += 1
        x += pitch
    return points


def toml_lines(points, nets):
    lines = []
    for net in nets:
        items = ", ".join('["%s", %.3f, %.3f]' % point for point in points[net])
        lines.append("sources.%s = [%s]" % (net, items))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--first", type=float, default=25.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--offsets", type=float, nargs="+",
                        default=[-7.2, -5.6, -4.0, -2.4, -0.8, 0.8, 2.4, 4.0, 5.6, 7.2])
    parser.add_argument("--update", help="configuration whose marked block is rewritten")
    args = parser.parse_args()

    try:
        die, straps = read_def(args.def_path, args.layer, args.nets)
        points = feed_points(die, straps, args.nets, args.layer, args.pitch, args.first, args.pad, args.offsets)
    except (ValueError, AttributeError, OSError) as error:
        print("bump sources: FAIL: %s" % error)
        return 1

    lines = toml_lines(points, args.nets)
    for net in args.nets:
        print("bump sources: %s %d feed points" % (net, len(points[net])))

    if not args.update:
        print("\n".join(lines))
        return 0

    begin = "# begin bump sources"
    end = "# end bump sources"
    text = open(args.update).read()
    if begin not in text or end not in text:
        print("bump sources: FAIL: no marked block in %s" % args.update)
        return 1
    head, rest = text.split(begin, 1)
    rest = rest.split(end, 1)[1]
    note = "\n# Written by scripts/bump_sources.py from the top's DEF (make bump-sources)\n"
    open(args.update, "w").write(head + begin + note + "\n".join(lines) + "\n" + end + rest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
