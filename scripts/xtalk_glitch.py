#!/usr/bin/env python3
# ============================================================================
# xtalk_glitch.py
# Coupled glitch peaks against receiver noise margins
# ============================================================================

import argparse
import collections
import csv
import fnmatch
import heapq
import math
import multiprocessing
import os
import re
import sys
import time

# Each victim's network is small, so one thread a process is fastest
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"
import numpy  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import buffer_census as census  # noqa: E402

LEVELS = ("slice", "top", "flat")
CORNER_NAMES = ("slow", "fast")
MODE_NAMES = ("func", "scan_shift")
SLICE_INSTANCES = [f"u_slice{index}" for index in range(8)]
SLICE_CELL = "ormara_slice"
SRAM_CELLS = ("fakeram_256x128", "fakeram7_64x28")
PORT_DRIVER = "BUFx4_ASAP7_75t_L"

# Slews are 10% to 90%, so the full ramp is 1.25 times longer
SLEW_SPAN = 0.8

# Victims whose coarse bound stays under this share of their smallest
# margin are given by the bound, and the rest by their network
SCREEN = 0.5

HARD_CLASSES = ["clock", "reset", "SRAM control", "clock-gate enable"]
DATA_CLASSES = ["scan", "ports", "ring/config", "spine", "internal"]
RESET_BYPASS = re.compile(r"u_reset_tree\.u_\w+_sync\.")
SYNCHRONIZER = re.compile(r"_sync\.(first_stage|second_stage|sync_out)")
CLOCK_TREE = re.compile(r"^(clkbuf_\S+|clk_(trunk|htree|top_tap|balance)\S*)$")


class GlitchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

class Spef:
    """Nets of one extraction: connections, grounded and coupling
    capacitance in fF and total wire resistance in ohms"""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise GlitchError(f"parasitics {path} are missing")
        self.path = path
        self.names = {}
        self.nets = {}
        self.pin_net = {}
        self.cell_of = {}
        self.ports = {}
        raw = {}
        scale = {"PF": 1000.0, "FF": 1.0}
        with open(path) as stream:
            lines = iter(stream)
            net = None
            section = None
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head == "*C_UNIT":
                    self.cap_scale = float(fields[1]) * scale[fields[2]]
                elif head == "*R_UNIT":
                    if fields[2] != "OHM":
                        raise GlitchError(f"{path}:{number}: resistance unit {fields[2]}")
                    self.res_scale = float(fields[1])
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    name = self.name(fields[1])
                    net = {"name": name, "conns": [], "ground": 0.0, "caps": [], "raw": [], "edges": [],
                           "source": None, "pin_node": {}}
                    self.nets[name] = net
                    section = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    net = None
                    section = None
                elif section == "names" and head.startswith("*"):
                    self.names[head] = fields[1].replace("\\", "")
                elif section == "ports" and not head.startswith("*"):
                    self.ports[self.name(head)] = fields[1]
                elif net is None:
                    continue
                elif section == "*CONN" and head in ("*P", "*I"):
                    self.connect(net, fields, path, number)
                elif section == "*CAP" and len(fields) == 3:
                    net["ground"] += float(fields[2])
                    net["caps"].append((fields[1], float(fields[2])))
                elif section == "*CAP" and len(fields) == 4:
                    net["raw"].append((fields[1], fields[2], float(fields[3])))
                elif section == "*RES" and len(fields) == 4:
                    net["edges"].append((fields[1], fields[2], float(fields[3])))
                else:
                    raise GlitchError(f"{path}:{number}: unread line {line.strip()!r}")
        if not self.nets:
            raise GlitchError(f"{path}: no nets")
        for net in self.nets.values():
            net["ground"] *= self.cap_scale
            net["caps"] = [(node, value * self.cap_scale) for node, value in net["caps"]]
            net["edges"] = [(first, second, value * self.res_scale) for first, second, value in net["edges"]]
            net["res"] = farthest(net["edges"], net["source"])
            net["couplings"] = collections.Counter()
            net["cc"] = []
            for first, second, value in net.pop("raw"):
                mine = [self.owner(node) == net["name"] for node in (first, second)]
                if mine[0] == mine[1]:
                    raise GlitchError(f"{path}: coupling {first} {second} in net {net['name']} "
                                      "does not join it to another net")
                other = self.owner(second if mine[0] else first)
                net["couplings"][other] += value * self.cap_scale
                net["cc"].append((first if mine[0] else second, other, value * self.cap_scale))

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise GlitchError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token.replace("\\", "")

    def connect(self, net, fields, path, number):
        if fields[1].count(":") and fields[0] == "*I":
            instance, pin = fields[1].rsplit(":", 1)
            instance = self.name(instance)
            cell = fields[fields.index("*D") + 1] if "*D" in fields else None
            if cell is None:
                raise GlitchError(f"{path}:{number}: instance pin without a cell")
            self.cell_of[instance] = cell
            self.pin_net[(instance, pin)] = net["name"]
            net["pin_node"][(instance, pin)] = fields[1]
            net["conns"].append(("cell", instance, pin, fields[2], cell))
            if fields[2] == "O":
                net["source"] = fields[1]
        elif fields[0] == "*P":
            port = self.name(fields[1])
            self.pin_net[(None, port)] = net["name"]
            net["pin_node"][(None, port)] = fields[1]
            net["conns"].append(("port", None, port, fields[2], None))
            if fields[2] == "I":
                net["source"] = fields[1]
        else:
            raise GlitchError(f"{path}:{number}: unread connection {' '.join(fields)}")

    def owner(self, node):
        if ":" in node:
            prefix, suffix = node.rsplit(":", 1)
            prefix = self.name(prefix)
            if prefix in self.nets:
                return prefix
            if (prefix, suffix) in self.pin_net:
                return self.pin_net[(prefix, suffix)]
            raise GlitchError(f"{self.path}: node {node} belongs to no net")
        name = self.name(node)
        if name in self.nets:
            return name
        if (None, name) in self.pin_net:
            return self.pin_net[(None, name)]
        raise GlitchError(f"{self.path}: node {node} belongs to no net")


def farthest(edges, source):
    """Largest resistance from the net's driving node to any of its nodes
    along the wire, which bounds the wire between the driver and any point
    where a coupling meets the victim"""
    if not edges:
        return 0.0
    graph = collections.defaultdict(list)
    for first, second, value in edges:
        graph[first].append((second, value))
        graph[second].append((first, value))
    if source is None or source not in graph:
        # No driving node on the wire: the whole wire counts
        return sum(value for _, _, value in edges)
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance.get(node, math.inf):
            continue
        for other, value in graph[node]:
            if reached + value < distance.get(other, math.inf):
                distance[other] = reached + value
                heapq.heappush(queue, (reached + value, other))
    if len(distance) < len(graph):
        return sum(value for _, _, value in edges)
    return max(distance.values())


# ----------------------------------------------------------------------------
# Nets of a level
# ----------------------------------------------------------------------------

class Net:
    __slots__ = ("name", "driver", "loads", "ground", "couplings", "res", "inner", "scope", "parts", "joins",
                 "node_of")

    def __init__(self, name, scope):
        self.name = name
        self.scope = scope
        self.driver = []
        self.loads = []
        self.ground = 0.0
        self.couplings = collections.Counter()
        self.res = 0.0
        self.inner = 0.0
        self.parts = []
        self.joins = []
        self.node_of = {}


def endpoints(spef, raw, prefix, nodes=None):
    """Driver and loads of one net from its connections. An input port
    drives the net and an output port loads it. NODES, if given, gets each
    end's node in the parasitics, keyed by the end."""
    drivers, loads = [], []
    for kind, instance, pin, direction, cell in raw["conns"]:
        if kind == "port":
            endpoint = ("port", None, pin, None)
            (drivers if direction == "I" else loads).append(endpoint)
        else:
            endpoint = ("cell", prefix + instance, pin, cell)
            (drivers if direction == "O" else loads).append(endpoint)
        if nodes is not None:
            nodes[endpoint] = (prefix, raw["pin_node"][(instance, pin)])
    return drivers, loads


def build_level(level, top, slice_spef):
    nets = {}

    def add(spef, prefix, scope):
        for name, raw in spef.nets.items():
            net = Net(prefix + name, scope)
            net.driver, net.loads = endpoints(spef, raw, prefix, net.node_of)
            net.parts = [(spef, raw, prefix)]
            net.ground = raw["ground"]
            net.res = raw["res"]
            for other, value in raw["couplings"].items():
                net.couplings[prefix + other] += value
            nets[net.name] = net

    if level == "slice":
        add(slice_spef, "", "slice")
        return nets, None
    add(top, "", "top")
    if level == "top":
        return nets, None

    # Each slice instance's nets join the top's at the slice pins
    for instance in SLICE_INSTANCES:
        add(slice_spef, instance + "/", "slice")
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    links = {}
    for net in list(nets.values()):
        if net.scope != "top":
            continue
        for endpoint in net.driver + net.loads:
            if endpoint[0] == "cell" and endpoint[3] == SLICE_CELL:
                inner = slice_spef.pin_net.get((None, endpoint[2]))
                if inner is None:
                    raise GlitchError(f"slice pin {endpoint[2]} has no net in the slice's parasitics")
                parent[root(endpoint[1] + "/" + inner)] = root(net.name)
                links.setdefault(net.name, []).append(
                    (net.node_of[endpoint],
                     (endpoint[1] + "/", slice_spef.nets[inner]["pin_node"][(None, endpoint[2])])))
    # A slice's own ports stand for the top's wire and a slice pin for the
    # slice's, so neither is an end of the joined net
    joined = {}
    for name, net in nets.items():
        target = root(name)
        if target not in joined:
            joined[target] = Net(target, net.scope)
        merged = joined[target]
        if target != name:
            merged.scope = "flat"
        ends = [(merged.driver, net.driver), (merged.loads, net.loads)]
        for into, found in ends:
            into += [e for e in found if not (e[0] == "cell" and e[3] == SLICE_CELL)
                     and not (e[0] == "port" and net.scope == "slice")]
        merged.parts += net.parts
        merged.joins += links.get(name, [])
        merged.node_of.update(net.node_of)
        merged.ground += net.ground
        if net.scope == "top":
            merged.res += net.res
        else:
            merged.inner = max(merged.inner, net.res)
        merged.couplings.update(net.couplings)
    for net in joined.values():
        net.res += net.inner
        couplings = collections.Counter()
        for other, value in net.couplings.items():
            other = root(other)
            if other != net.name:
                couplings[other] += value
        net.couplings = couplings
    return joined, root


# ----------------------------------------------------------------------------
# Tables from the other steps
# ----------------------------------------------------------------------------

def read_margins(path):
    if not os.path.isfile(path):
        raise GlitchError(f"margin table {path} is missing")
    inputs, outputs, vdd = {}, {}, {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            corner = row["corner"]
            vdd[corner] = float(row["vdd"])
            if row["direction"] == "input":
                inputs[(corner, row["cell"], row["pin"])] = (float(row["margin_low"]), float(row["margin_high"]))
            elif row["direction"] == "output":
                outputs[(corner, row["cell"], row["pin"])] = (
                    float(row["r_low"]) if row["r_low"] else None, float(row["r_high"]) if row["r_high"] else None)
            else:
                raise GlitchError(f"{path}: unknown direction {row['direction']}")
    if not inputs or not outputs:
        raise GlitchError(f"{path}: no margins or no holding resistances")
    return inputs, outputs, vdd


def read_slews(path):
    if not os.path.isfile(path):
        raise GlitchError(f"slew table {path} is missing")
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["driver", "slew_rise_ps", "slew_fall_ps", "constant"]:
            raise GlitchError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[3] not in ("0", "1", "-"):
                raise GlitchError(f"{path}:{number}: unread line")
            name, rise, fall, constant = fields
            table[name.replace("\\", "")] = (number_or_none(rise), number_or_none(fall), constant)
    if not table:
        raise GlitchError(f"{path}: no drivers")
    return table


def number_or_none(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def sram_control_pins(paths):
    """Single-bit inputs of the SRAM views other than the clock"""
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise GlitchError(f"SRAM view {path} is missing")
        with open(path) as stream:
            text = stream.read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        found = set()
        for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"direction\s*:\s*input", body) and not re.search(r"clock\s*:\s*true", body) \
                    and match.group(1) != "clk":
                found.add(match.group(1))
        if not found:
            raise GlitchError(f"{path}: no control pins")
        pins[cell] = found
    return pins


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

def base_cell(cell):
    match = census.KIT_CELL.match(cell or "")
    return match.group(1) if match else (cell or "")


def unit_of(instance):
    local = instance.split("/")[-1]
    for chain in census.MERGE_CHAINS:
        if local.startswith(chain + "."):
            return chain
    return local.split(".", 1)[0] if local.startswith("u_") and "." in local else None


class Classes:
    def __init__(self, nets, level, sram_pins):
        self.nets = nets
        self.level = level
        self.sram_pins = sram_pins
        self.output_net = {}
        self.input_net = {}
        for net in nets.values():
            for kind, instance, pin, cell in net.driver:
                if kind == "cell":
                    self.output_net[instance] = net.name
            for kind, instance, pin, cell in net.loads:
                if kind == "cell" and self.is_buffer(instance, cell):
                    self.input_net[instance] = net.name
        self.leaf_memo = {}

    def is_buffer(self, instance, cell):
        base = base_cell(cell)
        return base.startswith(("BUF", "HB")) or (CLOCK_TREE.match(instance.split("/")[-1] or "")
                                                   and base.startswith(("INV", "CKINV")))

    def leaves(self, name, depth=0):
        if name in self.leaf_memo:
            return self.leaf_memo[name]
        if depth > 200:
            raise GlitchError(f"buffer chain too deep at net {name}")
        found = []
        for endpoint in self.nets[name].loads:
            kind, instance, pin, cell = endpoint
            if kind == "cell" and self.is_buffer(instance, cell) and instance in self.output_net:
                found += self.leaves(self.output_net[instance], depth + 1)
            else:
                found.append(endpoint)
        self.leaf_memo[name] = found
        return found

    def root(self, name):
        for _ in range(200):
            drivers = self.nets[name].driver
            if len(drivers) != 1:
                return drivers[0] if drivers else None
            kind, instance, pin, cell = drivers[0]
            if kind == "cell" and self.is_buffer(instance, cell) and instance in self.input_net:
                name = self.input_net[instance]
                continue
            return drivers[0]
        raise GlitchError(f"buffer loop above net {name}")

    def judged(self, net, net_class):
        """The loads that a glitch on the net reaches the class's pins
        through (directly or through buffers): only those judge an SRAM
        control or clock-gate enable net, and every load judges the rest"""
        if net_class not in ("SRAM control", "clock-gate enable"):
            return list(net.loads)
        kept = []
        for load in net.loads:
            kind, instance, pin, cell = load
            reached = [load]
            if kind == "cell" and self.is_buffer(instance, cell) and instance in self.output_net:
                reached = self.leaves(self.output_net[instance])
            for end in reached:
                if end[0] != "cell":
                    continue
                if net_class == "SRAM control" and end[2] in self.sram_pins.get(end[3], ()):
                    kept.append(load)
                    break
                if net_class == "clock-gate enable" and base_cell(end[3]).startswith("ICG") and end[2] in ("ENA", "SE"):
                    kept.append(load)
                    break
        if not kept:
            raise GlitchError(f"{net.name}: no load reaches the pins of its class {net_class}")
        return kept

    def of(self, net):
        driver = net.driver[0] if net.driver else None
        source = self.root(net.name)
        leaves = self.leaves(net.name)
        ends = [e for e in [driver, source] if e] + leaves
        pins = {(base_cell(e[3])[:3], e[2]) for e in ends if e[0] == "cell"}
        load_pins = {e[2] for e in leaves if e[0] == "cell"}
        units = {unit_of(e[1]) for e in ends if e[0] == "cell"} - {None}
        ports = {e[2] for e in ends if e[0] == "port"}
        port_bases = {re.sub(r"\[\d+\]$", "", port) for port in ports}
        local_slice = self.level == "slice" or net.name.startswith("u_slice") and "/" in net.name

        clock_ports = census.CLOCK_PORTS | census.BLOCK_CLOCK_PINS
        if (driver and driver[2] == "GCLK") or "CLK" in load_pins or "clk" in load_pins \
                or (source and source[0] == "port" and source[2] in clock_ports) \
                or (driver and driver[0] == "cell" and CLOCK_TREE.match(driver[1].split("/")[-1])):
            return "clock"
        # A synchronizer's data input and the net between its stages
        if any(e[0] == "cell" and SYNCHRONIZER.search(e[1]) and e[2] == "D" for e in leaves):
            return "reset"
        reset_ports = census.RESET_PORTS | census.BLOCK_RESET_PINS
        # The reset tree's own nets and outputs, and what reaches the
        # synchronizers' bypass, which passes to the resets without a clock
        near = {unit_of(e[1]) for e in (driver, source) if e and e[0] == "cell"}
        if {"RESETN", "SETN"} & load_pins or census.RESET_UNIT in near \
                or (source and source[0] == "port" and source[2] in reset_ports) \
                or any(e[0] == "cell" and RESET_BYPASS.search(e[1]) for e in leaves):
            return "reset"
        for kind, instance, pin, cell in leaves:
            if kind == "cell" and pin in self.sram_pins.get(cell, ()):
                return "SRAM control"
        for kind, instance, pin, cell in leaves:
            if kind == "cell" and base_cell(cell).startswith("ICG") and pin in ("ENA", "SE"):
                return "clock-gate enable"
        if any(census.SCAN_PORTS.match(port) for port in ports) or {"SI", "SE"} & load_pins \
                or port_bases & census.BLOCK_SCAN_PINS:
            return "scan"
        if ports and (self.level != "flat" or not local_slice):
            return "ports"
        if units & census.CONFIG_UNITS or any(census.BLOCK_CONFIG_PINS.match(port) for port in ports):
            return "ring/config"
        if units & (census.SPINE_UNITS | set(census.MERGE_CHAINS)) or net.scope == "flat":
            return "spine"
        return "internal"


# ----------------------------------------------------------------------------
# Glitch figure
# ----------------------------------------------------------------------------

class Network:
    """A victim's extracted RC network with its driver as a resistance to
    the held rail, and every coupling's far end as a source"""

    FLOOR = 1e-21  # farad on every node, so that none is without capacitance

    def __init__(self, net, rename):
        parent = {}

        def find(key):
            while parent.get(key, key) != key:
                key = parent[key]
            return key

        for first, second in net.joins:
            parent[find(first)] = find(second)
        caps = collections.defaultdict(float)
        edges = []
        self.couplings = collections.defaultdict(lambda: collections.defaultdict(float))
        for spef, raw, prefix in net.parts:
            for node, value in raw["caps"]:
                caps[find((prefix, node))] += value * 1e-15
            for first, second, value in raw["edges"]:
                edges.append((find((prefix, first)), find((prefix, second)), max(value, 1e-3)))
            for node, other, value in raw["cc"]:
                key = find((prefix, node))
                name = prefix + other
                self.couplings[rename(name) if rename else name][key] += value * 1e-15
                caps[key] += value * 1e-15
        self.find = find
        keys = set(caps) | {key for edge in edges for key in edge[:2]}
        keys |= {find(key) for key in net.node_of.values()}
        self.index = {key: number for number, key in enumerate(sorted(keys, key=str))}
        size = len(self.index)
        self.capacitance = numpy.full(size, self.FLOOR)
        for key, value in caps.items():
            self.capacitance[self.index[key]] += value
        self.conductance = numpy.zeros((size, size))
        for first, second, value in edges:
            a, b = self.index[first], self.index[second]
            if a != b:
                self.conductance[a, a] += 1.0 / value
                self.conductance[b, b] += 1.0 / value
                self.conductance[a, b] -= 1.0 / value
                self.conductance[b, a] -= 1.0 / value

    def node(self, key):
        return self.index[self.find(key)]

    def modes(self, source, holding, receivers):
        """Decay rates and modal maps of the network held at SOURCE"""
        conductance = self.conductance.copy()
        conductance[source, source] += 1.0 / holding
        scale = 1.0 / numpy.sqrt(self.capacitance)
        rates, vectors = numpy.linalg.eigh(scale[:, None] * conductance * scale[None, :])
        if rates.min() <= 0:
            raise GlitchError("a victim network without a path to its driver")
        return rates, vectors.T * scale[None, :], (scale[:, None] * vectors)[receivers, :]

    def peaks(self, modes, aggressors, vdd):
        """Peak at each receiver for each aggressor switching alone, as a
        matrix receivers x aggressors. AGGRESSORS holds (name, full ramp
        time in s). Each aggressor drives its couplings with a current
        Cc * VDD / ramp during its ramp; the curve is read at 16 times
        during the ramp and 48 after it, to five of the slowest mode's time
        constants."""
        rates, into, out = modes
        injection = numpy.zeros((len(rates), len(aggressors)))
        ramps = numpy.array([ramp for _, ramp in aggressors])
        for column, (name, _) in enumerate(aggressors):
            for key, value in self.couplings[name].items():
                injection[self.index[key], column] += value
        level = (into @ injection) * (vdd / ramps)[None, :] / rates[:, None]
        during = ramps[None, :, None] * numpy.linspace(1.0 / 16, 1.0, 16)[None, None, :]
        rising = level[:, :, None] * -numpy.expm1(-rates[:, None, None] * during)
        after = 5.0 / rates.min() * numpy.geomspace(1e-4, 1.0, 48)
        falling = rising[:, :, -1:] * numpy.exp(-rates[:, None] * after[None, :])[:, None, :]
        curve = numpy.concatenate((rising, falling), axis=2)
        return numpy.einsum("rn,nat->rat", out, curve).max(axis=2)


class Scene:
    def __init__(self, name, level, nets, rename, classes, margins, holding, vdd, slews, slice_spef, top_spef):
        self.name = name
        self.rename = rename
        self.corner = name
        self.level = level
        self.nets = nets
        self.classes = classes
        self.margins = margins
        self.holding = holding
        self.vdd = vdd[self.corner]
        self.slews = slews
        self.slice_spef = slice_spef
        self.top_spef = top_spef
        corner_margins = [value for key, value in margins.items() if key[0] == self.corner]
        if not corner_margins:
            raise GlitchError(f"{name}: no margins at the {self.corner} corner")
        self.smallest = (min(m[0] for m in corner_margins), min(m[1] for m in corner_margins))
        held = [value for key, value in holding.items() if key[0] == self.corner]
        self.weakest = (max(v[0] for v in held if v[0] is not None), max(v[1] for v in held if v[1] is not None))
        self.modes = slews
        self.fastest_of = {}
        for mode, table in slews.items():
            timed = [value for value in table.values() if value[0] and value[1]]
            if not timed:
                raise GlitchError(f"{name} {mode}: no timed drivers")
            self.fastest_of[mode] = (min(v[0] for v in timed), min(v[1] for v in timed))
        self.notes = collections.Counter()

    def driver_key(self, endpoint):
        kind, instance, pin, cell = endpoint
        return pin if kind == "port" else f"{instance}/{pin}"

    def receiver_margin(self, endpoint):
        kind, instance, pin, cell = endpoint
        if kind == "port":
            if self.level == "slice":
                found = [self.receiver_margin(load) for load in self.boundary_loads(pin)]
                if found:
                    return min(m[0] for m in found), min(m[1] for m in found)
            self.notes["output ports take the smallest margin at the corner"] += 1
            return self.smallest
        if cell == SLICE_CELL:
            inner = self.slice_spef.pin_net.get((None, pin))
            found = [self.receiver_margin(load) for load in
                     endpoints(self.slice_spef, self.slice_spef.nets[inner], "")[1] if load[0] == "cell"]
            if found:
                return min(m[0] for m in found), min(m[1] for m in found)
            self.notes["slice pins without a cell inside take the smallest margin"] += 1
            return self.smallest
        if cell in SRAM_CELLS:
            self.notes["SRAM inputs take the smallest margin of any cell input at the corner"] += 1
            return self.smallest
        key = (self.corner, cell, pin)
        if key not in self.margins:
            raise GlitchError(f"{self.name}: receiver {instance}/{pin} ({cell}) has no margin")
        return self.margins[key]

    def boundary_loads(self, port):
        """Loads of a slice output pin at the top, over every instance"""
        loads = []
        for instance in SLICE_INSTANCES:
            name = self.top_spef.pin_net.get((instance, port))
            if name:
                loads += [e for e in endpoints(self.top_spef, self.top_spef.nets[name], "")[1]
                          if e[0] == "cell" and e[3] != SLICE_CELL]
        return loads

    def holding_of(self, net):
        if len(net.driver) != 1:
            raise GlitchError(f"{self.name}: net {net.name} has {len(net.driver)} drivers")
        kind, instance, pin, cell = net.driver[0]
        extra = 0.0
        if kind == "port":
            cell, pin = PORT_DRIVER, "Y"
            self.notes[f"input ports are held by {PORT_DRIVER}, the constraints' driving cell"] += 1
        elif cell == SLICE_CELL:
            inner = self.slice_spef.nets[self.slice_spef.pin_net[(None, pin)]]
            drivers = endpoints(self.slice_spef, inner, "")[0]
            if len(drivers) != 1 or drivers[0][0] != "cell":
                raise GlitchError(f"{self.name}: slice pin {pin} has no single driver inside")
            cell, pin = drivers[0][3], drivers[0][2]
            extra = inner["res"]
        key = (self.corner, cell, pin)
        if cell in SRAM_CELLS:
            self.notes["SRAM outputs are held as weakly as the weakest cell output at the corner"] += 1
            low, high = self.weakest
        elif key not in self.holding:
            raise GlitchError(f"{self.name}: driver {instance}/{pin} ({cell}) has no holding resistance")
        else:
            low, high = self.holding[key]
        return (None if low is None else low + extra, None if high is None else high + extra)

    def aggressor(self, name):
        net = self.nets.get(name)
        if net is None:
            raise GlitchError(f"{self.name}: aggressor net {name} is not in the level")
        if len(net.driver) != 1:
            self.notes["aggressors without one driver take the corner's fastest slew"] += 1
            return self.fastest, False
        key = self.driver_key(net.driver[0])
        if key not in self.slews:
            raise GlitchError(f"{self.name}: aggressor driver {key} has no slew")
        rise, fall, constant = self.slews[key]
        if constant in ("0", "1"):
            return None, True
        if rise is None or fall is None:
            self.notes["untimed aggressors take the corner's fastest slew"] += 1
            return self.fastest, False
        return (rise, fall), False

    def run(self):
        """Rows of every victim by mode, the worst held state of each"""
        rows = {mode: [] for mode in self.modes}
        quiet = {mode: collections.Counter() for mode in self.modes}
        for net in self.nets.values():
            if not net.loads:
                continue
            net_class = self.classes.of(net)
            low, high = self.holding_of(net)
            network = Network(net, self.rename)
            source = network.node(net.node_of[net.driver[0]])
            receivers = [(network.node(net.node_of[load]), self.receiver_margin(load), load)
                         for load in self.classes.judged(net, net_class)]
            # The receivers' pin capacitance is left out of the victim's
            # capacitance, which can only raise the peak
            total = net.ground + sum(net.couplings.values())
            worst = {}
            for direction, holding, edge in (("rise", low, 0), ("fall", high, 1)):
                if holding is None:
                    continue
                decomposition = None
                for mode, slews in self.modes.items():
                    self.slews, self.fastest = slews, self.fastest_of[mode]
                    # A victim that the mode holds at one level is disturbed
                    # only away from it
                    held = slews.get(self.driver_key(net.driver[0]), (None, None, "-"))[2]
                    if held == {"rise": "1", "fall": "0"}[direction]:
                        continue
                    aggressors = []
                    for other in net.couplings:
                        found, constant = self.aggressor(other)
                        if constant:
                            quiet[mode][other] += 1
                            continue
                        aggressors.append((other, found[edge] * 1e-12 / SLEW_SPAN))
                    entry = {"net": net.name, "class": net_class, "direction": direction, "peak": 0.0,
                             "driver": net.driver[0][3] or PORT_DRIVER, "wire": net.res,
                             "source": net.driver[0][1] or net.driver[0][2],
                             "margin": receivers[0][1][edge], "ratio": 0.0, "resistance": holding, "total": total,
                             "share": 0.0, "receiver": receivers[0][2], "aggressors": [], "basis": "none switching"}
                    # Coarse bound: the network's impulse responses are
                    # positive and no transfer resistance exceeds the driver's
                    # plus the farthest node's, so no receiver sees more than
                    # that resistance times all coupling currents
                    bound = (holding + net.res) * sum(net.couplings[name] * 1e-15 * self.vdd / ramp
                                                      for name, ramp in aggressors)
                    smallest = min(margin[edge] for _, margin, _ in receivers)
                    if aggressors and bound < SCREEN * smallest:
                        entry.update(peak=bound, margin=smallest, ratio=bound / smallest, basis="bound",
                                     share=sum(net.couplings[name] for name, _ in aggressors) / total)
                    elif aggressors:
                        if decomposition is None:
                            decomposition = network.modes(source, holding, [node for node, _, _ in receivers])
                        peaks = network.peaks(decomposition, aggressors, self.vdd)
                        totals = peaks.sum(axis=1)
                        ratios = [totals[row] / margin[edge] for row, (_, margin, _) in enumerate(receivers)]
                        row = max(range(len(receivers)), key=lambda index: ratios[index])
                        switching = sum(net.couplings[name] for name, _ in aggressors)
                        ranked = sorted(((peaks[row, column], name, net.couplings[name])
                                         for column, (name, _) in enumerate(aggressors)), reverse=True)
                        entry.update(peak=totals[row], margin=receivers[row][1][edge], ratio=ratios[row], basis="network",
                                     share=switching / total if total > 0 else 0.0, receiver=receivers[row][2],
                                     aggressors=ranked[:3])
                    if mode not in worst or entry["ratio"] > worst[mode]["ratio"]:
                        worst[mode] = entry
            for mode, entry in worst.items():
                rows[mode].append(entry)
        self.quiet = {mode: len(names) for mode, names in quiet.items()}
        return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def read_misses(path):
    """Listed victims of the hard classes: level, net and reason. The net
    may be a pattern (u_slice*/name for one slice net in every instance)"""
    misses = {}
    if not path:
        return misses
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in LEVELS or not fields[2].strip():
                raise GlitchError(f"{path}:{number}: level, net and reason expected")
            misses[(fields[0], fields[1])] = fields[2]
    return misses


def listed_entry(misses, level, net):
    for entry in misses:
        if entry[0] == level and fnmatch.fnmatchcase(net, entry[1]):
            return entry
    return None


def report(level, scene, rows, count, notes, quiet, out, misses, matched):
    failed = 0
    print(f"glitch: {level} {scene}: {len(rows)} victims, {quiet} constant aggressors left out", file=out)
    for note, times in sorted(notes.items()):
        print(f"glitch: {level} {scene}: note: {note} ({times})", file=out)
    for net_class in HARD_CLASSES + DATA_CLASSES:
        members = sorted((r for r in rows if r["class"] == net_class), key=lambda r: -r["ratio"])
        over = [r for r in members if r["ratio"] > 1.0]
        hard = net_class in HARD_CLASSES
        listed = [r for r in over if listed_entry(misses, level, r["net"])] if hard else []
        matched.update(listed_entry(misses, level, r["net"]) for r in listed)
        verdict = ("FAIL" if len(over) > len(listed) else "listed" if listed else "pass") if hard else "report"
        if hard:
            failed += len(over) - len(listed)
        print(f"  {net_class:18s} {len(members):7d} nets  {len(over):5d} over margin  {verdict}", file=out)
        for row in members[:count]:
            aggressors = ", ".join(f"{name} {coupling:.2f} fF {peak * 1e3:.1f} mV"
                                   for peak, name, coupling in row["aggressors"]) or row["basis"]
            mark = " (listed)" if hard and row["ratio"] > 1.0 and listed_entry(misses, level, row["net"]) else ""
            print(f"    {row['ratio']:6.3f}  {row['peak'] * 1e3:7.1f} mV / {row['margin'] * 1e3:5.0f} mV  "
                  f"Cc/C {row['share']:.2f}  {row['direction']:4s}  {row['net']}{mark}  [{aggressors}]", file=out)
    return failed


def write_table(path, rows):
    with open(path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["net", "class", "direction", "peak_mV", "margin_mV", "ratio", "basis", "driver",
                         "driver_instance", "hold_ohm", "wire_ohm", "total_fF", "switching_share", "receiver",
                         "aggressors"])
        for row in sorted(rows, key=lambda r: -r["ratio"]):
            receiver = row["receiver"]
            writer.writerow([row["net"], row["class"], row["direction"], f"{row['peak'] * 1e3:.3f}",
                             f"{row['margin'] * 1e3:.1f}", f"{row['ratio']:.4f}", row["basis"], row["driver"],
                             row["source"],
                             f"{row['resistance']:.0f}", f"{row['wire']:.0f}", f"{row['total']:.3f}", f"{row['share']:.3f}",
                             receiver[2] if receiver[0] == "port" else f"{receiver[1]}/{receiver[2]}",
                             " ".join(f"{name}:{coupling:.3f}:{peak * 1e3:.1f}"
                                      for peak, name, coupling in row["aggressors"])])


CONTEXT = {}


def level_job(job):
    """One level at one corner, in a process of its own"""
    level, corner = job
    started = time.time()
    context = CONTEXT
    nets, rename = build_level(level, context["top"], context["slice"])
    classes = Classes(nets, level, context["sram_pins"])
    slews = {mode: read_slews(os.path.join(context["slews"], f"{level}_{corner}_{mode}.tsv")) for mode in MODE_NAMES}
    work = Scene(corner, level, nets, rename, classes, context["margins"], context["holding"], context["vdd"], slews,
                 context["slice"], context["top"])
    rows = work.run()
    return level, corner, rows, dict(work.notes), work.quiet, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Glitch peaks from coupling against receiver margins")
    parser.add_argument("--levels", default="slice,top,flat")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--slews", required=True, help="folder with LEVEL_SCENE.tsv from the timer")
    parser.add_argument("--sram-lib", action="append", default=[])
    parser.add_argument("--out", required=True, help="folder for the report and tables")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--misses", help="listed victims: level, net and reason, tab-separated")
    parser.add_argument("--jobs", type=int, default=4, help="levels and corners at a time")
    arguments = parser.parse_args()
    started = time.time()

    failed = 0
    try:
        levels = arguments.levels.split(",")
        for level in levels:
            if level not in LEVELS:
                raise GlitchError(f"unknown level {level}")
        misses = read_misses(arguments.misses)
        matched = set()
        margins, holding, vdd = read_margins(arguments.margins)
        for corner in CORNER_NAMES:
            if corner not in vdd:
                raise GlitchError(f"margin table has no {corner} corner")
        sram_pins = sram_control_pins(arguments.sram_lib)
        if set(sram_pins) != set(SRAM_CELLS):
            raise GlitchError(f"SRAM views give {sorted(sram_pins)}, expected {list(SRAM_CELLS)}")
        top = Spef(arguments.top_spef)
        slice_spef = Spef(arguments.slice_spef)
        print(f"glitch: parasitics read, {len(top.nets)} top nets, {len(slice_spef.nets)} slice nets "
              f"({time.time() - started:.0f} s)")

        os.makedirs(arguments.out, exist_ok=True)
        CONTEXT.update(top=top, slice=slice_spef, sram_pins=sram_pins, margins=margins, holding=holding, vdd=vdd,
                       slews=arguments.slews)
        jobs = [(level, corner) for level in levels for corner in CORNER_NAMES]
        with multiprocessing.get_context("fork").Pool(min(arguments.jobs, len(jobs))) as pool:
            results = pool.map(level_job, jobs, chunksize=1)
        with open(os.path.join(arguments.out, "glitch_report.txt"), "w") as summary:
            for level, corner, by_mode, notes, quiet, seconds in results:
                for mode in MODE_NAMES:
                    scene = f"{corner}_{mode}"
                    rows = by_mode[mode]
                    for stream in (sys.stdout, summary):
                        scene_failed = report(level, scene, rows, arguments.worst, notes, quiet[mode], stream,
                                              misses, matched)
                    failed += scene_failed
                    write_table(os.path.join(arguments.out, f"glitch_{level}_{scene}.csv"), rows)
                print(f"glitch: {level} {corner} took {seconds:.0f} s")
    except (GlitchError, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"glitch: {type(error).__name__}: {error}")
        print("glitch: FAIL")
        return 1

    elapsed = time.time() - started
    stale = sorted(entry for entry in misses if entry[0] in levels and entry not in matched)
    unjudged = [entry for entry in misses if entry[0] not in levels]
    if unjudged:
        print(f"glitch: note: {len(unjudged)} listed victims of levels not run are not judged")
    for level, net in stale:
        print(f"glitch: listed victim {net} at {level} is within its margin in every scene")
    if failed or stale:
        print(f"glitch: {failed} unlisted scene victims of the hard classes over their margin, {len(stale)} listed "
              f"victims within it ({elapsed:.0f} s)")
        print("glitch: FAIL")
        return 1
    if matched:
        print(f"glitch: no unlisted victim of the hard classes over its margin ({elapsed:.0f} s)")
        print(f"glitch: OPEN, {len(matched)} listed victims over their margin remain ({arguments.misses})")
        return 0
    print(f"glitch: no victim of the hard classes over its margin ({elapsed:.0f} s)")
    print("glitch: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
