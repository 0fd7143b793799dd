#!/usr/bin/env python3
# ============================================================================
# setup_gap_compare.py
# Slice setup alone against flat, stage by stage
# ============================================================================

import argparse
import csv
import re
import statistics
import sys

POINT = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>-?\d+\.\d+)\s+)?"
    r"(?:(?P<slew>-?\d+\.\d+)\s+)?(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+"
    r"(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
FIGURE = re.compile(r"^\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?P<label>[a-z][a-z_ ]+[a-z])\s*$")
TOTAL = re.compile(r"^\s*(?P<time>-?\d+\.\d+)\s+(?P<label>data arrival time|data required time)\s*$")
EXTERNAL = re.compile(r"^\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?:[\^v]\s+)?"
                      r"(?P<label>(input|output) external delay)\s*$")
SLACK = re.compile(r"^\s*(?P<slack>-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
SKIPPED = re.compile(r"^(Path Group|Path Type|Fanout|-+$|\s*\(|\s*$)")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

def read_paths(file_name):
    with open(file_name) as handle:
        text = handle.read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    paths = []
    for block in blocks:
        if block.strip():
            paths.append(parse_path(block, file_name))
    if not paths:
        raise ReportError(f"{file_name}: no path")
    return paths


def parse_path(block, file_name):
    lines = block.splitlines()
    path = {"startpoint": None, "endpoint": None, "slack": None,
            "launch": [], "data": [], "capture": [], "figures": {}}
    section = "launch"
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint: "):
            path["startpoint"] = line.split()[1]
            continue
        if line.startswith("Endpoint: "):
            path["endpoint"] = line.split()[1]
            continue
        match = POINT.match(line)
        if match:
            point = match.groupdict()
            for key in ("slew", "delay", "time"):
                point[key] = float(point[key]) if point[key] is not None else None
            path[section].append(point)
            if section == "launch" and clock_pin_of(point, path["startpoint"]):
                section = "data"
            continue
        # A port path starts at the reference pin's clock and its external delay
        match = EXTERNAL.match(line)
        if match:
            path["figures"][match["label"]] = float(match["delay"])
            if match["label"].startswith("input"):
                section = "data"
            continue
        match = TOTAL.match(line)
        if match:
            # The summary under the path repeats both times, the arrival negated
            path["figures"].setdefault(match["label"], float(match["time"]))
            if match["label"] == "data arrival time":
                section = "capture"
            continue
        match = SLACK.match(line)
        if match:
            path["slack"] = float(match["slack"])
            continue
        match = FIGURE.match(line)
        if match:
            label = match["label"]
            if label.startswith("clock ") and label.endswith("edge"):
                label = f"{section} edge"
            path["figures"][label] = float(match["delay"])
            continue
        if line.startswith("clock ") or re.match(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock \S+ \((rise|fall) edge\)", line):
            continue
        if SKIPPED.match(line):
            continue
        raise ReportError(f"{file_name}: unread line in the path to {path['endpoint']}: {line.strip()}")
    # A maximum delay that ignores clock latency has no capture clock
    unclocked = "max_delay" in path["figures"]
    if path["slack"] is None or not path["data"] or not (path["capture"] or unclocked):
        raise ReportError(f"{file_name}: incomplete path from {path['startpoint']} to {path['endpoint']}")
    return path


def clock_pin_of(point, startpoint):
    # The launch clock ends at the startpoint's clock pin; a port starts data at once
    if startpoint is None:
        return False
    instance, _, pin = point["pin"].rpartition("/")
    return instance == startpoint and pin in ("CLK", "clk")


def strip(name, prefix):
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def find_path(paths, startpoint, endpoint, prefix):
    for path in paths:
        if strip(path["startpoint"], prefix) == startpoint and strip(path["endpoint"], prefix) == endpoint:
            return path
    raise ReportError(f"no path from {prefix}{startpoint} to {prefix}{endpoint}")


# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

def clock_figures(path, prefix, period):
    launch = path["launch"]
    capture = path["capture"]
    if not capture:
        raise ReportError(f"the path to {path['endpoint']} has no capture clock")
    if not launch:
        launch_at = 0.0
        launch_inside = 0.0
    else:
        launch_at = launch[-1]["time"]
        launch_inside = launch_at - entry_time(launch, prefix)
    capture_at = capture[-1]["time"] - period
    capture_inside = capture[-1]["time"] - entry_time(capture, prefix)
    data_delay = path["figures"]["data arrival time"] - launch_at
    return {
        "launch clock at register (ps)": launch_at,
        "launch clock inside slice (ps)": launch_inside,
        "capture clock at register (ps)": capture_at,
        "capture clock inside slice (ps)": capture_inside,
        "common path credit (ps)": path["figures"].get("clock reconvergence pessimism", 0.0),
        "clock uncertainty (ps)": path["figures"].get("clock uncertainty", 0.0),
        "library setup time (ps)": path["figures"].get("library setup time", 0.0),
        "data path, clock pin to D (ps)": data_delay,
        "slack (ps)": path["slack"],
    }


def entry_time(points, prefix):
    # Arrival at the first clock pin inside the slice, which is the root
    # buffer's input in both readings
    for point in points:
        name = point["pin"]
        inside = name.startswith(prefix) if prefix else "/" in name
        if inside and not name.endswith("/Y"):
            return point["time"]
    raise ReportError("no clock pin inside the slice on the clock path")


def stage_table(alone, flat, prefix, threshold):
    flat_points = {strip(point["pin"], prefix): point for point in flat["data"]}
    rows = []
    for point in alone["data"]:
        other = flat_points.get(point["pin"])
        if other is None:
            raise ReportError(f"stage {point['pin']} is missing from the flat path")
        rows.append((point["pin"], point["cell"], point["edge"], point["slew"], other["slew"],
                     point["delay"], other["delay"], other["delay"] - point["delay"]))
    if len(flat["data"]) != len(alone["data"]):
        raise ReportError("the two paths have different stages")
    return rows, [row for row in rows if abs(row[7]) >= threshold]


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

def read_endpoints(file_name):
    slacks = {}
    with open(file_name) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["endpoint", "slack_ps"]:
            raise ReportError(f"{file_name}: unexpected header {reader.fieldnames}")
        for row in reader:
            slacks[row["endpoint"]] = float(row["slack_ps"])
    if not slacks:
        raise ReportError(f"{file_name}: no endpoint")
    return slacks


def instance_of(slacks):
    prefixes = {name.split("/", 1)[0] for name in slacks if "/" in name}
    return f"{prefixes.pop()}/" if len(prefixes) == 1 else ""


def compare_endpoints(args):
    alone = read_endpoints(args.alone)
    labels = args.labels.split(",")
    print(f"{'Slice':10s} {'Matched':>8s} {'Worst ' + labels[0]:>14s} {'Worst ' + labels[1]:>14s} "
          f"{'Mean diff':>10s} {'Min diff':>9s} {'Max diff':>9s}")
    worst_rows = []
    for file_name in args.flat:
        flat = read_endpoints(file_name)
        prefix = instance_of(flat)
        pairs = [(name, alone[name], slack) for name, slack in
                 ((strip(name, prefix), slack) for name, slack in flat.items()) if name in alone]
        if len(pairs) < args.min_match * len(alone):
            raise ReportError(f"{file_name}: {len(pairs)} of {len(alone)} endpoints matched")
        differences = [other - base for _, base, other in pairs]
        print(f"{prefix.rstrip('/') or '-':10s} {len(pairs):8d} {min(alone.values()):14.2f} "
              f"{min(flat.values()):14.2f} {statistics.mean(differences):10.2f} "
              f"{min(differences):9.2f} {max(differences):9.2f}")
        worst_rows += [(prefix + name, base, other) for name, base, other in pairs]

    # Endpoints near the worst of either reading
    worst_rows.sort(key=lambda row: min(row[1], row[2]))
    print()
    print(f"{'Endpoint':60s} {labels[0]:>9s} {labels[1]:>9s} {'Diff':>7s}")
    for name, base, other in worst_rows[:args.worst]:
        print(f"{name:60s} {base:9.2f} {other:9.2f} {other - base:7.2f}")

    # Gap spread over the endpoints within the margin of the worst
    near = [row for row in worst_rows if min(row[1], row[2]) < min(worst_rows[0][1], worst_rows[0][2]) + args.margin]
    spread = [row[2] - row[1] for row in near]
    print()
    print(f"endpoints within {args.margin:.0f} ps of the worst: {len(near)}, "
          f"diff mean {statistics.mean(spread):.2f} ps, min {min(spread):.2f}, max {max(spread):.2f}")


def read_boundary(file_name):
    bits = {}
    with open(file_name) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["port", "direction", "pins", "slack_ps", "arrival_ps", "slew_ps"]:
            raise ReportError(f"{file_name}: unexpected header {reader.fieldnames}")
        for row in reader:
            bits[row["port"]] = {
                "direction": row["direction"],
                "pins": int(row["pins"]),
                **{key: float(row[key + "_ps"]) if row[key + "_ps"] else None
                   for key in ("slack", "arrival", "slew")},
            }
    if not bits:
        raise ReportError(f"{file_name}: no port")
    return bits


def extreme(values, function):
    values = [value for value in values if value is not None]
    return function(values) if values else None


def compare_boundary(args):
    labels = args.labels.split(",")
    alone = read_boundary(args.alone)
    flats = [read_boundary(file_name) for file_name in args.flat]
    for file_name, flat in zip(args.flat, flats):
        if set(flat) != set(alone):
            raise ReportError(f"{file_name}: ports differ from the slice's")

    # Ports by bus, each bus over every instance given
    buses = {}
    for name in sorted(alone):
        buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    print(f"{'Port':20s} {'Dir':6s} {'Bits':>4s} {'Slack ' + labels[0]:>12s} {'Slack ' + labels[1]:>12s} "
          f"{'Arr ' + labels[0]:>10s} {'Arr ' + labels[1]:>10s} {'Slew ' + labels[0]:>11s} {'Slew ' + labels[1]:>11s}")
    tighter = []
    for bus, names in buses.items():
        direction = alone[names[0]]["direction"]
        row = [extreme([alone[name]["slack"] for name in names], min),
               extreme([flat[name]["slack"] for flat in flats for name in names], min),
               extreme([alone[name]["arrival"] for name in names], max),
               extreme([flat[name]["arrival"] for flat in flats for name in names], max),
               extreme([alone[name]["slew"] for name in names], max),
               extreme([flat[name]["slew"] for flat in flats for name in names], max)]
        print(f"{bus:20s} {direction[:6]:6s} {len(names):4d} " + " ".join(
            f"{fmt(value):>{width}s}" for value, width in zip(row, (12, 12, 10, 10, 11, 11))))
        if row[0] is not None and row[1] is not None and row[1] < row[0]:
            tighter.append((bus, row[0], row[1]))
    print()
    if tighter:
        print("ports whose slack in context is below the slice's own reading:")
        for bus, base, other in tighter:
            print(f"  {bus:20s} {base:9.2f} -> {other:9.2f} ({other - base:+.2f} ps)")
    else:
        print("no port reads a lower slack in context than in the slice's own reading")


def compare_paths(args):
    labels = args.labels.split(",")
    alone = find_path(read_paths(args.alone), args.start, args.end, "")
    flat = find_path(read_paths(args.flat), args.start, args.end, args.instance)
    print(f"Path {args.start} to {args.end}")
    print()
    alone_figures = clock_figures(alone, "", args.period)
    flat_figures = clock_figures(flat, args.instance, args.period)
    print(f"{'Figure':34s} {labels[0]:>10s} {labels[1]:>10s} {'Diff':>8s}")
    for key, value in alone_figures.items():
        print(f"{key:34s} {value:10.2f} {flat_figures[key]:10.2f} {flat_figures[key] - value:8.2f}")

    rows, large = stage_table(alone, flat, args.instance, args.threshold)
    print()
    print(f"{'Stage':42s} {'Cell':22s} {'Slew ' + labels[0]:>11s} {'Slew ' + labels[1]:>11s} "
          f"{'Delay ' + labels[0]:>12s} {'Delay ' + labels[1]:>12s} {'Diff':>7s}")
    for pin, cell, edge, slew, other_slew, delay, other_delay, difference in rows:
        mark = " *" if abs(difference) >= args.threshold else ""
        print(f"{pin[:42]:42s} {cell[:22]:22s} {fmt(slew):>11s} {fmt(other_slew):>11s} "
              f"{delay:12.2f} {other_delay:12.2f} {difference:7.2f}{mark}")
    total = sum(row[7] for row in rows)
    print()
    print(f"data path stages: {len(rows)}, sum of delay differences {total:.2f} ps, "
          f"{len(large)} stages at {args.threshold} ps or more ({sum(row[7] for row in large):.2f} ps)")


def fmt(value):
    return "-" if value is None else f"{value:.2f}"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare a slice's setup alone and in the top's context")
    commands = parser.add_subparsers(dest="command", required=True)

    paths = commands.add_parser("paths", help="one register pair, stage by stage")
    paths.add_argument("--alone", required=True, help="path report of the slice alone")
    paths.add_argument("--flat", required=True, help="path report of the flat read")
    paths.add_argument("--instance", default="u_slice2/", help="slice instance prefix in the flat report")
    paths.add_argument("--from", dest="start", required=True, help="startpoint inside the slice")
    paths.add_argument("--to", dest="end", required=True, help="endpoint inside the slice")
    paths.add_argument("--period", type=float, default=1250.0, help="capture edge (ps)")
    paths.add_argument("--threshold", type=float, default=0.5, help="stage difference to mark (ps)")
    paths.add_argument("--labels", default="alone,flat")
    paths.set_defaults(handler=compare_paths)

    endpoints = commands.add_parser("endpoints", help="setup slack of every register endpoint")
    endpoints.add_argument("--alone", required=True, help="endpoint slacks of the slice alone")
    endpoints.add_argument("--flat", required=True, nargs="+", help="endpoint slacks of each slice instance")
    endpoints.add_argument("--worst", type=int, default=12)
    endpoints.add_argument("--margin", type=float, default=20.0, help="window above the worst (ps)")
    endpoints.add_argument("--min-match", type=float, default=0.99,
                           help="share of the slice's endpoints that must be found")
    endpoints.add_argument("--labels", default="alone,flat")
    endpoints.set_defaults(handler=compare_endpoints)

    boundary = commands.add_parser("boundary", help="slack, arrival and slew at every slice port")
    boundary.add_argument("--alone", required=True, help="port table of the slice alone")
    boundary.add_argument("--flat", required=True, nargs="+", help="port table of each slice instance")
    boundary.add_argument("--labels", default="alone,flat")
    boundary.set_defaults(handler=compare_boundary)

    args = parser.parse_args()
    if args.command == "paths" and args.instance and not args.instance.endswith("/"):
        args.instance += "/"
    try:
        args.handler(args)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"setup gap: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
