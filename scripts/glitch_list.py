#!/usr/bin/env python3
# ============================================================================
# glitch_list.py
# List of the glitch check's misses, from its tables
# ============================================================================

"""Write the victims of the glitch check's hard classes that exceed their
margin in any scene, one row a level and net, with the worst figure and
what makes it: driver, holding and wire resistance, coupling share and
the largest aggressor. A slice net that misses in the flat block is
listed once for every instance, as u_slice*/NAME."""

import argparse
import csv
import os
import re
import sys

HARD = ("clock", "reset", "SRAM control", "clock-gate enable")
LEVELS = ("slice", "top", "flat")
SCENES = ("slow_func", "slow_scan_shift", "fast_func", "fast_scan_shift")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", help="folder with the check's glitch_LEVEL_SCENE.csv tables")
    parser.add_argument("--run", required=True, help="run that made the tables, named in the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default=",".join(LEVELS), help="levels whose tables are read")
    arguments = parser.parse_args()
    levels = arguments.levels.split(",")
    if not set(levels) <= set(LEVELS):
        print(f"glitch list: unknown level in {arguments.levels}")
        return 1

    worst = {}
    for level in levels:
        for scene in SCENES:
            path = os.path.join(arguments.tables, f"glitch_{level}_{scene}.csv")
            if not os.path.isfile(path):
                print(f"glitch list: table {path} is missing")
                return 1
            with open(path) as stream:
                for row in csv.DictReader(stream):
                    if row["class"] not in HARD or float(row["ratio"]) <= 1.0:
                        continue
                    name = re.sub(r"^u_slice\d/", "u_slice*/", row["net"]) if level == "flat" else row["net"]
                    key = (level, name)
                    if key not in worst or float(row["ratio"]) > float(worst[key][1]["ratio"]):
                        worst[key] = (scene, row)

    with open(arguments.out, "w") as stream:
        stream.write(f"# Victims of the glitch check's hard classes over their margin, written by\n"
                     f"# scripts/glitch_list.py from the check's tables of {arguments.run}.\n"
                     f"# level\tnet\treason (worst scene and side)\n")
        for (level, name), (scene, row) in sorted(worst.items(), key=lambda item: (LEVELS.index(item[0][0]),
                                                                                  item[0][1])):
            aggressor = row["aggressors"].split(" ")[0].split(":") if row["aggressors"] else ["none"]
            largest = f"{aggressor[0]} {float(aggressor[1]):.2f} fF" if len(aggressor) == 3 else aggressor[0]
            stream.write(f"{level}\t{name}\t{row['class']}, {scene} {row['direction']}: {float(row['peak_mV']):.0f} "
                         f"against {float(row['margin_mV']):.0f} mV ({float(row['ratio']):.2f}) at {row['receiver']}; "
                         f"{row['driver']} held by {row['hold_ohm']} ohm through up to {row['wire_ohm']} ohm of "
                         f"wire, couplings {100 * float(row['switching_share']):.0f}% of {float(row['total_fF']):.1f} "
                         f"fF, largest {largest}\n")
    print(f"glitch list: {len(worst)} victims written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
