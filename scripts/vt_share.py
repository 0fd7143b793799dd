#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# Threshold flavour mix over every level
# ============================================================================

import argparse
import collections
import re
import sys

LIMIT_PCT = 32.0
FLAVOURS = ("SL", "L", "R")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class ShareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, flags=re.M | re.S)
    if design is None or section is None:
        raise ShareError(f"{path}: no DESIGN or COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ShareError(f"{path}: unread component: {' '.join(words)[:60]}")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise ShareError(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return {design.group(1): collections.Counter(masters)}


def read_verilog(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    designs = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        masters = collections.Counter()
        for statement in body.split(";"):
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
        designs[name] = masters
    if not designs:
        raise ShareError(f"{path}: no module")
    return designs


def read_level(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path)
    raise ShareError(f"{path}: neither DEF nor Verilog")


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

def count(design, designs, macros, copies, totals, rows, stack=()):
    if design in stack:
        raise ShareError(f"{design} instantiates itself")
    own = collections.Counter()
    for master, number in designs[design].items():
        cell = KIT_CELL.match(master)
        if master in designs:
            count(master, designs, macros, copies * number, totals, rows, stack + (design,))
        elif cell and PHYSICAL_ONLY.match(cell.group(1)):
            own["physical"] += number
        elif cell:
            own[cell.group(2)] += number
        elif master in macros:
            own["macro"] += number
        else:
            raise ShareError(f"{design}: {number} instances of {master}, which is no kit cell, "
                             f"macro or level given")
    rows.append((design, copies, own))
    for key, number in own.items():
        totals[key] += copies * number


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells over every level of the design.")
    parser.add_argument("levels", nargs="+", help="netlist (.v) or DEF (.def) of each level")
    parser.add_argument("--top", required=True, help="design at the top of the hierarchy")
    parser.add_argument("--macro", action="append", default=[], help="hard macro master, counted apart")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="SLVT limit in percent")
    arguments = parser.parse_args()

    try:
        designs = {}
        for path in arguments.levels:
            designs.update(read_level(path))
        if arguments.top not in designs:
            raise ShareError(f"no design {arguments.top} in the files given")
        totals = collections.Counter()
        rows = []
        count(arguments.top, designs, set(arguments.macro), 1, totals, rows)
    except (OSError, ValueError, ShareError) as error:
        print(f"vt share: {error}")
        print("vt share: FAIL")
        return 1

    # Table by level
    print(f"vt share: {'level':<14} {'copies':>6} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'macros':>7} {'physical':>9}")
    seen = set()
    for design, copies, own in reversed(rows):
        if design in seen:
            continue
        seen.add(design)
        number = sum(c for d, c, _ in rows if d == design)
        print(f"vt share: {design:<14} {number:>6} {own['SL']:>8} {own['L']:>8} {own['R']:>8} "
              f"{own['macro']:>7} {own['physical']:>9}")

    cells = sum(totals[flavour] for flavour in FLAVOURS)
    if cells == 0:
        print("vt share: no standard cells counted")
        print("vt share: FAIL")
        return 1
    share = {flavour: 100.0 * totals[flavour] / cells for flavour in FLAVOURS}
    print(f"vt share: {cells} cells over all levels, SLVT {share['SL']:.2f}%, "
          f"LVT {share['L']:.2f}%, RVT {share['R']:.2f}%")
    passed = share["SL"] <= arguments.limit
    print(f"vt share: slvt_pct {share['SL']:.2f} against {arguments.limit:g}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
