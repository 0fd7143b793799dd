#!/usr/bin/env python3
# ============================================================================
# sram_views.py
# SRAM Liberty views with estimated access power
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

CLOCK_MHZ = 800.0

# Access-every-cycle estimates in mW, leakage and clock together
TARGETS_MW = {
    "fakeram_256x128": 2.5,
    "fakeram7_64x28":  0.4,
}

TOLERANCE = 1e-3


# ----------------------------------------------------------------------------
# Liberty text helpers
# ----------------------------------------------------------------------------

def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def find_groups(text, name, start=0, end=None):
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + name + r"\s*\(([^)]*)\)\s*\{")
    spans = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return spans
        close = group_end(text, match.end() - 1)
        spans.append((match.start(), close, match.group(1).strip().strip('"')))
        position = close


def pin_groups(text):
    spans = find_groups(text, "pin") + find_groups(text, "bus")
    return sorted(spans)


def strip_internal_power(text):
    for start, end, _ in reversed(find_groups(text, "internal_power")):
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        text = text[:line_start] + text[line_end:]
    return text


def leakage_uw(text):
    match = re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
    if not match:
        raise ValueError("no cell_leakage_power")
    return float(match.group(1))


def clock_pin(text):
    for start, end, name in pin_groups(text):
        if re.search(r"\bclock\s*:\s*true", text[start:end]):
            return start, end, name
    raise ValueError("no clock pin")


def table_values(block):
    values = []
    for match in re.finditer(r"values\s*\(([^)]*)\)", block):
        values += [float(item) for item in re.findall(r"[0-9.eE+-]+", match.group(1))]
    return values


# ----------------------------------------------------------------------------
# View writer
# ----------------------------------------------------------------------------

def edge_energy_pj(leakage, target_mw):
    # Clock internal power counts both edges of every cycle
    clock_mw = target_mw - leakage / 1000.0
    return clock_mw / (2.0 * CLOCK_MHZ * 1e6) * 1e9


def make_view(text, target_mw):
    energy = edge_energy_pj(leakage_uw(text), target_mw)
    start, end, _ = clock_pin(text)
    clock_block = text[start:end]
    power_start, power_end, _ = find_groups(clock_block, "internal_power")[0]
    power_block = clock_block[power_start:power_end]

    def replace_values(match):
        count = len(re.findall(r"[0-9.eE+-]+", match.group(1)))
        return 'values ("' + ", ".join(["%.6f" % energy] * count) + '")'

    new_power = re.sub(r'values\s*\(\s*"([^"]*)"\s*\)', replace_values, power_block)
    clock_block = clock_block[:power_start] + new_power + clock_block[power_end:]
    text = text[:start] + "@@CLOCK@@" + text[end:]
    text = strip_internal_power(text)
    return text.replace("@@CLOCK@@", clock_block)


# ----------------------------------------------------------------------------
# View checks
# ----------------------------------------------------------------------------

def check_view(name, original, view, sta):
    faults = []
    target = TARGETS_MW[name]

    if strip_internal_power(original) != strip_internal_power(view):
        faults.append("timing or attributes differ from the kit's view")

    clock_start, clock_end, clock_name = clock_pin(view)
    for start, end, pin in pin_groups(view):
        powered = find_groups(view, "internal_power", start, end)
        if pin != clock_name and powered:
            faults.append("pin %s still has internal power" % pin)

    energies = table_values("".join(view[s:e] for s, e, _ in
                                    find_groups(view, "internal_power", clock_start, clock_end)))
    if not energies or max(energies) != min(energies):
        faults.append("clock energy missing or not flat")
    else:
        total = leakage_uw(view) / 1000.0 + 2.0 * CLOCK_MHZ * 1e6 * energies[0] * 1e-9
        if abs(total - target) > TOLERANCE * target:
            faults.append("leakage and clock power %.4f mW, expected %.4f mW" % (total, target))

    if sta:
        measured = sta_power_mw(sta, name, view)
        if measured is None:
            faults.append("timer power report could not be read")
        elif abs(measured - target) > TOLERANCE * target:
            faults.append("timer reports %.4f mW, expected %.4f mW" % (measured, target))

    return faults


def sta_power_mw(sta, name, view):
    # Default input activity stays on, so leftover pin energy would show
    with tempfile.TemporaryDirectory() as folder:
        lib = os.path.join(folder, name + ".lib")
        with open(lib, "w") as handle:
            handle.write(view)
        widths = {}
        for bus in ("addr_in", "wd_in", "rd_out"):
            start, end, _ = [g for g in find_groups(view, "bus") if g[2] == bus][0]
            kind = re.search(r"bus_type\s*:\s*(\w+)", view[start:end]).group(1)
            type_start, type_end, _ = [g for g in find_groups(view, "type") if g[2] == kind][0]
            widths[bus] = int(re.search(r"bit_width\s*:\s*(\d+)", view[type_start:type_end]).group(1))
        netlist = os.path.join(folder, "probe.v")
        with open(netlist, "w") as handle:
            handle.write("module probe (input clk, input ce, input we, input [%d:0] a, "
                         "input [%d:0] d, output [%d:0] q);\n"
                         % (widths["addr_in"] - 1, widths["wd_in"] - 1, widths["rd_out"] - 1))
            handle.write("  %s u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(a), "
                         ".wd_in(d), .rd_out(q));\nendmodule\n" % name)
        script = os.path.join(folder, "power.tcl")
        with open(script, "w") as handle:
            handle.write("read_liberty %s\nread_verilog %s\nlink_design probe\n" % (lib, netlist))
            handle.write("create_clock -name clk -period %.6f [get_ports clk]\n" % (1000.0 / CLOCK_MHZ))
            handle.write("report_power -instances [get_cells u_macro] -digits 8\n")
        result = subprocess.run([sta, "-no_init", "-exit", script], capture_output=True, text=True)
        for line in result.stdout.splitlines():
            fields = line.split()
            if len(fields) == 5 and fields[4] == "u_macro":
                return float(fields[3]) * 1e3
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write and check SRAM power views.")
    parser.add_argument("--kit-lib", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", help="folder for the views")
    parser.add_argument("--check", nargs="+", metavar="LIB", help="only check these files")
    parser.add_argument("--no-sta", action="store_true", help="skip the timer's power report")
    args = parser.parse_args()

    sta = None if args.no_sta else shutil.which("sta")
    if not args.no_sta and not sta:
        print("sram_views: sta not found, the power report cannot run")
        return 1

    if args.check:
        jobs = [(os.path.basename(path).split(".")[0], path) for path in args.check]
    elif args.out:
        os.makedirs(args.out, exist_ok=True)
        jobs = []
        for name, target in TARGETS_MW.items():
            with open(os.path.join(args.kit_lib, name + ".lib")) as handle:
                original = handle.read()
            path = os.path.join(args.out, name + ".lib")
            with open(path, "w") as handle:
                handle.write(make_view(original, target))
            jobs.append((name, path))
    else:
        parser.error("give --out or --check")

    failed = 0
    for name, path in jobs:
        if name not in TARGETS_MW:
            print("FAIL %s: no power target for %s" % (path, name))
            failed += 1
            continue
        with open(os.path.join(args.kit_lib, name + ".lib")) as handle:
            original = handle.read()
        with open(path) as handle:
            view = handle.read()
        faults = check_view(name, original, view, sta)
        for fault in faults:
            print("FAIL %s: %s" % (path, fault))
        if faults:
            failed += 1
        else:
            print("ok   %s: %.3f mW at %.0f MHz" % (path, TARGETS_MW[name], CLOCK_MHZ))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
