#!/usr/bin/env python3
"""Crosstalk cross-check of one routed net in ngspice"""

import argparse
import json
import re
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from noise_margin import (CORNERS, PLATFORM, ROOT, CellLibrary, Failure, Liberty, held_levels,  # noqa: E402
                          read_table, run_ngspice)

RECEIVER_OUTPUT_LOAD = 0.5e-15

# Flop and clock-gate drivers get their state from a clock pulse at
# PRESET_TIME, and no edge may come before EARLIEST_EDGE. The victim
# switches at VICTIM_EDGE.
PRESET_TIME = 50e-12
EARLIEST_EDGE = 350e-12
VICTIM_EDGE = 500e-12
SETTLE_TIME = 250e-12


# SPEF

@dataclass
class SpefNet:
    name: str
    total: float
    connections: list = field(default_factory=list)
    capacitors: list = field(default_factory=list)
    resistors: list = field(default_factory=list)


class Spef:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise Failure(f"SPEF {path} is missing")
        self.names = {}
        self.nets = {}
        self.units = {}
        section = None
        net = None
        for number, line in enumerate(self.path.open(), 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT", "*T_UNIT"):
                self.units[head] = self._unit(head, words)
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                net = SpefNet(self.names.get(words[1], words[1]), float(words[2]) * self.farad)
                self.nets[net.name] = net
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                net, section = None, None
            elif head.startswith("*") and not head[1:].isdigit() and section == "names":
                section = None
            elif section == "names":
                self.names[head] = words[1]
            elif net is not None and section == "*CONN":
                if words[0] not in ("*I", "*P") or len(words) < 3:
                    raise Failure(f"{path}:{number}: unparsed connection line")
                cell = words[words.index("*D") + 1] if "*D" in words else None
                net.connections.append((words[0], words[1], words[2], cell))
            elif net is not None and section == "*CAP":
                if len(words) == 3:
                    net.capacitors.append((words[1], None, float(words[2]) * self.farad))
                elif len(words) == 4:
                    net.capacitors.append((words[1], words[2], float(words[3]) * self.farad))
                else:
                    raise Failure(f"{path}:{number}: unparsed capacitor line")
            elif net is not None and section == "*RES":
                if len(words) != 4:
                    raise Failure(f"{path}:{number}: unparsed resistor line")
                net.resistors.append((words[1], words[2], float(words[3]) * self.ohm))
        if "*C_UNIT" not in self.units or "*R_UNIT" not in self.units:
            raise Failure(f"{path}: no *C_UNIT or *R_UNIT in the header")
        self.pin_net = {}
        for spef_net in self.nets.values():
            for _, node, _, _ in spef_net.connections:
                self.pin_net[node] = spef_net.name
        print(f"spice crosstalk: read {len(self.nets)} nets from {self.path}", flush=True)

    def _unit(self, head, words):
        scales = {"*C_UNIT": {"PF": 1e-12, "FF": 1e-15}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
                  "*T_UNIT": {"NS": 1e-9, "PS": 1e-12}}
        unit = words[2].upper() if len(words) > 2 else ""
        if unit not in scales[head]:
            raise Failure(f"{self.path}: unit {' '.join(words[1:])} of {head} is not understood")
        return float(words[1]) * scales[head][unit]

    @property
    def farad(self):
        if "*C_UNIT" not in self.units:
            raise Failure(f"{self.path}: *C_UNIT comes after the first net")
        return self.units["*C_UNIT"]

    @property
    def ohm(self):
        if "*R_UNIT" not in self.units:
            raise Failure(f"{self.path}: *R_UNIT comes after the first net")
        return self.units["*R_UNIT"]

    def net(self, name):
        if name not in self.nets:
            raise Failure(f"net {name} is not in {self.path}")
        return self.nets[name]

    def owner(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        name = self.names.get(node.split(":")[0], node.split(":")[0])
        if name in self.nets:
            return name
        raise Failure(f"{self.path}: node {node} belongs to no net")

    def couplings(self, victim):
        """Return coupling capacitance to the victim by other net, largest first."""
        totals = {}
        for first, second, value in self.net(victim).capacitors:
            if second is None:
                continue
            other = second if self.owner(first) == victim else first
            other_net = self.owner(other)
            if other_net == victim:
                continue
            totals[other_net] = totals.get(other_net, 0.0) + value
        return sorted(totals.items(), key=lambda item: -item[1])

    def instance(self, node):
        return plain(self.names.get(node.split(":")[0], node.split(":")[0])), node.split(":")[1] if ":" in node else None


def plain(name):
    """Drop SPEF and Verilog escapes, so that names compare alike."""
    return name.replace("\\", "").strip() if name else name


def spice_node(node):
    return "n" + re.sub(r"[^A-Za-z0-9]", "_", node.lstrip("*"))


# Verilog

def read_verilog(path):
    if not Path(path).is_file():
        raise Failure(f"netlist {path} is missing")
    text = Path(path).read_text()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                # Take a bus port's concatenation as running from its top bit down to bit 0
                bits = [bit for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            else:
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    print(f"spice crosstalk: read {len(instances)} instances from {path}", flush=True)
    return instances


# Slews

def read_slews(path):
    if path is None:
        return {}
    if not Path(path).is_file():
        raise Failure(f"slew table {path} is missing")
    lines = [line.rstrip("\n").split("\t") for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    header = lines[0]
    try:
        columns = [header.index(name) for name in ("net", "rise_slew_ps", "fall_slew_ps")]
    except ValueError:
        raise Failure(f"{path}: needs the columns net, rise_slew_ps and fall_slew_ps") from None
    slews = {}
    for number, words in enumerate(lines[1:], 2):
        try:
            slews[plain(words[columns[0]])] = (float(words[columns[1]]), float(words[columns[2]]))
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: unparsed line") from None
    return slews


# Deck

@dataclass
class Drive:
    """How one driver's input is moved: 'rise', 'fall', 'low' or 'high' at its output."""
    output: str
    edge_time: float
    input_slew: float


class DeckBuilder:
    def __init__(self, arguments, spef, instances, library, liberty, corner):
        self.arguments = arguments
        self.spef = spef
        self.instances = instances
        self.library = library
        self.liberty = liberty
        self.corner = corner
        self.vdd = corner.vdd
        thresholds = liberty.thresholds()
        self.threshold = thresholds["input_threshold_pct_rise"]
        self.slew_span = {edge: (thresholds[f"slew_upper_threshold_pct_{edge}"]
                                 - thresholds[f"slew_lower_threshold_pct_{edge}"]) / thresholds["slew_derate"]
                          for edge in ("rise", "fall")}

    def ramp_time(self, slew_ps, edge):
        """Full 0-100% ramp of a Liberty slew, which runs between the slew thresholds."""
        return slew_ps * 1e-12 / self.slew_span[edge]

    def pwl(self, points):
        return "PWL(" + " ".join(f"{time * 1e12:.4f}p {value:.5g}" for time, value in points) + ")"

    def ramp(self, start, stop, crossing, slew_ps):
        """Return a linear ramp that crosses the delay threshold at the given time."""
        if start == stop:
            return [(0.0, start)]
        span = self.ramp_time(slew_ps, "rise" if stop > start else "fall")
        before = span * (self.threshold if stop > start else 1 - self.threshold)
        return [(0.0, start), (crossing - before, start), (crossing - before + span, stop)]

    def connect(self, tag, cell, nets, outputs_loaded=True):
        """Return the instance line of a kit cell; nets maps pins to nodes, others go to ties or loads."""
        netlist = self.library.cell(cell)
        inputs = {pin.lower() for pin in self.liberty.inputs(cell)}
        given = {pin.lower(): node for pin, node in nets.items()}
        lines = []
        connections = []
        for port in netlist.ports:
            key = port.lower()
            if key == "vss":
                connections.append("0")
            elif key == "vdd":
                connections.append("vdd")
            elif key in given:
                connections.append(given[key])
            elif key in inputs:
                raise Failure(f"{cell}: input {port} of {tag} has no level")
            else:
                node = f"{tag}_{key}"
                connections.append(node)
                if outputs_loaded:
                    lines.append(f"C{tag}_{key} {node} 0 {RECEIVER_OUTPUT_LOAD}")
        lines.insert(0, f"X{tag} {' '.join(connections)} {cell}")
        return lines

    def check_edge(self, drive):
        if drive.edge_time < EARLIEST_EDGE:
            raise Failure(f"an edge at {drive.edge_time * 1e12:.0f} ps comes before the drivers are preset; "
                          f"the victim's window starts too early")

    def tie(self, level):
        return "hi" if level else "0"

    def driver(self, tag, cell, output_pin, output_node, drive, arc=None):
        """Return lines that drive output_node from a kit cell, its input crossing the threshold at the edge time."""
        lib_cell = self.liberty.cell(cell)
        output = next((pin for pin in lib_cell.pins if pin.lower() == output_pin.lower()), None)
        if output is None:
            raise Failure(f"{cell} has no output {output_pin}")
        function = lib_cell.pins[output].get("function", "")
        inputs = self.liberty.inputs(cell)
        lines = []
        vdd = self.vdd
        input_node = f"{tag}_in"
        base = cell.split("_ASAP7")[0]
        if lib_cell.sequential and base.startswith("ICG"):
            nets = {pin: self.tie(0) for pin in inputs}
            nets.update({"ENA": "hi", "CLK": input_node})

            # Raise the clock once with the gate enabled, so that its latch holds
            points = [(0.0, 0.0)]
            if drive.output in ("fall", "high"):
                points = self.ramp(0, vdd, PRESET_TIME, drive.input_slew)
            if drive.output in ("rise", "fall"):
                self.check_edge(drive)
                start, stop = (0, vdd) if drive.output == "rise" else (vdd, 0)
                points += self.ramp(start, stop, drive.edge_time, drive.input_slew)[1:]
            lines.append(f"V{tag}_in {input_node} 0 {self.pwl(points)}")
        elif lib_cell.sequential:
            if "IQN" not in function and "IQ" not in function:
                raise Failure(f"{cell} output {output} has a function ({function}) that is not a flop's state")
            inverted = "IQN" in function
            clock = next((pin for pin in inputs if pin.upper() in ("CLK", "CLKN")), None)
            data = next((pin for pin in inputs if pin.upper() == "D"), None)
            if clock is None or data is None or clock.upper() != "CLK":
                raise Failure(f"{cell}: only rising-edge flops with CLK and D can drive here")
            nets = {pin: self.tie(1 if pin.upper() in ("SETN", "RESETN") else 0) for pin in inputs}
            final = {"rise": 1, "fall": 0, "high": 1, "low": 0}[drive.output]
            before = 1 - final if drive.output in ("rise", "fall") else final
            capture = [(level ^ inverted) * vdd for level in (before, final)]

            # Capture the earlier state with a first clock pulse, then move D
            clock_points = (self.ramp(0, vdd, PRESET_TIME, drive.input_slew)
                            + self.ramp(vdd, 0, PRESET_TIME + 150e-12, drive.input_slew)[1:])
            if drive.output in ("rise", "fall"):
                self.check_edge(drive)
                clock_points += self.ramp(0, vdd, drive.edge_time, drive.input_slew)[1:]
            data_points = self.ramp(capture[0], capture[1], PRESET_TIME + 180e-12, drive.input_slew)
            lines.append(f"V{tag}_in {input_node} 0 {self.pwl(clock_points)}")
            lines.append(f"V{tag}_d {tag}_d 0 {self.pwl(data_points)}")
            nets.update({clock: input_node, data: f"{tag}_d"})
        else:
            pin = arc or inputs[0]
            if pin not in inputs:
                raise Failure(f"{cell} has no input {pin}")
            levels, _, inverting = self.liberty.sensitize(cell, pin, output)
            nets = {other: self.tie(level) for other, level in levels.items()}
            high_in = {"rise": 1, "fall": 0, "high": 1, "low": 0}[drive.output] ^ int(inverting)
            if drive.output in ("rise", "fall"):
                self.check_edge(drive)
                start, stop = ((0, vdd) if high_in else (vdd, 0))
                points = self.ramp(start, stop, drive.edge_time, drive.input_slew)
            else:
                points = [(0.0, vdd * high_in)]
            lines.append(f"V{tag}_in {input_node} 0 {self.pwl(points)}")
            nets[pin] = input_node
        nets[output] = output_node
        lines += self.connect(tag, cell, nets, outputs_loaded=False)
        return lines

    def net_lines(self, net_name, keep, tag):
        """Return the net's RC; couplings to nets in keep stay, all others go to ground."""
        spef_net = self.spef.net(net_name)
        lines = []
        for index, (first, second, value) in enumerate(spef_net.capacitors):
            if second is None:
                lines.append(f"C{tag}g{index} {spice_node(first)} 0 {value:.6g}")
                continue
            mine, other = (first, second) if self.spef.owner(first) == net_name else (second, first)
            other_net = self.spef.owner(other)
            if other_net in keep:
                if keep[other_net] == "here":
                    lines.append(f"C{tag}c{index} {spice_node(mine)} {spice_node(other)} {value:.6g}")
            else:
                lines.append(f"C{tag}g{index} {spice_node(mine)} 0 {value:.6g}")
        for index, (first, second, value) in enumerate(spef_net.resistors):
            lines.append(f"R{tag}{index} {spice_node(first)} {spice_node(second)} {max(value, 1e-3):.6g}")
        return lines

    def pin_load(self, cell, pin, node, tag):
        try:
            capacitance = self.liberty.capacitance(cell, pin)
        except Failure:
            raise Failure(f"no Liberty capacitance for {cell} pin {pin}; give the macro's Liberty with --liberty")
        return [f"C{tag} {node} 0 {capacitance:.6g}"]


@dataclass
class Endpoint:
    node: str
    spice: str
    instance: str
    pin: str
    cell: str

    @property
    def label(self):
        return f"{self.instance}/{self.pin}" if self.pin else self.instance


def endpoints(spef, net_name, instances):
    """Return the driver and receivers of a net from the SPEF, checked against the Verilog."""
    driver = None
    receivers = []
    for kind, node, direction, cell in spef.net(net_name).connections:
        instance, pin = spef.instance(node)
        if kind == "*P":
            endpoint = Endpoint(node, spice_node(node), instance, None, "port")
            if direction == "I":
                driver = endpoint
            else:
                receivers.append(endpoint)
            continue
        if cell is None:
            raise Failure(f"{spef.path}: {node} of net {net_name} has no *D cell")
        if instance not in instances:
            raise Failure(f"instance {instance} of net {net_name} is not in the netlist")
        netlist_cell, pins = instances[instance]
        if netlist_cell != cell:
            raise Failure(f"instance {instance} is {netlist_cell} in the netlist and {cell} in the SPEF")
        connected = pins.get(pin, "")
        if connected != plain(net_name):
            raise Failure(f"{instance}.{pin} is on {connected or 'nothing'} in the netlist, not {net_name}")
        endpoint = Endpoint(node, spice_node(node), instance, pin, cell)
        if direction == "O":
            driver = endpoint
        else:
            receivers.append(endpoint)
    if driver is None:
        raise Failure(f"net {net_name} has no driver in {spef.path}")
    if not receivers:
        raise Failure(f"net {net_name} has no receivers in {spef.path}")
    return driver, receivers


def is_kit(cell):
    return bool(re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell or ""))


# Waveforms

def crossings(times, values, level, direction):
    above = values >= level
    found = []
    for index in np.nonzero(above[1:] != above[:-1])[0]:
        rising = values[index + 1] > values[index]
        if (direction == "rise") != rising:
            continue
        fraction = (level - values[index]) / (values[index + 1] - values[index])
        found.append(times[index] + fraction * (times[index + 1] - times[index]))
    return found


def last_crossing(times, values, level, direction, after, what):
    found = [time for time in crossings(times, values, level, direction) if time > after]
    if not found:
        raise Failure(f"{what} never crossed {level:.3f} V {'rising' if direction == 'rise' else 'falling'}")
    return found[-1]


def transition(times, values, vdd, direction, after, what):
    """Return 10% and 90% crossing times of an edge."""
    low, high = 0.1 * vdd, 0.9 * vdd
    first, second = (low, high) if direction == "rise" else (high, low)
    start = last_crossing(times, values, first, direction, after, what)
    return start, last_crossing(times, values, second, direction, start, what)


# Runs

class Study:
    def __init__(self, arguments):
        self.arguments = arguments
        self.corner = CORNERS[arguments.corner]
        self.vdd = self.corner.vdd
        self.spef = Spef(arguments.spef)
        self.instances = read_verilog(arguments.netlist)
        self.library = CellLibrary()
        extra = list(arguments.liberty)
        self.liberty = Liberty(self.corner, extra)
        self.builder = DeckBuilder(arguments, self.spef, self.instances, self.library, self.liberty, self.corner)
        self.slews = read_slews(arguments.slews)
        self.work = arguments.out / f"{arguments.net_tag}_{arguments.corner}_{arguments.mode}"
        self.runs = 0
        self.counting = threading.Lock()
        self.notes = []
        self.victim_slew = {}
        self.slew_sources = {}

        # Victim and aggressors
        self.victim = arguments.net
        self.driver, self.receivers = endpoints(self.spef, self.victim, self.instances)
        couplings = self.spef.couplings(self.victim)
        self.coupling_total = sum(value for _, value in couplings)
        if arguments.aggressors:
            chosen = arguments.aggressors.split(",")
            known = dict(couplings)
            for name in chosen:
                self.spef.net(name)
                if name not in known:
                    raise Failure(f"net {name} has no coupling to {self.victim}")
            self.aggressors = [(name, known[name]) for name in chosen]
        else:
            self.aggressors = couplings[:arguments.count]
        if not self.aggressors:
            raise Failure(f"net {self.victim} has no coupled nets")
        self.aggressor_ends = {name: endpoints(self.spef, name, self.instances) for name, _ in self.aggressors}
        # Read every cell before the runs start side by side
        ends = [self.driver] + self.receivers
        for driver, receivers in self.aggressor_ends.values():
            ends += [driver] + receivers
        for endpoint in ends:
            if is_kit(endpoint.cell):
                self.library.cell(endpoint.cell)
                self.liberty.cell(endpoint.cell)
            elif endpoint.cell != "port":
                self.liberty.cell(endpoint.cell)
        self.library.cell(arguments.port_driver)
        self.liberty.cell(arguments.port_driver)
        print(f"spice crosstalk: {self.victim}: driver {self.driver.instance} ({self.driver.cell}), "
              f"{len(self.receivers)} receivers, wire {self.spef.net(self.victim).total * 1e15:.2f} fF, "
              f"coupled {self.coupling_total * 1e15:.2f} fF", flush=True)
        for name, value in self.aggressors:
            driver = self.aggressor_ends[name][0]
            print(f"spice crosstalk: aggressor {name}: {value * 1e15:.3f} fF, driver {driver.instance} ({driver.cell})",
                  flush=True)

    # Slew of the net on a driver's input, for an edge of its output
    def input_slew(self, endpoint, direction, given):
        if given is not None:
            return given, "argument"
        source_net = None
        if endpoint.cell != "port" and is_kit(endpoint.cell):
            _, pins = self.instances[endpoint.instance]
            lib_cell = self.liberty.cell(endpoint.cell)
            if lib_cell.sequential:
                source = next((pin for pin in pins if pin.upper() == "CLK"), None)
                direction = "rise" if endpoint.cell.startswith(("SDF", "DFF")) else direction
            else:
                source = self.arguments.arc if endpoint is self.driver and self.arguments.arc else \
                    self.liberty.inputs(endpoint.cell)[0]
                _, _, inverting = self.liberty.sensitize(endpoint.cell, source, endpoint.pin)
                direction = opposite(direction) if inverting else direction
            source_net = pins.get(source)
        if source_net and source_net in self.slews:
            rise, fall = self.slews[source_net]
            return (rise if direction == "rise" else fall), f"slew table ({source_net})"
        if self.arguments.slews:
            what = f"input net {source_net} is not" if source_net else "no input net is"
            self.notes.append(f"{endpoint.label}: {what} in the slew table, {self.arguments.default_slew} ps taken")
        return self.arguments.default_slew, "default"

    def drive_lines(self, tag, net_name, endpoint, drive):
        if endpoint.cell == "port" or not is_kit(endpoint.cell):
            # Ports and macro outputs are driven by the constraints' input driver
            cell, output = self.arguments.port_driver, "Y"
            self.notes.append(f"{net_name} is driven by {endpoint.cell} {endpoint.instance}; "
                              f"{cell} stands in for it")
        else:
            cell, output = endpoint.cell, endpoint.pin
        arc = self.arguments.arc if endpoint is self.driver else None
        return self.builder.driver(tag, cell, output, endpoint.spice, drive, arc)

    def deck(self, name, victim_drive, aggressor_drives, stop):
        builder = self.builder
        keep_victim = {aggressor: "here" for aggressor, _ in self.aggressors}
        lines = [f"* {self.victim} at {self.corner.name}: {name}",
                 f".include {self.corner.models}", f".temp {self.corner.temperature}"]

        # Loosen the current tolerance to 0.1 nA, because the kit's extracted
        # cells hold resistors of 10 micro-ohm, on which Newton otherwise takes
        # some 17 iterations a time step. A 10 Gohm shunt on every node keeps
        # the operating point of the flops from diverging at FF.
        lines.append(".options abstol=1e-10 rshunt=1e10")
        lines.append("Vvdd vdd 0 {0}\nVhi hi 0 {0}".format(self.vdd))
        lines += self.drive_lines("dv", self.victim, self.driver, victim_drive)
        lines += builder.net_lines(self.victim, keep_victim, "v")
        cells = {}
        for index, receiver in enumerate(self.receivers):
            if receiver.cell == "port":
                lines.append(f"Crport{index} {receiver.spice} 0 {self.arguments.port_load * 1e-15:.6g}")
            elif is_kit(receiver.cell):
                cells.setdefault(receiver.instance, []).append(receiver)
            else:
                lines += builder.pin_load(receiver.cell, receiver.pin, receiver.spice, f"rmacro{index}")

        # Give a cell with several pins on the victim one instance
        for index, pins in enumerate(cells.values()):
            levels = held_levels(pins[0].cell, pins[0].pin, self.liberty)
            nets = {pin: builder.tie(level) for pin, level in levels.items()}
            nets.update({receiver.pin: receiver.spice for receiver in pins})
            lines += builder.connect(f"r{index}", pins[0].cell, nets)
        for number, (aggressor, _) in enumerate(self.aggressors):
            driver, receivers = self.aggressor_ends[aggressor]
            keep = {self.victim: "victim"}
            lines += self.drive_lines(f"da{number}", aggressor, driver, aggressor_drives[aggressor])
            lines += builder.net_lines(aggressor, keep, f"a{number}_")
            for index, receiver in enumerate(receivers):
                tag = f"ra{number}_{index}"
                if receiver.cell == "port":
                    lines.append(f"C{tag} {receiver.spice} 0 {self.arguments.port_load * 1e-15:.6g}")
                else:
                    lines += builder.pin_load(receiver.cell, receiver.pin, receiver.spice, tag)
        cells = sorted({line.split()[-1] for line in lines if line.startswith("X")})
        texts = [self.library.cell(cell).text for cell in cells]
        probes = ["v(dv_in)", f"v({self.driver.spice})"] + [f"v({receiver.spice})" for receiver in self.receivers]
        probes += [f"v({self.aggressor_ends[aggressor][0].spice})" for aggressor, _ in self.aggressors]
        probes += [f"v(da{number}_in)" for number in range(len(self.aggressors))]
        step = self.arguments.step
        control = (".control\nset wr_singlescale\nset wr_vecnames\n"
                   f"tran {min(step, 0.1)}p {stop * 1e12:.1f}p 0 {step}p\nwrdata {name}.dat {' '.join(probes)}\n.endc\n.end\n")
        return "\n".join(lines) + "\n" + "".join(texts) + control, probes

    def simulate(self, name, victim_drive, aggressor_drives, stop):
        deck, probes = self.deck(name, victim_drive, aggressor_drives, stop)
        run_ngspice(deck, self.work, name)
        with self.counting:
            self.runs += 1
        data = read_table(self.work / f"{name}.dat", len(probes) + 1)
        waves = {"time": data[:, 0], "input": data[:, 1], "driver": data[:, 2]}
        for index, receiver in enumerate(self.receivers):
            waves[receiver.node] = data[:, 3 + index]
        base = 3 + len(self.receivers)
        for number, (aggressor, _) in enumerate(self.aggressors):
            waves[("aggressor", aggressor)] = data[:, base + number]
            waves[("aggressor input", aggressor)] = data[:, base + len(self.aggressors) + number]

        # Check that every net came to rest before the run ended
        for column, probe in enumerate(probes[1:], 2):
            final = data[-1, column]
            if min(final, self.vdd - final) > 0.05 * self.vdd:
                raise Failure(f"{self.work / name}.sp: {probe} is at {final:.3f} V when the run ends")
        return waves

    def aggressor_drives(self, direction, centres):
        drives = {}
        for aggressor, _ in self.aggressors:
            driver = self.aggressor_ends[aggressor][0]
            held = direction if direction in ("low", "high") else {"rise": "low", "fall": "high"}[direction]
            slew = self.aggressor_slew(aggressor, driver, direction)
            drives[aggressor] = Drive(direction if centres else held, centres.get(aggressor, 0.0) if centres else 0.0,
                                      slew)
        return drives

    def aggressor_slew(self, aggressor, driver, direction):
        given = self.arguments.aggressor_slew
        edge = direction if direction in ("rise", "fall") else "rise"
        slew, source = self.input_slew(driver, edge, given)
        if direction in ("rise", "fall"):
            self.slew_sources.setdefault(aggressor, {})[edge] = (slew, source)
        return slew

    def aggressor_delays(self, waves, direction, starts):
        """Return each aggressor's delay from input threshold to driver output threshold, and its transition."""
        delays = {}
        level = self.builder.threshold * self.vdd
        times = waves["time"]
        for aggressor, _ in self.aggressors:
            output = last_crossing(times, waves[("aggressor", aggressor)], level, direction, 0.0,
                                   f"aggressor {aggressor} driver output")
            start, end = transition(times, waves[("aggressor", aggressor)], self.vdd, direction, 0.0,
                                    f"aggressor {aggressor} driver output")
            delays[aggressor] = (output - starts[aggressor], end - start)
        return delays


def opposite(direction):
    return "fall" if direction == "rise" else "rise"


def run_delay(study):
    arguments = study.arguments
    vdd = study.vdd
    level = study.builder.threshold * vdd
    results = {}
    for victim_edge in ("rise", "fall"):
        slew, source = study.input_slew(study.driver, victim_edge, arguments.slew)
        study.victim_slew[victim_edge] = (slew, source)
        held = "low" if victim_edge == "rise" else "high"
        senses = (("opposite", opposite(victim_edge)), ("same", victim_edge))

        # Aggressor delays, victim held
        def calibrate(sense_direction):
            sense, direction = sense_direction
            starts = {aggressor: VICTIM_EDGE for aggressor, _ in study.aggressors}
            waves = study.simulate(f"{victim_edge}_{sense}_aggressors", Drive(held, 0.0, slew),
                                   study.aggressor_drives(direction, starts), VICTIM_EDGE + 2 * SETTLE_TIME)
            return sense, study.aggressor_delays(waves, direction, starts)

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            calibrations = dict(pool.map(calibrate, senses))

        # Switch the victim late enough for the slowest aggressor to lead it
        lead = max(delay + length for delays in calibrations.values() for delay, length in delays.values())
        edge = max(VICTIM_EDGE, EARLIEST_EDGE + lead + 20e-12)
        drive = Drive(victim_edge, edge, slew)

        # Quiet victim, aggressors held
        quiet = study.simulate(f"{victim_edge}_quiet", drive,
                               study.aggressor_drives(opposite(victim_edge), None), edge + 4 * SETTLE_TIME)
        times = quiet["time"]
        quiet_delays = {}
        latest = 0.0
        for receiver in study.receivers:
            crossing = last_crossing(times, quiet[receiver.node], level, victim_edge, edge - 50e-12,
                                     f"victim at {receiver.label}")
            quiet_delays[receiver.label] = crossing - edge
            latest = max(latest, transition(times, quiet[receiver.node], vdd, victim_edge, edge - 50e-12,
                                            f"victim at {receiver.label}")[1])
        driver_start = transition(times, quiet["driver"], vdd, victim_edge, edge - 50e-12, "victim driver output")[0]
        print(f"spice crosstalk: {victim_edge}: quiet delays "
              + ", ".join(f"{value * 1e12:.1f}" for value in quiet_delays.values()) + " ps", flush=True)
        row = {"quiet_ps": {label: value * 1e12 for label, value in quiet_delays.items()}}

        for sense, direction in senses:
            delays = calibrations[sense]
            longest = max(value[1] for value in delays.values())

            # Sweep the aggressors' output edge across the victim's transition
            first = driver_start - longest
            last = latest + longest / 2
            offsets = np.linspace(first, last, arguments.offsets)
            stop = last + SETTLE_TIME

            def one(index):
                target = offsets[index]
                centres = {aggressor: target - delays[aggressor][0] for aggressor, _ in study.aggressors}
                waves = study.simulate(f"{victim_edge}_{sense}_{index:02d}", drive,
                                       study.aggressor_drives(direction, centres), stop)
                for aggressor, _ in study.aggressors:
                    last_crossing(waves["time"], waves[("aggressor", aggressor)], level, direction, 0.0,
                                  f"aggressor {aggressor} driver output")
                delays_here = {}
                for receiver in study.receivers:
                    crossing = last_crossing(waves["time"], waves[receiver.node], level, victim_edge, edge - 50e-12,
                                             f"victim at {receiver.label}")
                    delays_here[receiver.label] = crossing - edge
                return target - edge, delays_here

            with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                swept = list(pool.map(one, range(arguments.offsets)))
            pick = max if sense == "opposite" else min
            worst = {}
            for receiver in study.receivers:
                offset, delays_here = pick(swept, key=lambda item: item[1][receiver.label])
                worst[receiver.label] = {
                    "delay_ps": delays_here[receiver.label] * 1e12,
                    "change_ps": (delays_here[receiver.label] - quiet_delays[receiver.label]) * 1e12,
                    "aggressor_edge_ps": offset * 1e12}
            row[sense] = worst
            row[f"{sense}_sweep"] = [[round(offset * 1e12, 2)] + [round(delays_here[receiver.label] * 1e12, 3)
                                                                  for receiver in study.receivers]
                                     for offset, delays_here in swept]
            ends = ((first - edge) * 1e12, (last - edge) * 1e12)
            for receiver in study.receivers:
                if any(abs(worst[receiver.label]["aggressor_edge_ps"] - end) < 1e-6 for end in ends):
                    study.notes.append(f"{victim_edge}, {sense}: the worst alignment for {receiver.label} is at the "
                                       f"edge of the swept window")
            change = pick(value["change_ps"] for value in worst.values())
            print(f"spice crosstalk: {victim_edge}: aggressors {direction} ({sense}), "
                  f"{arguments.offsets} offsets from {(first - edge) * 1e12:.1f} to {(last - edge) * 1e12:.1f} ps: "
                  f"{'largest increase' if sense == 'opposite' else 'largest decrease'} {change:+.2f} ps", flush=True)
        results[victim_edge] = row
    return results


def run_glitch(study):
    arguments = study.arguments
    vdd = study.vdd
    level = study.builder.threshold * vdd

    def one(held):
        direction = "rise" if held == "low" else "fall"
        slew, source = study.input_slew(study.driver, direction, arguments.slew)
        study.victim_slew[held] = (slew, source)
        starts = {aggressor: VICTIM_EDGE for aggressor, _ in study.aggressors}
        calibration = study.simulate(f"{held}_aligned_inputs", Drive(held, 0.0, slew),
                                     study.aggressor_drives(direction, starts), VICTIM_EDGE + 2 * SETTLE_TIME)
        delays = study.aggressor_delays(calibration, direction, starts)

        # Align the aggressors' driver outputs, then measure the peaks
        target = VICTIM_EDGE + max(value[0] for value in delays.values())
        centres = {aggressor: target - delays[aggressor][0] for aggressor, _ in study.aggressors}
        waves = study.simulate(f"{held}_aligned_outputs", Drive(held, 0.0, slew),
                               study.aggressor_drives(direction, centres), target + SETTLE_TIME)
        for aggressor, _ in study.aggressors:
            last_crossing(waves["time"], waves[("aggressor", aggressor)], level, direction, 0.0,
                          f"aggressor {aggressor} driver output")
        before = waves["time"] < min(centres.values()) - 50e-12
        if not before.any():
            raise Failure("no quiet time before the aggressors switch")
        # Peaks count from the earliest edge on: before it a flop or clock
        # gate driver is still taking its state from the preset pulse
        settled = waves["time"] >= EARLIEST_EDGE
        peaks = {}
        for node, label in [("driver", study.driver.label)] + [(receiver.node, receiver.label)
                                                               for receiver in study.receivers]:
            values = waves[node]
            baseline = values[before][-1]
            peak = values[settled].max() - baseline if held == "low" else baseline - values[settled].min()
            peaks[label] = {"peak_v": float(peak), "peak_pct": float(100 * peak / vdd), "held_v": float(baseline)}
        largest = max(peaks.items(), key=lambda item: item[1]["peak_v"])
        print(f"spice crosstalk: victim held {held}: aggressors {direction} together, largest peak "
              f"{largest[1]['peak_v'] * 1e3:.1f} mV ({largest[1]['peak_pct']:.1f}% VDD) at {largest[0]}", flush=True)
        return held, peaks

    with ThreadPoolExecutor(max_workers=min(arguments.jobs, 2)) as pool:
        return dict(pool.map(one, ("low", "high")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--aggressors", help="comma-separated aggressor nets (default: the strongest --count)")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--corner", choices=("SS", "FF"), default="SS")
    parser.add_argument("--mode", choices=("delay", "glitch"), required=True)
    parser.add_argument("--slew", type=float, help="victim driver input slew, ps")
    parser.add_argument("--aggressor-slew", type=float, help="every aggressor driver's input slew, ps")
    parser.add_argument("--slews", type=Path, help="TSV of net slews (net, rise_slew_ps, fall_slew_ps)")
    parser.add_argument("--default-slew", type=float, default=20.0)
    parser.add_argument("--arc", help="victim driver input to switch (default: its first input)")
    parser.add_argument("--offsets", type=int, default=21)
    parser.add_argument("--step", type=float, default=0.5, help="largest time step, ps")
    parser.add_argument("--port-driver", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--port-load", type=float, default=5.0, help="load on output ports, fF")
    parser.add_argument("--liberty", action="append", type=Path, default=[],
                        help="Liberty of macros on the nets (default: the tile's views and the bank macro)")
    parser.add_argument("--level", help="name of the level in the output path (default: from the netlist's folder)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/spice/crosstalk")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if not 15 <= arguments.offsets <= 25:
        raise Failure("--offsets must be from 15 to 25")
    began = time.time()
    if not arguments.liberty:
        role = {"SS": "slow", "FF": "fast"}[arguments.corner]
        arguments.liberty = [ROOT / f"build/ime_tile/views/ime_tile_{role}.lib",
                             PLATFORM / "lib" / "NLDM" / "fakeram7_256x256.lib"]
    folder = arguments.netlist.resolve().parent
    level = arguments.level or (folder.parent.name if folder.name == "final" else arguments.netlist.stem)
    arguments.net_tag = re.sub(r"[^A-Za-z0-9]", "_", arguments.net)
    arguments.out = arguments.out / level

    study = Study(arguments)
    results = run_delay(study) if arguments.mode == "delay" else run_glitch(study)

    report = {
        "level": level, "net": arguments.net, "corner": arguments.corner, "vdd": study.vdd,
        "mode": arguments.mode, "spef": str(arguments.spef), "netlist": str(arguments.netlist),
        "driver": {"instance": study.driver.instance, "cell": study.driver.cell, "pin": study.driver.pin,
                   "arc": arguments.arc},
        "receivers": [{"node": receiver.node, "instance": receiver.instance, "pin": receiver.pin,
                       "cell": receiver.cell} for receiver in study.receivers],
        "wire_capacitance_ff": study.spef.net(arguments.net).total * 1e15,
        "coupling_ff": study.coupling_total * 1e15,
        "aggressors": [{"net": name, "coupling_ff": value * 1e15,
                        "driver": study.aggressor_ends[name][0].cell,
                        "slew_ps": {edge: pair[0] for edge, pair in study.slew_sources.get(name, {}).items()},
                        "slew_from": {edge: pair[1] for edge, pair in study.slew_sources.get(name, {}).items()}}
                       for name, value in study.aggressors],
        "victim_slew_ps": {key: value[0] for key, value in study.victim_slew.items()},
        "victim_slew_from": {key: value[1] for key, value in study.victim_slew.items()},
        "results": results, "runs": study.runs, "seconds": round(time.time() - began, 1),
        "notes": sorted(set(study.notes)),
    }
    arguments.out.mkdir(parents=True, exist_ok=True)
    path = arguments.out / f"{arguments.net_tag}_{arguments.corner}_{arguments.mode}.json"
    path.write_text(json.dumps(report, indent=1) + "\n")
    for note in report["notes"]:
        print(f"spice crosstalk: note: {note}", flush=True)

    # Summary line
    if arguments.mode == "delay":
        parts = []
        for victim_edge, row in results.items():
            late = max(value["change_ps"] for value in row["opposite"].values())
            early = min(value["change_ps"] for value in row["same"].values())
            parts.append(f"{victim_edge} {late:+.2f}/{early:+.2f} ps")
        summary = "delay change late/early: " + ", ".join(parts)
    else:
        parts = []
        for held, peaks in results.items():
            node, peak = max(peaks.items(), key=lambda item: item[1]["peak_v"])
            parts.append(f"held {held} {peak['peak_v'] * 1e3:.1f} mV ({peak['peak_pct']:.1f}% VDD) at {node}")
        summary = "glitch peak: " + ", ".join(parts)
    print(f"spice crosstalk: {level} {arguments.net} {arguments.corner} {arguments.mode}: {summary}; "
          f"{study.runs} runs in {report['seconds']:.0f} s, {path}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"spice crosstalk: FAILED {error}", file=sys.stderr, flush=True)
        sys.exit(1)
