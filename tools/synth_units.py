#!/usr/bin/env python3
# ============================================================================
# synth_units.py
# Top netlist counts by unit and by trial
# ============================================================================

import argparse
import collections
import gzip
import os
import re
import sys

# Instance paths to units, most specific first
UNITS = [
    (r"u_request_steer\.u_port\.", "skid_buffer"),
    (r"u_axi_manager\.u_(read|write)_chain\.gen_stage\[\d+\]\.u_arbiter\.", "round_robin_arbiter"),
    (r"u_response_collect\.u_arbiter\.", "round_robin_arbiter"),
    (r"u_axi_manager\.u_read_chain\.", "merge_chain (read)"),
    (r"u_axi_manager\.u_write_chain\.", "merge_chain (write)"),
    (r"u_request_steer\.", "request_steer"),
    (r"u_response_collect\.", "response_collect"),
    (r"u_axi_manager\.", "axi_manager"),
    (r"u_migration_sequencer\.", "migration_sequencer"),
    (r"u_ring_node\.", "ring_node"),
    (r"u_config_regs\.", "config_regs"),
    (r"u_reset_tree\.", "reset_tree"),
]
UNIT_ORDER = [
    "request_steer", "skid_buffer", "response_collect", "round_robin_arbiter",
    "merge_chain (read)", "merge_chain (write)", "axi_manager",
    "migration_sequencer", "ring_node", "config_regs", "reset_tree", "ormara_mc",
]
TOP = "ormara_mc"

# Register groups that the RTL's buffers and tables fix
GROUPS = [
    (r"u_response_collect\.gen_landing\[\d+\]\.gen_entry", "Landing buffer entries"),
    (r"u_axi_manager\.u_\w+_chain\.gen_stage\[\d+\]\.(main|skid)_item", "Merge stage entries"),
    (r"u_axi_manager\.u_\w+_chain\.hold_data", "Merge holding registers"),
    (r"u_migration_sequencer\.gen_row", "Range table"),
    (r"u_request_steer\.u_port\.(main|skid)_data", "Port skid buffer entries"),
    (r"u_axi_manager\.error_line", "Write-back error chain"),
    (r"u_axi_manager\.mem_fill_(data|id|error)", "Fill broadcast"),
    (r"u_request_steer\.slice_req_data", "Request broadcast"),
    (r"u_response_collect\.resp_data", "Response port"),
]
OTHER_GROUP = "Control, pointers, credits, other"


def fail(message):
    print(f"synth_units: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    cells.setdefault(cell, {"area": None, "outputs": set()})
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cells[cell]["area"] is None:
                    cells[cell]["area"] = float(found.group(1))
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                if pin and re.match(r"\s*direction\s*:\s*output", line):
                    cells[cell]["outputs"].add(pin)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    outputs = set()
    for names in re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s+)?([^;]+);", text, re.M):
        outputs.update(name.strip() for name in names.split(","))
    instances = []
    pattern = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
    for kind, name, body in pattern.findall(text):
        if kind in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = split_nets(expression)
        instances.append({"kind": kind, "name": name.lstrip("\\"), "pins": pins})
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path}: assign statements are not followed")
    return instances, outputs


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def attribute(instances, library):
    drivers = {}
    loads = collections.defaultdict(list)
    for index, instance in enumerate(instances):
        outputs = library[instance["kind"]]["outputs"] if instance["kind"] in library else set()
        for pin, nets in instance["pins"].items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = (index, pin)
                else:
                    loads[net].append((index, pin))

    units = [unit_of(instance["name"]) for instance in instances]
    how = ["name" if unit else None for unit in units]

    # Cells that the across build leaves at the top go with the unit that
    # drives them, then with the unit that they feed
    def neighbour_units(index, by_driver):
        found = set()
        instance = instances[index]
        outputs = library[instance["kind"]]["outputs"]
        for pin, nets in instance["pins"].items():
            if (pin in outputs) == by_driver:
                continue
            for net in nets:
                if by_driver:
                    source = drivers.get(net)
                    if source and units[source[0]] and units[source[0]] != TOP:
                        found.add(units[source[0]])
                else:
                    for sink, _ in loads.get(net, []):
                        if units[sink] and units[sink] != TOP:
                            found.add(units[sink])
        return found

    for by_driver, rule in ((True, "driver"), (False, "load")):
        changed = True
        while changed:
            changed = False
            for index, instance in enumerate(instances):
                if units[index] or instance["kind"] not in library:
                    continue
                found = neighbour_units(index, by_driver)
                if len(found) == 1:
                    units[index] = found.pop()
                    how[index] = rule
                    changed = True
    for index in range(len(instances)):
        if units[index] is None:
            units[index] = TOP
            how[index] = "top"
    return units, how, drivers, loads


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def kind_group(kind):
    stem = kind.split("_ASAP7")[0]
    if stem.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flop"
    if stem.startswith("ICG"):
        return "gate"
    if stem.startswith("INV"):
        return "inv"
    if stem.startswith(("BUF", "HB")):
        return "buf"
    if stem.startswith(("AO", "OA")):
        return "aooa"
    return "logic"


def tally_against_results(netlist, instances, library):
    # The synthesis run's own figures, beside the netlist, count the macros
    path = os.path.join(os.path.dirname(netlist), "results.txt")
    if not os.path.exists(path):
        fail(f"no {path} to check the netlist's count against")
    with open(path) as handle:
        figures = dict(re.findall(r"^(cells|registers)\s+(\d+)$", handle.read(), re.M))
    parsed = {
        "cells": len(instances),
        "registers": sum(1 for i in instances if i["kind"] in library and kind_group(i["kind"]) == "flop"),
    }
    for figure, value in parsed.items():
        if figure not in figures:
            fail(f"{path} gives no {figure}")
        if int(figures[figure]) != value:
            fail(f"{netlist} reads as {value} {figure}, {path} gives {figures[figure]}")


def estimated_slack(netlist):
    path = os.path.join(os.path.dirname(netlist), "synth.log")
    if not os.path.exists(path):
        fail(f"no {path} for the estimated slack")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"FLOW-040\].*?the clock of \d+ ps is (met with|missed by) (\d+) ps", text)
    if not found:
        fail(f"{path} gives no estimated slack")
    return int(found.group(2)) * (1 if found.group(1) == "met with" else -1)


def complemented_registers(netlist):
    # A QN pin of the same polarity as the source means the cell stores the
    # complement
    path = os.path.join(os.path.dirname(netlist), "registers.tsv")
    if not os.path.exists(path):
        fail(f"no {path} for the register polarities")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    if not rows or any(len(row) != 6 for row in rows):
        fail(f"{path} has lines other than six tab-separated fields")
    return sum(1 for row in rows if row[3] == "QN" and row[4] == "same")


def count(netlist, library):
    instances, outputs = read_netlist(netlist)
    cells = [i for i in instances if i["kind"] in library]
    for instance in instances:
        if instance["kind"] not in library and instance["kind"] != "ormara_slice":
            fail(f"{netlist}: cell {instance['kind']} is in no Liberty file read")
    tally_against_results(netlist, instances, library)
    units, how, drivers, loads = attribute(instances, library)

    rows = {unit: collections.Counter() for unit in UNIT_ORDER}
    groups = collections.Counter()
    kinds = {unit: collections.Counter() for unit in UNIT_ORDER}
    area = collections.Counter()
    for index, instance in enumerate(instances):
        if instance["kind"] not in library:
            continue
        unit = units[index]
        group = kind_group(instance["kind"])
        row = rows[unit]
        row["cells"] += 1
        row[group] += 1
        row["by_" + how[index]] += 1
        area[unit] += library[instance["kind"]]["area"]
        if group in ("aooa", "logic"):
            kinds[unit][instance["kind"].split("_ASAP7")[0]] += 1

        # Inverters straight behind a register's QN, and registers behind
        # an instantiated clock gate
        if group == "inv":
            source = drivers.get(instance["pins"]["A"][0])
            if source and kind_group(instances[source[0]]["kind"]) == "flop":
                row["inv_at_qn"] += 1
                net = instance["pins"]["Y"][0]
                sinks = [instances[sink] for sink, _ in loads.get(net, [])]
                if re.sub(r"\[\d+\]$", "", net) in outputs or any(s["kind"] not in library for s in sinks):
                    row["qn_to_pin"] += 1
                elif sinks and all(kind_group(s["kind"]) == "flop" for s in sinks):
                    row["qn_to_register"] += 1
                else:
                    row["qn_to_logic"] += 1
        if group == "flop":
            clock = instance["pins"].get("CLK", [None])[0]
            source = drivers.get(clock)
            gated = bool(source) and kind_group(instances[source[0]]["kind"]) == "gate"
            row["gated"] += gated
            label = next((label for pattern, label in GROUPS if re.match(pattern, instance["name"])),
                         OTHER_GROUP)
            groups[(label, "registers")] += 1
            groups[(label, "gated")] += gated
    registers = sorted(i["name"] for i in cells if kind_group(i["kind"]) == "flop")
    kinds_total = collections.Counter(i["kind"] for i in cells)
    return rows, kinds, area, registers, kinds_total, groups


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:,}"


def unit_table(rows, kinds, area):
    header = ["Unit", "Cells", "Flops", "Gated", "ICG", "INV", "at QN", "BUF",
              "AO/OA", "Logic", "Area um2", "Largest kinds", "Top cells by"]
    lines = []
    total = collections.Counter()
    total_area = 0.0
    for unit in UNIT_ORDER:
        row = rows[unit]
        largest = ", ".join(f"{k} {number(n)}" for k, n in kinds[unit].most_common(3))
        placed = ", ".join(f"{rule} {number(row['by_' + rule])}"
                           for rule in ("driver", "load") if row["by_" + rule])
        lines.append([unit, number(row["cells"]), number(row["flop"]), number(row["gated"]),
                      number(row["gate"]), number(row["inv"]), number(row["inv_at_qn"]),
                      number(row["buf"]), number(row["aooa"]), number(row["logic"]),
                      f"{area[unit]:.1f}", largest, placed])
        total.update(row)
        total_area += area[unit]
    lines.append(["total", number(total["cells"]), number(total["flop"]), number(total["gated"]),
                  number(total["gate"]), number(total["inv"]), number(total["inv_at_qn"]),
                  number(total["buf"]), number(total["aooa"]), number(total["logic"]),
                  f"{total_area:.1f}", "", ""])
    return format_table(header, lines, left=(0, 11, 12))


def format_table(header, lines, left=(0,)):
    widths = [max(len(str(line[i])) for line in [header] + lines) for i in range(len(header))]
    text = []
    for line in [header] + lines:
        cells = [str(value).ljust(width) if column in left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(line, widths))]
        text.append("  ".join(cells).rstrip())
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flat", required=True, help="the project's flat netlist")
    parser.add_argument("--trial", nargs="+", required=True, metavar="NAME=NETLIST",
                        help="the first trial must be the project's settings")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    missing = [cell for cell, entry in library.items() if entry["area"] is None]
    if missing:
        fail(f"no area for {missing[:3]}")

    trials = []
    for word in arguments.trial:
        name, _, netlist = word.partition("=")
        if not netlist:
            fail(f"trial {word} is not NAME=NETLIST")
        trials.append((name, netlist, count(netlist, library)))

    # The grouped build must be the project's netlist, cell for cell
    flat_instances, _ = read_netlist(arguments.flat)
    tally_against_results(arguments.flat, flat_instances, library)
    flat_kinds = collections.Counter(i["kind"] for i in flat_instances if i["kind"] in library)
    flat_registers = sorted(i["name"] for i in flat_instances
                            if i["kind"] in library and kind_group(i["kind"]) == "flop")
    name, netlist, (rows, kinds, area, registers, kinds_total, groups) = trials[0]
    if kinds_total != flat_kinds:
        difference = (kinds_total - flat_kinds) + (flat_kinds - kinds_total)
        fail(f"{netlist} differs from {arguments.flat} in cell kinds, such as "
             f"{list(difference.items())[:3]}")
    if registers != flat_registers:
        fail(f"{netlist} differs from {arguments.flat} in register names")

    table = unit_table(rows, kinds, area)
    print(f"Units of {name} ({netlist}), equal to {arguments.flat} in every cell kind "
          f"and register name: {number(sum(flat_kinds.values()))} cells")
    print()
    print(table)

    print()
    print("Registers of the project by group")
    print()
    labels = [label for _, label in GROUPS] + [OTHER_GROUP]
    header = ["Group", "Registers", "Gated"]
    lines = [[label, number(groups[(label, "registers")]), number(groups[(label, "gated")])]
             for label in labels]
    lines.append(["total"] + [number(sum(groups[(label, field)] for label in labels))
                              for field in ("registers", "gated")])
    print(format_table(header, lines))

    print()
    print("Inverters at a register QN of the project, by what they feed")
    print()
    header = ["Unit", "at QN", "Port or slice pin", "Registers only", "Logic"]
    lines = [[unit, number(rows[unit]["inv_at_qn"]), number(rows[unit]["qn_to_pin"]),
              number(rows[unit]["qn_to_register"]), number(rows[unit]["qn_to_logic"])]
             for unit in UNIT_ORDER]
    lines.append(["total"] + [number(sum(rows[unit][field] for unit in UNIT_ORDER))
                              for field in ("inv_at_qn", "qn_to_pin", "qn_to_register", "qn_to_logic")])
    print(format_table(header, lines))

    print()
    print("Trials")
    print()
    header = ["Trial", "Cells", "Change", "Flops", "Complement", "ICG", "INV", "at QN", "AO/OA", "Logic",
              "Area um2", "Slack ps"]
    lines = []
    base = None
    for name, netlist, (rows, kinds, area, registers, kinds_total, groups) in trials:
        total = collections.Counter()
        for row in rows.values():
            total.update(row)
        base = total["cells"] if base is None else base
        lines.append([name, number(total["cells"]), f"{total['cells'] - base:+,}", number(total["flop"]),
                      number(complemented_registers(netlist)), number(total["gate"]), number(total["inv"]), number(total["inv_at_qn"]),
                      number(total["aooa"]), number(total["logic"]), f"{sum(area.values()):.1f}",
                      str(estimated_slack(netlist))])
    print(format_table(header, lines))

    for title, field in (("Cells", "cells"), ("Inverters at a register QN", "inv_at_qn")):
        print()
        print(f"{title} by unit and trial")
        print()
        header = ["Unit"] + [name for name, _, _ in trials]
        lines = []
        for unit in UNIT_ORDER:
            lines.append([unit] + [number(result[0][unit][field]) for _, _, result in trials])
        print(format_table(header, lines))

    for name, netlist, (rows, kinds, area, registers, kinds_total, groups) in trials[1:]:
        print()
        print(f"Units of {name} ({netlist})")
        print()
        print(unit_table(rows, kinds, area))


if __name__ == "__main__":
    main()
