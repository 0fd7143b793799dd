#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chains traced through stitched gate netlists
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.aliases = {}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.bit_nets = {}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise TraceError(f"unreadable text in netlist: {skipped.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    if text[position:].strip():
        raise TraceError(f"unreadable text in netlist: {text[position:].strip()[:40]!r}")
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise TraceError(f"{self.path}: unexpected end of netlist")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise TraceError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{self.path}: assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                self.instance(module, keyword)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "constant":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            return bus_bits(value, module.ranges[value])
        return [value]

    def instance(self, module, master):
        if self.peek() == "#":
            raise TraceError(f"{self.path}: parameterized instance of {master} in {module.name}")
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def bus_bits(name, bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        return [f"constant:{text}"] * (int(width) if width else 1)
    return [f"constant:{digit}" for digit in digits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            modules.update(Parser(tokenize(stream.read()), path).modules())
    return modules


# ----------------------------------------------------------------------------
# Cell pin directions from the cell models
# ----------------------------------------------------------------------------

def read_cell_outputs(paths):
    outputs = {}
    current = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = match.group(1)
                outputs.setdefault(current, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]?\s*$", line)
            if match and current:
                outputs[current].update(name.strip() for name in match.group(1).split(",") if name.strip())
    return outputs


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.scan_flops = []

        for name, kind in module.ports.items():
            if kind == "input":
                bits = bus_bits(name, module.ranges[name]) if name in module.ranges else [name]
                for bit in bits:
                    self.drivers[bit] = ("port", bit)

        for instance in module.instances:
            if SCAN_FLOP.match(instance.master):
                self.scan_flops.append(instance)
            outputs = self.output_pins(instance, modules, cell_outputs)
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = self.pin_bit(instance, pin, index, len(bits), modules)
                    instance.bit_nets[pin_bit] = bit
                    if bit.startswith("constant:"):
                        continue
                    if pin_bit not in outputs:
                        self.loads.setdefault(self.resolve(bit), []).append((instance, pin_bit))
                        continue
                    if bit in self.drivers:
                        raise TraceError(f"{module.name}: net {bit} has two drivers")
                    self.drivers[bit] = (instance, pin_bit)

    @staticmethod
    def output_pins(instance, modules, cell_outputs):
        if instance.master in modules:
            child = modules[instance.master]
            pins = set()
            for name, kind in child.ports.items():
                if kind == "output":
                    pins.update(bus_bits(name, child.ranges[name]) if name in child.ranges else [name])
            return pins
        if instance.master not in cell_outputs:
            raise TraceError(f"no model gives the pins of {instance.master} ({instance.name})")
        return cell_outputs[instance.master]

    @staticmethod
    def pin_bit(instance, pin, index, width, modules):
        child = modules.get(instance.master)
        if child is None or pin not in child.ranges:
            return pin
        msb, lsb = child.ranges[pin]
        if width != abs(msb - lsb) + 1:
            raise TraceError(f"{instance.name}: {pin} has {width} bits connected")
        return f"{pin}[{msb - index if msb >= lsb else msb + index}]"

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.connectivity = {}
        self.fanout_cache = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules, self.cell_outputs)
        return self.connectivity[name]

    # Walks back from an output port bit to the input port bit that feeds
    # it, and gives the flops from input to output and the inversions
    def trace(self, module_name, output_bit, prefix=""):
        netlist = self.of(module_name)
        flops = []
        inversions = 0
        net = output_bit
        visited = set()
        while True:
            net = netlist.resolve(net)
            if net is None or net.startswith("constant:"):
                raise TraceError(f"{module_name}: {describe(flops, prefix)} is fed by {net or 'nothing'}")
            if net in visited:
                raise TraceError(f"{module_name}: the chain to {output_bit} closes on itself at {net}")
            visited.add(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                raise TraceError(f"{module_name}: net {net} ({describe(flops, prefix)}) has no driver")
            if driver[0] == "port":
                flops.reverse()
                return driver[1], flops, inversions
            instance, pin = driver
            master = instance.master
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(prefix + instance.name)
                inversions += 1
                net = single(instance, "SI")
            elif BUFFER.match(master):
                net = single(instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = single(instance, "A")
            elif master in self.modules:
                port, inner, inner_inversions = self.trace(master, pin, f"{prefix}{instance.name}/")
                flops.extend(reversed(inner))
                inversions += inner_inversions
                net = instance.bit_nets.get(port)
            else:
                raise TraceError(f"{module_name}: {describe(flops, prefix)} is driven by "
                                 f"{master} {instance.name}/{pin}, which is no scan path")


    # Walks forward from an input port bit through buffers, inverters and
    # lower levels, and gives every load that is not a scan flop's SI
    def fanout(self, module_name, input_bit, prefix=""):
        key = (module_name, input_bit)
        if key in self.fanout_cache:
            return [(prefix + where, what) for where, what in self.fanout_cache[key][0]], self.fanout_cache[key][1]
        netlist = self.of(module_name)
        outputs = {}
        for name, kind in netlist.module.ports.items():
            if kind == "output":
                for bit in bus_bits(name, netlist.module.ranges[name]) if name in netlist.module.ranges else [name]:
                    outputs.setdefault(netlist.resolve(bit), []).append(bit)
        faults = []
        scan_inputs = 0
        stack = [input_bit]
        visited = set()
        while stack:
            net = netlist.resolve(stack.pop())
            if net in visited:
                continue
            visited.add(net)
            for port in outputs.get(net, []):
                faults.append((port, "output port"))
            for instance, pin in netlist.loads.get(net, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    scan_inputs += 1
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    stack.append(single(instance, "Y"))
                elif master in self.modules:
                    inner, count = self.fanout(master, pin, f"{instance.name}/")
                    faults.extend(inner)
                    scan_inputs += count
                else:
                    faults.append((f"{instance.name}/{pin}", master))
        self.fanout_cache[key] = (faults, scan_inputs)
        return [(prefix + where, what) for where, what in faults], scan_inputs


def single(instance, pin):
    bits = instance.pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def describe(flops, prefix):
    return f"the scan input of {flops[-1]}" if flops else f"the path from {prefix or 'the'} port"


# ----------------------------------------------------------------------------
# Chain files written by the stitch
# ----------------------------------------------------------------------------

def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 7:
            current = {
                "index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                "clock": fields[4], "length": int(fields[5]), "parity": int(fields[6]), "flops": [],
            }
            chains[current["index"]] = current
        elif current is not None and len(fields) == 4 and fields[0].isdigit():
            if int(fields[0]) != current["index"] or int(fields[1]) != len(current["flops"]) + 1:
                raise TraceError(f"{path}:{number}: stage out of order")
            current["flops"].append(fields[3].replace("\\", ""))
        else:
            raise TraceError(f"{path}:{number}: unread line: {line.strip()}")
    if not chains:
        raise TraceError(f"{path}: no chain listed")
    return chains


def compare_with_file(tracer, module_name, chains, path):
    faults = []
    traced = set()
    for index, listed in sorted(chains.items()):
        try:
            start, flops, inversions = tracer.trace(module_name, listed["scan_out"])
        except TraceError as error:
            faults.append(f"chain {index}: {error}")
            continue
        traced.update(flops)
        if start != listed["scan_in"]:
            faults.append(f"chain {index}: reaches {start}, listed from {listed['scan_in']}")
        if len(flops) != listed["length"] or len(listed["flops"]) != listed["length"]:
            faults.append(f"chain {index}: {len(flops)} flops traced, {listed['length']} listed")
        if inversions % 2 != listed["parity"]:
            faults.append(f"chain {index}: parity {inversions % 2} traced, {listed['parity']} listed")
        for stage, (found, expected) in enumerate(zip(flops, listed["flops"]), 1):
            if found != expected:
                faults.append(f"chain {index}: stage {stage} is {found}, listed {expected}")
                break
    orphans = [flop.name for flop in tracer.of(module_name).scan_flops if flop.name not in traced]
    if orphans and not faults:
        faults.append(f"{len(orphans)} scan flops of {module_name} on no chain, first {orphans[0]}")
    for fault in faults:
        print(f"scan trace: {module_name} against {path}: {fault}")
    return not faults


# ----------------------------------------------------------------------------
# Testbench tables
# ----------------------------------------------------------------------------

def write_tables(path, results):
    lengths = ", ".join(str(result[1]) for result in results)
    parities = ", ".join(str(result[2]) for result in results)
    with open(path, "w") as stream:
        stream.write(f"localparam int CHAINS = {len(results)};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"localparam int CHAIN_PARITY [CHAINS] = '{{{parities}}};\n")


def write_instance(path, module, clocks):
    connections = []
    for name in module.port_order:
        kind = module.ports[name]
        if name in clocks:
            connections.append(f".{name}(scan_clock)")
        elif name in ("scan_in", "scan_out", "scan_en", "test_mode"):
            connections.append(f".{name}({name})")
        elif kind == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    with open(path, "w") as stream:
        stream.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--top", required=True, help="module that the testbench drives")
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, one per level")
    parser.add_argument("--cells", action="append", required=True, help="cell model file, for pin directions")
    parser.add_argument("--chains", action="append", default=[], metavar="MODULE=FILE",
                        help="chain file written by the stitch of MODULE")
    parser.add_argument("--clock", action="append", default=[], help="clock port driven in shift")
    parser.add_argument("--out", required=True, help="folder for the testbench's tables")
    arguments = parser.parse_args()

    status = 0
    try:
        modules = read_netlists(arguments.netlist)
        cell_outputs = read_cell_outputs(arguments.cells)
    except (OSError, TraceError) as error:
        print(f"scan trace: {error}")
        return 1
    if arguments.top not in modules:
        print(f"scan trace: no module {arguments.top} in the netlists")
        return 1
    tracer = Tracer(modules, cell_outputs)

    # Every level against its own stitch report
    listed = {}
    for entry in arguments.chains:
        module_name, _, path = entry.partition("=")
        if module_name not in modules:
            print(f"scan trace: no module {module_name} for {path}")
            status = 1
            continue
        try:
            chains = read_chain_file(path)
            listed[module_name] = chains
            if not compare_with_file(tracer, module_name, chains, path):
                status = 1
        except (OSError, TraceError) as error:
            print(f"scan trace: {error}")
            status = 1

    # Whole chains from the driven module's ports
    top = modules[arguments.top]
    if "scan_out" not in top.ranges:
        print(f"scan trace: {arguments.top} has no scan_out bus")
        return 1
    msb, lsb = top.ranges["scan_out"]
    results = []
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        scan_out = f"scan_out[{index}]"
        try:
            start, flops, inversions = tracer.trace(arguments.top, scan_out)
            if start != f"scan_in[{index}]":
                raise TraceError(f"{scan_out} is fed from {start}")
            results.append((index, len(flops), inversions % 2, "traced"))
        except TraceError as error:
            print(f"scan trace: chain {index}: {error}")
            status = 1
            fallback = listed.get(arguments.top, {}).get(index)
            if fallback:
                results.append((index, fallback["length"], fallback["parity"], "listed"))
            else:
                results.append((index, 0, 0, "untraced"))

    for index, length, parity, source in results:
        print(f"scan trace: chain {index:2d}  {length:5d} flops  parity {parity}  {source}")

    # Every scan_in bit reaches scan inputs (SI) alone, which shift mode
    # alone selects, so its paths may be timed over the shift period
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        scan_in = f"scan_in[{index}]"
        try:
            faults, scan_inputs = tracer.fanout(arguments.top, scan_in)
        except TraceError as error:
            faults, scan_inputs = [(scan_in, str(error))], 0
        if scan_inputs == 0:
            faults.append((scan_in, "no scan input"))
        for where, what in faults[:5]:
            print(f"scan trace: {scan_in} reaches {where} ({what}), not only scan inputs")
        if faults:
            status = 1
        else:
            print(f"scan trace: {scan_in:12s} reaches {scan_inputs} scan inputs and nothing else")
    write_tables(f"{arguments.out}/scan_chains.svh", results)
    write_instance(f"{arguments.out}/scan_dut.svh", top, set(arguments.clock))
    print(f"scan trace: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
