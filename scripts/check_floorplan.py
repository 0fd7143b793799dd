#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed slice or top against floorplan and scan targets
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
MIN_CHANNEL_UM = 8.0
CLOCK_PIN_TOLERANCE_UM = 2.0
PIN_LAYERS = {"M3", "M4", "M5"}
SUPPLY_PIN_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

ROW_SRAM = "fakeram_256x128"
TABLE_SRAM = "fakeram7_64x28"

SLICE = "ormara_slice"
TOP = "ormara_mc"
TOP_SUPPLY_LAYER = "M9"
MAX_SLICE_CHANNEL_UM = 12.0
CORNER_CLOCK_UM = 5.0

# The row SRAM's pins lie on its west edge, so each DEF orientation faces
# them one way
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    for line in open(path):
        line = line.split("#")[0].strip()
        include = re.match(r"include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if include:
            read_settings(os.path.normpath(os.path.join(folder, include.group(1))), settings)
            continue
        match = re.match(r"(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master.pins[pin]["use"] = words[1]
            elif words[0] == "RECT" and pin and "rect" not in master.pins[pin]:
                master.pins[pin]["rect"] = [float(v) for v in words[1:5]]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    return masters


def def_statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END " + section, start.end())
    body = text[start.end():end]
    return [item.split() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die

        self.components = {}
        for words in def_statements(text, "COMPONENTS"):
            item = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    item["status"] = word
                    item["x"] = float(words[index + 2]) / self.dbu
                    item["y"] = float(words[index + 3]) / self.dbu
                    item["orient"] = words[index + 5]
            self.components[words[1]] = item

        self.pins = {}
        for words in def_statements(text, "PINS"):
            item = {"net": words[words.index("NET") + 1], "layers": set(), "status": None,
                    "x": None, "y": None, "use": "SIGNAL", "direction": "INPUT"}
            for index, word in enumerate(words):
                if word == "LAYER":
                    item["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER") and item["x"] is None:
                    item["status"] = word
                    item["x"] = float(words[index + 2]) / self.dbu
                    item["y"] = float(words[index + 3]) / self.dbu
                elif word == "USE":
                    item["use"] = words[index + 1]
                elif word == "DIRECTION":
                    item["direction"] = words[index + 1]
            self.pins[words[1]] = item

        self.nets = {}
        for words in def_statements(text, "NETS"):
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = connections

        self.special_layers = set()
        for words in def_statements(text, "SPECIALNETS"):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = [int(v) for v in match.groups()]
            self.rows.append([x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, y / self.dbu])

        self.blockages = []
        for words in def_statements(text, "BLOCKAGES"):
            if words[1] == "PLACEMENT" and "RECT" in words:
                at = words.index("RECT")
                box = [float(words[at + k]) / self.dbu for k in (2, 3, 6, 7)]
                partial = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else None
                self.blockages.append((box, partial, "SOFT" in words))

    def box(self, name, masters):
        item = self.components[name]
        master = masters[item["master"]]
        if item["orient"] in ("N", "S", "FN", "FS"):
            width, height = master.width, master.height
        else:
            width, height = master.height, master.width
        return [item["x"], item["y"], item["x"] + width, item["y"] + height]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print("FAIL %-14s %s" % (name, detail))
            for fault in faults[:12]:
                print("     %s" % fault)
            if len(faults) > 12:
                print("     ... %d more" % (len(faults) - 12))
        else:
            self.passed += 1
            print("ok   %-14s %s" % (name, detail))


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_settings(settings, layout, report, top_layer, supply_layer=None):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        faults.append("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), top_layer))
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        faults.append("MIN_ROUTING_LAYER is %s" % settings.get("MIN_ROUTING_LAYER"))
    die = [float(v) for v in settings.get("DIE_AREA", "").split()]
    if len(die) != 4 or any(abs(a - b) > 0.01 for a, b in zip(die, layout.die)):
        faults.append("DIE_AREA %s differs from the layout's %s" % (die, layout.die))
    limit = LAYER_ORDER.index(top_layer)
    supply_limit = LAYER_ORDER.index(supply_layer or top_layer)
    above = [layer for layer in layout.special_layers
             if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > supply_limit]
    for name, pin in layout.pins.items():
        pin_limit = supply_limit if pin["use"] in ("POWER", "GROUND") else limit
        if any(LAYER_ORDER.index(layer) > pin_limit for layer in pin["layers"] if layer in LAYER_ORDER):
            above.append(name)
    if above:
        faults.append("shapes above %s: %s" % (top_layer, sorted(set(above))[:5]))
    detail = "signals M1 to %s" % top_layer
    if supply_layer:
        detail += ", supply to %s" % supply_layer
    report.result("layers", faults, detail + ", DIE_AREA as set")


def check_utilization(settings, layout, masters, report):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for item in layout.components.values():
        master = masters[item["master"]]
        if master.kind.startswith("BLOCK"):
            macros += master.width * master.height
        elif master.kind == "CORE":
            cells += master.width * master.height
    utilization = 100.0 * cells / (core_area - macros)
    with_macros = 100.0 * (cells + macros) / core_area
    faults = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append("starting utilization %.2f%%, target %.1f%% within %.1f" %
                      (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
    report.result("utilization", faults, "%.2f%% of the core less SRAMs (%.2f%% with SRAMs), cells %.1f um2"
                  % (utilization, with_macros, cells))


def check_macros(settings, layout, masters, report):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    names = sorted(n for n, c in layout.components.items() if masters[c["master"]].kind.startswith("BLOCK"))
    boxes = {name: layout.box(name, masters) for name in names}
    faults = []

    for name in names:
        item = layout.components[name]
        box = boxes[name]
        if item["status"] not in ("FIXED", "FIRM"):
            faults.append("%s is %s, not fixed" % (name, item["status"]))
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append("%s lies outside the core" % name)
        if any(round(v * 1000) % 1 for v in box):
            faults.append("%s is off the manufacturing grid" % name)
        for other in names:
            if other > name and overlap(box, boxes[other]):
                faults.append("%s overlaps %s" % (name, other))

    # One row along the south core edge, signal pins toward a channel
    row = [n for n in names if layout.components[n]["master"] == ROW_SRAM]
    if len(row) != 5:
        faults.append("%d %s macros, expected 5" % (len(row), ROW_SRAM))
    row.sort(key=lambda n: boxes[n][0])
    for name in row:
        box = boxes[name]
        orient = layout.components[name]["orient"]
        if abs(box[1] - core[1]) > 0.05:
            faults.append("%s is not on the south core edge" % name)
        if orient not in PIN_SIDE:
            faults.append("%s has orientation %s, expected R0, MX, MY or R180" % (name, orient))
            continue
        facing_west = PIN_SIDE[orient] == "west"
        index = row.index(name)
        left_gap = box[0] - (boxes[row[index - 1]][2] if index > 0 else core[0])
        right_gap = (boxes[row[index + 1]][0] if index + 1 < len(row) else core[2]) - box[2]
        pin_gap, back_gap = (left_gap, right_gap) if facing_west else (right_gap, left_gap)
        if pin_gap < MIN_CHANNEL_UM:
            faults.append("%s faces %.2f um, not a channel" % (name, pin_gap))
        if back_gap > 0.01 and back_gap < MIN_CHANNEL_UM:
            faults.append("%s leaves a %.2f um strip behind it" % (name, back_gap))

    # Keep-outs: rows stop a halo short of every macro, and every channel
    # mouth is capped. Cells are not legal before detailed placement, so
    # their overlap with macros is left to the later stages.
    row_height = 0.27
    for row_box in layout.rows:
        row_box = [row_box[0], row_box[1], row_box[2], row_box[1] + row_height]
        for name in names:
            box = boxes[name]
            keepout = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
            if overlap(row_box, keepout):
                faults.append("row at (%.2f, %.2f) enters the keep-out of %s" % (row_box[0], row_box[1], name))
    mouths = [b for b, partial, soft in layout.blockages if partial or soft]
    channels = 0
    for index in range(len(row) + 1):
        left = boxes[row[index - 1]][2] if index > 0 else core[0]
        right = boxes[row[index]][0] if index < len(row) else core[2]
        if right - left >= MIN_CHANNEL_UM:
            channels += 1
            if not any(b[0] <= left + 0.01 and b[2] >= right - 0.01 for b in mouths):
                faults.append("channel at %.1f to %.1f um has no blockage at its mouth" % (left, right))
    if channels != 3:
        faults.append("%d channels in the macro row, expected 3" % channels)

    report.result("macros", faults, "%d macros, %d channels, halo %.1f x %.1f um" %
                  (len(names), channels, halo_x, halo_y))


def check_pins(layout, report):
    top = layout.die[3]
    centre = (layout.die[0] + layout.die[2]) / 2.0
    faults = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {SUPPLY_PIN_LAYER}:
                faults.append("supply pin %s on %s" % (name, sorted(pin["layers"])))
            continue
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        if abs(pin["y"] - top) > 0.5:
            faults.append("%s at (%.2f, %.2f) is off the spine edge" % (name, pin["x"], pin["y"]))
        if not pin["layers"] <= PIN_LAYERS:
            faults.append("%s on %s" % (name, sorted(pin["layers"])))
    clock = layout.pins.get("core_clk")
    if clock is None or clock["x"] is None or abs(clock["x"] - centre) > CLOCK_PIN_TOLERANCE_UM:
        faults.append("core_clk is not within %.1f um of the edge centre" % CLOCK_PIN_TOLERANCE_UM)
    report.result("pins", faults, "%d pins on the north edge, core_clk at the centre" % len(layout.pins))


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def check_die_shape(layout, report):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    faults = []
    if abs(width - 2 * height) > 0.01:
        faults.append("die %.2f x %.2f um is not 2:1" % (width, height))
    report.result("die", faults, "%.2f x %.2f um" % (width, height))


def slice_rows(layout, masters):
    names = [n for n, c in layout.components.items() if c["master"] == SLICE]
    boxes = {name: layout.box(name, masters) for name in names}
    south = sorted((n for n in names if layout.components[n]["orient"] == "N"), key=lambda n: boxes[n][0])
    north = sorted((n for n in names if layout.components[n]["orient"] == "FS"), key=lambda n: boxes[n][0])
    return names, boxes, south, north


def check_slices(settings, layout, masters, report):
    names, boxes, south, north = slice_rows(layout, masters)
    faults = []
    if len(names) != 8:
        faults.append("%d slices, expected 8" % len(names))
    others = [n for n in names if n not in south and n not in north]
    faults += ["%s has orientation %s, expected R0 or MX" % (n, layout.components[n]["orient"]) for n in others]
    if len(south) != 4 or len(north) != 4:
        faults.append("%d slices in R0 and %d in MX, expected 4 and 4" % (len(south), len(north)))
        report.result("slices", faults)
        return

    # The slice's signal pins lie on its north edge, which R0 keeps at the
    # top and MX turns to the bottom, so both rows face the spine
    master = masters[SLICE]
    pin_y = [pin["rect"][1] for pin in master.pins.values() if pin["use"] == "SIGNAL" and "rect" in pin]
    if not pin_y or min(pin_y) < master.height - 0.5:
        faults.append("%s has signal pins off its north edge" % SLICE)

    margin = float(settings.get("TOP_MARGIN_SOUTH", "0"))
    west = float(settings.get("TOP_WEST_STRIP", "0"))
    channel = float(settings.get("TOP_CHANNEL", "0"))
    for name in names:
        status = layout.components[name]["status"]
        if status not in ("FIXED", "FIRM"):
            faults.append("%s is %s, not fixed" % (name, status))
    for row, expected_y in ((south, layout.die[1] + margin), (north, layout.die[3] - margin - master.height)):
        for name in row:
            if abs(boxes[name][1] - expected_y) > 0.05:
                faults.append("%s stands at y %.2f, expected %.2f" % (name, boxes[name][1], expected_y))
        if abs(boxes[row[0]][0] - layout.die[0] - west) > 0.05:
            faults.append("%s leaves a west strip of %.2f um, not %.2f" % (row[0], boxes[row[0]][0] - layout.die[0], west))
        for left, right in zip(row, row[1:]):
            gap = boxes[right][0] - boxes[left][2]
            if abs(gap - channel) > 0.05 or gap > MAX_SLICE_CHANNEL_UM:
                faults.append("channel %s to %s is %.2f um, not %.1f" % (left, right, gap, channel))
    for low, high in zip(south, north):
        if abs(boxes[low][0] - boxes[high][0]) > 0.05:
            faults.append("%s and %s are not one column" % (low, high))
    if [slice_number(n) for n in south] != [0, 1, 2, 3] or [slice_number(n) for n in north] != [4, 5, 6, 7]:
        faults.append("slices 0 to 3 are not the south row and 4 to 7 the north row, west to east")

    spine = boxes[north[0]][1] - boxes[south[0]][3]
    east = layout.die[2] - boxes[south[-1]][2]
    if spine <= 0:
        faults.append("no spine between the rows")
    report.result("slices", faults, "south row R0, north row MX, spine %.2f um, strips %.2f and %.2f um"
                  % (spine, boxes[south[0]][0] - layout.die[0], east))


def slice_number(name):
    digits = re.findall(r"\d+", name)
    return int(digits[-1]) if digits else -1


def check_top_pins(settings, layout, masters, report):
    names, boxes, south, north = slice_rows(layout, masters)
    left, bottom, right, top = layout.die
    faults = []

    def on_edge(pin, edge):
        return {"north": abs(pin["y"] - top), "south": abs(pin["y"] - bottom),
                "east": abs(pin["x"] - right), "west": abs(pin["x"] - left)}[edge] < 0.5

    # The host pins stand over the centre channel of the north row
    host_span = None
    if len(north) == 4:
        host_span = (boxes[north[1]][2], boxes[north[2]][0])
    rules = [
        (r"(req|resp)_", "north", host_span),
        (r"axi_", "east", None),
        (r"ring_", "west", None),
        (r"(core_rst_n|test_mode|scan_en|scan_in|scan_out)", "south", (left, left + (right - left) / 4)),
    ]
    counts = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        if name == "core_clk":
            if math.hypot(pin["x"] - left, pin["y"] - bottom) > CORNER_CLOCK_UM:
                faults.append("core_clk at (%.2f, %.2f) is over %.0f um from the southwest corner"
                              % (pin["x"], pin["y"], CORNER_CLOCK_UM))
            continue
        for pattern, edge, span in rules:
            if re.match(pattern, name):
                counts[edge] = counts.get(edge, 0) + 1
                if not on_edge(pin, edge):
                    faults.append("%s at (%.2f, %.2f) is off the %s edge" % (name, pin["x"], pin["y"], edge))
                elif span and not span[0] - 0.01 <= pin["x"] <= span[1] + 0.01:
                    faults.append("%s at x %.2f is outside %.2f to %.2f um" % (name, pin["x"], span[0], span[1]))
                break
        else:
            faults.append("%s has no edge in the floorplan" % name)
    report.result("pins", faults, ", ".join("%d %s" % (counts[e], e) for e in sorted(counts)) +
                  ", core_clk at the southwest corner")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_scan(layout, masters, report, chain_file, chain_clocks=None):
    # Net of every instance pin, and the driver of every net
    pin_net = {}
    driver = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif masters[layout.components[inst]["master"]].pins.get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)

    def master_of(inst):
        return layout.components[inst]["master"]

    def source(net, through_gates):
        # Back through buffers, inverters and clock gates to a port
        inversions = 0
        for _ in range(64):
            if net not in driver:
                return None, inversions
            inst, pin = driver[net]
            if inst == "PIN":
                return pin, inversions
            name = master_of(inst)
            if re.match(r"(BUF|HB)", name):
                net = pin_net.get((inst, "A"))
            elif re.match(r"(INV|CKINV)", name):
                inversions += 1
                net = pin_net.get((inst, "A"))
            elif through_gates and name.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            else:
                return None, inversions
        return None, inversions

    flops = sorted(n for n, c in layout.components.items() if c["master"].startswith("SDFH"))
    plain = sorted(n for n, c in layout.components.items()
                   if re.match(r"(DFFHQ|DFFL|DHL|DLL)", c["master"]))
    faults = ["%s is not a scan flop (%s)" % (n, master_of(n)) for n in plain]

    loads = {}
    for (inst, pin), net in pin_net.items():
        if net in driver and driver[net] == (inst, pin):
            continue
        loads.setdefault(net, []).append((inst, pin))

    def reached(net):
        # Scan inputs and ports behind buffers and inverters, with the
        # inversions on the way
        found = []
        pending = [(net, 0)]
        visits = 0
        while pending and visits < 4096:
            current, inversions = pending.pop()
            visits += 1
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inversions))
                elif pin == "A" and re.match(r"(BUF|HB)", master_of(inst)):
                    pending.append((pin_net.get((inst, "Y")), inversions))
                elif pin == "A" and re.match(r"(INV|CKINV)", master_of(inst)):
                    pending.append((pin_net.get((inst, "Y")), inversions + 1))
                elif pin == "SI":
                    found.append((inst, pin, inversions))
                elif pin.startswith("scan_in[") and masters[master_of(inst)].kind.startswith("BLOCK"):
                    found.append((inst, pin, inversions))
        return found

    for flop in flops:
        port, inversions = source(pin_net.get((flop, "SE")), False)
        if port != "scan_en" or inversions % 2:
            faults.append("%s SE is not on scan_en" % flop)

    ports = sorted((p for p in layout.pins if re.match(r"scan_in\[\d+\]$", p)), key=lambda p: int(p[8:-1]))
    on_chain = {}
    block_pins = set()
    summary = []
    lengths = {}
    for port in ports:
        index = port[port.index("[") + 1:-1]
        net = pin_net.get(("PIN", port))

        # A chain of a hardened block passes through it from its scan_in pin
        # to the scan_out pin of the same number
        entries = [(inst, pin) for inst, pin, inversions in reached(net) if pin.startswith("scan_in[")]
        if entries:
            inst, pin = entries[0]
            exit_pin = "scan_out" + pin[len("scan_in"):]
            outputs = [p for i, p, inversions in reached(pin_net.get((inst, exit_pin)))
                       if i == "PIN" and inversions % 2 == 0]
            if len(entries) > 1 or (inst, pin) in block_pins:
                faults.append("chain %s enters more than one block pin" % index)
            if "scan_out[%s]" % index not in outputs:
                faults.append("chain %s leaves %s/%s, not for scan_out[%s]" % (index, inst, exit_pin, index))
            if chain_clocks and index in chain_clocks:
                faults.append("chain %s runs through %s, but the flow stitches it" % (index, inst))
            block_pins.add((inst, pin))
            summary.append("%s:%s" % (index, inst))
            continue

        chain = []
        clocks = set()
        while net is not None:
            ends = reached(net)
            following = [inst for inst, pin, inversions in ends if pin == "SI" and inst not in on_chain]
            if not following:
                break
            if any(inversions % 2 for inst, pin, inversions in ends if inst == following[0]):
                faults.append("chain %s inverts between two flops at %s" % (index, following[0]))
            if len(following) > 1:
                faults.append("chain %s forks at net %s" % (index, net))
            flop = following[0]
            on_chain[flop] = index
            chain.append(flop)
            clocks.add(source(pin_net.get((flop, "CLK")), True)[0])
            net = pin_net.get((flop, "QN"))
        outputs = [pin for inst, pin, inversions in reached(net) if inst == "PIN" and inversions % 2 == 0] if net else []
        if "scan_out[%s]" % index not in outputs:
            faults.append("chain %s does not end on scan_out[%s]" % (index, index))
        if len(clocks) != 1 or None in clocks:
            faults.append("chain %s has clocks %s" % (index, sorted(str(c) for c in clocks)))
        elif chain_clocks is not None and chain_clocks.get(index) not in clocks:
            faults.append("chain %s is on %s, the flow sets %s" % (index, sorted(clocks)[0], chain_clocks.get(index)))
        summary.append("%s:%d" % (index, len(chain)))
        lengths.setdefault(sorted(str(c) for c in clocks)[0] if clocks else "", []).append(len(chain))
        if chain_file:
            expected = chain_order(chain_file, index)
            if expected != chain:
                faults.append("chain %s differs from the stitched order in %s" % (index, chain_file))

    missing = [f for f in flops if f not in on_chain]
    faults += ["%s is on no chain" % f for f in missing]
    if not flops:
        faults.append("no scan flops")
    # Chains of one clock are balanced against each other
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > max(1, max(counts) // 50):
            faults.append("chains on %s unbalanced: %s" % (clock, counts))
    report.result("scan", faults, "%d scan flops, chains %s" % (len(flops), ", ".join(summary)))


def chain_order(path, index):
    order = []
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == index:
            order.append(words[3])
    return order


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--floorplan", help="DEF of the netlist entering placement, for the slice")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--chains", help="chain order written by the stitch")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--extra-lef", nargs="*", default=[], help="LEF of hardened blocks")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = args.lef or (glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                        [os.path.join(platform, ROW_SRAM + ".lef"), os.path.join(platform, TABLE_SRAM + ".lef")])
    masters = read_lef(lefs + args.extra_lef)
    settings = read_settings(args.config)
    report = Report()

    try:
        floorplan = Layout(args.floorplan) if args.floorplan else None
        placed = Layout(args.placed)
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL read           %s" % error)
        print("0 passed, 1 failed")
        return 1

    if settings.get("DESIGN_NAME") == TOP:
        chain_clocks = {index: clock for clock, index in
                        (entry.split(":") for entry in settings.get("SCAN_CHAINS", "").split())}
        check_settings(settings, placed, report, "M7", TOP_SUPPLY_LAYER)
        check_die_shape(placed, report)
        check_slices(settings, placed, masters, report)
        check_top_pins(settings, placed, masters, report)
        check_scan(placed, masters, report, args.chains, chain_clocks)
    elif floorplan is None:
        print("FAIL read           the slice needs --floorplan")
        print("0 passed, 1 failed")
        return 1
    else:
        check_settings(settings, placed, report, "M6")
        check_utilization(settings, floorplan, masters, report)
        check_macros(settings, placed, masters, report)
        check_pins(placed, report)
        check_scan(placed, masters, report, args.chains)

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
