#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Slice and top static drop added for each slice
# ============================================================================

import argparse
import csv
import fnmatch
import json
import os
import re
import sys

# Figures in report.json are rounded to five significant digits
ROUNDING_PCT = 0.001


class SumError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off results
# ----------------------------------------------------------------------------

def drops_by_net(path):
    """Drop of each supply net in percent of the supply, from the ir check."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise SumError(f"{path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise SumError(f"{path}: no table of checks")
    if "ir" not in checks:
        raise SumError(f"{path}: no ir check")
    drops = {}
    for item in checks["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise SumError(f"{path}: {item['name']} has no drop: {item.get('text', '')!r}")
        drops[net] = float(match.group(1))
    if not drops:
        raise SumError(f"{path}: the ir check has no drop/NET item")

    # The figure is the worst net, so a misread item shows here
    figure = report.get("figures", {}).get("ir_drop_pct", checks["ir"].get("figures", {}).get("ir_drop_pct"))
    if figure is None:
        raise SumError(f"{path}: no ir_drop_pct figure")
    figure = figure["value"] if isinstance(figure, dict) else figure
    if abs(max(drops.values()) - figure) > ROUNDING_PCT * max(1.0, figure):
        raise SumError(f"{path}: worst net {max(drops.values())} % against ir_drop_pct {figure} %")
    return drops


def pin_drops(folder, net, pattern, nominal, supply):
    """Worst drop at the supply pins of each instance that matches pattern."""
    path = os.path.join(folder, re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
    found = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, skipinitialspace=True)
            if not reader.fieldnames or not {"Instance", "Voltage"} <= {name.strip() for name in reader.fieldnames}:
                raise SumError(f"{path}: no Instance and Voltage columns")
            for number, row in enumerate(reader, 2):
                row = {key.strip(): value for key, value in row.items()}
                instance = row["Instance"].replace("\\", "")
                if not fnmatch.fnmatchcase(instance, pattern):
                    continue
                try:
                    drop = 100.0 * abs(float(row["Voltage"]) - nominal) / supply
                except (TypeError, ValueError):
                    raise SumError(f"{path}:{number}: no voltage: {row['Voltage']!r}")
                found[instance] = max(drop, found.get(instance, drop))
    except OSError as error:
        raise SumError(f"{path}: {error}")
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Add the slice's own drop to the top's drop at each slice.")
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--top-ir", required=True, help="ir folder of the top's run, with NET.voltage.csv")
    parser.add_argument("--instances", required=True, help="pattern of the slice instances at the top")
    parser.add_argument("--copies", type=int, required=True, help="slice instances expected")
    parser.add_argument("--power", action="append", default=[], help="power net, at the supply")
    parser.add_argument("--ground", action="append", default=[], help="ground net, at 0 V")
    parser.add_argument("--supply", type=float, required=True, help="supply of the run in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the limit over the run's power")
    parser.add_argument("--limit", type=float, default=3.0, help="limit in percent of the supply")
    arguments = parser.parse_args()

    nets = [(net, arguments.supply) for net in arguments.power] + [(net, 0.0) for net in arguments.ground]
    rows = []
    try:
        if not nets:
            raise SumError("no supply net named")
        slice_drops = drops_by_net(arguments.slice_report)
        top_drops = drops_by_net(arguments.top_report)
        for net, nominal in nets:
            if net not in slice_drops or net not in top_drops:
                raise SumError(f"{net} is not in both reports")
            at_pins = pin_drops(arguments.top_ir, net, arguments.instances, nominal, arguments.supply)
            if len(at_pins) != arguments.copies:
                raise SumError(f"{net}: {len(at_pins)} instances match {arguments.instances}, "
                               f"{arguments.copies} expected")

            # The top's figure covers the slices' pins, so a larger pin drop
            # means the voltage file or the supply was misread
            for instance, drop in at_pins.items():
                if drop > top_drops[net] + ROUNDING_PCT * max(1.0, top_drops[net]):
                    raise SumError(f"{net}: {drop:.3f} % at {instance} is over the top's own "
                                   f"worst of {top_drops[net]} %")
                rows.append((instance, net, slice_drops[net], drop))
    except SumError as error:
        print(f"ir sum: {error}")
        print("ir sum: FAIL")
        return 1

    # Table by slice and rail
    print(f"ir sum: {'instance':<10} {'net':<5} {'slice %':>8} {'top %':>8} {'sum %':>8} "
          f"{'at ' + format(arguments.scale, 'g') + 'x %':>10}")
    worst = None
    for instance, net, inside, outside in sorted(rows):
        scaled = arguments.scale * (inside + outside)
        print(f"ir sum: {instance:<10} {net:<5} {inside:8.3f} {outside:8.3f} {inside + outside:8.3f} {scaled:10.3f}")
        if worst is None or scaled > worst[0]:
            worst = (scaled, instance, net)

    passed = worst[0] <= arguments.limit
    print(f"ir sum: ir_sum_pct {worst[0]:.3f} at {worst[1]} {worst[2]} against {arguments.limit:g}: "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
