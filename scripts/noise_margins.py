#!/usr/bin/env python3
# ============================================================================
# noise_margins.py
# Input noise margins and holding resistance of the kit's cells in use
# ============================================================================

"""Noise margins and holding resistance of the cells in the routed netlists.

Both come from DC sweeps of the kit's transistor netlists (the schematic
netlists, without the layout's parasitics) in the circuit simulator with
the kit's device models at the corner's supply and temperature.

Margin of an input pin: every stage inside the cell whose transistors the
pin gates (the channel-connected group around them) is swept on its own,
with each other gate node of the group held at either rail in every
combination, and the stage's output read where it swings from rail to
rail. VIL and VIH are the input voltages where the stage's gain reaches 1;
the pin's low margin (a rising glitch on a low net) is the smallest VIL and
its high margin (a falling glitch on a high net) the smallest VDD - VIH
over its stages and states. A first stage has less gain than the whole
cell, so its unity-gain points lie further out and the margin is smaller
than the cell's own transfer curve gives.

Holding resistance of an output pin: the channel-connected group on the
output, each gate node at either rail in every combination, the output
forced from one rail towards the other. A state holds the output low if it
sinks current at every forced voltage and passes none at ground (high the
other way round); the resistance is the largest V/I between the rail and
the corner's widest margin, over every holding state, so that the weakest
state bounds the noise from above.
"""

import argparse
import concurrent.futures
import csv
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import time

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/asap7"
SCHEMATIC = PDK + "/netlist/asap7sc7p5t_28_{flavour}.cdl"
MODEL_LIBRARY = PDK + "/models/osdi/bsimcmg.osdi"
MODEL_CARD = PDK + "/models/ngspice/7nm_{tag}.pm"
PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
LIBERTY = PLATFORM + "/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{tag}_nldm_220122.lib.gz"

# Each corner's supply and temperature, as its Liberty states them
CORNERS = {"slow": {"tag": "SS", "vdd": 0.63, "temperature": 100.0},
           "fast": {"tag": "FF", "vdd": 0.77, "temperature": 0.0}}

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RAILS = ("vdd", "vss")

# The kit's models give false operating points in DC analysis on this
# simulator (a buffer's input stage at 8e41 V, a NAND stack at 3e-71 V,
# found by hand), so every curve is a transient from all nodes at 0 V: the
# supply and the held nodes rise in the first nanosecond, and the swept
# source ramps slowly enough to be static (a node of 1 fF at 1 uA would lag
# by under 0.1 mV)
POWER_UP = "1n"

# A capacitance on every node keeps the time step from collapsing on the
# floating stack nodes (an enable stage stopped at 1e-23 s without it).
# 0.1 fF comes first; a deck that still stops (a register's clock stage at
# the fast corner did) is run with 1 fF, which the sweep charges with
# under 80 nA, and then with gear integration as well.
OPTIONS = [".option itl1=500 itl2=500 cshunt=1e-16", ".option itl1=500 itl2=500 cshunt=1e-15",
           ".option itl1=500 itl2=500 cshunt=1e-15 method=gear"]
SETTLE = 2e-9
SWEEP_TIME = 10e-9
HOLD_TIME = 100e-9
MAX_GATES = 10
LEAKAGE = 1e-7
FLOATING = 1e6


class MarginError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cells of the routed netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_cells(paths):
    kit, other = set(), set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for cell, _ in INSTANCE.findall(text):
            if cell in KEYWORDS or cell in modules:
                continue
            if KIT_CELL.match(cell):
                if not PHYSICAL_ONLY.match(cell):
                    kit.add(cell)
            else:
                other.add(cell)
    return kit, other


# ----------------------------------------------------------------------------
# Transistor netlists
# ----------------------------------------------------------------------------

SCHEMATICS = {}


def read_schematic(path):
    if path in SCHEMATICS:
        return SCHEMATICS[path]
    if not os.path.isfile(path):
        raise MarginError(f"kit netlist {path} is missing")
    with open(path) as stream:
        text = re.sub(r"\n\+", " ", stream.read())
    cells = {}
    for match in re.finditer(r"^\.SUBCKT\s+(\S+)([^\n]*)\n(.*?)^\.ENDS", text, re.M | re.S | re.I):
        devices = []
        for line in match.group(3).splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("*"):
                continue
            if not fields[0].upper().startswith("M") or len(fields) < 6:
                raise MarginError(f"{match.group(1)}: unread line {line.strip()!r}")
            params = dict(field.lower().split("=", 1) for field in fields[6:] if "=" in field)
            if "l" not in params or "nfin" not in params:
                raise MarginError(f"{match.group(1)}: device {fields[0]} without l or nfin")
            devices.append({"name": fields[0].lower(), "d": fields[1].lower(), "g": fields[2].lower(),
                            "s": fields[3].lower(), "b": fields[4].lower(), "model": fields[5].lower(),
                            "l": params["l"], "nfin": params["nfin"]})
        cells[match.group(1)] = ([port.lower() for port in match.group(2).split()], devices)
    if not cells:
        raise MarginError(f"{path}: no cells")
    SCHEMATICS[path] = cells
    return cells


class Cell:
    def __init__(self, name):
        match = KIT_CELL.match(name)
        if not match:
            raise MarginError(f"{name} is not a kit cell")
        cells = read_schematic(SCHEMATIC.format(flavour=match.group(2)))
        if name not in cells:
            raise MarginError(f"{name}: not in the kit netlist")
        self.name = name
        self.ports, self.devices = cells[name]
        if not self.devices:
            raise MarginError(f"{name}: no devices")
        gates = {device["g"] for device in self.devices}
        channels = {device[end] for device in self.devices for end in "ds"}
        self.inputs = [port for port in self.ports if port not in RAILS and port in gates and port not in channels]
        self.outputs = [port for port in self.ports if port not in RAILS and port in channels]

    def group(self, seeds):
        """Devices channel-connected to the seeds, not through a rail"""
        found = list(seeds)
        nodes = {device[end] for device in seeds for end in "ds"} - set(RAILS)
        frontier = list(nodes)
        while frontier:
            node = frontier.pop()
            for device in self.devices:
                if device in found or node not in (device["d"], device["s"]):
                    continue
                found.append(device)
                for end in (device["d"], device["s"]):
                    if end not in RAILS and end not in nodes:
                        nodes.add(end)
                        frontier.append(end)
        return found

    def stages(self, pin):
        """Channel-connected groups with a device gated by the pin"""
        groups = []
        for device in self.devices:
            if device["g"] == pin and not any(device in group for group in groups):
                groups.append(self.group([device]))
        return groups

    def stage_outputs(self, group):
        kinds = {}
        for device in group:
            for end in (device["d"], device["s"]):
                kinds.setdefault(end, set()).add(device["model"][0])
        return sorted(node for node, kind in kinds.items()
                      if node not in RAILS and (len(kind) == 2 or node in self.outputs))


def device_lines(devices):
    return [f"N{device['name']} {device['d']} {device['g']} {device['s']} {device['b']} {device['model']} "
            f"l={device['l']} nfin={device['nfin']}" for device in devices]


def deck_header(name, corner):
    setting = CORNERS[corner]
    return [f"* {name} {corner}",
            f".include {MODEL_CARD.format(tag=setting['tag'])}",
            f".temp {setting['temperature']:g}",
            OPTIONS[0],
            f"vvdd vdd 0 pwl(0 0 {POWER_UP} {setting['vdd']})",
            "vvss vss 0 0"]


# ----------------------------------------------------------------------------
# Simulation, cached by the deck's content
# ----------------------------------------------------------------------------

def simulate(deck, cache_dir, outputs):
    """Runs one deck and returns its data files by name. A deck seen before
    is answered from the cache."""
    key = hashlib.sha256(deck.encode()).hexdigest()
    cached = os.path.join(cache_dir, key + ".json")
    if os.path.exists(cached):
        with open(cached) as stream:
            return json.load(stream)
    work = os.path.join(cache_dir, "run_" + key[:16])
    for attempt, options in enumerate(OPTIONS):
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        with open(os.path.join(work, ".spiceinit"), "w") as stream:
            stream.write(f"set num_threads=1\nosdi {MODEL_LIBRARY}\n")
        with open(os.path.join(work, "deck.sp"), "w") as stream:
            stream.write(deck.replace(OPTIONS[0] + "\n", options + "\n", 1))
        try:
            result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=work, capture_output=True, text=True,
                                    timeout=600, env=dict(os.environ, OMP_NUM_THREADS="1"))
        except subprocess.TimeoutExpired:
            raise MarginError(f"the circuit simulator timed out in {work}")
        output = result.stdout + result.stderr
        failed = result.returncode != 0 or re.search(r"^(Error|.*fatal|.*aborted|.*no convergence|.*too small)",
                                                     output, re.M | re.I)
        if not failed:
            break
        if attempt == len(OPTIONS) - 1:
            raise MarginError(f"the circuit simulator failed in {work}: "
                              + " | ".join(line for line in output.strip().splitlines() if line.strip())[-300:])
    files = {}
    for name in outputs:
        path = os.path.join(work, name + ".txt")
        if not os.path.isfile(path):
            raise MarginError(f"the circuit simulator wrote no {name}.txt in {work}")
        with open(path) as stream:
            rows = [line.split() for line in stream.read().strip().splitlines()]
        try:
            files[name] = [[float(value) for value in row] for row in rows[1:]]
        except ValueError:
            raise MarginError(f"unread value in {name}.txt in {work}")
        if len(files[name]) < 3 or any(value != value for row in files[name] for value in row):
            raise MarginError(f"{name}.txt in {work} holds no curve")
    with open(cached + ".new", "w") as stream:
        json.dump(files, stream)
    os.replace(cached + ".new", cached)
    shutil.rmtree(work)
    return files


# ----------------------------------------------------------------------------
# Logic functions of the combinational cells
# ----------------------------------------------------------------------------

FUNCTION_LIBRARIES = ("AO_{v}_TT_nldm_211120.lib.gz", "OA_{v}_TT_nldm_211120.lib.gz",
                      "SIMPLE_{v}_TT_nldm_211120.lib.gz", "INVBUF_{v}_TT_nldm_220122.lib.gz")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FUNCTIONS = {}


def library_functions(name):
    """Output functions of a combinational cell by output pin, or None"""
    import gzip
    flavour = FLAVOURS[KIT_CELL.match(name).group(2)]
    if flavour not in FUNCTIONS:
        table = {}
        for pattern in FUNCTION_LIBRARIES:
            path = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_" + pattern.format(v=flavour)
            if not os.path.isfile(path):
                raise MarginError(f"library {path} is missing")
            cell = pin = None
            with gzip.open(path, "rt") as stream:
                for line in stream:
                    match = re.match(r"\s*(cell|pin)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        if match.group(1) == "cell":
                            cell = match.group(2)
                        else:
                            pin = match.group(2)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                    if match and cell and pin:
                        table.setdefault(cell, {})[pin.lower()] = match.group(1)
        FUNCTIONS[flavour] = table
    return FUNCTIONS[flavour].get(name)


def evaluate(text, values):
    """Value of a Liberty function of !, *, &, + and | with parentheses"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()&|^]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            if tokens[position] != ")":
                raise MarginError(f"unbalanced function {text!r}")
            position += 1
            return value
        if token.lower() not in values:
            raise MarginError(f"function {text!r} names an unknown pin {token}")
        return values[token.lower()]

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&", "^"):
            operator = tokens[position]
            position += 1
            value = value ^ primary() if operator == "^" else value & primary()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value |= both()
        return value

    value = either()
    if position != len(tokens):
        raise MarginError(f"unread function {text!r}")
    return value


def sensitizing(cell, pin, others):
    """States of the other inputs in which the pin sets an output, from the
    cell's Liberty function; every state for a cell without one"""
    states = list(itertools.product((0, 1), repeat=len(others)))
    functions = library_functions(cell.name)
    if not functions:
        return states
    kept = []
    for state in states:
        values = dict(zip(others, state))
        if any(evaluate(function, dict(values, **{pin: 0})) != evaluate(function, dict(values, **{pin: 1}))
               for function in functions.values()):
            kept.append(state)
    if not kept:
        raise MarginError(f"{cell.name}: no state of the other inputs lets {pin.upper()} set an output")
    return kept


# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

def unity_gain(points):
    """First and last input voltages where |dVout/dVin| reaches 1"""
    gains = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x1 - x0 > 1e-9:
            gains.append(((x0 + x1) / 2, abs((y1 - y0) / (x1 - x0))))
    steep = [index for index, (_, gain) in enumerate(gains) if gain >= 1]
    if not steep:
        return None

    def crossing(inside, outside):
        if outside < 0 or outside >= len(gains):
            return gains[inside][0]
        (xa, ga), (xb, gb) = gains[outside], gains[inside]
        return xa + (1 - ga) * (xb - xa) / (gb - ga)

    return crossing(steep[0], steep[0] - 1), crossing(steep[-1], steep[-1] + 1)


def margin_rows(cell, corner, cache_dir):
    vdd = CORNERS[corner]["vdd"]
    rows = []
    for pin in cell.inputs:
        worst = {}
        others = [other for other in cell.inputs if other != pin]
        for stage in cell.stages(pin):
            outputs = cell.stage_outputs(stage)
            inside = {device[end] for device in stage for end in "ds"}
            forced = sorted({device["g"] for device in stage} - {pin} - set(RAILS) - set(cell.inputs) - inside)
            if not outputs:
                raise MarginError(f"{cell.name}: the stage of {pin.upper()} has no output node")
            if len(others) + len(forced) > MAX_GATES:
                raise MarginError(f"{cell.name}: the stage of {pin.upper()} has {len(forced)} internal gates")
            # The whole cell, with the stage's internal gate nodes held by
            # sources: a state counts on a side only where those sources
            # carry no current at that end of the sweep, so that the cell
            # itself would hold the nodes there
            lines = deck_header(cell.name, corner) + device_lines(cell.devices)
            lines += [f"vin {pin} 0 pwl(0 0 {SETTLE:g} 0 {SETTLE + SWEEP_TIME:g} {vdd})"]
            lines += [f"vp{index} {other} 0 pwl(0 0 {POWER_UP} 0)" for index, other in enumerate(others)]
            lines += [f"vf{index} {node} 0 pwl(0 0 {POWER_UP} 0)" for index, node in enumerate(forced)]
            lines += [".control", "set wr_singlescale", "set wr_vecnames", "option numdgt=7"]
            states = [outside + inner for outside in sensitizing(cell, pin, others)
                      for inner in itertools.product((0, 1), repeat=len(forced))]
            step = SWEEP_TIME / 1000
            for number, state in enumerate(states):
                lines += [f"alter @vp{index}[pwl] = [ 0 0 {POWER_UP} {value * vdd} ]"
                          for index, value in enumerate(state[:len(others)])]
                lines += [f"alter @vf{index}[pwl] = [ 0 0 {POWER_UP} {value * vdd} ]"
                          for index, value in enumerate(state[len(others):])]
                lines += [f"tran {step:g} {SETTLE + SWEEP_TIME:g} {SETTLE:g} {step:g}",
                          f"wrdata s{number}.txt v({pin}) " + " ".join(f"v({node})" for node in outputs) + " " +
                          " ".join(f"i(vf{index})" for index in range(len(forced)))]
            lines += ["quit", ".endc", ".end"]
            files = simulate("\n".join(lines) + "\n", cache_dir, [f"s{n}" for n in range(len(states))])
            names = others + forced
            for number, state in enumerate(states):
                data = files[f"s{number}"]
                columns = [[row[index + 2] for row in data] for index in range(len(outputs) + len(forced))]
                sweep = [row[1] for row in data]
                held = columns[len(outputs):]
                if any(not -0.05 * vdd <= value <= 1.05 * vdd for curve in columns[:len(outputs)] for value in curve):
                    raise MarginError(f"{cell.name} {corner}: a node of the stage of {pin.upper()} leaves the "
                                      f"rails in state {number}, a false solution")
                for side, end in (("low", 0), ("high", -1)):
                    if any(abs(current[end]) > LEAKAGE for current in held):
                        continue
                    for node, curve in zip(outputs, columns[:len(outputs)]):
                        if min(curve[0], curve[-1]) > 0.1 * vdd or max(curve[0], curve[-1]) < 0.9 * vdd:
                            continue
                        found = unity_gain(list(zip(sweep, curve)))
                        if found is None:
                            continue
                        margin = found[0] if side == "low" else vdd - found[1]
                        if side not in worst or margin < worst[side][0]:
                            label = node.upper() if node in cell.outputs else node + " (internal)"
                            worst[side] = (margin, found[0] if side == "low" else found[1], label,
                                           " ".join(f"{name.upper() if name in cell.inputs else name}={value}"
                                                    for name, value in zip(names, state)))
        if "low" not in worst or "high" not in worst:
            raise MarginError(f"{cell.name} {corner}: input {pin.upper()} swings no stage from its "
                              + ("low" if "low" not in worst else "high") + " side")
        rows.append({"corner": corner, "cell": cell.name, "pin": pin.upper(), "direction": "input", "vdd": vdd,
                     "vil": worst["low"][1], "vih": worst["high"][1], "margin_low": worst["low"][0],
                     "margin_high": worst["high"][0], "node": f"{worst['low'][2]} / {worst['high'][2]}",
                     "state": f"{worst['low'][3]} / {worst['high'][3]}", "basis": "simulated"})
    return rows


# ----------------------------------------------------------------------------
# Holding resistance
# ----------------------------------------------------------------------------

def holding_rows(cell, corner, reach_low, reach_high, cache_dir):
    vdd = CORNERS[corner]["vdd"]
    rows = []
    for pin in cell.outputs:
        stage = cell.group([device for device in cell.devices if pin in (device["d"], device["s"])])
        gates = sorted({device["g"] for device in stage} - set(RAILS))
        if pin in gates:
            gates.remove(pin)
        if len(gates) > MAX_GATES:
            raise MarginError(f"{cell.name}: the output stage of {pin.upper()} has {len(gates)} gates")
        lines = deck_header(cell.name, corner) + device_lines(stage)
        lines += [f"vout {pin} 0 pwl(0 0 {SETTLE:g} 0 {SETTLE + HOLD_TIME:g} {vdd})"]
        lines += [f"vg{index} {gate} 0 pwl(0 0 {POWER_UP} 0)" for index, gate in enumerate(gates)]
        lines += [".control", "set wr_singlescale", "set wr_vecnames", "option numdgt=7"]
        states = list(itertools.product((0, 1), repeat=len(gates)))
        step = HOLD_TIME / 1000
        for number, state in enumerate(states):
            lines += [f"alter @vg{index}[pwl] = [ 0 0 {POWER_UP} {value * vdd} ]" for index, value in enumerate(state)]
            lines += [f"tran {step:g} {SETTLE + HOLD_TIME:g} {SETTLE:g} {step:g}",
                      f"wrdata h{number}.txt v({pin}) i(vout)"]
        lines += ["quit", ".endc", ".end"]
        files = simulate("\n".join(lines) + "\n", cache_dir, [f"h{n}" for n in range(len(states))])
        worst = {"low": None, "high": None}
        for number in range(len(states)):
            data = files[f"h{number}"]
            currents = [abs(row[2]) for row in data]
            if max(currents) > 0.1:
                raise MarginError(f"{cell.name} {corner}: {pin.upper()} carries {max(currents):.3g} A, "
                                  "a false solution")
            # Low: nothing flows at ground and the output sinks current above
            # it; high the same from the supply rail
            # At the held rail only the off devices' leakage flows (up to
            # 0.1 uA in SLVT at 100 C), against the holding devices' full
            # current at the other rail
            for side, rail, far, reach in (("low", 0, -1, reach_low), ("high", -1, 0, reach_high)):
                if currents[far] < LEAKAGE or currents[rail] > 0.01 * currents[far]:
                    continue
                # The leakage at the rail flows at every point, so the
                # holding current is taken from it
                resistances = []
                for row in data:
                    disturbance = row[1] if side == "low" else vdd - row[1]
                    if 1e-6 < disturbance <= reach + 1e-9:
                        resistances.append(disturbance / max(abs(row[2] - data[rail][2]), 1e-15))
                if not resistances:
                    raise MarginError(f"{cell.name} {corner}: no point of {pin.upper()} inside the margin")
                value = max(resistances)
                if value > FLOATING:
                    continue
                if worst[side] is None or value > worst[side]:
                    worst[side] = value
        if worst["low"] is None and "TIEHI" not in cell.name:
            raise MarginError(f"{cell.name} {corner}: output {pin.upper()} is never held low")
        if worst["high"] is None and "TIELO" not in cell.name:
            raise MarginError(f"{cell.name} {corner}: output {pin.upper()} is never held high")
        rows.append({"corner": corner, "cell": cell.name, "pin": pin.upper(), "direction": "output", "vdd": vdd,
                     "r_low": worst["low"], "r_high": worst["high"], "hold_low_at": reach_low,
                     "hold_high_at": reach_high, "node": " ".join(gates), "basis": "simulated"})
    return rows


def margin_job(arguments):
    name, corner, cache_dir = arguments
    return margin_rows(Cell(name), corner, cache_dir)


def holding_job(arguments):
    name, corner, low, high, cache_dir = arguments
    return holding_rows(Cell(name), corner, low, high, cache_dir)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def check_corners():
    import gzip
    for corner, setting in CORNERS.items():
        path = LIBERTY.format(tag=setting["tag"])
        if not os.path.isfile(path):
            raise MarginError(f"library {path} is missing")
        with gzip.open(path, "rt") as stream:
            head = stream.read(20000)
        voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", head).group(1))
        temperature = float(re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head).group(1))
        if abs(voltage - setting["vdd"]) > 1e-6 or abs(temperature - setting["temperature"]) > 1e-6:
            raise MarginError(f"{corner}: library {os.path.basename(path)} is at {voltage} V and {temperature} C, "
                              f"the decks at {setting['vdd']} V and {setting['temperature']} C")


FIELDS = ["corner", "cell", "pin", "direction", "vdd", "vil", "vih", "margin_low", "margin_high", "node", "state",
          "r_low", "r_high", "hold_low_at", "hold_high_at", "basis"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="routed netlists whose kit cells are measured")
    parser.add_argument("--cell", action="append", default=[], help="a further kit cell to measure")
    parser.add_argument("--out", required=True, help="CSV table")
    parser.add_argument("--work", required=True, help="folder for the decks and their cache")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()

    try:
        if not 1 <= arguments.jobs <= 8:
            raise MarginError("1 to 8 simulations at a time")
        corners = arguments.corners.split(",")
        for corner in corners:
            if corner not in CORNERS:
                raise MarginError(f"unknown corner {corner}")
        check_corners()
        if shutil.which("ngspice") is None:
            raise MarginError("the circuit simulator ngspice is not installed")
        for path in arguments.netlists + [MODEL_LIBRARY] + [MODEL_CARD.format(tag=CORNERS[c]["tag"]) for c in corners]:
            if not os.path.isfile(path):
                raise MarginError(f"{path} is missing")
        kit, _ = netlist_cells(arguments.netlists)
        if not kit:
            raise MarginError("no kit cells in the netlists")
        names = sorted(kit | set(arguments.cell))
        cache_dir = os.path.join(arguments.work, "cache")
        os.makedirs(cache_dir, exist_ok=True)

        rows = []
        with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            for result in pool.map(margin_job, [(name, corner, cache_dir) for corner in corners for name in names]):
                rows.extend(result)
            reach = {}
            for corner in corners:
                inputs = [row for row in rows if row["corner"] == corner]
                if not inputs:
                    raise MarginError(f"no input margins at the {corner} corner")
                reach[corner] = (max(row["margin_low"] for row in inputs), max(row["margin_high"] for row in inputs))
            jobs = [(name, corner, *reach[corner], cache_dir) for corner in corners for name in names]
            for result in pool.map(holding_job, jobs):
                rows.extend(result)

        with open(arguments.out + ".new", "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=FIELDS)
            writer.writeheader()
            for row in rows:
                writer.writerow({key: (f"{value:.5g}" if isinstance(value, float) else value)
                                 for key, value in row.items()})
        os.replace(arguments.out + ".new", arguments.out)
    except (MarginError, OSError, ValueError, KeyError) as error:
        print(f"noise margins: {error}")
        print("noise margins: FAIL")
        return 1

    for corner in corners:
        inputs = [row for row in rows if row["corner"] == corner and row["direction"] == "input"]
        outputs = [row for row in rows if row["corner"] == corner and row["direction"] == "output"]
        held = [row[side] for row in outputs for side in ("r_low", "r_high") if row[side] is not None]
        print(f"noise margins: {corner}: {len(inputs)} input pins, low margin "
              f"{min(r['margin_low'] for r in inputs) * 1e3:.0f} to {max(r['margin_low'] for r in inputs) * 1e3:.0f} mV, "
              f"high margin {min(r['margin_high'] for r in inputs) * 1e3:.0f} to "
              f"{max(r['margin_high'] for r in inputs) * 1e3:.0f} mV; {len(outputs)} outputs held by "
              f"{min(held):.0f} to {max(held):.0f} ohm")
    print(f"noise margins: {len(names)} cells, {len(rows)} rows in {time.time() - started:.0f} s")
    print(f"noise margins: PASS ({arguments.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
