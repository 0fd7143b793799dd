#!/usr/bin/env python3
# ============================================================================
# xtalk_report.py
# Crosstalk bound verdict and victims by net class
# ============================================================================

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

VIEWS = ("nominal", "converted", "bound", "window")
CORNERS = ("slow", "fast")
MODES = ("func", "scan_shift")
CLASSES = ("clock", "reset", "sram control", "clock-gate enable", "scan", "ports",
           "ring and configuration", "spine", "internal")
LINE = re.compile(r"^xtalk timing: (\S+) (\S+) setup (\S+) ps hold (\S+) ps$")


class ReportError(Exception):
    pass


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e9 else None


# ----------------------------------------------------------------------------
# Scene results
# ----------------------------------------------------------------------------

def read_views(folder, scene):
    views = {}
    for view in VIEWS:
        log = folder / ("%s.log" % view)
        if not log.exists():
            raise ReportError("%s: no %s" % (scene, log))
        for line in log.read_text().splitlines():
            match = LINE.match(line)
            if match and match.group(1) == scene and match.group(2) == view:
                views[view] = (number(match.group(3)), number(match.group(4)))
        if view not in views or None in views[view]:
            raise ReportError("%s: no slack line in %s" % (scene, log))
    return views


def read_pin_slacks(path, wanted=None):
    slacks = {}
    network = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 12:
                raise ReportError("%s: cannot read %r" % (path, line[:80]))
            if wanted is not None and fields[0] not in wanted:
                continue
            slacks[fields[0]] = (number(fields[4]), number(fields[5]))
            network[fields[0]] = fields[2] == "1"
    return slacks, network


def corrected(folder, view, worst):
    """Worst slack once the ports that the converted budgets time more
    kindly give back the amount."""
    path = folder / "corrections.tsv"
    if not path.exists():
        raise ReportError("%s: no corrections.tsv" % folder)
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        return worst, 0
    ports = {row["port"] for row in rows}
    slacks, _ = read_pin_slacks(folder / ("pins_%s.tsv" % view), ports)
    setup, hold = worst
    for row in rows:
        index = 0 if row["side"] == "setup" else 1
        value = slacks.get(row["port"], (None, None))[index]
        if value is None:
            raise ReportError("%s: port %s has no %s slack in the %s view" % (folder, row["port"], row["side"], view))
        value -= float(row["kinder_ps"])
        if index == 0:
            setup = min(setup, value)
        else:
            hold = min(hold, value)
    return (setup, hold), len(rows)


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

def classify(name, pins, is_clock):
    """First matching class wins, in the order of CLASSES."""
    if is_clock:
        return "clock"
    leaf = [pin.rsplit("/", 1)[-1] for _, pin, _ in pins]
    cells = [cell for _, _, cell in pins]
    lowered = name.lower()
    if any(pin in ("RESETN", "SETN") for pin in leaf) or "rst" in lowered or "u_reset_tree" in name:
        return "reset"
    if any(pin in ("ce_in", "we_in") for pin in leaf):
        return "sram control"
    if any(cell.startswith("ICG") and pin in ("ENA", "SE")
           for (_, full, cell), pin in zip(pins, leaf)):
        return "clock-gate enable"
    loads = [pin for (kind, _, _), pin in zip(pins, leaf) if kind in ("II", "PO")]
    if (loads and all(pin in ("SI", "SE") or pin.startswith("scan_") for pin in loads)) \
            or "scan_" in lowered or "test_mode" in lowered:
        return "scan"
    if any(kind.startswith("P") and "/" not in full for kind, full, _ in pins):
        return "ports"
    if any("u_ring_node" in full or "u_config_regs" in full or "/cfg_" in full or full.startswith("cfg_")
           for _, full, _ in pins):
        return "ring and configuration"
    if any(re.match(r"^u_slice\d/[^/]+$", full) and "." not in full.split("/")[1] for _, full, _ in pins):
        return "spine"
    return "internal"


def parse_pins(text):
    pins = []
    for item in text.split():
        kind, full, cell = item.split(",", 2)
        pins.append((kind, full, cell))
    return pins


def driver_of(pins):
    for kind, full, _ in pins:
        if kind in ("IO", "PI"):
            return full
    return None


def class_table(folder, level):
    """Victims of one level with class, coupling and driver slack in the
    nominal and window views (setup at this scene's corner)."""
    path = folder / "couplings.tsv"
    if not path.exists():
        raise ReportError("%s: no couplings.tsv" % folder)
    nets = []
    drivers = set()
    for row in csv.DictReader(open(path), delimiter="\t"):
        pins = parse_pins(row["pins"])
        driver = driver_of(pins)
        if driver:
            drivers.add(driver)
        nets.append((row, pins, driver))
    nominal, network = read_pin_slacks(folder / "pins_converted.tsv" if False else folder / "pins_nominal.tsv", drivers)
    window, _ = read_pin_slacks(folder / "pins_window.tsv", drivers)
    table = []
    for row, pins, driver in nets:
        ground = float(row["ground_ff"])
        coupling = float(row["coupling_ff"])
        active = float(row["active_ff"])
        share = coupling / (coupling + ground) if coupling + ground > 0 else 0.0
        net_class = classify(row["net"], pins, network.get(driver, False))
        table.append({
            "net": row["net"], "class": net_class, "share": share, "active": active,
            "coupling": coupling, "aggressors": row["aggressors"],
            "nominal": nominal.get(driver, (None, None)), "window": window.get(driver, (None, None)),
        })
    return table


# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------

def scenes_of(levels):
    return {(("%s_%s_%s" % (level, corner, mode)), side)
            for level in levels for corner in CORNERS for mode in MODES for side in ("setup", "hold")}


def read_misses(path):
    """Accepted worst slack by scene and side. A row that names no scene of
    the three levels is an error rather than a row that never matches."""
    listed = {}
    known = scenes_of(("slice", "top", "flat"))
    with open(path) as stream:
        for line, row in enumerate(csv.DictReader(stream, delimiter="\t"), 2):
            key = (row.get("scene"), row.get("side"))
            worst = number(row.get("worst_ps") or "")
            if key not in known or worst is None or worst >= 0 or not (row.get("reason") or "").strip():
                raise ReportError("%s:%d: scene, side, a negative worst_ps and a reason expected" % (path, line))
            if key in listed:
                raise ReportError("%s:%d: %s %s is listed twice" % (path, line, key[0], key[1]))
            listed[key] = worst
    return listed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def fmt(value):
    return "%.1f" % value if value is not None else "-"


def main():
    parser = argparse.ArgumentParser(description="Crosstalk bound verdict by scene and victims by class")
    parser.add_argument("folder", help="output folder of the scenes")
    parser.add_argument("--levels", nargs="+", default=["slice", "top", "flat"])
    parser.add_argument("--misses", help="listed misses: scene, side and the worst slack that is accepted")
    parser.add_argument("--victims", type=int, default=3, help="victims listed per class")
    args = parser.parse_args()

    base = pathlib.Path(args.folder)
    lines = []
    failures = []
    listed = {}
    remaining = []

    try:
        if args.misses:
            listed = read_misses(args.misses)
        lines.append("Worst slack by scene and view (ps); bound and window with port corrections")
        lines.append("%-24s %17s %17s %17s %17s" % ("scene", "nominal", "converted", "bound", "window"))
        for level in args.levels:
            for corner in CORNERS:
                for mode in MODES:
                    scene = "%s_%s_%s" % (level, corner, mode)
                    folder = base / scene
                    views = read_views(folder, scene)
                    for view in ("bound", "window"):
                        views[view], _ = corrected(folder, view, views[view])
                    lines.append("%-24s %s" % (scene, " ".join(
                        "%8s %8s" % (fmt(views[view][0]), fmt(views[view][1])) for view in VIEWS)))
                    for side, index in (("setup", 0), ("hold", 1)):
                        value = views["window"][index]
                        accepted = listed.get((scene, side))
                        if value >= 0:
                            if accepted is not None:
                                failures.append("%s %s is listed at %.1f ps but meets the window bound (%.1f ps)" % (
                                    scene, side, accepted, value))
                            continue
                        if accepted is None or value < accepted - 0.05:
                            failures.append("%s %s %.1f ps under the window bound%s" % (
                                scene, side, value,
                                "" if accepted is None else ", worse than the listed %.1f ps" % accepted))
                        else:
                            remaining.append((scene, side))
                            lines.append("  listed miss: %s %s %.1f ps (listed %.1f ps)" % (scene, side, value, accepted))

        for level in args.levels:
            for corner, side, index in (("slow", "setup", 0), ("fast", "hold", 1)):
                scene = "%s_%s_func" % (level, corner)
                table = class_table(base / scene, level)
                lines.append("")
                lines.append("%s: victims by class, %s at the %s corner in func (slack in ps, nominal -> window)"
                             % (level, side, corner))
                lines.append("%-24s %7s %6s %6s %10s %10s" % ("class", "nets", "share", "max", "worst nom", "worst win"))
                by_class = collections.defaultdict(list)
                for entry in table:
                    by_class[entry["class"]].append(entry)
                for net_class in CLASSES:
                    entries = by_class.get(net_class, [])
                    if not entries:
                        lines.append("%-24s %7d" % (net_class, 0))
                        continue
                    timed = [entry for entry in entries if entry["window"][index] is not None]
                    shares = [entry["share"] for entry in entries]
                    worst_window = min((entry["window"][index] for entry in timed), default=None)
                    worst_nominal = min((entry["nominal"][index] for entry in timed
                                         if entry["nominal"][index] is not None), default=None)
                    lines.append("%-24s %7d %5.0f%% %5.0f%% %10s %10s" % (
                        net_class, len(entries), 100 * sum(shares) / len(shares), 100 * max(shares),
                        fmt(worst_nominal), fmt(worst_window)))
                    for entry in sorted(timed, key=lambda item: item["window"][index])[:args.victims]:
                        lines.append("    %-44s share %3.0f%%  %8s -> %8s  %s" % (
                            entry["net"][:44], 100 * entry["share"], fmt(entry["nominal"][index]),
                            fmt(entry["window"][index]), entry["aggressors"][:110]))
    except (ReportError, OSError, KeyError, ValueError, csv.Error) as error:
        print("xtalk report: %s" % error)
        print("xtalk report: FAIL")
        return 1

    print("\n".join(lines))
    (base / "report.txt").write_text("\n".join(lines) + "\n")
    for scene, side in sorted(set(listed) - scenes_of(args.levels)):
        print("xtalk report: note: listed miss %s %s not judged, its level was not run" % (scene, side))
    for failure in failures:
        print("xtalk report: %s" % failure)
    if failures:
        print("xtalk report: FAIL in %d scene sides" % len(failures))
        return 1
    if remaining:
        print("xtalk report: OPEN, %d listed misses remain (%s)" % (len(remaining), args.misses))
        return 0
    print("xtalk report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
