#!/usr/bin/env python3
# ============================================================================
# buffer_census.py
# Buffers and hold cells of the top, by origin and net class
# ============================================================================

import argparse
import collections
import csv
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_BLOCK = "ormara_slice=" + os.path.join(REPOSITORY, "rtl", "slice", "ormara_slice.sv")

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INPUT_PINS = re.compile(r"^([A-E]\d?|CI|CLK|SE|SI|ENA|SETN|RESETN)$")

# ----------------------------------------------------------------------------
# Origins by instance name
# ----------------------------------------------------------------------------

# Checked in order, on the name without its escape. Every instance must
# match one row, and an unknown prefix goes to the other row only when it
# is given with --other.
ORIGINS = [
    (r"load_slew\d+", "load_slew", "design repair"),
    (r"max_cap\d+", "max_cap", "design repair"),
    (r"max_length\d+", "max_length", "design repair"),
    (r"fanout\d+", "fanout", "design repair"),
    (r"wire\d+", "wire", "design repair"),
    (r"rebuffer\d+", "rebuffer", "timing repair"),
    (r"split\d+", "split", "timing repair"),
    (r"remap\d+", "remap", "timing repair"),
    (r"hold\d+", "hold", "hold repair"),
    (r"held_branch\d+", "held_branch", "repeaters on held nets"),
    (r"input\d+", "input", "port buffers"),
    (r"output\d+", "output", "port buffers"),
    (r"clkbuf_\S+", "clock tree", "clock tree"),
    (r"clk_(trunk|htree|top_tap|balance)\S*", "clock tree", "clock trunk and H-tree"),
    (r"_\d+_(_\d+)?", "synthesis", "synthesis"),
    (r"u_[a-z_]+\.\S+", "synthesis", "synthesis, unit names"),
]

ORIGIN_ROWS = ["load_slew", "max_cap", "max_length", "fanout", "wire", "rebuffer", "split", "remap",
               "hold", "held_branch", "input", "output", "clock tree", "synthesis", "other"]

CLASSES = ["clock", "scan", "reset", "ports", "ring/config", "spine", "internal"]

# ----------------------------------------------------------------------------
# Design names
# ----------------------------------------------------------------------------

CLOCK_PORTS = {"core_clk", "ring_clk"}
SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)(\[\d+\])?$")
RESET_PORTS = {"core_rst_n", "ring_rst_n"}

BLOCK_CLOCK_PINS = {"core_clk"}
BLOCK_SCAN_PINS = {"scan_in", "scan_out", "scan_en", "test_mode"}
BLOCK_RESET_PINS = {"rst_n"}
BLOCK_CONFIG_PINS = re.compile(r"^cfg_")

RESET_UNIT = "u_reset_tree"
CONFIG_UNITS = {"u_ring_node", "u_config_regs"}
SPINE_UNITS = {"u_request_steer", "u_response_collect", "u_axi_manager", "u_migration_sequencer"}

# The merge chains run along the spine one stage a column, so a net inside
# either chain counts as a spine bus although it stays in u_axi_manager.
MERGE_CHAINS = ("u_axi_manager.u_read_chain", "u_axi_manager.u_write_chain")

PORT_TAG = "(port)"
SCAN_TAG = "(scan)"
SLICE_TAG = "(slice)"
SLICE_CONFIG_TAG = "(slice cfg)"


class CensusError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<bad>\S)
)""", re.X | re.S)


class Tokens:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        self.path = path
        self.kinds = []
        self.values = []
        self.places = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind is None or kind == "comment":
                continue
            if kind == "bad":
                self.index = len(self.kinds)
                self.places.append(match.start(kind))
                self.fail(f"unexpected character {match.group(kind)!r}")
            self.kinds.append(kind)
            self.values.append(match.group(kind))
            self.places.append(match.start(kind))
        self.index = 0

    def fail(self, message):
        place = self.places[self.index] if self.index < len(self.places) else len(self.text)
        line = self.text.count("\n", 0, place) + 1
        raise CensusError(f"{self.path}:{line}: {message}")

    def done(self):
        return self.index >= len(self.kinds)

    def peek(self):
        if self.done():
            self.fail("file ends inside a statement")
        return self.kinds[self.index], self.values[self.index]

    def take(self, expected=None):
        self.peek()
        value = self.values[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind == "escaped":
            self.index += 1
            return value[1:]
        if kind == "name":
            self.index += 1
            return value
        self.fail(f"expected a name, found {value!r}")

    def integer(self):
        kind, value = self.peek()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an integer, found {value!r}")
        self.index += 1
        return int(value)


class Netlist:
    def __init__(self):
        self.name = None
        self.port_bits = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []


def read_range(tokens):
    tokens.take("[")
    left = tokens.integer()
    tokens.take(":")
    right = tokens.integer()
    tokens.take("]")
    return left, right


def span(left, right):
    step = -1 if left >= right else 1
    return range(left, right + step, step)


def constant_bits(tokens, text):
    width = text.split("'")[0] if "'" in text else ""
    if "'" not in text:
        tokens.fail(f"unsized constant {text!r} in a connection")
    return ["1'bconstant"] * (int(width) if width else 1)


def read_expression(tokens, netlist):
    kind, value = tokens.peek()
    if value == "{":
        tokens.take("{")
        bits = read_expression(tokens, netlist)
        while tokens.peek()[1] == ",":
            tokens.take(",")
            bits += read_expression(tokens, netlist)
        tokens.take("}")
        return bits
    if kind == "number":
        tokens.take()
        return constant_bits(tokens, value)
    name = tokens.identifier()
    if tokens.peek()[1] == "[":
        tokens.take("[")
        left = tokens.integer()
        right = left
        if tokens.peek()[1] == ":":
            tokens.take(":")
            right = tokens.integer()
        tokens.take("]")
        return [f"{name}[{bit}]" for bit in span(left, right)]
    if name in netlist.buses:
        left, right = netlist.buses[name]
        return [f"{name}[{bit}]" for bit in span(left, right)]
    return [name]


def read_netlist(path):
    tokens = Tokens(path)
    netlist = Netlist()

    tokens.take("module")
    netlist.name = tokens.identifier()
    tokens.take("(")
    while tokens.peek()[1] != ")":
        tokens.identifier()
        if tokens.peek()[1] == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")

    while True:
        if tokens.done():
            tokens.fail("file ends without endmodule")
        kind, word = tokens.peek()
        if word == "endmodule" and kind == "name":
            tokens.take()
            break

        if kind == "name" and word in ("input", "output", "inout", "wire"):
            tokens.take()
            bounds = read_range(tokens) if tokens.peek()[1] == "[" else None
            while True:
                name = tokens.identifier()
                if bounds:
                    netlist.buses[name] = bounds
                if word != "wire":
                    for bit in ([f"{name}[{index}]" for index in span(*bounds)] if bounds else [name]):
                        netlist.port_bits[bit] = word
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue

        if kind == "name" and word == "assign":
            tokens.take()
            target = read_expression(tokens, netlist)
            tokens.take("=")
            source = read_expression(tokens, netlist)
            tokens.take(";")
            if len(target) != len(source):
                tokens.fail("assign with unequal widths")
            netlist.aliases += list(zip(target, source))
            continue

        if kind == "name" and word in ("module", "parameter", "localparam", "reg", "always", "initial",
                                       "supply0", "supply1", "tri", "specify", "function", "generate"):
            tokens.fail(f"unexpected statement {word!r} in a flat netlist")

        if kind not in ("name", "escaped"):
            tokens.fail(f"unknown statement starting {word!r}")
        cell = tokens.identifier()
        if tokens.peek()[1] == "=":
            tokens.fail(f"unknown statement starting {cell!r}")
        if tokens.peek()[0] not in ("name", "escaped"):
            tokens.fail(f"instance of {cell} without a name")
        name = tokens.identifier()
        if name in netlist.instances:
            tokens.fail(f"instance {name} given twice")
        tokens.take("(")
        pins = []
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] != ".":
                tokens.fail(f"{name}: connection by position, not by pin name")
            tokens.take(".")
            pin = tokens.identifier()
            tokens.take("(")
            bits = [] if tokens.peek()[1] == ")" else read_expression(tokens, netlist)
            tokens.take(")")
            pins.append((pin, bits))
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        netlist.instances[name] = (cell, pins)

    if not tokens.done():
        tokens.fail("text after endmodule; a flat netlist holds one module")
    if not netlist.instances:
        raise CensusError(f"{path}: no instances")
    return netlist


def read_block_pins(argument):
    if "=" not in argument:
        raise CensusError(f"--block takes MODULE=FILE, not {argument!r}")
    module, path = argument.split("=", 1)
    with open(path) as stream:
        text = stream.read()
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?\((.*?)\);", text, re.S)
    if header is None:
        raise CensusError(f"{path}: no header of module {module}")
    body = re.sub(r"//[^\n]*", "", header.group(1))
    pins = {}
    for declaration in body.split(","):
        words = re.findall(r"[A-Za-z_]\w*", declaration)
        direction = next((word for word in words if word in ("input", "output", "inout")), None)
        if direction is None or not words:
            raise CensusError(f"{path}: unread port declaration {declaration.strip()!r}")
        pins[words[-1]] = direction
    return module, pins


# ----------------------------------------------------------------------------
# Cells and origins
# ----------------------------------------------------------------------------

def origin_of(name, others):
    for pattern, row, step in ORIGINS:
        if re.fullmatch(pattern, name):
            return row, pattern
    for prefix in others:
        if name.startswith(prefix):
            return "other", re.escape(prefix) + r"\S*"
    return None, None


def group_of(name):
    for chain in MERGE_CHAINS:
        if name.startswith(chain + "."):
            return chain
    return name.split(".", 1)[0]


def cell_size(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else cell


class Design:
    def __init__(self, netlist, blocks, others):
        self.netlist = netlist
        self.blocks = blocks
        self.physical = 0
        self.block_instances = []
        self.cells = {}
        self.origins = {}
        self.patterns = collections.Counter()
        self.units = {}
        self.buffers = set()
        self.clock_tree = set()
        self.sequential = set()
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        unknown = []

        # An assign joins its target to its source net
        for target, source in netlist.aliases:
            if target in self.alias or (netlist.port_bits.get(target) == "input"):
                raise CensusError(f"assign to net {target}, which has a driver")
            self.alias[target] = source

        for name, (cell, pins) in netlist.instances.items():
            if PHYSICAL_ONLY.match(cell):
                self.physical += 1
                continue
            if cell in blocks:
                if not re.fullmatch(r"u_slice\d+", name):
                    unknown.append(name)
                self.block_instances.append(name)
                self.cells[name] = cell
                self.connect_block(name, cell, pins)
                continue
            base = cell_size(cell)
            if base == cell:
                raise CensusError(f"{name}: cell {cell} is neither a kit cell nor a block")
            row, pattern = origin_of(name, others)
            if row is None:
                unknown.append(name)
                continue
            self.cells[name] = cell
            self.origins[name] = row
            self.patterns[pattern] += 1
            if "." in name and name.startswith("u_"):
                self.units[name] = group_of(name)
            is_clock_tree = row == "clock tree" and base.startswith(("BUF", "INV"))
            if base.startswith(("BUF", "HB")) or is_clock_tree:
                self.buffers.add(name)
            if is_clock_tree:
                self.clock_tree.add(name)
            if SEQUENTIAL.match(base):
                self.sequential.add(name)
            self.connect_cell(name, cell, pins)

        if unknown:
            shown = ", ".join(sorted(unknown)[:8])
            raise CensusError(f"{len(unknown)} instance names match no origin row: {shown}")

        for port, direction in netlist.port_bits.items():
            if direction == "input":
                self.set_driver(self.net(port), ("port", port, None))
            elif direction == "output":
                self.loads[self.net(port)].append(("port", port, None))
            else:
                raise CensusError(f"inout port {port}")

        for name in self.buffers:
            if len(self.inputs[name]) != 1 or len(self.outputs[name]) != 1:
                raise CensusError(f"{name}: buffer {self.cells[name]} without one input and one output")

        read = sum(self.patterns.values()) + len(self.block_instances) + self.physical
        if read != len(netlist.instances):
            raise CensusError(f"{read} instances sorted out of {len(netlist.instances)} read")

    def net(self, bit):
        for _ in range(len(self.alias) + 1):
            if bit not in self.alias:
                return bit
            bit = self.alias[bit]
        raise CensusError(f"assign loop at net {bit}")

    def set_driver(self, net, endpoint):
        if net in self.driver:
            raise CensusError(f"net {net} has two drivers: {self.driver[net][1]} and {endpoint[1]}")
        self.driver[net] = endpoint

    def connect_cell(self, name, cell, pins):
        self.inputs[name] = []
        self.outputs[name] = []
        for pin, bits in pins:
            bits = [self.net(bit) for bit in bits]
            if len(bits) > 1:
                raise CensusError(f"{name}: pin {pin} of {cell} takes {len(bits)} bits")
            if pin in OUTPUT_PINS:
                for net in bits:
                    self.set_driver(net, ("cell", name, pin))
                    self.outputs[name].append(net)
            elif INPUT_PINS.match(pin):
                for net in bits:
                    self.loads[net].append(("cell", name, pin))
                    self.inputs[name].append(net)
            else:
                raise CensusError(f"{name}: pin {pin} of {cell} has no known direction")

    def connect_block(self, name, cell, pins):
        directions = self.blocks[cell]
        for pin, bits in pins:
            if pin not in directions:
                raise CensusError(f"{name}: {cell} has no pin {pin}")
            for net in map(self.net, bits):
                if directions[pin] == "output":
                    self.set_driver(net, ("block", name, pin))
                elif directions[pin] == "input":
                    self.loads[net].append(("block", name, pin))
                else:
                    raise CensusError(f"{name}: inout pin {pin}")


# ----------------------------------------------------------------------------
# Nets through buffers
# ----------------------------------------------------------------------------

class Walker:
    def __init__(self, design):
        self.design = design
        self.leaf_memo = {}
        self.root_memo = {}
        self.forward = {}
        self.backward = {}

    def root(self, net):
        seen = []
        while True:
            if net in self.root_memo:
                endpoint = self.root_memo[net]
                break
            endpoint = self.design.driver.get(net)
            if net.startswith("1'b"):
                endpoint = ("constant", net, None)
            if endpoint is None:
                raise CensusError(f"net {net} has no driver")
            if endpoint[0] == "cell" and endpoint[1] in self.design.buffers:
                if net in seen:
                    raise CensusError(f"buffer loop at net {net}")
                seen.append(net)
                net = self.design.inputs[endpoint[1]][0]
                continue
            break
        for passed in seen:
            self.root_memo[passed] = endpoint
        return endpoint

    def leaves(self, net):
        if net in self.leaf_memo:
            return self.leaf_memo[net]
        self.leaf_memo[net] = None
        found = []
        for endpoint in self.design.loads.get(net, []):
            if endpoint[0] == "cell" and endpoint[1] in self.design.buffers:
                below = self.leaves(self.design.outputs[endpoint[1]][0])
                if below is None:
                    raise CensusError(f"buffer loop at {endpoint[1]}")
                found += below
            else:
                found.append(endpoint)
        self.leaf_memo[net] = found
        return found

    # Groups that a cell's logic cone reaches, stopping at registers, cells
    # named after a unit, ports and slice pins
    def endpoint_tags(self, endpoint, upstream):
        kind, name, pin = endpoint
        if kind == "port":
            return frozenset([SCAN_TAG if SCAN_PORTS.match(name) else PORT_TAG])
        if kind == "block":
            if pin in BLOCK_SCAN_PINS:
                return frozenset([SCAN_TAG])
            return frozenset([SLICE_CONFIG_TAG if BLOCK_CONFIG_PINS.match(pin) else SLICE_TAG])
        if kind == "constant":
            return frozenset()
        if name in self.design.units:
            return frozenset([self.design.units[name]])
        if name in self.design.sequential:
            raise CensusError(f"register {name} carries no unit name")
        return self.cone(name, upstream)

    def cone(self, name, upstream):
        memo = self.backward if upstream else self.forward
        if name in memo:
            if memo[name] is None:
                raise CensusError(f"combinational loop through {name}")
            return memo[name]
        memo[name] = None
        tags = set()
        if upstream:
            for net in self.design.inputs[name]:
                tags |= self.endpoint_tags(self.root(net), True)
        else:
            for net in self.design.outputs[name]:
                for endpoint in self.leaves(net):
                    tags |= self.endpoint_tags(endpoint, False)
        memo[name] = frozenset(tags)
        return memo[name]

    def tags(self, endpoint, upstream):
        kind, name, pin = endpoint
        if kind == "cell" and name in self.design.units:
            return frozenset([self.design.units[name]])
        return self.endpoint_tags(endpoint, upstream)


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

def classify(walker, driver, loads):
    kind, name, pin = driver
    load_pins = {(load[0], load[2]) for load in loads}
    load_ports = {load[1] for load in loads if load[0] == "port"}
    block_pins = {load[2] for load in loads if load[0] == "block"}
    if kind == "block":
        block_pins.add(pin)

    if (kind == "port" and name in CLOCK_PORTS) or (kind == "cell" and pin == "GCLK") \
            or ("cell", "CLK") in load_pins or block_pins & BLOCK_CLOCK_PINS:
        return "clock"

    # A cell lies inside a group when its cone reaches that group alone. The
    # driver's cone is taken upstream and each load's cone downstream.
    source = walker.tags(driver, True)
    targets = [walker.tags(load, False) for load in loads]
    inside = set()
    for tags in [source] + targets:
        if len(tags) == 1:
            inside |= tags
    reached = set(source).union(*targets)

    scan_ports = {port for port in load_ports if SCAN_PORTS.match(port)}
    if (kind == "port" and SCAN_PORTS.match(name)) or scan_ports \
            or ("cell", "SI") in load_pins or ("cell", "SE") in load_pins or block_pins & BLOCK_SCAN_PINS \
            or SCAN_TAG in inside:
        return "scan"

    if (kind == "port" and name in RESET_PORTS) or RESET_UNIT in inside \
            or ("cell", "RESETN") in load_pins or ("cell", "SETN") in load_pins or block_pins & BLOCK_RESET_PINS:
        return "reset"

    if kind == "port" or load_ports or PORT_TAG in inside:
        return "ports"

    config_pins = {block_pin for block_pin in block_pins if BLOCK_CONFIG_PINS.match(block_pin)}
    if inside & (CONFIG_UNITS | {SLICE_CONFIG_TAG}) or config_pins:
        return "ring/config"

    parties = {group for group in reached if group.split(".")[0] in SPINE_UNITS or group == SLICE_TAG}
    if block_pins or SLICE_TAG in inside or inside.intersection(MERGE_CHAINS) or len(parties) >= 2:
        return "spine"

    return "internal"


def endpoint_label(endpoint):
    kind, name, pin = endpoint
    name = re.sub(r"\[\d+\]", "[*]", name)
    if kind == "port":
        return f"port {name}"
    if kind == "block":
        return re.sub(r"\d+$", "*", name) + "/" + pin
    if kind == "constant":
        return "constant"
    if re.fullmatch(r"_\d+_(_\d+)?", name) or re.fullmatch(r"[a-z_]+\d+", name):
        return f"logic/{pin}"
    return f"{re.sub(r'[$].*', '', name)}/{pin}"


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

def census(design, walker):
    table = collections.defaultdict(collections.Counter)
    sizes = collections.defaultdict(collections.Counter)
    drivers = collections.defaultdict(collections.Counter)
    for name in sorted(design.buffers):
        origin = design.origins[name]
        sizes[origin][cell_size(design.cells[name])] += 1
        if name in design.clock_tree:
            table[origin]["clock"] += 1
            continue
        driver = walker.root(design.inputs[name][0])
        loads = walker.leaves(design.outputs[name][0])
        net_class = classify(walker, driver, loads)
        table[origin][net_class] += 1
        drivers[net_class][endpoint_label(driver)] += 1

    # Totals as printed
    for name, rows in [("classes", rows_of(table)[0]), ("library cells", size_rows(sizes)[1])]:
        counted = sum(row[-1] for row in rows)
        if counted != len(design.buffers):
            raise CensusError(f"{name} hold {counted} cells against {len(design.buffers)} buffers")
    return table, sizes, drivers


def size_key(size):
    match = re.match(r"([A-Z]+)x?(\d+)(\D*)", size)
    if not match:
        return (size, 0, "")
    return (match.group(1), int(match.group(2)), match.group(3))


def rows_of(table):
    rows = []
    for origin in ORIGIN_ROWS:
        if origin in table:
            counts = [table[origin][name] for name in CLASSES]
            rows.append([origin] + counts + [sum(counts)])
    totals = [sum(row[index] for row in rows) for index in range(1, len(CLASSES) + 2)]
    return rows, ["total"] + totals


def size_rows(sizes):
    columns = sorted({size for row in sizes.values() for size in row}, key=size_key)
    rows = []
    for origin in ORIGIN_ROWS:
        if origin in sizes:
            counts = [sizes[origin][size] for size in columns]
            rows.append([origin] + counts + [sum(counts)])
    totals = [sum(row[index] for row in rows) for index in range(1, len(columns) + 2)]
    return columns, rows, ["total"] + totals


def text_table(header, rows, first=12):
    widths = [max(first, len(header[0]))] + [max(len(str(value)), 6) for value in header[1:]]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  " + "  ".join(cells))
    return lines


def rst_table(caption, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    body = [rule, "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                             for index, (value, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        body.append("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                              for index, (value, width) in enumerate(zip(row, widths))))
    body.append(rule)
    return lines + ["   " + line.rstrip() for line in body] + [""]


def main():
    parser = argparse.ArgumentParser(description="Count the buffers and hold cells of a routed top netlist "
                                                 "by origin and by the class of the net that each serves.")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[],
                        help=f"MODULE=FILE, a hard block and the Verilog of its header (default {DEFAULT_BLOCK})")
    parser.add_argument("--other", action="append", default=[], metavar="PREFIX",
                        help="name prefix counted in the other row")
    parser.add_argument("--csv", metavar="FILE", help="origin by class table as CSV")
    parser.add_argument("--rst", metavar="FILE", help="origin by class and size tables as RST")
    parser.add_argument("--drivers", type=int, default=0, metavar="N",
                        help="list the N commonest original drivers of each class")
    arguments = parser.parse_args()

    try:
        blocks = dict(read_block_pins(block) for block in (arguments.block or [DEFAULT_BLOCK]))
        netlist = read_netlist(arguments.netlist)
        design = Design(netlist, blocks, arguments.other)
        walker = Walker(design)
        table, sizes, drivers = census(design, walker)
    except (CensusError, OSError) as error:
        print(f"buffer census: {error}", file=sys.stderr)
        return 1

    # Instances
    placed = len(design.cells)
    lines = [f"netlist {arguments.netlist} (module {netlist.name})", "", "Instances"]
    for label, count in [(f"all, less {design.physical} physical-only", placed),
                         ("slices", len(design.block_instances)),
                         ("rest", placed - len(design.block_instances)),
                         ("buffers and hold cells", len(design.buffers))]:
        lines.append(f"  {label:<32}{count:>7}")

    # Prefixes
    lines += ["", "Name prefixes"]
    header = ["pattern", "origin", "step", "instances", "buffers"]
    prefix_rows = []
    for pattern, row, step in ORIGINS + [(re.escape(prefix) + r"\S*", "other", "listed as other")
                                         for prefix in arguments.other]:
        buffers = sum(1 for name in design.buffers if re.fullmatch(pattern, name))
        prefix_rows.append([pattern, row, step, design.patterns[pattern], buffers])
    prefix_rows.append([r"u_slice\d+", "slice", "hard block", len(design.block_instances), 0])
    widths = [max(len(str(row[index])) for row in [header] + prefix_rows) for index in range(5)]
    for row in [header] + prefix_rows:
        lines.append("  " + "  ".join([str(row[0]).ljust(widths[0]), str(row[1]).ljust(widths[1]),
                                       str(row[2]).ljust(widths[2]), str(row[3]).rjust(widths[3]),
                                       str(row[4]).rjust(widths[4])]))

    # Origin by class
    rows, totals = rows_of(table)
    class_header = ["origin"] + CLASSES + ["total"]
    lines += ["", "Buffers and hold cells by origin and net class"]
    lines += text_table(class_header, rows + [totals])

    # Sizes
    columns, cell_rows, cell_totals = size_rows(sizes)
    lines += ["", "Buffers and hold cells by origin and library cell"]
    lines += text_table(["origin"] + columns + ["total"], cell_rows + [cell_totals])

    if arguments.drivers:
        lines += ["", "Commonest original drivers by class"]
        for net_class in CLASSES:
            for label, count in drivers[net_class].most_common(arguments.drivers):
                lines.append(f"  {net_class:<12} {count:>6}  {label}")
    print("\n".join(lines))

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(class_header)
            writer.writerows(rows + [totals])
    if arguments.rst:
        text = rst_table("Buffers and hold cells by origin and net class", class_header, rows + [totals])
        text += rst_table("Buffers and hold cells by origin and library cell",
                          ["origin"] + columns + ["total"], cell_rows + [cell_totals])
        with open(arguments.rst, "w") as stream:
            stream.write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
