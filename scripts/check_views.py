#!/usr/bin/env python3
# Hand-off views read back

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
# The specification's scan shift clock, 100 MHz
SHIFT_PERIOD_PS = 10000.0
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
SUPPLY_USES = {"POWER", "GROUND"}
RESULTS = []


def report(view, ok, message):
    RESULTS.append(ok)
    print(f"check_views: {view}: {'PASS' if ok else 'FAIL'} {message}", flush=True)


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# Netlist

def verilog_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def net_names(expression):
    return [verilog_name(name) for name in re.findall(r"\\\S+|[^\s,{}]+", expression)]


def read_netlist(path, design):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(design) + r"\b", text)
    if not start:
        raise ValueError(f"no module {design} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    netlist = {"ports": {}, "nets": set(), "cells": {}, "uses": {}, "pins": {}, "aliases": {}}
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    assign = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$")
    for statement in body.split(";")[1:]:
        match = declaration.match(statement)
        if match:
            kind, msb, lsb, name = match.groups()
            msb = None if msb is None else int(msb)
            lsb = None if lsb is None else int(lsb)
            for bit in bits(verilog_name(name), msb, lsb):
                netlist["nets"].add(bit)
                if kind != "wire":
                    netlist["ports"][bit] = kind
            continue
        match = assign.match(statement)
        if match:
            target, source = verilog_name(match.group(1)), verilog_name(match.group(2))
            netlist["aliases"][target] = source
            for net in (target, source):
                netlist["uses"][net] = netlist["uses"].get(net, 0) + 1
            continue
        match = instance.match(statement)
        if match:
            cell, name, connections = match.groups()
            name = verilog_name(name)
            netlist["cells"][name] = cell
            netlist["pins"][name] = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                nets = net_names(expression)
                netlist["pins"][name][pin] = nets
                for net in nets:
                    netlist["uses"][net] = netlist["uses"].get(net, 0) + 1
    return netlist


def constant(netlist, net):
    # Follow assigns, buffers and inverters back to a tie cell
    drivers = netlist.setdefault("drivers", {})
    if not drivers:
        for name, pins in netlist["pins"].items():
            for pin in ("Y", "H", "L"):
                for driven in pins.get(pin, []):
                    drivers[driven] = name
    for _ in range(20):
        net = netlist["aliases"].get(net, net)
        name = drivers.get(net)
        if name is None:
            return False
        cell = netlist["cells"][name]
        if cell.startswith(("TIEHI", "TIELO")):
            return True
        if not cell.startswith(("BUF", "INV", "HB")):
            return False
        net = netlist["pins"][name].get("A", [None])[0]
    return False


# DEF: die, pins and supply straps

def orient(box, x, y, orientation):
    x1, y1, x2, y2 = box
    corners = {
        "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
        "E": [(-y1, x1), (-y2, x2)], "W": [(y1, -x1), (y2, -x2)],
        "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
        "FE": [(y1, x1), (y2, x2)], "FW": [(-y1, -x1), (-y2, -x2)],
    }[orientation]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    units, die, pins, straps = 1000, None, {}, {}
    section = None
    current, shapes = None, []
    statement = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "SPECIALNETS":
                    break
            elif section == "PINS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                name = re.search(r"-\s+(\S+)", statement).group(1)
                use = re.search(r"\+\s+USE\s+(\w+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                rects = []
                if place:
                    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                    for layer, *box in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                        rects.append((layer, orient(tuple(int(value) for value in box), x, y, orientation)))
                pins[name] = {"use": use.group(1) if use else "SIGNAL",
                              "direction": direction.group(1) if direction else None, "rects": rects}
                statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current = words[1]
                    straps.setdefault(current, set())
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match and current:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    straps[current].add((layer, box))
    return units, die, pins, straps


# LEF abstract

def read_lef(path, units):
    macro, size, pins, obstructions = None, None, {}, []
    pin, layer, in_obs = None, None, False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions.append(layer)
            elif words[0] == "RECT" and pin:
                box = tuple(round(float(value) * units) for value in words[1:5])
                pins[pin]["rects"].append((layer, box))
    return macro, size, pins, obstructions


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    position = 0

    def group():
        nonlocal position
        kind = stream[position]
        position += 2
        arguments = []
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position].strip('"'))
            position += 1
        position += 1
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        if stream[position] == ";":
            position += 1
            return node
        position += 1
        while stream[position] != "}":
            name = stream[position]
            if stream[position + 1] == ":":
                value = []
                position += 2
                while stream[position] != ";":
                    value.append(stream[position].strip('"'))
                    position += 1
                    if stream[position] == "}":
                        break
                node["attrs"][name] = " ".join(value)
                if stream[position] == ";":
                    position += 1
            elif stream[position + 1] == "(":
                child = group()
                node["groups"].append(child)
            else:
                position += 1
        position += 1
        return node

    return group()


def liberty_pins(cell):
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for member in node["groups"]:
                if member["kind"] == "pin":
                    for name in member["args"]:
                        pins[name] = member
    return pins


def arcs(pin):
    found = set()
    for node in pin["groups"]:
        if node["kind"] == "timing":
            found.add((node["attrs"].get("related_pin", ""), node["attrs"].get("timing_type", "combinational")))
    return found


def first_delay(pin):
    for node in pin["groups"]:
        if node["kind"] == "timing" and node["attrs"].get("timing_type") in ("rising_edge", "falling_edge"):
            for table in node["groups"]:
                if table["kind"] == "cell_rise":
                    for values in table["groups"]:
                        if values["kind"] == "values":
                            return float(values["args"][0].split(",")[0])
    return None


# SPEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    design, names, ports, nets, instances = None, {}, {}, set(), set()
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                section = "*D_NET"
                name = words[1]
                nets.add(unescape(names.get(name, name)))
            elif words[0] == "*I" and section == "*D_NET":
                instance = words[1].rsplit(":", 1)[0]
                instances.add(unescape(names.get(instance, instance)))
            elif section == "*NAME_MAP" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and not words[0].startswith("*"):
                ports[unescape(names.get(words[0], words[0]))] = words[1]
    return design, ports, nets, instances


# Views written one corner a session, from constraints without drivers

# The SDC is sourced in a bare Tcl with every other command stubbed, as the
# view's session reads it, and each set_driving_cell that it would run is counted
STUB = r"""
proc unknown {args} { return "" }
rename source _source
proc source {args} {}
proc set_driving_cell {args} { puts DRIVER }
set ::env(TIMING_VIEW) 1
"""


def sdc_drivers(sdc):
    script = STUB + f"_source {{{sdc}}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise RuntimeError(result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "tclsh failed")
    return result.stdout.count("DRIVER")


def check_view_log(corner, path):
    view = f"Liberty {corner} session"
    if not os.path.exists(path):
        report(view, False, f"no log {path}")
        return
    read = [line.split()[1] for line in open(path) if line.startswith("read ")]
    libraries = [name for name in read if re.search(r"\.lib(\.gz)?$", name)]
    codes = {match.group(1) for name in libraries for match in [re.search(r"_(SS|TT|FF)_", name)] if match}
    codes |= {CORNER_CODES[match.group(1)] for name in libraries
              for match in [re.search(r"_(slow|typical|fast)\.lib", name)] if match}
    sdcs = [name for name in read if name.endswith(".sdc")]
    if codes != {CORNER_CODES[corner]}:
        report(view, False, f"cell libraries of corners {sorted(codes)} in {path}")
        return
    if len(sdcs) != 1:
        report(view, False, f"{len(sdcs)} SDC files read in {path}")
        return
    try:
        drivers = sdc_drivers(sdcs[0])
    except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
        report(view, False, f"{sdcs[0]} could not be read: {error}")
        return
    report(view, drivers == 0, f"{len(libraries)} libraries of {CORNER_CODES[corner]} only, "
           f"{sdcs[0]} sets {drivers} driving cells as a view")


# SDC as written: statements, exceptions and delays by port

def sdc_statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def statement_ports(statement, option):
    match = re.search(option + r"\s+(\[list .*?\]\]|\[get_ports \{[^}]*\}\])", statement)
    if not match:
        return set()
    return {name for group in re.findall(r"get_ports \{([^}]*)\}", match.group(1)) for name in group.split()}


def read_sdc(path):
    sdc = {"clocks": {}, "input_delay": set(), "output_delay": set(), "max_delay_from": set(),
           "setup_free_from": set(), "hold_free_from": set(), "setup_false_from": set(), "ports": set(),
           "held": {}}
    for statement in sdc_statements(path):
        words = statement.split()
        for group in re.findall(r"get_ports \{([^}]*)\}", statement):
            sdc["ports"].update(group.split())
        if words[0] == "create_clock":
            port = re.search(r"\[get_ports \{(\S+)\}\]", statement).group(1)
            sdc["clocks"][port] = float(words[words.index("-period") + 1])
        elif words[0] == "set_input_delay":
            sdc["input_delay"].update(re.findall(r"\[get_ports \{([^}]*)\}\]$", statement))
        elif words[0] == "set_output_delay":
            sdc["output_delay"].update(re.findall(r"\[get_ports \{([^}]*)\}\]$", statement))
        elif words[0] == "set_max_delay":
            sdc["max_delay_from"] |= statement_ports(statement, "-from")
        elif words[0] == "set_false_path" and "-hold" not in words and "-from" in words:
            sdc["setup_false_from"] |= statement_ports(statement, "-from")
        if words[0] == "set_false_path" and "-to" not in words and "-through" not in words:
            ports = statement_ports(statement, "-from")
            if "-hold" not in words:
                sdc["setup_free_from"] |= ports
            if "-setup" not in words:
                sdc["hold_free_from"] |= ports
        elif words[0] == "set_case_analysis":
            for group in re.findall(r"get_ports \{([^}]*)\}", statement):
                for port in group.split():
                    sdc["held"][port] = words[1]
    return sdc


# Checks of one level

def check_gds(path, design, die, units, allow_empty):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        report("GDS", False, f"top cells {tops}, not {design}")
        return
    box = layout.top_cell().dbbox()
    outline = tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top))
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells()]
    allowed = [name for name in empty if allow_empty and re.fullmatch(allow_empty, name)]
    unexpected = sorted(set(empty) - set(allowed))
    note = f", cells without layout as allowed: {sample(allowed)}" if allowed else ""
    report("GDS", outline == die and not unexpected,
           f"top cell {design}, {layout.cells()} cells, outline {outline} against die {die}{note}"
           + (f"; empty cells: {sample(unexpected)}" if unexpected else ""))


def check_netlist(netlist):
    ports, cells = netlist["ports"], netlist["cells"]
    scan_ports = [port for port in ports if re.match(r"scan_(in|out|en)\b", port)]
    registers = {name: cell for name, cell in cells.items() if re.match(r"(SDF|DFF|ASYNC_DFF)", cell)}
    scan = [name for name, cell in registers.items() if cell.startswith("SDF")]

    # The kit's scan flops have no asynchronous reset, so those registers stay plain
    plain = [name for name, cell in registers.items() if not cell.startswith("SDF")]
    unexpected = [name for name in plain if "ASR" not in registers[name]]
    ok = bool(scan_ports) and bool(scan) and not unexpected
    report("netlist", ok, f"{len(ports)} ports ({len(scan_ports)} scan), {len(cells)} instances, "
           f"{len(scan)} scan flops of {len(registers)} registers"
           + (f", with asynchronous reset and no scan: {sample(plain)}" if plain and not unexpected else "")
           + (f"; registers without scan: {sample(unexpected)}" if unexpected else ""))


def check_lef(lef, design, die, def_pins, straps, ports, order, units):
    macro, size, pins, obstructions = lef
    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if macro != design:
        problems.append(f"macro {macro}")
    if size != (width, height):
        problems.append(f"size {size} against die {(width, height)}")

    # Compare the signal pins with the ports and the DEF
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
    if set(signal) != set(ports):
        problems.append(f"pins not ports: {sample(set(signal) - set(ports))}; ports without pin: {sample(set(ports) - set(signal))}")
    moved = [name for name, pin in signal.items()
             if name in def_pins and sorted(pin["rects"]) != sorted(def_pins[name]["rects"])]
    if moved:
        problems.append(f"pins unlike the DEF: {sample(moved)}")
    wrong = [name for name, pin in signal.items() if name in ports and pin["direction"] != ports[name].upper()]
    if wrong:
        problems.append(f"directions unlike the netlist: {sample(wrong)}")

    # Supply pins on the DEF's pins or, where it has none, on its straps
    for use in sorted(SUPPLY_USES):
        if not [name for name, pin in supply.items() if pin["use"] == use]:
            problems.append(f"no {use} pin")
    for name, pin in supply.items():
        if name in def_pins:
            expected = set(def_pins[name]["rects"])
        else:
            expected = straps.get(name, set())
        if not pin["rects"] or not set(pin["rects"]) <= expected:
            problems.append(f"supply pin {name} not on the layout's {'pins' if name in def_pins else 'straps'}")
    layers = sorted({layer for pin in supply.values() for layer, _ in pin["rects"]})

    # Check edges and order
    edges = {"south": [], "west": [], "east": [], "north": []}
    for name, pin in signal.items():
        if not pin["rects"]:
            problems.append(f"pin {name} without shape")
            continue
        x1, y1, x2, y2 = pin["rects"][0][1]
        if y1 == 0:
            edges["south"].append((x1, name))
        elif x1 == 0:
            edges["west"].append((y1, name))
        elif x2 == width:
            edges["east"].append((y1, name))
        elif y2 == height:
            edges["north"].append((x1, name))
        else:
            problems.append(f"pin {name} off the edges")
    expected = {"south": [], "west": [], "east": [], "north": []}
    for group, name in order:
        expected[group if group in expected else "south"].append(name)
    for edge in expected:
        found = [name for _, name in sorted(edges[edge])]
        if found != expected[edge]:
            first = next((index for index, (a, b) in enumerate(zip(found, expected[edge])) if a != b),
                         min(len(found), len(expected[edge])))
            problems.append(f"{edge} edge holds {len(found)} pins against {len(expected[edge])} in the order, "
                            f"first difference at {first}")
    if not obstructions:
        problems.append("no obstructions")
    summary = (f"{macro} {size[0] / units:g} x {size[1] / units:g} um, {len(signal)} signal pins "
               + ", ".join(f"{len(edges[edge])} {edge}" for edge in edges if edges[edge])
               + f", supply {sorted(supply)} on {layers}, obstructions on {len(obstructions)} layers")
    report("LEF", not problems, summary + ("; " + "; ".join(problems) if problems else ""))




def check_liberty(corner, path, design, netlist, clocks, sdcs):
    ports = netlist["ports"]
    library = parse_liberty(path)
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    view = f"Liberty {corner}"
    if len(cells) != 1 or cells[0]["args"][0] != design:
        report(view, False, f"cells {[cell['args'] for cell in cells]}")
        return None
    pins = liberty_pins(cells[0])
    problems = []
    if set(pins) != set(ports):
        problems.append(f"pins not ports: {sample(set(pins) - set(ports))}; ports without pin: {sample(set(ports) - set(pins))}")
    wrong = [name for name, pin in pins.items() if name in ports and pin["attrs"].get("direction") != ports[name]]
    if wrong:
        problems.append(f"directions unlike the netlist: {sample(wrong)}")
    found_clocks = sorted(name for name, pin in pins.items() if pin["attrs"].get("clock") == "true")
    if found_clocks != sorted(clocks):
        problems.append(f"clock pins {found_clocks} against {sorted(clocks)}")

    # A check may be missing only where every mode leaves it out
    setup_free = set.intersection(*(sdc["setup_free_from"] for sdc in sdcs.values()))
    hold_free = set.intersection(*(sdc["hold_free_from"] for sdc in sdcs.values()))

    # Every input needs a setup and a hold check, every output a clocked arc
    unchecked, undriven, strangers, unused, tied, excused = [], [], [], [], [], []
    for name, pin in pins.items():
        found = arcs(pin)
        strangers += [related for related, _ in found if related and related.split()[0] not in pins]
        kinds = {kind for _, kind in found}
        if ports.get(name) == "input" and name not in clocks:
            setup = bool({"setup_rising", "setup_falling"} & kinds) or name in setup_free
            hold = bool({"hold_rising", "hold_falling"} & kinds) or name in hold_free
            if not kinds and not netlist["uses"].get(name):
                unused.append(name)
            elif not (setup and hold):
                unchecked.append(name + ("" if setup else " (setup)") + ("" if hold else " (hold)"))
            elif name in setup_free | hold_free:
                excused.append(name)
        elif ports.get(name) == "output" and not {"rising_edge", "falling_edge"} & kinds:
            if constant(netlist, name):
                tied.append(name)
            else:
                undriven.append(name)
    if unchecked:
        problems.append(f"inputs without a check that some mode times: {sample(unchecked)}")
    if undriven:
        problems.append(f"outputs without a clocked arc: {sample(undriven)}")
    if strangers:
        problems.append(f"arcs related to no pin: {sample(set(strangers))}")
    notes = []
    if unused:
        notes.append(f"{len(unused)} unread inputs without arcs ({sample(unused, 3)})")
    if tied:
        notes.append(f"{len(tied)} tied outputs without arcs ({sample(tied, 3)})")
    if excused:
        notes.append(f"checks left out by every mode on {sample(excused, 3)}")
    voltage = library["attrs"].get("nom_voltage")
    temperature = library["attrs"].get("nom_temperature")
    inputs = sum(1 for name in pins if ports.get(name) == "input")
    report(view, not problems, f"{len(pins)} pins ({inputs} inputs), clocks {found_clocks}, "
           f"{voltage} V, {temperature} C" + "".join(", " + note for note in notes)
           + ("; " + "; ".join(problems) if problems else ""))
    delays = [delay for name, pin in pins.items() if ports.get(name) == "output"
              for delay in [first_delay(pin)] if delay is not None]
    return sum(delays) / len(delays) if delays else None


def check_spef(corner, path, design, netlist):
    ports, nets, cells, uses = netlist["ports"], netlist["nets"], netlist["cells"], netlist["uses"]
    spef_design, spef_ports, spef_nets, instances = read_spef(path)
    problems = []
    if spef_design != design:
        problems.append(f"design {spef_design}")
    if set(spef_ports) != set(ports):
        problems.append(f"ports unlike the netlist: {sample(set(spef_ports) ^ set(ports))}")
    unknown = spef_nets - nets
    if unknown:
        problems.append(f"nets not in the netlist: {sample(unknown)}")
    connected = {net for net in nets if uses.get(net, 0) + (1 if net in ports else 0) >= 2
                 and net not in netlist["aliases"]}
    missing = connected - spef_nets
    if missing:
        problems.append(f"connected nets without parasitics: {sample(missing)}")
    strangers = instances - set(cells)
    if strangers:
        problems.append(f"instances not in the netlist: {sample(strangers)}")
    report(f"SPEF {corner}", not problems, f"{len(spef_nets)} nets of {len(nets)} in the netlist "
           f"({len(connected)} with two ends or more), {len(spef_ports)} ports"
           + ("; " + "; ".join(problems) if problems else ""))


def check_sdc(mode, sdc, ports, clocks):
    problems = []
    if sorted(sdc["clocks"]) != sorted(clocks) or not clocks:
        problems.append(f"clocks on {sorted(sdc['clocks'])}")
    if sdc["ports"] - set(ports):
        problems.append(f"ports not in the netlist: {sample(sdc['ports'] - set(ports))}")
    bounded = sdc["input_delay"] | sdc["max_delay_from"]
    free_in = [port for port, kind in ports.items() if kind == "input" and port not in clocks and port not in bounded]
    free_out = [port for port, kind in ports.items() if kind == "output" and port not in sdc["output_delay"]]
    if free_in or free_out:
        problems.append(f"ports without a delay: {sample(free_in + free_out)}")
    # Neither mode holds scan_en. Shift times it at the shift rate, and func
    # declares its setup paths false, since it is 0 in every functional cycle.
    scan_held = "scan_en" in sdc["held"]
    scan_false = "scan_en" in sdc["setup_false_from"]
    if scan_held:
        problems.append(f"scan_en held at {sdc['held']['scan_en']} in {mode}")
    if mode == "shift":
        fast = [port for port, period in sdc["clocks"].items() if period != SHIFT_PERIOD_PS]
        if fast:
            problems.append(f"clocks off the shift period of {SHIFT_PERIOD_PS:g} ps: {sample(fast)}")
        if scan_false:
            problems.append("scan_en setup false in shift")
    elif not scan_false:
        problems.append(f"scan_en setup not false in {mode}")
    scan_state = "held" if scan_held else "setup false" if scan_false else "timed"
    report(f"SDC {mode}", not problems, ", ".join(f"{port} {period:g} ps" for port, period in sdc["clocks"].items())
           + f", scan_en {scan_state}, {len(sdc['max_delay_from'])} inputs by a maximum delay"
           + ("; " + "; ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Read a level's hand-off views back")
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed level")
    parser.add_argument("--order", required=True, help="pin order: group and pin a line")
    parser.add_argument("--view-log", action="append", default=[], help="CORNER=LOG of the session that wrote a Liberty view")
    parser.add_argument("--allow-empty", help="pattern of GDS cells that may have no layout (black boxes)")
    arguments = parser.parse_args()
    design, folder = arguments.design, arguments.views

    # Check that every view is there
    files = {"gds": f"{design}.gds", "lef": f"{design}.lef", "v": f"{design}.v"}
    files.update({f"lib_{corner}": f"{design}_{corner}.lib" for corner in CORNERS})
    files.update({f"spef_{corner}": f"{design}_{corner}.spef" for corner in CORNERS})
    files.update({f"sdc_{mode}": f"{design}_{mode}.sdc" for mode in MODES})
    paths = {key: os.path.join(folder, name) for key, name in files.items()}
    missing = [path for path in list(paths.values()) + [arguments.def_file, arguments.order] if not os.path.exists(path)]
    report("files", not missing, f"{len(paths)} views in {folder}" + (f"; missing {sample(missing)}" if missing else ""))
    if missing:
        print(f"check_views {design}: {sum(RESULTS)} passed, {len(RESULTS) - sum(RESULTS)} failed")
        return 1

    # Read the layout, the netlist, the order and the constraints
    print(f"check_views: {design}: reading {arguments.def_file}, the netlist and the constraints", flush=True)
    units, die, def_pins, straps = read_def(arguments.def_file)
    netlist = read_netlist(paths["v"], design)
    ports = netlist["ports"]
    order = []
    for line in open(arguments.order):
        if line.strip() and not line.startswith("#"):
            group, name = line.split()[:2]
            order.append((group if group in ("west", "east", "north") else "south", name))
    sdcs = {mode: read_sdc(paths[f"sdc_{mode}"]) for mode in MODES}
    clocks = sorted(sdcs["func"]["clocks"])

    check_netlist(netlist)
    check_gds(paths["gds"], design, die, units, arguments.allow_empty)
    check_lef(read_lef(paths["lef"], units), design, die, def_pins, straps, ports, order, units)

    # Liberty of each corner, and clock-to-output in corner order
    delays = {}
    for corner in CORNERS:
        delays[corner] = check_liberty(corner, paths[f"lib_{corner}"], design, netlist, clocks, sdcs)
    if None in delays.values():
        report("Liberty corners", False, "no clock-to-output arc to compare")
    else:
        ordered = delays["fast"] < delays["typical"] < delays["slow"]
        report("Liberty corners", ordered, "mean clock-to-output, first table entry: "
               + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items()))
    logs = dict(entry.split("=", 1) for entry in arguments.view_log)
    for corner in CORNERS:
        if corner in logs:
            check_view_log(corner, logs[corner])
        else:
            report(f"Liberty {corner} session", False, "no log of the session given")

    for corner in CORNERS:
        check_spef(corner, paths[f"spef_{corner}"], design, netlist)
    for mode in MODES:
        check_sdc(mode, sdcs[mode], ports, clocks)

    failed = len(RESULTS) - sum(RESULTS)
    print(f"check_views {design}: {sum(RESULTS)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
