#!/usr/bin/env python3
# ============================================================================
# hold_census.py
# Hold buffers of a final netlist, counted by class
# ============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module "):]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances[name] = (master, connections)
    if not instances:
        sys.exit("hold census: no instances in %s" % path)
    return instances


def read_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                widths[macro] = float(words[1]) * float(words[3])
    return widths


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a final netlist by class.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for standard-cell area")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold buffers")
    parser.add_argument("--skip", action="append", default=[], help="hardened block kept out of the area")
    parser.add_argument("--output-pin", action="append", default=[], help="output pin name of a block")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    holds = {name for name in instances if re.match(re.escape(arguments.prefix) + r"\d+$", name)}

    loads = collections.defaultdict(list)
    drivers = {}
    outputs = set(arguments.output_pin)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") or (master, pin) in outputs or pin in outputs:
                drivers[net] = (name, master, pin)
            else:
                loads[net].append((name, master, pin))

    # Source of each hold buffer, through the hold buffers ahead of it
    sources = collections.Counter()
    for name in holds:
        net = instances[name][1].get("A")
        # Through hold buffers and through plain buffers and inverters
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None or not (driver[0] in holds or driver[1].startswith(("BUF", "INV", "HB"))):
                break
            net = instances[driver[0]][1].get("A")
        if driver is None:
            sources["input port"] += 1
        elif driver[1].startswith(("DFF", "SDF")):
            sources["register"] += 1
        elif driver[1].startswith("fakeram"):
            sources["SRAM output"] += 1
        elif driver[1] in arguments.skip:
            sources["block output"] += 1
        else:
            sources["logic"] += 1

    classes = collections.Counter()
    masters = collections.Counter()
    for name in holds:
        master, connections = instances[name]
        masters[master] += 1
        net = connections.get("Y")
        kinds = set()
        for load, load_master, pin in loads.get(net, []):
            if load in holds:
                kinds.add("hold buffer")
            elif load_master.startswith("fakeram"):
                kinds.add("SRAM input")
            elif load_master in arguments.skip:
                kinds.add("block input")
            elif pin == "SI":
                kinds.add("scan input")
            elif load_master.startswith(("DFF", "SDF", "ASYNC")):
                kinds.add("register data input")
            else:
                kinds.add("logic")
        if not kinds:
            kinds.add("output port or none")
        for kind in ("hold buffer", "SRAM input", "block input", "scan input", "register data input",
                     "logic", "output port or none"):
            if kind in kinds:
                classes[kind] += 1
                break

    print("instances %d" % len(instances))
    print("hold_buffers %d" % len(holds))
    for kind, count in classes.most_common():
        print("  drives %-22s %d" % (kind, count))
    for kind, count in sources.most_common():
        print("  fed by %-23s %d" % (kind, count))
    for master, count in masters.most_common():
        print("  cell %-28s %d" % (master, count))
    if arguments.lef:
        widths = read_widths(arguments.lef)
        area = 0.0
        missing = set()
        for name, (master, _) in instances.items():
            if master.startswith(("fakeram", "TAPCELL", "FILLER")) or master in arguments.skip:
                continue
            if master not in widths:
                missing.add(master)
                continue
            area += widths[master]
        if missing:
            sys.exit("hold census: no LEF size for %s" % ", ".join(sorted(missing)[:5]))
        hold_area = sum(widths[instances[name][0]] for name in holds)
        print("stdcell_area_um2 %.1f" % area)
        print("hold_buffer_area_um2 %.1f" % hold_area)


if __name__ == "__main__":
    main()
