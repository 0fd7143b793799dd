#!/usr/bin/env python3
# ============================================================================
# xtalk_windows.py
# Couplings charged by switching window overlap
# ============================================================================

"""Write the window view's parasitics of one crosstalk scene.

Each coupling of a victim net is grounded twice on the late side and not
at all on the early side when the aggressor can switch while the victim
does, and once on both sides when it cannot. The switching windows come
from the bound view's arrivals and slews, which contain every window that
a lesser charge gives, so the result stays a bound.
"""

import argparse
import math
import multiprocessing
import os
import pathlib
import sys


class WindowError(Exception):
    pass


# ----------------------------------------------------------------------------
# Pins and windows
# ----------------------------------------------------------------------------

ALWAYS = "always"


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e9 else None


def read_pins(path):
    periods = {}
    pins = {}
    inverters = None
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) < 2 or header[:2] != ["#", "period"] or len(header) % 2:
            raise WindowError("%s: no period line" % path)
        for index in range(2, len(header), 2):
            periods[header[index]] = float(header[index + 1])
        for line_number, line in enumerate(stream, 2):
            if line.startswith("# clock_inverters "):
                inverters = int(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 12:
                raise WindowError("%s:%d: %d fields, 12 expected" % (path, line_number, len(fields)))
            name, clocks, network = fields[0], fields[1], fields[2] == "1"
            values = [number(text) for text in fields[4:12]]
            amin_r, amax_r, amin_f, amax_f, slew_r, slew_f = values[2:8]
            spans = []
            for low, high, slew in ((amin_r, amax_r, slew_r), (amin_f, amax_f, slew_f)):
                if low is None or high is None:
                    spans.append(None)
                else:
                    pad = slew or 0.0
                    spans.append((low - pad, high + pad))
            pins[name] = (clocks, spans, values[0:2], network)
    if inverters is None:
        raise WindowError("%s: no clock_inverters line, so the table is cut short" % path)
    return periods, pins, inverters


class Window:
    """Switching times of one net, per transition, in one clock's time."""

    def __init__(self):
        self.clocks = set()
        self.edges = ([], [])
        self.network = False

    def add_pin(self, entry):
        clocks, spans, _, network = entry
        if clocks:
            self.clocks.update(clocks.split(","))
        self.network = self.network or network
        for edge, span in zip(self.edges, spans):
            if span is not None:
                edge.append(span)

    def merge(self, other):
        self.clocks |= other.clocks
        self.network = self.network or other.network
        for edge, spans in zip(self.edges, other.edges):
            edge.extend(spans)

    def settle(self, rising_only):
        # Rise and fall hulls are kept apart, since a clock net's two edges
        # are half a period apart and one hull over both would cover it.
        # As a victim, a clock net of trees without inverters is delayed
        # only on its rising edge.
        if not any(self.edges) or len(self.clocks) != 1:
            return ALWAYS
        hulls = [(min(low for low, _ in spans), max(high for _, high in spans)) if spans else None
                 for spans in self.edges]
        victim = [hulls[0]] if self.network and rising_only else hulls
        return (next(iter(self.clocks)), [hull for hull in hulls if hull], [hull for hull in victim if hull])


def overlaps(victim, aggressor, periods):
    if victim == ALWAYS or aggressor == ALWAYS:
        return True
    clock, _, victim_spans = victim
    other, aggressor_spans, _ = aggressor
    if clock != other:
        return True
    period = periods.get(clock)
    if not period or not victim_spans:
        return True
    for low, high in victim_spans:
        for other_low, other_high in aggressor_spans:
            if high - low >= period or other_high - other_low >= period:
                return True
            first = math.ceil((low - other_high) / period)
            last = math.floor((high - other_low) / period)
            if first <= last:
                return True
    return False


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


class Spef:
    """Name map, nets and their pins of one parasitics file."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.nets = []
        self.node_net = {}
        self.conns = {}
        section = None
        net = None
        with open(path) as stream:
            for line in stream:
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if section == "map":
                    if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                        key, _, value = line.partition(" ")
                        self.names[key] = unescape(value.strip())
                        continue
                    if not line.strip():
                        continue
                    section = None
                if line.startswith("*D_NET"):
                    fields = line.split()
                    net = fields[1]
                    self.nets.append(net)
                    self.conns[net] = []
                    section = "net"
                elif line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith(("*CAP", "*RES", "*END")):
                    section = None
                elif section == "conn" and line.startswith(("*I", "*P")):
                    fields = line.split()
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else "-"
                    self.conns[net].append((fields[0], fields[1], fields[2], cell))
                    self.node_net[fields[1]] = net
        if not self.nets:
            raise WindowError("%s: no nets" % path)

    def name(self, key):
        return self.names.get(key, unescape(key))

    def net_of_node(self, node):
        if node in self.node_net:
            return self.node_net[node]
        base, colon, _ = node.rpartition(":")
        if colon and base in self.conns:
            return base
        if node in self.conns:
            return node
        raise WindowError("%s: node %s belongs to no net" % (self.path, node))

    def pin_name(self, kind, node, prefix):
        if kind == "*P":
            return prefix + self.name(node)
        instance, _, pin = node.rpartition(":")
        return prefix + self.name(instance) + "/" + pin


# ----------------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------------

def net_windows(spef, prefix, pins):
    windows = {}
    for net in spef.nets:
        window = Window()
        for kind, node, _, _ in spef.conns[net]:
            entry = pins.get(spef.pin_name(kind, node, prefix))
            if entry is not None:
                window.add_pin(entry)
        windows[net] = window
    return windows


def join_boundaries(top, top_windows, slices):
    # A slice port net is the same wire as the top net on the slice's pin
    for instance, (spef, windows) in slices.items():
        ports = {spef.name(node): net for net in spef.nets
                 for kind, node, _, _ in spef.conns[net] if kind == "*P"}
        for net in top.nets:
            for kind, node, _, _ in top.conns[net]:
                if kind != "*I":
                    continue
                owner, _, pin = node.rpartition(":")
                if top.name(owner) != instance or pin not in ports:
                    continue
                inner = windows[ports[pin]]
                outer = top_windows[net]
                joined = Window()
                joined.merge(inner)
                joined.merge(outer)
                windows[ports[pin]] = joined
                top_windows[net] = joined


def rewrite(job):
    spef_path, prefix, label, settled, periods, out_dir = job
    spef = Spef(spef_path)
    windows = settled
    stats = []
    max_out = open(os.path.join(out_dir, label + ".max.spef.tmp"), "w")
    min_out = open(os.path.join(out_dir, label + ".min.spef.tmp"), "w")
    net = None
    section = None
    ground = 0.0
    couplings = {}
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                ground = 0.0
                couplings = {}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN")):
                section = None
            elif line.startswith("*END") and net is not None:
                total = sum(value for value, _ in couplings.values())
                active = sum(value for value, hit in couplings.values() if hit)
                ranked = sorted(couplings.items(), key=lambda item: -item[1][0])[:3]
                stats.append((prefix + spef.name(net), ground, total, active,
                              ";".join("%s=%.3f%s" % (prefix + spef.name(other), value * 1e3, "*" if hit else "")
                                       for other, (value, hit) in ranked),
                              " ".join("%s%s,%s,%s" % (kind[1], direction, spef.pin_name(kind, node, prefix), cell)
                                       for kind, node, direction, cell in spef.conns[net])))
                net = None
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    first, second, value = fields[1], fields[2], float(fields[3])
                    first_net = spef.net_of_node(first)
                    second_net = spef.net_of_node(second)
                    if first_net == net:
                        own, other_net = first, second_net
                    elif second_net == net:
                        own, other_net = second, first_net
                    else:
                        raise WindowError("%s: coupling %s in net %s touches neither side"
                                          % (spef_path, fields[0], net))
                    hit = overlaps(windows[net], windows[other_net], periods)
                    previous = couplings.get(other_net, (0.0, False))
                    couplings[other_net] = (previous[0] + value, previous[1] or hit)
                    late, early = (2.0, 0.0) if hit else (1.0, 1.0)
                    max_out.write("%s %s %.6g\n" % (fields[0], own, value * late))
                    min_out.write("%s %s %.6g\n" % (fields[0], own, value * early))
                    continue
                if len(fields) == 3:
                    ground += float(fields[2])
                elif fields:
                    raise WindowError("%s: cannot read capacitor line %r" % (spef_path, line.strip()))
            max_out.write(line)
            min_out.write(line)
    max_out.close()
    min_out.close()
    for side in ("max", "min"):
        os.replace(os.path.join(out_dir, label + ".%s.spef.tmp" % side),
                   os.path.join(out_dir, label + ".%s.spef" % side))
    return label, stats


def compare_ports(nominal_path, converted_path, corrections_path):
    """Ports that the converted budgets time more kindly than the nominal
    reference did, with the amount, which the report takes off their slack
    in the bound and window views."""
    _, nominal, _ = read_pins(nominal_path)
    _, converted, _ = read_pins(converted_path)
    if not converted:
        raise WindowError("%s: no ports" % converted_path)
    kinder = []
    harder = 0.0
    for name, (_, _, slacks, _) in converted.items():
        if name not in nominal:
            raise WindowError("%s: port %s is not in the nominal table" % (converted_path, name))
        reference = nominal[name][2]
        for side, index in (("setup", 0), ("hold", 1)):
            if (slacks[index] is None) != (reference[index] is None):
                raise WindowError("port %s is timed in one view only" % name)
            if slacks[index] is None:
                continue
            harder = max(harder, reference[index] - slacks[index])
            if slacks[index] - reference[index] > 0.05:
                kinder.append((name, side, slacks[index] - reference[index]))
    with open(corrections_path, "w") as stream:
        stream.write("port\tside\tkinder_ps\n")
        for name, side, amount in kinder:
            stream.write("%s\t%s\t%.2f\n" % (name, side, amount))
    print("xtalk windows: %d ports on the nominal reference time, at most %.1f ps harder, %d kinder by up to %.1f ps"
          % (len(converted), harder, len(kinder), max([amount for _, _, amount in kinder], default=0.0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check-ports", nargs=3, metavar=("NOMINAL", "CONVERTED", "CORRECTIONS"),
                        help="compare the port slacks of two pin tables, write the kinder ones and stop")
    parser.add_argument("--pins", help="pin table of the bound view")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("LABEL", "FILE"),
                        help="label (top, slice, or a slice instance such as u_slice0) and file")
    parser.add_argument("--out", help="folder for LABEL.max.spef and LABEL.min.spef")
    parser.add_argument("--stats", help="table of couplings by victim net")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if args.check_ports:
        try:
            compare_ports(*args.check_ports)
        except (WindowError, OSError) as error:
            print("xtalk windows: %s" % error, file=sys.stderr)
            return 1
        return 0
    if not (args.pins and args.spef and args.out and args.stats):
        parser.error("--pins, --spef, --out and --stats are needed")

    try:
        periods, pins, inverters = read_pins(args.pins)
        instances = [label for label, _ in args.spef if label.startswith("u_slice")]
        flat = bool(instances)
        parsed = {}
        for label, path in args.spef:
            prefix = label + "/" if label.startswith("u_slice") else ""
            if path not in parsed:
                parsed[path] = Spef(path)
            parsed[(label, "windows")] = net_windows(parsed[path], prefix, pins)

        if flat:
            top_path = dict(args.spef)["top"]
            slices = {label: (parsed[path], parsed[(label, "windows")])
                      for label, path in args.spef if label.startswith("u_slice")}
            join_boundaries(parsed[top_path], parsed[("top", "windows")], slices)

        os.makedirs(args.out, exist_ok=True)
        jobs = []
        for label, path in args.spef:
            prefix = label + "/" if label.startswith("u_slice") else ""
            settled = {net: window.settle(inverters == 0) for net, window in parsed[(label, "windows")].items()}
            jobs.append((path, prefix, label, settled, periods, args.out))
        del parsed

        with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
            results = pool.map(rewrite, jobs)
    except (WindowError, OSError) as error:
        print("xtalk windows: %s" % error, file=sys.stderr)
        return 1

    with open(args.stats, "w") as stream:
        stream.write("net\tground_ff\tcoupling_ff\tactive_ff\taggressors\tpins\n")
        for label, stats in results:
            for name, ground, total, active, ranked, pins_text in stats:
                stream.write("%s\t%.4f\t%.4f\t%.4f\t%s\t%s\n"
                             % (name, ground * 1e3, total * 1e3, active * 1e3, ranked, pins_text))

    count = sum(len(stats) for _, stats in results)
    total = sum(item[2] for _, stats in results for item in stats)
    active = sum(item[3] for _, stats in results for item in stats)
    print("xtalk windows: %d nets, coupling %.1f pF, %.1f%% of it in overlapping windows"
          % (count, total, 100.0 * active / total if total else 0.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
