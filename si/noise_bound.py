#!/usr/bin/env python3
"""Static noise bound of routed nets"""

import argparse
import gzip
import heapq
import math
import re
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

COUNTING = ("clock", "reset", "scan_en", "data")
RECEIVER_CLASSES = ("clock", "reset", "scan_en", "data", "buffer", "logic", "port")

# Margin classes of the DC sweeps, with the held levels that are checked
# The asynchronous resets are active low, so only their released level is held.
MARGIN_CLASSES = {
    "clock": ("low", "high"),
    "clock gate": ("low", "high"),
    "async reset": ("high",),
    "scan enable": ("low", "high"),
    "data": ("low", "high"),
    "logic": ("low", "high"),
}
STARTED = time.time()


class InputError(Exception):
    pass


def progress(text):
    print(f"noise_bound: [{time.time() - STARTED:6.1f} s] {text}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# Liberty

GROUP = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|(\})')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
SIMPLE = re.compile(r'(\w+)\s*:\s*(?:"([^"]*)"|([^;"\n]*?))\s*;')
# The SRAM views leave out the semicolon after a complex attribute
COMPLEX = re.compile(r'(\w+)\s*\(([^)]*)\)\s*;?')


def attributes_of(text):
    found = {}
    for match in SIMPLE.finditer(text):
        found.setdefault(match.group(1), match.group(2) if match.group(2) is not None else match.group(3))
    for match in COMPLEX.finditer(text):
        found.setdefault(match.group(1), match.group(2))
    return found


class Group:
    __slots__ = ("kind", "name", "header", "start", "end", "children", "text")

    def __init__(self, kind, name, header, start, text):
        self.kind = kind
        self.name = name
        self.header = header
        self.start = start
        self.end = None
        self.children = []
        self.text = text

    def attributes(self):
        parts = []
        at = self.start
        for child in self.children:
            parts.append(self.text[at:child.header])
            at = child.end + 1
        parts.append(self.text[at:self.end])
        return attributes_of("".join(parts))


def scan_cell(text, start, end):
    root = Group("root", "", start, start, text)
    stack = [root]
    for match in GROUP.finditer(text, start, end):
        if match.group(3):
            if len(stack) == 1:
                raise InputError("a Liberty cell closes a group it never opened")
            stack.pop().end = match.start()
            if len(stack) == 1:
                break
        else:
            group = Group(match.group(1), match.group(2).strip().strip('"'), match.start(), match.end(), text)
            stack[-1].children.append(group)
            stack.append(group)
    if len(stack) != 1 or not root.children:
        raise InputError("unbalanced braces in a Liberty cell")
    return root.children[0]


def numbers(text):
    rows = re.findall(r'"([^"]*)"', text) or [text]
    return [[float(value) for value in row.replace("\\", " ").split(",") if value.strip()] for row in rows]


class Library:
    def __init__(self, path, header):
        self.path = path
        self.header = header
        attributes = attributes_of(header)
        time_unit = attributes.get("time_unit", "1ns").strip().lower()
        scales = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
        if time_unit not in scales:
            raise InputError(f"{path}: time unit {time_unit} not understood")
        self.time_ps = scales[time_unit]
        value, unit = attributes.get("capacitive_load_unit", "1,pf").replace(" ", "").lower().split(",")
        self.cap_ff = float(value) * {"ff": 1.0, "pf": 1000.0}[unit.strip('"')]
        self.voltage = float(attributes["nom_voltage"]) if "nom_voltage" in attributes else None
        lower = float(attributes.get("slew_lower_threshold_pct_rise", 20.0)) / 100.0
        upper = float(attributes.get("slew_upper_threshold_pct_rise", 80.0)) / 100.0
        derate = float(attributes.get("slew_derate_from_library", 1.0))
        self.slew_log = derate * math.log((1.0 - lower) / (1.0 - upper))
        self.templates = {}
        for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', header):
            body = attributes_of(match.group(2))
            template = {key: body[key].strip() for key in ("variable_1", "variable_2") if key in body}
            template.update({key: numbers(body[key])[0] for key in ("index_1", "index_2") if key in body})
            self.templates[match.group(1)] = template


class Table:
    def __init__(self, library, group):
        attributes = group.attributes()
        template = library.templates.get(group.name, {})
        self.axes = []
        for position in ("1", "2"):
            variable = template.get("variable_" + position)
            if "index_" + position in attributes:
                index = numbers(attributes["index_" + position])[0]
            else:
                index = template.get("index_" + position)
            if variable is not None and index is not None:
                self.axes.append((variable, index))
        if "values" not in attributes:
            raise InputError(f"{library.path}: table {group.kind} without values")
        self.values = numbers(attributes["values"])
        self.library = library

    def load_slope(self):
        """Largest slope against load at the smallest input slew, in ps/fF (kohm)."""
        variables = [axis[0] for axis in self.axes]
        if "total_output_net_capacitance" not in variables:
            return None
        load_at = variables.index("total_output_net_capacitance")
        loads = self.axes[load_at][1]
        series = self.values[0] if len(self.axes) == 1 or load_at == 1 else [row[0] for row in self.values]
        if len(series) != len(loads) or len(loads) < 2:
            return None
        slopes = []
        for at in range(len(loads) - 1):
            step = (loads[at + 1] - loads[at]) * self.library.cap_ff
            if step > 0:
                slopes.append((series[at + 1] - series[at]) * self.library.time_ps / step)
        return max(slopes) if slopes else None

    def largest(self):
        return max(max(row) for row in self.values) * self.library.time_ps


class Pin:
    __slots__ = ("name", "capacitance", "clock", "function", "hold_resistance", "checks", "arcs")

    def __init__(self, name):
        self.name = name
        self.capacitance = 0.0
        self.clock = False
        self.function = None
        self.hold_resistance = {"low": None, "high": None}
        self.checks = []
        self.arcs = 0


def read_pin(library, group, pins, names):
    attributes = group.attributes()
    for name in names:
        pin = pins.setdefault(name, Pin(name))
        capacitances = [float(attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                        if key in attributes]
        if capacitances:
            pin.capacitance = max(capacitances) * library.cap_ff
        if attributes.get("clock", "").strip() == "true":
            pin.clock = True
        if "function" in attributes:
            pin.function = attributes["function"].strip()

    for timing in group.children:
        if timing.kind != "timing":
            continue
        timing_attributes = timing.attributes()
        kind = timing_attributes.get("timing_type", "combinational").strip()
        related = timing_attributes.get("related_pin", "").strip().strip('"')
        tables = {child.kind: Table(library, child) for child in timing.children}

        # Keep the largest setup and hold for the sampling window
        if kind.startswith(("setup_", "hold_")):
            value = max(table.largest() for table in tables.values()) if tables else 0.0
            for name in names:
                pins[name].checks.append((kind, related, value))
            continue
        if kind.startswith(("recovery_", "removal_", "min_pulse", "skew_", "non_seq", "nochange")):
            continue

        # Take the holding resistance from the falling tables for a net held low, the rising ones for high
        for held, delay, transition in (("low", "cell_fall", "fall_transition"),
                                        ("high", "cell_rise", "rise_transition")):
            candidates = []
            if delay in tables and tables[delay].load_slope() is not None:
                candidates.append(tables[delay].load_slope() / math.log(2.0))
            if transition in tables and tables[transition].load_slope() is not None:
                candidates.append(tables[transition].load_slope() / library.slew_log)
            if not candidates:
                continue
            for name in names:
                pin = pins[name]
                pin.arcs += 1
                if pin.hold_resistance[held] is None or max(candidates) > pin.hold_resistance[held]:
                    pin.hold_resistance[held] = max(candidates)


def bus_members(library, cell, bus):
    bus_type = bus.attributes().get("bus_type", "").strip()
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', library.header + cell.text[cell.start:cell.end]):
        found = re.search(r'bit_width\s*:\s*(\d+)', match.group(2))
        if match.group(1) == bus_type and found:
            return [f"{bus.name}[{bit}]" for bit in range(int(found.group(1)))]
    raise InputError(f"{library.path}: bus {bus.name} of unknown width")


def read_liberty(paths, wanted):
    cells = {}
    gates = set()
    voltages = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                text = source.read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}") from None
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        starts = list(CELL.finditer(text))
        if not starts:
            raise InputError(f"{path}: no cell")
        library = Library(path, text[:starts[0].start()])
        voltages[path] = library.voltage

        for at, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[at + 1].start() if at + 1 < len(starts) else len(text)
            cell = scan_cell(text, match.start(), end)
            pins = {}
            for group in cell.children:
                if group.kind == "pin":
                    read_pin(library, group, pins, [unescape(group.name)])
                elif group.kind == "bus":
                    read_pin(library, group, pins, bus_members(library, cell, group))
                    for child in group.children:
                        if child.kind == "pin":
                            read_pin(library, child, pins, [unescape(child.name)])
            cells[name] = pins
            if "clock_gating_integrated_cell" in cell.attributes():
                gates.add(name)
    return cells, gates, voltages


# Parasitics

def read_spef(path):
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    header = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
              "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")
    state = None
    current = None
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    with source:
        for line_number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            where = f"{path}:{line_number}"
            if key == "*D_NET":
                current = {"raw": fields[1], "total": number(fields[2], where) * units["C"],
                           "conn": [], "couplings": [], "res": []}
                nets[fields[1]] = current
                state = None
            elif key in ("*CONN", "*CAP", "*RES") and current is not None:
                state = key
            elif key == "*END":
                state = None
                current = None
            elif state == "*CONN" and key in ("*P", "*I"):
                current["conn"].append((fields[1], key, fields[2]))
            elif state == "*CAP" and len(fields) == 4:
                current["couplings"].append((fields[1], fields[2], number(fields[3], where) * units["C"]))
            elif state == "*CAP" and len(fields) == 3:
                continue
            elif state == "*RES" and len(fields) == 4:
                current["res"].append((fields[1], fields[2], number(fields[3], where) * units["R"]))
            elif key == "*NAME_MAP":
                state = "map"
            elif key == "*PORTS":
                state = "ports"
            elif state == "map" and len(fields) == 2 and key.startswith("*"):
                names[key] = unescape(fields[1])
            elif state == "ports" and len(fields) == 2 and fields[1] in ("I", "O", "B"):
                continue
            elif key == "*C_UNIT":
                units["C"] = number(fields[1], where) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                units["R"] = number(fields[1], where) * {"OHM": 0.001, "KOHM": 1.0}[fields[2].upper()]
            elif key in header:
                continue
            else:
                raise InputError(f"{where}: line not understood: {line.strip()[:80]}")
    if not nets:
        raise InputError(f"{path}: no D_NET")
    return names, nets


def spef_name(names, raw):
    if raw.startswith("*"):
        if raw not in names:
            raise InputError(f"SPEF name {raw} not in the name map")
        return names[raw]
    return unescape(raw)


def resolve_parasitics(names, raw_nets):
    """Net name -> record whose couplings are (own node, aggressor net, fF)."""
    owner = {}
    for raw, net in raw_nets.items():
        net["name"] = spef_name(names, raw)
        for node, _, _ in net["conn"]:
            owner[node] = raw

    def node_net(node):
        if node in owner:
            return owner[node]
        prefix = node.split(":", 1)[0]
        return prefix if ":" in node and prefix in raw_nets else None

    nets = {}
    for raw, net in raw_nets.items():
        couplings = []
        for first, second, value in net["couplings"]:
            if node_net(first) == raw:
                own, other = first, node_net(second)
            elif node_net(second) == raw:
                own, other = second, node_net(first)
            else:
                raise InputError(f"coupling {first} {second} listed in net {net['name']} touches no node of it")
            if other is None:
                raise InputError(f"coupling {first} {second} of net {net['name']}: the far node is on no net")
            if value > 0.0:
                couplings.append((own, raw_nets[other]["name"], value))
        net["couplings"] = couplings
        nets[net["name"]] = net
    return nets


def wire_resistance(net):
    """Least resistance from the driver to every node, in kohm."""
    drivers = [node for node, kind, direction in net["conn"]
               if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")]
    if len(drivers) != 1:
        raise InputError(f"net {net['name']}: {len(drivers)} driver nodes in the SPEF")
    edges = {}
    for first, second, value in net["res"]:
        edges.setdefault(first, []).append((second, value))
        edges.setdefault(second, []).append((first, value))
    distance = {drivers[0]: 0.0}
    queue = [(0.0, drivers[0])]
    while queue:
        at, node = heapq.heappop(queue)
        if at > distance[node]:
            continue
        for other, value in edges.get(node, ()):
            if at + value < distance.get(other, math.inf):
                distance[other] = at + value
                heapq.heappush(queue, (at + value, other))
    return distance


# Net dump and margins

class Net:
    __slots__ = ("name", "driver", "cell", "slews", "arrivals", "receivers")


def read_dump(path):
    header = None
    clocks = {}
    sinks = {}
    nets = {}
    macros = set()
    ended = None
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    with source:
        for line_number, line in enumerate(source, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{line_number}"
            if kind == "net":
                if len(fields) < 12 or (len(fields) - 12) % 3:
                    raise InputError(f"{where}: net line with {len(fields)} fields")
                net = Net()
                net.name, net.driver, net.cell = fields[1:4]
                net.slews = None
                net.arrivals = None
                if net.cell != "-":
                    values = [number(value, where) for value in fields[4:12]]
                    net.slews = {"rise": (values[0], values[1]), "fall": (values[2], values[3])}
                    net.arrivals = {"rise": (values[4], values[5]), "fall": (values[6], values[7])}
                net.receivers = [tuple(fields[at:at + 3]) for at in range(12, len(fields), 3)]
                for _, _, receiver_class in net.receivers:
                    if receiver_class not in RECEIVER_CLASSES:
                        raise InputError(f"{where}: receiver class {receiver_class}")
                nets[net.name] = net
            elif kind == "sink" and len(fields) == 7:
                values = [number(value, where) for value in fields[3:7]]
                sinks[fields[1]] = {"rise": (values[0], values[1]), "fall": (values[2], values[3])}
            elif kind == "clock" and len(fields) == 3:
                clocks[fields[1]] = number(fields[2], where)
            elif kind == "macro" and len(fields) == 2:
                macros.add(fields[1])
            elif kind == "level" and len(fields) == 5:
                header = fields[1:]
            elif kind == "end" and len(fields) == 2:
                ended = int(fields[1])
            else:
                raise InputError(f"{where}: line not understood: {line.strip()[:80]}")
    if header is None or ended is None:
        raise InputError(f"{path}: no level line or no end line, so the dump is cut short")
    if ended != len(nets):
        raise InputError(f"{path}: {len(nets)} nets read, the end line says {ended}")
    if not clocks:
        raise InputError(f"{path}: no clock")
    return header, clocks, sinks, nets, macros


def read_margins(path, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if not lines or not lines[0].startswith("#"):
        raise InputError(f"{path}: the first line is not a comment")
    columns = ["corner", "vdd", "class", "held", "margin_v"]
    margins = {}
    vdd = None
    for line_number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == columns:
            continue
        where = f"{path}:{line_number}"
        if len(fields) != 5:
            raise InputError(f"{where}: {len(fields)} tab-separated columns, not 5")
        row = dict(zip(columns, fields))
        if row["held"] not in ("low", "high"):
            raise InputError(f"{where}: held is {row['held']}, not low or high")
        if row["class"] not in MARGIN_CLASSES:
            raise InputError(f"{where}: class {row['class']} is none of {', '.join(MARGIN_CLASSES)}")
        if row["corner"] == corner:
            vdd = number(row["vdd"], where)
            margins[(row["class"], row["held"])] = number(row["margin_v"], where)
    missing = [f"{name} held {held}" for name, helds in MARGIN_CLASSES.items() for held in helds
               if (name, held) not in margins]
    if missing:
        raise InputError(f"{path}: no margin at corner {corner} for {', '.join(missing)}")
    return vdd, margins


# Windows

def finite(pair):
    return all(math.isfinite(value) for value in pair) and pair[0] <= pair[1]


def overlaps(first, second, period):
    """Whether two windows meet in some cycle of the period."""
    width_first = first[1] - first[0]
    width_second = second[1] - second[0]
    if width_first + width_second >= period:
        return True
    start = (first[0] - second[0]) % period
    return start <= width_second or start + width_first >= period


def main():
    parser = argparse.ArgumentParser(description="Static noise bound of the routed nets of one level and corner")
    parser.add_argument("--dump", required=True, help="net dump of si/noise_nets.tcl")
    parser.add_argument("--spef", required=True, help="parasitics with couplings by pair")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the corner, macros included")
    parser.add_argument("--margins", required=True, help="noise margins by corner, class and held level")
    parser.add_argument("--out", required=True, help="folder for nets.tsv and summary.txt")
    args = parser.parse_args()
    try:
        return bound(args)
    except InputError as error:
        progress(f"FAIL cannot read the inputs: {error}")
        return 2
    except Exception:
        # Keep exit 1 for a glitch over the margin alone
        traceback.print_exc()
        progress("FAIL the bound stopped on an error of its own")
        return 3


def bound(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the dump and the margins
    header, clocks, sinks, dump, macro_cells = read_dump(args.dump)
    level, mode, corner = header[0], header[1], header[2]
    period = min(clocks.values())
    progress(f"{level}, mode {mode}, corner {corner}: {len(dump)} nets, {len(sinks)} clock pins in {args.dump}")
    margin_vdd, margins = read_margins(args.margins, corner)

    # Read the Liberty of every driver and receiver cell
    wanted = {net.cell.split("/")[0] for net in dump.values() if net.cell != "-"}
    wanted |= {cell for net in dump.values() for _, cell, _ in net.receivers if cell != "-"}
    cells, gates, voltages = read_liberty(args.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise InputError(f"no Liberty cell for {', '.join(missing[:5])}{' and more' if len(missing) > 5 else ''}")
    vdd = Counter(value for value in voltages.values() if value is not None).most_common(1)[0][0]
    if abs(vdd - margin_vdd) > 0.001:
        raise InputError(f"the margins hold {margin_vdd} V at {corner}, the cell libraries {vdd} V")
    others = [f"{Path(path).name} ({value} V)" for path, value in voltages.items() if value is not None and value != vdd]
    progress(f"Liberty of {len(cells)} cells, VDD {vdd} V" + (f"; at another supply: {', '.join(others)}" if others else ""))

    # Read the parasitics
    names, raw_nets = read_spef(args.spef)
    parasitics = resolve_parasitics(names, raw_nets)
    progress(f"{len(parasitics)} nets in {args.spef}")
    unknown = [name for name in parasitics if name not in dump]
    if unknown:
        raise InputError(f"{len(unknown)} SPEF nets not in the dump, such as {unknown[0]}")

    def driver_pin(net):
        if net.cell == "-":
            raise InputError(f"net {net.name} has no single driver ({net.driver or 'none'})")
        cell, pin = net.cell.split("/") if "/" in net.cell else (net.cell, net.driver.rsplit("/", 1)[-1])
        if pin not in cells[cell]:
            raise InputError(f"net {net.name}: no pin {pin} on {cell} in the Liberty")
        return cells[cell][pin]

    def constant(net):
        pin = driver_pin(net)
        return pin.arcs == 0 and pin.function in ("0", "1")

    # Follow buffer and inverter trees to the classes that they reach
    driven_by = {}
    for net in dump.values():
        if net.cell != "-" and "/" not in net.cell:
            driven_by.setdefault(net.driver.rsplit("/", 1)[0], []).append(net.name)
    reached = {}

    def reach(name):
        if name not in reached:
            reached[name] = set()
            found = set()
            for pin, _, receiver_class in dump[name].receivers:
                if receiver_class == "buffer":
                    for output in driven_by.get(pin.rsplit("/", 1)[0], ()):
                        found |= reach(output)
                else:
                    found.add(receiver_class)
            reached[name] = found
        return reached[name]

    # Look up the margin of one receiver pin by its Liberty pin
    lowest = {held: min(value for (_, each), value in margins.items() if each == held) for held in ("low", "high")}

    def margin(receiver_class, cell, pin_name, held):
        if cell == "-":
            return lowest[held]
        pin = cells[cell].get(pin_name)
        if pin is None:
            raise InputError(f"no pin {pin_name} on {cell} in the Liberty")
        # A macro has no gate of its own to sweep, so its pins take the lowest margin
        if cell in macro_cells:
            return lowest[held]
        if receiver_class == "reset":
            name = "async reset"
        elif cell in gates and not pin.clock:
            name = "clock gate"
        elif receiver_class == "scan_en":
            name = "scan enable"
        elif pin.clock:
            name = "clock"
        elif pin.checks:
            name = "data"
        else:
            name = "logic"
        return margins[(name, held)] if held in MARGIN_CLASSES[name] else None

    # Find the sampling windows of a register, clock gate or macro data pin
    def sampling(pin_name, cell):
        instance, port = pin_name.rsplit("/", 1)
        pin = cells[cell].get(port)
        if pin is None or not pin.checks:
            return None
        setup = {}
        hold = {}
        for kind, related, value in pin.checks:
            table = setup if kind.startswith("setup") else hold
            key = (related, "rise" if kind.endswith("rising") else "fall")
            table[key] = max(table.get(key, -math.inf), value)
        windows = []
        for related, edge in set(setup) | set(hold):
            arrival = sinks.get(f"{instance}/{related}")
            if arrival is None or not finite(arrival[edge]):
                return None
            start = arrival[edge][0] - setup.get((related, edge), 0.0)
            windows.append((start, max(start, arrival[edge][1] + hold.get((related, edge), 0.0))))
        return windows

    # Bound every net
    rows = []
    over = Counter()
    through_trees = Counter()
    counted = []
    coupled = 0
    unwindowed = 0
    unchecked = 0
    windowed = 0
    narrowed = 0
    for name in sorted(dump):
        net = dump[name]
        spef = parasitics.get(name)
        if spef is None and net.receivers:
            raise InputError(f"net {name} has receivers but no parasitics")
        if spef is None or not spef["couplings"]:
            rows.append((name, net.driver, net.cell, 0.0, 0.0, 0, "", "", 0.0, 0.0, "", "", "", 0.0, 0.0, "no", "no", ""))
            continue
        coupled += 1
        pin = driver_pin(net)
        tied = constant(net)
        if not tied and pin.arcs == 0:
            raise InputError(f"net {name}: driver {net.cell} of {net.driver} has no delay table")
        distance = wire_resistance(spef)
        total = spef["total"]
        for receiver, cell, _ in net.receivers:
            if cell != "-":
                port = receiver.rsplit("/", 1)[1]
                if port not in cells[cell]:
                    raise InputError(f"net {name}: no pin {port} on {cell} in the Liberty")
                total += cells[cell][port].capacitance

        # Sum the couplings by aggressor, each weighted by the wire resistance to its node
        aggressors = {}
        for node, other, value in spef["couplings"]:
            if node not in distance:
                raise InputError(f"net {name}: coupling node {node} is not connected to the driver")
            entry = aggressors.setdefault(other, [0.0, 0.0])
            entry[0] += value
            entry[1] += value * distance[node]
        coupling = sum(entry[0] for entry in aggressors.values())

        # Take each aggressor's current through the holding and wire resistance (Devgan's metric)
        terms = {"low": [], "high": []}
        for other, (value, weighted) in aggressors.items():
            aggressor = dump.get(other)
            if aggressor is None:
                raise InputError(f"aggressor {other} of {name} not in the dump")
            if constant(aggressor):
                continue
            for held, edge in (("low", "rise"), ("high", "fall")):
                fastest = min(aggressor.slews[edge])
                if not math.isfinite(fastest) or fastest <= 0.0:
                    raise InputError(f"aggressor {other} of {name} has no {edge} slew ({fastest})")
                resistance = pin.hold_resistance[held]
                if resistance is None and not tied:
                    raise InputError(f"net {name}: driver {net.cell} has no {edge} table")
                devgan = None if tied else vdd * (value * resistance + weighted) / fastest
                terms[held].append((other, value, devgan, fastest, aggressor.arrivals[edge],
                                    max(aggressor.slews[edge])))

        # Cap the sum by charge sharing, which alone bounds a tie cell's net
        def peak(chosen):
            charge = vdd * sum(term[1] for term in chosen) / total
            return charge if tied else min(charge, sum(term[2] for term in chosen))

        full = {held: peak(terms[held]) for held in ("low", "high")}
        helds = (("high",) if pin.function == "1" else ("low",)) if tied else ("low", "high")
        settle = 3.0 * max(pin.hold_resistance["low"] or 0.0, pin.hold_resistance["high"] or 0.0) * total

        # Hold each receiver against its margin
        worst = None
        classes_over = set()
        for receiver, cell, receiver_class in net.receivers:
            counting_class = receiver_class
            if receiver_class == "buffer":
                found = set()
                for output in driven_by.get(receiver.rsplit("/", 1)[0], ()):
                    found |= reach(output)
                counting_class = next((each for each in COUNTING if each in found), "logic")
            port = cells[cell].get(receiver.rsplit("/", 1)[-1]) if cell != "-" else None
            # A clock gate's latch is open only while its clock is low, where the gate holds
            # its output low, so its enable is windowed like a register's data pin
            windowing = receiver_class == "data" or (
                receiver_class == "clock" and port is not None and port.checks and not port.clock)
            for held in helds:
                value = full[held]
                if windowing:
                    windows = sampling(receiver, cell)
                    if windows is None:
                        unwindowed += 1
                    else:
                        chosen = []
                        for term in terms[held]:
                            switching, slowest = term[4], term[5]
                            glitch = (switching[0] - slowest, switching[1] + slowest + settle)
                            if not finite(switching) or any(overlaps(glitch, each, period) for each in windows):
                                chosen.append(term)
                        value = peak(chosen)
                        windowed += 1
                        narrowed += len(chosen) < len(terms[held])
                limit = margin(receiver_class, cell, receiver.rsplit("/", 1)[-1], held)
                if limit is None:
                    continue
                counts = counting_class in COUNTING
                if value > limit:
                    classes_over.add((counting_class, receiver_class == "buffer"))
                key = (counts and value > limit, counts, value - limit)
                if worst is None or key > worst[0]:
                    worst = (key, receiver, counting_class, held, value, limit, counts)
        if worst is None:
            # Mark the net unchecked where no receiver's held level is checked (a reset pin tied low)
            unchecked += 1
            worst = (None, net.receivers[0][0] if net.receivers else "-", "unchecked", helds[0],
                     full[helds[0]], math.nan, False)
        _, receiver, counting_class, held, value, limit, counts = worst
        violated = value > limit
        ranked = sorted(terms[held], key=lambda term: -(term[2] if term[2] is not None else term[1]))
        listing = " ".join(f"{term[0]}:{term[1]:.2f}fF:{term[3]:.1f}ps" for term in ranked[:3])
        resistances = [f"{pin.hold_resistance[each]:.3f}" if pin.hold_resistance[each] is not None else "tie"
                       for each in ("low", "high")]
        rows.append((name, net.driver, net.cell, total, coupling, len(aggressors), *resistances,
                     full["low"], full["high"], counting_class, held, receiver, value, limit,
                     "yes" if counts else "no", "yes" if violated else "no", listing))
        for each_class in {each for each, _ in classes_over}:
            over[each_class] += 1
        for each_class in {each for each, tree in classes_over if tree}:
            through_trees[each_class] += 1
        if violated and counts:
            counted.append(name)
        if coupled % 20000 == 0:
            progress(f"{coupled} coupled nets bounded")

    # Write the table and the summary
    with open(out / "nets.tsv", "w") as table:
        table.write("# noise bound by net: capacitance in fF, holding resistance in kohm, bounds and margins in V\n")
        table.write("\t".join(("net", "driver", "driver_cell", "c_total", "c_coupling", "aggressors",
                               "r_hold_low", "r_hold_high", "bound_low", "bound_high", "class", "held",
                               "receiver", "bound", "margin", "counting", "over", "top_aggressors")) + "\n")
        for row in rows:
            table.write("\t".join(f"{field:.4f}" if isinstance(field, float) else str(field) for field in row) + "\n")

    ranked = sorted((row for row in rows if row[5]), key=lambda row: (row[15] == "yes", row[13] - row[14]), reverse=True)
    summary = [
        f"noise bound of {level}, mode {mode}, corner {corner}, VDD {vdd} V",
        f"inputs: {args.dump} {args.spef} {args.margins}",
        f"nets: {len(dump)} in the dump, {coupled} with couplings, all {coupled} bounded",
        f"windowed receivers (data pins and clock gate enables, each held level): {windowed}, "
        f"narrowed by the windows: {narrowed}, without a window and counted in full: {unwindowed}",
        f"coupled nets with no receiver whose held level is checked: {unchecked}",
        "nets over the margin by receiver class (clock, reset, scan_en and data count, logic and port are listed),",
        "with those that reach the class through buffers or inverters:",
    ]
    for each_class in ("clock", "reset", "scan_en", "data", "logic", "port"):
        summary.append(f"  {each_class:8s} {over[each_class]:7d}  through buffers {through_trees[each_class]:7d}")
    summary.append("worst ten (net, class, held, bound V, margin V, receiver, aggressors name:Cc:slew):")
    for row in ranked[:10]:
        summary.append(f"  {row[0]}  {row[10]} {row[11]} {row[13]:.4f} {row[14]:.4f}  {row[12]}  {row[17]}")
    if counted:
        summary.append(f"FAIL {len(counted)} counting nets over the margin, such as {' '.join(counted[:5])}")
    else:
        summary.append("PASS no counting net over the margin")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        progress(line)
    return 1 if counted else 0


if __name__ == "__main__":
    sys.exit(main())
