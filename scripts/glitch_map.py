#!/usr/bin/env python3
# ============================================================================
# glitch_map.py
# Picture of a level's glitch misses on its placement
# ============================================================================

"""Draw a level's cells, its macros, and for every listed glitch victim of
that level the driver (square) and the receiver of its worst scene (dot),
joined by a straight line, from the final DEF, the macros' LEF and the
check's tables. A port or a slice pin has no place and is left out."""

import argparse
import csv
import os
import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

SCENES = ("slow_func", "slow_scan_shift", "fast_func", "fast_scan_shift")
COLOURS = {"clock-gate enable": "tab:red", "SRAM control": "tab:blue", "reset": "tab:green", "clock": "tab:purple"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000.0
    die = None
    places = {}
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise ValueError(f"{path}: no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, cell, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        places[unescape(name)] = (cell, int(x) / units, int(y) / units, orient)
    if not places:
        raise ValueError(f"{path}: no placed components")
    return die, places


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--tables", required=True, help="folder of the check's tables")
    parser.add_argument("--misses", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, places = read_def(arguments.def_path)
    sizes = macro_sizes(arguments.lef)
    listed = set()
    with open(arguments.misses) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and fields[0] == arguments.level:
                listed.add(fields[1])
    worst = {}
    for scene in SCENES:
        with open(os.path.join(arguments.tables, f"glitch_{arguments.level}_{scene}.csv")) as stream:
            for row in csv.DictReader(stream):
                if row["net"] in listed and (row["net"] not in worst
                                             or float(row["ratio"]) > float(worst[row["net"]]["ratio"])):
                    worst[row["net"]] = row
    if set(worst) != listed:
        print(f"glitch map: {len(listed - set(worst))} listed victims have no row in the tables")
        return 1

    figure, axes = plt.subplots(figsize=(8, 8 * (die[3] - die[1]) / (die[2] - die[0])))
    xs = [x for cell, x, y, _ in places.values() if cell not in sizes]
    ys = [y for cell, x, y, _ in places.values() if cell not in sizes]
    axes.scatter(xs, ys, s=0.2, color="0.8", linewidths=0)
    for name, (cell, x, y, orient) in places.items():
        if cell in sizes:
            width, height = sizes[cell]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            axes.add_patch(plt.Rectangle((x, y), width, height, fill=False, color="0.4", linewidth=0.8))
    drawn = set()
    missing = 0
    for net, row in sorted(worst.items()):
        receiver = places.get(row["receiver"].rsplit("/", 1)[0])
        driver = places.get(row["driver_instance"])
        if receiver is None or driver is None:
            missing += 1
            continue
        colour = COLOURS.get(row["class"], "black")
        label = row["class"] if row["class"] not in drawn else None
        drawn.add(row["class"])
        axes.plot([driver[1], receiver[1]], [driver[2], receiver[2]], color=colour, linewidth=0.8, zorder=2)
        axes.scatter([driver[1]], [driver[2]], s=10, marker="s", color=colour, zorder=3)
        axes.scatter([receiver[1]], [receiver[2]], s=18, color=colour, label=label, zorder=3)
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(arguments.title, fontsize=10)
    axes.legend(loc="upper right", fontsize=8)
    figure.tight_layout()
    figure.savefig(arguments.out, dpi=110)
    print(f"glitch map: {len(worst) - missing} of {len(worst)} victims drawn in {arguments.out} "
          "(square: driver, dot: receiver)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
