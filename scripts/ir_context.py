#!/usr/bin/env python3
# ============================================================================
# ir_context.py
# Static drop of the slices in context under the top's grid
# ============================================================================

import argparse
import csv
import filecmp
import glob
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
NETS = ("VDD", "VSS")
SPLIT_LAYERS = ("M7", "M9")


class InputError(Exception):
    pass


def keep_if_same(path):
    """Moves PATH.new over PATH unless the two are equal, so that a solution stays newer than its inputs."""
    if os.path.isfile(path) and filecmp.cmp(path + ".new", path, shallow=False):
        os.remove(path + ".new")
    else:
        os.replace(path + ".new", path)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return path


# ----------------------------------------------------------------------------
# Orientation
# ----------------------------------------------------------------------------

MATRICES = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
}
NAMES = {matrix: name for name, matrix in MATRICES.items()}


def compose(outer, inner):
    a, b, c, d = MATRICES[outer]
    e, f, g, h = MATRICES[inner]
    product = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
    return NAMES[product]


class Placement:
    """Maps a block's own coordinates to the parent's, as DEF places it."""

    def __init__(self, x, y, orient, width, height):
        if orient not in MATRICES:
            raise InputError(f"orientation {orient} is not handled")
        self.orient = orient
        self.matrix = MATRICES[orient]
        corners = [self.turn(px, py) for px in (0, width) for py in (0, height)]
        self.dx = x - min(cx for cx, _ in corners)
        self.dy = y - min(cy for _, cy in corners)

    def turn(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def point(self, x, y):
        tx, ty = self.turn(x, y)
        return tx + self.dx, ty + self.dy

    def box(self, x0, y0, x1, y1):
        ax, ay = self.point(x0, y0)
        bx, by = self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def lef_macros(path):
    """Size in um of every macro of a LEF file."""
    sizes = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def def_sections(path):
    """Header lines and the raw lines of each section of a DEF file."""
    header = {}
    sections = {}
    current = None
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    current = words[0]
                    sections[current] = []
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    header[words[0]] = line.strip()
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            sections[current].append(line.rstrip("\n"))
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in sections:
            raise InputError(f"{path}: no {name} section")
    for name in ("DESIGN", "UNITS", "DIEAREA"):
        if name not in header:
            raise InputError(f"{path}: no {name} line")
    return header, sections


def statements(lines):
    """DEF statements that start with a dash, joined onto one line."""
    joined = []
    for line in lines:
        if line.strip().startswith("- "):
            joined.append(line.strip())
        elif joined:
            joined[-1] += " " + line.strip()
    return joined


COMPONENT = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
WIRE = re.compile(r"^(?:NEW|\+ ROUTED) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                  r"(?:\( (-?\d+) (-?\d+) \)|(\S+))\s*;?$")


class Design:
    def __init__(self, path):
        self.path = path
        self.header, sections = def_sections(path)
        self.name = self.header["DESIGN"].split()[1]
        self.units = int(self.header["UNITS"].split()[3])
        die = [int(value) for value in re.findall(r"-?\d+", self.header["DIEAREA"])]
        if len(die) != 4 or die[0] != 0 or die[1] != 0:
            raise InputError(f"{path}: die area must start at the origin: {self.header['DIEAREA']}")
        self.die = die

        self.vias = {}
        for text in statements(sections["VIAS"]):
            name = text.split()[1]
            # Generated vias are centred on their origin, so a mirrored copy is the same via
            if "+ ORIGIN" in text or "+ OFFSET" in text:
                raise InputError(f"{path}: via {name} is not centred")
            self.vias[name] = text

        self.components = []
        for text in statements(sections["COMPONENTS"]):
            match = COMPONENT.match(text)
            if not match:
                raise InputError(f"{path}: component not understood: {text[:120]}")
            name, master, status, x, y, orient = match.groups()
            self.components.append((name, master, status, int(x), int(y), orient))

        self.pins = {}
        for text in statements(sections["PINS"]):
            words = text.split()
            if "+ USE POWER" in text or "+ USE GROUND" in text:
                self.pins[words[1]] = text

        self.wires = {}
        net = None
        for line in sections["SPECIALNETS"]:
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                self.wires[net] = []
                if "( * " + net + " )" not in text:
                    raise InputError(f"{path}: special net {net} does not join every {net} pin")
                continue
            match = WIRE.match(text)
            if not match or net is None:
                raise InputError(f"{path}: special wire not understood: {text[:120]}")
            layer, width, shape, x0, y0, x1, y1, via = match.groups()
            if via is not None and via not in self.vias:
                raise InputError(f"{path}: via {via} is not defined in the DEF")
            end = None if via else (int(x1), int(y1))
            self.wires[net].append((layer, int(width), shape, (int(x0), int(y0)), end, via))
        for net in NETS:
            if net not in self.wires:
                raise InputError(f"{path}: no special net {net}")

    def pin_boxes(self, net):
        """Boxes of a supply pin as (layer, x0, y0, x1, y1) in DEF units."""
        text = self.pins.get(net)
        if text is None:
            raise InputError(f"{self.path}: no pin {net}")
        boxes = []
        for port in text.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", port)
            if not place:
                raise InputError(f"{self.path}: pin {net} has a port that is not placed N")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                boxes.append((layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
        if not boxes:
            raise InputError(f"{self.path}: pin {net} has no shapes")
        return boxes


def wire_box(wire):
    layer, width, _, start, end, _ = wire
    half = width // 2
    (x0, y0), (x1, y1) = start, end
    if x0 == x1:
        return layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)
    if y0 == y1:
        return layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half
    raise InputError(f"diagonal special wire at {start}")


def covered(box, wires):
    layer, x0, y0, x1, y1 = box
    return any(w[0] == layer and w[1] <= x0 and w[2] <= y0 and w[3] >= x1 and w[4] >= y1 for w in wires)


# ----------------------------------------------------------------------------
# Prepared layouts
# ----------------------------------------------------------------------------

def wire_text(wire, placement=None, prefix=""):
    layer, width, shape, start, end, via = wire
    if placement:
        start = placement.point(*start)
        end = placement.point(*end) if end else None
    text = f"NEW {layer} {width} + SHAPE {shape} ( {start[0]} {start[1]} ) "
    text += f"( {end[0]} {end[1]} )" if end else prefix + via
    return text


def feed_pin(net, points, units, size, straps):
    """Feed squares of side SIZE, or of the width of the strap under them where that is less."""
    lines = [f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {'GROUND' if net == 'VSS' else 'POWER'}"]
    for layer, x, y in points:
        px, py = round(x * units), round(y * units)
        under = [min(x1 - x0, y1 - y0) for name, x0, y0, x1, y1 in straps
                 if name == layer and x0 <= px <= x1 and y0 <= py <= y1]
        if not under:
            raise InputError(f"{net}: no {layer} strap under the feed point ({x}, {y})")
        half = min(round(size * units), max(under)) // 2
        lines.append(f"      + PORT + LAYER {layer} ( {-half} {-half} ) ( {half} {half} ) "
                     f"+ FIXED ( {px} {py} ) N")
    lines[-1] += " ;"
    return lines


def write_def(path, top, parts, pins, sizes=None, slice_design=None):
    """A DEF with the supply nets only. parts says which slice copies are opened up."""
    vias = dict(top.vias)
    if slice_design:
        vias.update({"SL_" + name: "- SL_" + text[2:] for name, text in slice_design.vias.items()})
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
        f"DESIGN {top.name} ;", top.header["UNITS"], top.header["DIEAREA"],
        f"VIAS {len(vias)} ;",
    ]
    lines += ["    " + text for text in vias.values()]
    lines.append("END VIAS")

    components = []
    for name, master, status, x, y, orient in top.components:
        if name in parts:
            continue
        components.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    for instance, placement in parts.items():
        for name, master, status, x, y, orient in slice_design.components:
            if master not in sizes:
                raise InputError(f"no LEF gives the size of {master}")
            width, height = sizes[master]
            x0, y0, _, _ = placement.box(x, y, x + round(width * top.units), y + round(height * top.units))
            components.append(f"    - {instance}/{name} {master} + {status} ( {x0} {y0} ) "
                              f"{compose(placement.orient, orient)} ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(pins)} ;")
    for pin in pins.values():
        lines += pin
    lines.append("END PINS")

    lines.append(f"SPECIALNETS {len(NETS)} ;")
    for net in NETS:
        use = "GROUND" if net == "VSS" else "POWER"
        body = [wire_text(wire) for wire in top.wires[net]]
        for instance, placement in parts.items():
            body += [wire_text(wire, placement, "SL_") for wire in slice_design.wires[net]]
        body[0] = "+ ROUTED" + body[0][3:]
        lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {use}")
        lines += ["      " + text for text in body]
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    with open(path + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    keep_if_same(path)
    return len(components)


def read_power(path):
    power = {}
    with open(need(path), newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise InputError(f"{path}: no instance, cell and total_w columns")
        for number, row in enumerate(reader, 2):
            try:
                power[row["instance"]] = float(row["total_w"])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: no power: {row['total_w']!r}")
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def write_power(path, power):
    with open(path + ".new", "w") as stream:
        for name, watts in power.items():
            if watts > 0:
                stream.write(f"{name}\t{watts!r}\n")
    keep_if_same(path)
    return sum(power.values())


# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

def resistances(platform, tech_lef):
    """Ohms per square of each metal and per cut of each via layer.

    The kit gives ohms per um at the minimum width (setRC.tcl) and the
    technology LEF gives that width. Layers the kit leaves out (M8, M9, V9,
    Pad) take the value of the nearest layer below them of the same kind."""
    widths = {}
    order = []
    layer = None
    with open(need(tech_lef)) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["TYPE"]:
                if words[1] in ("ROUTING", "CUT"):
                    order.append((layer, words[1]))
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(words[1])
    per_um = {}
    with open(need(os.path.join(platform, "setRC.tcl"))) as stream:
        for line in stream:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+(\S+)", line)
            if match:
                per_um[match.group(2)] = (match.group(1), float(match.group(3)) * 1000.0)
    if not per_um:
        raise InputError(f"{platform}/setRC.tcl: no set_layer_rc lines")
    ohms = {}
    last = {"ROUTING": None, "CUT": 0.0}
    for name, kind in order:
        if name in per_um:
            given_kind, value = per_um[name]
            if given_kind == "layer":
                if name not in widths:
                    raise InputError(f"{tech_lef}: no width for {name}")
                value *= widths[name]
            last[kind] = value
        if last[kind] is None:
            raise InputError(f"no resistance for {name} or a layer below it")
        ohms[name] = last[kind]
    return ohms


# ----------------------------------------------------------------------------
# Solver runs
# ----------------------------------------------------------------------------

def solve(case, folder, arguments, lefs, ohms, supply):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "ohms.txt.new"), "w") as stream:
        for name, value in ohms.items():
            stream.write(f"{name} {value:.6g}\n")
    keep_if_same(os.path.join(folder, "ohms.txt"))
    outputs = [os.path.join(folder, f"{net}.voltage.csv") for net in NETS]
    log = os.path.join(folder, "solve.log")
    inputs = [os.path.join(folder, name) for name in ("layout.def", "power.tsv", "ohms.txt")]
    if arguments.reuse and all(os.path.isfile(path) for path in outputs + [log]) and \
            min(os.path.getmtime(path) for path in outputs) > max(os.path.getmtime(path) for path in inputs):
        print(f"ir context: {case}: solution kept from an earlier run")
        return log, True
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ)
    environment.update({
        "IR_LEFS": " ".join(lefs),
        "IR_DEF": inputs[0],
        "IR_OHMS": os.path.join(folder, "ohms.txt"),
        "IR_POWER": inputs[1],
        "IR_NETS": f"VDD:{supply} VSS:0",
        "IR_OUT": folder,
    })
    command = [arguments.openroad, "-no_splash", "-no_init", "-threads", str(arguments.threads),
               "-exit", os.path.join(HERE, "ir_context.tcl")]
    start = time.time()
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=folder, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                              timeout=arguments.timeout)
    print(f"ir context: {case}: solved in {time.time() - start:.0f} s")
    text = open(log).read()
    if done.returncode != 0 or "IR_CONTEXT DONE" not in text:
        raise InputError(f"{log}: the solver run failed (exit {done.returncode})")
    return log, False


def check_power(case, log, expected, count):
    match = re.search(r"IR_CONTEXT POWER (\d+) of (\d+) names matched, (\S+) W", open(log).read())
    if not match:
        raise InputError(f"{log}: no power line")
    matched, names, watts = int(match.group(1)), int(match.group(2)), float(match.group(3))
    if matched != names or names != count or abs(watts - expected) > 1e-6 * expected:
        raise InputError(f"{case}: {matched} of {names} powered instances found ({count} expected), "
                         f"{watts:.6g} W set against {expected:.6g} W")
    return watts


def read_voltages(path, nominal):
    """Worst drop in volts and its place, for each instance."""
    drops = {}
    with open(need(path), newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        fields = {name.strip() for name in reader.fieldnames or []}
        if not {"Instance", "X location", "Y location", "Voltage"} <= fields:
            raise InputError(f"{path}: no Instance, X location, Y location and Voltage columns")
        for number, row in enumerate(reader, 2):
            try:
                drop = abs(nominal - float(row["Voltage"]))
                x, y = float(row["X location"]), float(row["Y location"])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: not understood")
            name = row["Instance"].replace("\\", "")
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        raise InputError(f"{path}: no pins")
    return drops


def signoff_drops(path):
    """Worst drop of each net in percent of the supply, from a sign-off report."""
    with open(need(path)) as stream:
        try:
            report = json.load(stream)
        except ValueError as error:
            raise InputError(f"{path}: {error}")
    found = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    for net in NETS:
        if net not in found:
            raise InputError(f"{path}: no drop/{net} item in the ir check")
    return found


# ----------------------------------------------------------------------------
# Hot spots
# ----------------------------------------------------------------------------

def region(name, slices):
    head = name.partition("/")[0]
    return head if head in slices else "top"


def hot_spots(drops, cells, slices, alone, tile, count):
    """Worst tiles that are the worst of their neighbours, with what stands in them."""
    tiles = {}
    for name, (drop, x, y) in drops.items():
        key = (int(x // tile), int(y // tile))
        if key not in tiles or drop > tiles[key][0]:
            tiles[key] = (drop, name, x, y)
    peaks = []
    for (i, j), (drop, name, x, y) in tiles.items():
        neighbours = [tiles.get((i + di, j + dj)) for di in (-1, 0, 1) for dj in (-1, 0, 1) if di or dj]
        if all(other is None or other[0] <= drop for other in neighbours):
            peaks.append((drop, name, x, y, (i, j)))
    peaks.sort(reverse=True)

    spots = []
    for drop, name, x, y, (i, j) in peaks[:count]:
        inside = [other for other, (_, ox, oy) in drops.items()
                  if abs(ox - x) <= tile and abs(oy - y) <= tile]
        macros = sorted({other.split("/")[-1] for other in inside if cells.get(other, "").startswith("fakeram")})
        clocks = sorted(other.split("/")[-1] for other in inside
                        if re.match(r"(clk|clkbuf)", other.split("/")[-1]))
        place = region(name, slices)
        own = alone.get(name)
        spots.append({
            "name": name, "cell": cells.get(name, "?"), "x": x, "y": y, "drop": drop, "region": place,
            "own": own[0] if own else None, "macros": macros, "clocks": clocks, "cells": len(inside),
        })
    return spots


# ----------------------------------------------------------------------------
# Candidate groups
# ----------------------------------------------------------------------------

def slices_band(design, sizes):
    """Lowest and highest y in um of the slice's large SRAM row."""
    boxes = []
    for name, master, status, x, y, orient in design.components:
        if master.startswith("fakeram") and master in sizes and sizes[master][1] > 20.0:
            boxes.append((y / design.units, y / design.units + sizes[master][1]))
    if not boxes:
        raise InputError(f"{design.path}: no SRAM row")
    return min(low for low, _ in boxes), max(high for _, high in boxes)


def die_middle(design):
    return design.die[3] / design.units / 2.0


GROUPS = [
    ("top clock root and trunk", lambda w: w["level"] == "top"
        and re.match(r"clk_(top_tap|trunk_\d+|htree_\w+)$", w["leaf"])),
    ("top west strip", lambda w: w["level"] == "top" and w["x"] < w["west"]),
    ("top spine", lambda w: w["level"] == "top" and w["spine"][0] <= w["y"] <= w["spine"][1]),
    ("slice clock root", lambda w: w["level"] == "slice" and re.match(r"clkbuf_[0-3]_\w*core_clk$", w["leaf"])),
    ("slice clock leaves", lambda w: w["level"] == "slice" and w["leaf"].startswith("clkbuf_leaf")),
    ("slice SRAMs", lambda w: w["level"] == "slice" and w["cell"].startswith("fakeram")),
    ("slice cells in the SRAM row", lambda w: w["level"] == "slice" and not w["cell"].startswith("fakeram")
        and w["y"] is not None and w["band"][0] <= w["y"] <= w["band"][1]),
    ("slice cells above the SRAM row", lambda w: w["level"] == "slice" and w["y"] is not None
        and w["y"] > w["band"][1]),
]


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

def draw_map(path, drops, supply, window, pixel, title, outlines, scale_note):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    import numpy

    x0, y0, x1, y1 = window
    columns = max(1, int(math.ceil((x1 - x0) / pixel)))
    rows = max(1, int(math.ceil((y1 - y0) / pixel)))
    image = numpy.full((rows, columns), numpy.nan)
    worst = None
    for name, (drop, x, y) in drops.items():
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        column = min(columns - 1, int((x - x0) / pixel))
        row = min(rows - 1, int((y - y0) / pixel))
        millivolts = drop * 1000.0
        if numpy.isnan(image[row, column]) or millivolts > image[row, column]:
            image[row, column] = millivolts
        if worst is None or drop > worst[0]:
            worst = (drop, x, y, name)
    if worst is None:
        raise InputError(f"{path}: no pins in the window")

    width = 10.0
    figure, axes = pyplot.subplots(figsize=(width, width * (y1 - y0) / (x1 - x0) * 0.85 + 1.2))
    shown = axes.imshow(image, origin="lower", extent=(x0, x1, y0, y1), cmap="turbo",
                        vmin=0.0, vmax=worst[0] * 1000.0, interpolation="nearest")
    for label, (bx0, by0, bx1, by1), colour in outlines:
        axes.add_patch(matplotlib.patches.Rectangle((bx0, by0), bx1 - bx0, by1 - by0,
                                                    fill=False, edgecolor=colour, linewidth=0.8))
        if label:
            axes.text(bx0 + 1.0, by1 - 1.0, label, color="black", fontsize=7, va="top",
                      bbox={"boxstyle": "square,pad=0.1", "facecolor": "white", "edgecolor": "none"})
    axes.plot([worst[1]], [worst[2]], marker="x", color="black", markersize=10, markeredgewidth=2)
    axes.annotate(f"worst {worst[0] * 1000:.2f} mV\n{worst[3]}", (worst[1], worst[2]),
                  xytext=(8, 8), textcoords="offset points", fontsize=7,
                  bbox={"boxstyle": "round", "facecolor": "white", "alpha": 0.8})
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title + "\n" + scale_note, fontsize=9)
    bar = figure.colorbar(shown, ax=axes, fraction=0.03, pad=0.08)
    bar.set_label("drop (mV)")
    share = bar.ax.secondary_yaxis("left", functions=(lambda mv: mv / (10.0 * supply),
                                                       lambda pct: pct * 10.0 * supply))
    share.set_ylabel("% of supply")
    figure.tight_layout()
    figure.savefig(path, dpi=130)
    pyplot.close(figure)
    return worst


# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------

def compare(path, summary, drops, slices, supply, scale):
    """Worst drop of each level and each earlier hot spot's tile, then and now."""
    with open(need(path)) as stream:
        before = json.load(stream)
    for key in ("alone", "nets"):
        if key not in before:
            raise InputError(f"{path}: no {key!r}")

    def row(label, net, then, now):
        return (f"{label:<34} {net:<4} {then:8.2f} {now:8.2f} {100 * then / (1000 * supply) * scale:9.3f}"
                f" {100 * now / (1000 * supply) * scale:9.3f} {now - then:+7.2f}")

    lines = ["", f"Before ({path}) and after, mV at 1x, % of {supply:g} V at {scale:g}x",
             f"{'place':<34} {'net':<4} {'before':>8} {'after':>8} {'before %':>9} {'after %':>9} {'change':>7}"]
    for net in NETS:
        for case, label in (("slice", "slice alone, fed at its pins"), ("top", "top alone, slices at one point")):
            lines.append(row(label, net, before["alone"][case][net], summary["alone"][case][net]))
        then = max(value["mv"] for value in before["nets"][net].values() if "mv" in value)
        now = max(value["mv"] for value in summary["nets"][net].values() if "mv" in value)
        lines.append(row("flat block, worst", net, then, now))
        lines.append(row("flat block, top's own cells", net, before["nets"][net]["top"]["mv"],
                         summary["nets"][net]["top"]["mv"]))
        for label, value in before["nets"][net]["groups"].items():
            lines.append(row(label, net, value["mv"], summary["nets"][net]["groups"][label]["mv"]))

    # An earlier hot spot is judged by the worst drop now within its 10 um tile
    lines.append("")
    lines.append(f"Earlier hot spots, by the worst drop now in the same 10 um tile")
    lines.append(f"{'x um':>7} {'y um':>7} {'where':<9} {'net':<4} {'before':>8} {'after':>8}"
                 f" {'before %':>9} {'after %':>9} {'change':>7}  then worst at")
    for net in NETS:
        tiles = {}
        for name, (drop, x, y) in drops["flat"][net].items():
            key = (int(x // 10.0), int(y // 10.0))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        for spot in before["nets"][net].get("spots", []):
            key = (int(spot["x"] // 10.0), int(spot["y"] // 10.0))
            if key not in tiles:
                raise InputError(f"{net}: no pin now in the tile of the hot spot at ({spot['x']}, {spot['y']})")
            then = spot["drop"] * 1000.0
            now = tiles[key] * 1000.0
            lines.append(f"{spot['x']:7.2f} {spot['y']:7.2f} {spot['region']:<9} {net:<4} {then:8.2f} {now:8.2f}"
                         f" {100 * then / (1000 * supply) * scale:9.3f} {100 * now / (1000 * supply) * scale:9.3f}"
                         f" {now - then:+7.2f}  {spot['name'].split('/')[-1]}")
    summary["before"] = path
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static drop of the slices in context under the top's grid.")
    parser.add_argument("--top-run", required=True, help="the top's sign-off output folder")
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract, for the top alone")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the bumps")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one solver run")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25, help="power of the limit over the workload's")
    parser.add_argument("--feed-size", type=float, default=1.6, help="side of a bump feed point in um")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="calibration: largest difference to the sign-off's worst drop, percent")
    parser.add_argument("--map-slice", help="slice copy drawn alone; default: the one with the worst drop")
    parser.add_argument("--reuse", action="store_true", help="keep solutions newer than their inputs")
    parser.add_argument("--calibration-only", action="store_true", help="solve each level alone, and stop")
    parser.add_argument("--before", help="summary.json of an earlier analysis, compared place by place")
    parser.add_argument("--limit", type=float, default=3.0,
                        help="largest drop in percent of the supply at --scale times the power")
    arguments = parser.parse_args()

    try:
        return run(arguments)
    except (InputError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ir context: FAIL: {error}")
        return 1


def preflight(arguments):
    """Stops before the solver runs if a module or tool that a later step needs is missing."""
    import importlib
    missing = []
    for module in ("numpy", "matplotlib"):
        try:
            importlib.import_module(module)
        except ImportError:
            missing.append(f"Python module {module}")
    if shutil.which(arguments.openroad) is None:
        missing.append(f"tool {arguments.openroad}")
    if missing:
        raise InputError("missing " + ", ".join(missing) + ", see make deps")


def run(arguments):
    preflight(arguments)
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    supply = arguments.supply

    # Inputs
    top = Design(os.path.join(arguments.top_run, "layout", "final.def"))
    part = Design(os.path.join(arguments.slice_run, "layout", "final.def"))
    top_power = read_power(os.path.join(arguments.top_run, "power", "instances.tsv"))
    slice_power = read_power(os.path.join(arguments.slice_run, "power", "instances.tsv"))
    top_signoff = signoff_drops(os.path.join(arguments.top_run, "report.json"))
    slice_signoff = signoff_drops(os.path.join(arguments.slice_run, "report.json"))
    with open(need(arguments.config), "rb") as stream:
        try:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{arguments.config}: {error}")
    for net in NETS:
        if not sources.get(net):
            raise InputError(f"{arguments.config}: no power.sources.{net}")
    if top.units != part.units:
        raise InputError("the two DEFs have different units")

    # Libraries
    tech_lef = need(os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef"))
    masters = {}
    files = {}
    for path in sorted(glob.glob(os.path.join(arguments.platform, "lef", "*.lef"))) + [need(arguments.slice_lef)]:
        for name, size in lef_macros(path).items():
            masters.setdefault(name, size)
            files.setdefault(name, path)
    used = {master for _, master, *_ in top.components} | {master for _, master, *_ in part.components}
    missing = sorted(used - set(masters))
    if missing:
        raise InputError(f"no LEF has {', '.join(missing[:5])}")
    lefs = [tech_lef] + sorted({files[name] for name in used})
    cells = {name: master for name, master, *_ in top.components}
    ohms = resistances(arguments.platform, tech_lef)

    # Slice copies
    slices = {}
    width, height = part.die[2], part.die[3]
    size = masters[part.name]
    if (round(size[0] * part.units), round(size[1] * part.units)) != (width, height):
        raise InputError(f"the abstract of {part.name} is {size} um, its DEF die {width} x {height}")
    for name, master, status, x, y, orient in top.components:
        if master == part.name:
            slices[name] = Placement(x, y, orient, width, height)
    if not slices:
        raise InputError(f"no instance of {part.name} at the top")
    units = top.units
    outlines = {name: tuple(value / units for value in placement.box(0, 0, width, height))
                for name, placement in slices.items()}
    for instance in slices:
        for name, master, *_ in part.components:
            cells[f"{instance}/{name}".replace("\\", "")] = master
    cells = {name.replace("\\", ""): master for name, master in cells.items()}

    # The top's pins duplicate its M9 straps, and are replaced by the bumps
    straps = {net: [wire_box(wire) for wire in top.wires[net] if wire[4]] for net in NETS}
    for net in NETS:
        for box in top.pin_boxes(net):
            if not covered(box, straps[net]):
                raise InputError(f"top pin {net} shape {box} is not on a special wire")
    bumps = {net: feed_pin(net, sources[net], units, arguments.feed_size, straps[net]) for net in NETS}

    # The slice's pins are left out of the flat layout, so each must lie on a special wire
    for net in NETS:
        wires = [wire_box(wire) for wire in part.wires[net] if wire[4]]
        for box in part.pin_boxes(net):
            if not covered(box, wires):
                raise InputError(f"slice pin {net} shape {box} is not on a special wire")

    # Slice alone: fed over its pins, as its sign-off does
    slice_power_total = sum(slice_power.values())
    cases = {}
    folder = os.path.join(arguments.out, "slice")
    os.makedirs(folder, exist_ok=True)
    write_def(os.path.join(folder, "layout.def"), part, {}, {net: part.pins[net].split("\n") for net in NETS})
    cases["slice"] = (folder, write_power(os.path.join(folder, "power.tsv"), slice_power),
                      sum(1 for value in slice_power.values() if value > 0))

    # Top alone: each slice one instance with its sign-off power
    folder = os.path.join(arguments.out, "top")
    os.makedirs(folder, exist_ok=True)
    write_def(os.path.join(folder, "layout.def"), top, {}, bumps)
    power = dict(top_power)
    power.update({name: slice_power_total for name in slices})
    cases["top"] = (folder, write_power(os.path.join(folder, "power.tsv"), power),
                    sum(1 for value in power.values() if value > 0))

    # Flat: every slice opened up under the top's grid
    folder = os.path.join(arguments.out, "flat")
    os.makedirs(folder, exist_ok=True)
    placed = write_def(os.path.join(folder, "layout.def"), top, slices, bumps, masters, part)
    power = dict(top_power)
    for instance in slices:
        power.pop(instance, None)
        power.update({f"{instance}/{name}": watts for name, watts in slice_power.items()})
    cases["flat"] = (folder, write_power(os.path.join(folder, "power.tsv"), power),
                     sum(1 for value in power.values() if value > 0))
    print(f"ir context: flat layout has {placed} instances, {len(slices)} slices opened up")

    # Flat again, fed over every strap of one layer, which splits the drop by level
    for layer in SPLIT_LAYERS:
        folder = os.path.join(arguments.out, "flat_" + layer.lower())
        os.makedirs(folder, exist_ok=True)
        ideal = {}
        for net in NETS:
            boxes = [wire_box(wire) for wire in top.wires[net] if wire[0] == layer and wire[4]]
            if not boxes:
                raise InputError(f"{top.path}: no {layer} straps on {net}")
            use = "GROUND" if net == "VSS" else "POWER"
            ideal[net] = [f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}"]
            ideal[net] += [f"      + PORT + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} ) + FIXED ( 0 0 ) N"
                           for _, x0, y0, x1, y1 in boxes]
            ideal[net][-1] += " ;"
        write_def(os.path.join(folder, "layout.def"), top, slices, ideal, masters, part)
        cases["flat_" + layer.lower()] = (folder, write_power(os.path.join(folder, "power.tsv"), power),
                                          cases["flat"][2])

    # Solve
    drops = {}
    seconds = {}
    if arguments.calibration_only:
        cases = {case: cases[case] for case in ("slice", "top")}
    for case, (folder, watts, count) in cases.items():
        start = time.time()
        log, kept = solve(case, folder, arguments, lefs, ohms, supply)
        seconds[case] = "kept" if kept else f"{time.time() - start:.0f} s"
        check_power(case, log, watts, count)
        drops[case] = {net: read_voltages(os.path.join(folder, f"{net}.voltage.csv"),
                                          supply if net == "VDD" else 0.0) for net in NETS}

    # ------------------------------------------------------------------------
    # Calibration against each level's sign-off
    # ------------------------------------------------------------------------

    lines = []
    failed = False
    lines.append(f"{'case':<12} {'net':<4} {'sign-off mV':>11} {'here mV':>9} {'diff %':>7}  verdict")
    for case, signoff in (("slice", slice_signoff), ("top", top_signoff)):
        for net in NETS:
            theirs = signoff[net] * supply * 10.0
            ours = max(drop for drop, _, _ in drops[case][net].values()) * 1000.0
            difference = 100.0 * (ours - theirs) / theirs
            verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{case + ' alone':<12} {net:<4} {theirs:11.3f} {ours:9.3f} {difference:7.2f}  {verdict}")

    if arguments.calibration_only:
        for line in lines:
            print("ir context: " + line)
        print(f"ir context: calibration {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    # ------------------------------------------------------------------------
    # In context
    # ------------------------------------------------------------------------

    summary = {"power_w": cases["flat"][1], "scale": arguments.scale, "supply": supply, "nets": {},
               "alone": {case: {net: max(drop for drop, _, _ in drops[case][net].values()) * 1000.0
                                for net in NETS} for case in ("slice", "top")}}
    lines.append("")
    lines.append(f"Flat block at 1x ({cases['flat'][1] * 1000:.1f} mW) and {arguments.scale:g}x")
    lines.append(f"{'net':<4} {'where':<10} {'worst mV':>9} {'%':>7} {'at ' + format(arguments.scale, 'g') + 'x %':>9}"
                 f" {'slice alone mV':>15} {'sum method %':>13}  at")
    for net in NETS:
        flat = drops["flat"][net]
        alone = drops["slice"][net]
        top_alone = drops["top"][net]
        by_region = {}
        for name, (drop, x, y) in flat.items():
            where = name.split("/")[0] if "/" in name and name.split("/")[0] in slices else "top"
            if where not in by_region or drop > by_region[where][0]:
                by_region[where] = (drop, x, y, name)
        summary["nets"][net] = {}
        slice_worst = max(drop for drop, _, _ in alone.values())
        for where in ["top"] + sorted(slices):
            drop, x, y, name = by_region[where]
            pct = 100.0 * drop / supply
            summed = ""
            if where != "top":
                feed = top_alone[where][0] if where in top_alone else None
                if feed is None:
                    raise InputError(f"{net}: no voltage at {where} in the top-alone solution")
                summed = f"{100.0 * (feed + slice_worst) / supply:13.3f}"
            else:
                summed = f"{'':13}"
            lines.append(f"{net:<4} {where:<10} {drop * 1000:9.3f} {pct:7.3f} {pct * arguments.scale:9.3f}"
                         f" {slice_worst * 1000 if where != 'top' else float('nan'):15.3f} {summed}  "
                         f"{name} ({x:.2f}, {y:.2f})")
            summary["nets"][net][where] = {"mv": drop * 1000, "pct": pct, "at": name, "x": x, "y": y}

    # Drop of an instance split by level: inside the slice (its own
    # analysis, fed at its pins), the slice pins or a top cell up to M7,
    # M7 up to M9, and M9 to the bumps
    def split(net, name):
        head, _, rest = name.partition("/")
        inside = drops["slice"][net][rest][0] if head in slices and rest else 0.0
        levels = [inside]
        below = inside
        for layer in SPLIT_LAYERS:
            solution = drops["flat_" + layer.lower()][net]
            if name not in solution:
                raise InputError(f"{net}: {name} has no voltage in the solution fed at {layer}")
            levels.append(solution[name][0] - below)
            below = solution[name][0]
        levels.append(drops["flat"][net][name][0] - below)
        return levels

    heading = f"{'inside':>6} {'to M7':>6} {'to M9':>6} {'bumps':>6}"

    # Hot spots of each rail
    for net in NETS:
        flat = drops["flat"][net]
        own = {}
        for name, value in drops["slice"][net].items():
            for instance in slices:
                own[f"{instance}/{name}"] = value
        lines.append("")
        lines.append(f"Hot spots of {net}: 10 um tiles that are the worst of their neighbours, mV, "
                     f"then those of the top's own cells")
        lines.append(f"{'x um':>7} {'y um':>7} {'where':<9} {'mV':>6} {'%':>6} {heading}"
                     f"  worst instance; what stands within 10 um")
        summary["nets"][net]["spots"] = []
        top_only = {name: value for name, value in flat.items() if name.partition("/")[0] not in slices}
        for spot in hot_spots(flat, cells, outlines, own, 10.0, 12) + hot_spots(top_only, cells, outlines, own, 10.0, 6):
            levels = split(net, spot["name"])
            what = []
            if spot["macros"]:
                what.append("SRAM " + " ".join(spot["macros"]))
            if spot["clocks"]:
                what.append(f"{len(spot['clocks'])} clock buffers ({', '.join(spot['clocks'][:3])})")
            what.append(f"{spot['cells']} instances")
            lines.append(f"{spot['x']:7.2f} {spot['y']:7.2f} {spot['region']:<9} {spot['drop'] * 1000:6.2f}"
                         f" {100 * spot['drop'] / supply:6.3f} " + " ".join(f"{value * 1000:6.2f}" for value in levels)
                         + f"  {spot['name']} ({spot['cell']}); {'; '.join(what)}")
            summary["nets"][net]["spots"].append(dict(spot, levels=levels))

    # Drop of each candidate group at its worst member
    band = slices_band(part, masters)
    west = min(box[0] for box in outlines.values())
    lower = max(box[3] for box in outlines.values() if box[1] < die_middle(top))
    upper = min(box[1] for box in outlines.values() if box[1] >= die_middle(top))
    for net in NETS:
        flat = drops["flat"][net]
        local = drops["slice"][net]
        members = {label: [] for label, _ in GROUPS}
        for name, (drop, x, y) in flat.items():
            head, _, rest = name.partition("/")
            if head in slices and rest:
                if rest not in local:
                    raise InputError(f"{net}: {rest} has no voltage in the slice's own solution")
                where = {"level": "slice", "leaf": rest, "cell": cells.get(name, ""),
                         "x": local[rest][1], "y": local[rest][2], "band": band}
            else:
                where = {"level": "top", "leaf": name, "cell": cells.get(name, ""), "x": x, "y": y,
                         "west": west, "spine": (lower, upper)}
            for label, test in GROUPS:
                if test(where):
                    members[label].append(name)
        lines.append("")
        lines.append(f"Candidate groups of {net}: worst member, mV")
        lines.append(f"{'group':<30} {'count':>6} {'mV':>6} {'%':>6} {'at ' + format(arguments.scale, 'g') + 'x %':>8}"
                     f" {heading}  at")
        summary["nets"][net]["groups"] = {}
        for label, _ in GROUPS:
            if not members[label]:
                raise InputError(f"{net}: no instance in group {label!r}")
            name = max(members[label], key=lambda other: flat[other][0])
            drop, x, y = flat[name]
            levels = split(net, name)
            pct = 100.0 * drop / supply
            lines.append(f"{label:<30} {len(members[label]):6d} {drop * 1000:6.2f} {pct:6.3f}"
                         f" {pct * arguments.scale:8.3f} " + " ".join(f"{value * 1000:6.2f}" for value in levels)
                         + f"  {name} ({x:.2f}, {y:.2f})")
            summary["nets"][net]["groups"][label] = {"mv": drop * 1000, "at": name, "x": x, "y": y,
                                                     "levels": levels}

        # Largest drop of each level anywhere
        every = {name: split(net, name) for name in flat}
        for index, label in enumerate(("inside the slice", "slice pins or top cell to M7", "M7 to M9",
                                       "M9 to the bumps")):
            worst = max(every, key=lambda name: every[name][index])
            value = every[worst][index]
            lines.append(f"Largest {net} drop {label}: {value * 1000:.2f} mV at {worst} "
                         f"({flat[worst][1]:.2f}, {flat[worst][2]:.2f})")

    # Maps of the flat block and of one slice in context
    pick = arguments.map_slice or max(
        slices, key=lambda name: max(summary["nets"][net][name]["mv"] for net in NETS))
    if pick not in slices:
        raise InputError(f"no slice {pick}")
    note = (f"static, at 1x the workload's power ({cases['flat'][1] * 1000:.1f} mW); "
            f"at {arguments.scale:g}x every drop is {arguments.scale:g} times larger")
    macros = []
    for name, master, status, x, y, orient in part.components:
        if master.startswith("fakeram"):
            w, h = masters[master]
            box = slices[pick].box(x, y, x + round(w * units), y + round(h * units))
            macros.append(("", tuple(value / units for value in box), "black"))
    die = tuple(value / units for value in top.die)

    # Slice pixels are two rows (0.54 um) high, so that each holds a rail
    # and the map shows no empty stripes
    for net in NETS:
        draw_map(os.path.join(arguments.out, f"flat_{net}.png"), drops["flat"][net], supply, die, 1.0,
                 f"{net} drop of the flat block, slices opened up under the top's grid",
                 [(name, box, "white") for name, box in outlines.items()], note)
        draw_map(os.path.join(arguments.out, f"{pick}_{net}.png"), drops["flat"][net], supply,
                 outlines[pick], 0.54, f"{net} drop of {pick} in context (SRAMs outlined)", macros, note)

    # The slice alone, fed at its pins as at its sign-off
    slice_die = tuple(value / units for value in part.die)
    slice_macros = []
    for name, master, status, x, y, orient in part.components:
        if master.startswith("fakeram"):
            w, h = masters[master]
            slice_macros.append(("", (x / units, y / units, x / units + w, y / units + h), "black"))
    alone_note = (f"static, at 1x the slice's power ({cases['slice'][1] * 1000:.2f} mW), fed at its M6 pins; "
                  f"at {arguments.scale:g}x every drop is {arguments.scale:g} times larger")
    for net in NETS:
        draw_map(os.path.join(arguments.out, f"slice_alone_{net}.png"), drops["slice"][net], supply,
                 slice_die, 0.54, f"{net} drop of the slice alone (SRAMs outlined)", slice_macros, alone_note)

    if arguments.before:
        lines.extend(compare(arguments.before, summary, drops, slices, supply, arguments.scale))

    lines.append("")
    lines.append("Solver runs: " + ", ".join(f"{case} {value}" for case, value in seconds.items()))
    lines.append(f"Maps: flat_VDD.png, flat_VSS.png, {pick}_VDD.png, {pick}_VSS.png, "
                 f"slice_alone_VDD.png, slice_alone_VSS.png")
    # Limit on the flat block, each slice and the top's own cells
    worst = max(((value["pct"] * arguments.scale, net, where, value["at"])
                 for net in NETS for where, value in summary["nets"][net].items() if "pct" in value))
    limit_failed = worst[0] > arguments.limit
    summary["limit"] = {"pct": worst[0], "net": worst[1], "where": worst[2], "at": worst[3],
                        "limit": arguments.limit, "verdict": "FAIL" if limit_failed else "PASS"}
    lines.append(f"Flat drop at {arguments.scale:g}x: {worst[0]:.3f}% on {worst[1]} in {worst[2]} at {worst[3]},"
                 f" against {arguments.limit:g}%: {'FAIL' if limit_failed else 'PASS'}")
    summary["calibration"] = "FAIL" if failed else "PASS"
    with open(os.path.join(arguments.out, "summary.json"), "w") as stream:
        json.dump(summary, stream, indent=1)
    with open(os.path.join(arguments.out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print("ir context: " + line)
    print(f"ir context: calibration {'FAIL' if failed else 'PASS'}")
    return 1 if failed or limit_failed else 0


if __name__ == "__main__":
    sys.exit(main())
