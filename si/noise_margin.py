#!/usr/bin/env python3
"""Noise margins of receiving pins"""

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
NGSPICE_TIMEOUT = 600
SWEEP_TIMEOUT = 120


@dataclass(frozen=True)
class Corner:
    name: str
    vdd: float
    temperature: float

    @property
    def models(self):
        return PDK / "models" / "ngspice" / f"7nm_{self.name}.pm"


CORNERS = {
    "SS": Corner("SS", 0.63, 100),
    "TT": Corner("TT", 0.70, 25),
    "FF": Corner("FF", 0.77, 0),
}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Failure(Exception):
    pass


def flavour(cell):
    match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell)
    if not match:
        raise Failure(f"{cell} is not an ASAP7 7.5-track cell name")
    return match.group(1)


# Cell netlists

@dataclass
class Transistor:
    name: str
    kind: str
    drain: str
    gate: str
    source: str


@dataclass
class CellNetlist:
    name: str
    ports: list
    text: str
    transistors: list = field(default_factory=list)
    net_of: dict = field(default_factory=dict)

    def pin(self, name):
        for port in self.ports:
            if port.lower() == name.lower():
                return port
        raise Failure(f"{self.name} has no pin {name} (pins {' '.join(self.ports)})")

    def nodes(self, net):
        return sorted(node for node, owner in self.net_of.items() if owner == net)

    def first_stages(self, pin):
        """Return one node of each stage output that the pin's gates drive."""
        pin_net = self.net_of.get(self.pin(pin).lower())
        supplies = {"vdd", "vss"}
        by_net = {}
        for transistor in self.transistors:
            for terminal in (transistor.drain, transistor.source):
                by_net.setdefault(terminal, []).append(transistor)
        outputs = set()
        for transistor in self.transistors:
            if transistor.gate != pin_net:
                continue
            frontier = [net for net in (transistor.drain, transistor.source) if net not in supplies]
            seen = set(frontier)
            while frontier:
                net = frontier.pop()
                kinds = {other.kind for other in by_net.get(net, [])}
                if kinds == {"n", "p"}:
                    outputs.add(net)
                    continue
                for other in by_net.get(net, []):
                    for terminal in (other.drain, other.source):
                        if terminal not in supplies and terminal not in seen:
                            seen.add(terminal)
                            frontier.append(terminal)
        if not outputs:
            raise Failure(f"{self.name}: pin {pin} drives no stage")
        ports = {port.lower() for port in self.ports}
        stages = []
        for net in sorted(outputs):
            nodes = self.nodes(net) or [net]
            named = [node for node in nodes if node in ports]
            terminals = [node for node in nodes if re.fullmatch(r"n_m\d+_[ds]", node)]
            stages.append((named or terminals or nodes)[0])
        return stages


class CellLibrary:
    """Transistor netlists of the kit's cells, cleaned for ngspice."""

    def __init__(self, folder=PDK / "netlist"):
        self.folder = Path(folder)
        self.blocks = {}
        self.cells = {}

    def _load(self, vt):
        path = self.folder / f"asap7sc7p5t_28_{vt}.sp"
        if not path.is_file():
            raise Failure(f"cell netlist {path} is missing")
        blocks = {}
        current = None
        logical = []
        for raw in path.read_text().splitlines():
            if raw.startswith("+") and logical:
                logical[-1] += " " + raw[1:]
            else:
                logical.append(raw)
        for line in logical:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            keyword = words[0].lower()
            if keyword == ".subckt":
                current = (words[1], words[2:], [])
                continue
            if keyword == ".ends":
                if current:
                    blocks[current[0]] = current
                current = None
                continue
            if current is not None:
                current[2].append(words)
        self.blocks[vt] = blocks

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        vt = flavour(name)
        if vt not in self.blocks:
            self._load(vt)
        blocks = self.blocks[vt]
        if name not in blocks:
            raise Failure(f"cell {name} is not in the kit's netlist asap7sc7p5t_28_{vt}.sp")
        _, ports, body = blocks[name]
        rename = {}
        texts = []
        netlist = CellNetlist(name, list(ports), "")
        main = []
        for words in body:
            words = self._strip(words)
            head = words[0].lower()
            if head.startswith("m"):
                # Name the device for the OSDI model, which takes no W
                device = ["N" + words[0]] + words[1:6] + [word for word in words[6:] if not word.lower().startswith("w=")]
                kind = "n" if words[5].lower().startswith("nmos") else "p"
                netlist.transistors.append(Transistor(words[0], kind, *(word.lower() for word in (words[1], words[2], words[3]))))
                main.append(" ".join(device))
            elif head.startswith("x"):
                parasitic = words[-1]
                if parasitic not in blocks:
                    raise Failure(f"{name}: sub-circuit {parasitic} is missing from the kit's netlist")
                rename[parasitic] = parasitic.replace("%", "_")
                net = parasitic.split("%", 1)[1].lower()
                for node in words[2:-1]:
                    netlist.net_of[node.lower()] = net
                main.append(" ".join(words[:-1] + [rename[parasitic]]))
            else:
                main.append(" ".join(words))
        for parasitic, renamed in rename.items():
            _, sub_ports, sub_body = blocks[parasitic]
            texts.append(f".subckt {renamed} {' '.join(sub_ports)}")
            texts.extend(" ".join(self._strip(words)) for words in sub_body)
            texts.append(".ends")
        texts.append(f".subckt {name} {' '.join(ports)}")
        texts.extend(main)
        texts.append(".ends")
        netlist.text = "\n".join(texts) + "\n"
        for transistor in netlist.transistors:
            for attribute in ("drain", "gate", "source"):
                node = getattr(transistor, attribute)
                setattr(transistor, attribute, netlist.net_of.get(node, node))
        for port in ports:
            netlist.net_of.setdefault(port.lower(), port.lower())
        self.cells[name] = netlist
        return netlist

    @staticmethod
    def _strip(words):
        for index, word in enumerate(words):
            if word.startswith("$"):
                return words[:index]
        return words


# Liberty

class LogicFunction:
    """A Liberty boolean function, evaluated on a dict of pin levels."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
        rest = re.sub(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']|\s", "", text)
        if rest:
            raise Failure(f"Liberty function {text!r} has characters that are not understood: {rest!r}")
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise Failure(f"Liberty function {text!r} does not parse")

    def pins(self):
        return sorted({token for token in self.tokens if re.fullmatch(r"[A-Za-z_][\w\[\]]*", token)})

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        terms = [self._and()]
        while self._peek() in ("+", "|"):
            self._take()
            terms.append(self._and())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def _and(self):
        factors = [self._xor()]
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self._xor())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def _xor(self):
        left = self._unary()
        while self._peek() == "^":
            self._take()
            left = ("xor", [left, self._unary()])
        return left

    def _unary(self):
        token = self._take()
        if token == "!":
            node = ("not", [self._unary()])
        elif token == "(":
            node = self._or()
            if self._take() != ")":
                raise Failure(f"Liberty function {self.text!r} has an unclosed parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("pin", token)
        else:
            raise Failure(f"Liberty function {self.text!r} does not parse at {token!r}")
        while self._peek() == "'":
            self._take()
            node = ("not", [node])
        return node

    def value(self, levels, node=None):
        kind, operand = node or self.tree
        if kind == "const":
            return operand
        if kind == "pin":
            return int(levels[operand])
        values = [self.value(levels, child) for child in operand]
        if kind == "not":
            return 1 - values[0]
        if kind == "and":
            return int(all(values))
        if kind == "or":
            return int(any(values))
        return values[0] ^ values[1]


@dataclass
class LibertyCell:
    name: str
    pins: dict
    sequential: bool
    farad: float


class Liberty:
    """The kit's NLDM Liberty of one corner, read cell by cell."""

    GROUPS = ("INVBUF", "SIMPLE", "SEQ", "AO", "OA")

    def __init__(self, corner, extra=()):
        self.corner = corner
        self.files = []
        # Take the releases that the platform's configuration reads, so skip
        # the later SIMPLE RVT FF library dated 250407
        for vt in FLAVOURS.values():
            for group in self.GROUPS:
                found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner.name}_nldm_*.lib*"))
                found = [path for path in found if "250407" not in path.name]
                if not found:
                    raise Failure(f"no {group} {vt} Liberty for {corner.name} in {PLATFORM / 'lib' / 'NLDM'}")
                self.files.append(found[0])
        self.files.extend(Path(path) for path in extra)
        self.texts = {}
        self.cells = {}
        self._thresholds = None

    def _text(self, path):
        if path not in self.texts:
            if not path.is_file():
                raise Failure(f"Liberty {path} is missing")
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    @staticmethod
    def _group(text, start):
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start:index + 1]
        raise Failure("Liberty group is not closed")

    @staticmethod
    def _outer(group):
        """Return a group's own statements, without the groups nested in it."""
        depth = 0
        kept = []
        for character in group:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            elif depth == 1:
                kept.append(character)
        return "".join(kept)

    def _candidates(self, name):
        vt = None
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if match:
            vt = FLAVOURS[match.group(1)]
        for path in self.files:
            if vt is None or f"_{vt}_" in path.name or not path.name.startswith("asap7sc7p5t_"):
                yield path

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        pattern = re.compile(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{")
        for path in self._candidates(name):
            text = self._text(path)
            match = pattern.search(text)
            if not match:
                continue
            block = self._group(text, match.start())
            pins = {}
            for pin_match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^)\"]+?)\"?\s*\)\s*\{", block):
                head = self._outer(self._group(block, pin_match.start()))
                attributes = dict(re.findall(r"^\s*(\w+)\s*:\s*\"?([^\";]+?)\"?\s*;", head, re.M))
                pins.setdefault(pin_match.group(2), attributes)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", block))
            unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text[:match.start()])
            scales = {"ff": 1e-15, "pf": 1e-12}
            if not unit or unit.group(2).lower() not in scales:
                raise Failure(f"{path} gives no capacitive_load_unit in fF or pF")
            self.cells[name] = LibertyCell(name, pins, sequential, float(unit.group(1)) * scales[unit.group(2).lower()])
            return self.cells[name]
        raise Failure(f"cell {name} is in no Liberty of corner {self.corner.name}")

    def thresholds(self):
        """Return the delay and slew thresholds (fractions of VDD) and the slew derate."""
        if self._thresholds is None:
            text = self._text(self.files[0])[:20000]
            values = {}
            for key in ("input_threshold_pct_rise", "input_threshold_pct_fall",
                        "output_threshold_pct_rise", "output_threshold_pct_fall",
                        "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                        "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall"):
                match = re.search(rf"\b{key}\s*:\s*([\d.]+)", text)
                if not match:
                    raise Failure(f"{self.files[0]} gives no {key}")
                values[key] = float(match.group(1)) / 100
            match = re.search(r"\bslew_derate_from_library\s*:\s*([\d.]+)", text)
            values["slew_derate"] = float(match.group(1)) if match else 1.0
            self._thresholds = values
        return self._thresholds

    def inputs(self, name):
        return [pin for pin, attributes in self.cell(name).pins.items() if attributes.get("direction") == "input"]

    def outputs(self, name):
        return [pin for pin, attributes in self.cell(name).pins.items() if attributes.get("direction") == "output"]

    def capacitance(self, name, pin):
        pins = self.cell(name).pins
        attributes = pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))
        if attributes is None:
            raise Failure(f"Liberty cell {name} has no pin {pin}")
        values = [float(attributes[key]) for key in ("rise_capacitance", "fall_capacitance", "capacitance") if key in attributes]
        if not values:
            raise Failure(f"Liberty cell {name} gives no capacitance for pin {pin}")
        return max(values) * self.cell(name).farad

    def sensitize(self, name, pin, output=None):
        """Return levels of the other inputs that let pin steer the output, and whether it inverts."""
        outputs = [output] if output else self.outputs(name)
        for out in outputs:
            text = self.cell(name).pins[out].get("function")
            if not text:
                continue
            function = LogicFunction(text)
            others = [other for other in function.pins() if other != pin]
            if pin not in function.pins():
                continue
            for values in itertools.product((1, 0), repeat=len(others)):
                levels = dict(zip(others, values))
                low = function.value({**levels, pin: 0})
                high = function.value({**levels, pin: 1})
                if low != high:
                    rest = {other: 1 for other in self.inputs(name) if other not in levels and other != pin}
                    return {**rest, **levels}, out, high == 0
        raise Failure(f"no input levels let {name} pin {pin} steer an output")


# Receiving pins of the sequential cells

@dataclass(frozen=True)
class Case:
    pin: str
    held: str
    others: tuple
    preset: tuple = ()


def cases(pin_class, rows):
    return [(pin_class, Case(pin, held, tuple(others.items()), tuple(preset.items())))
            for pin, held, others, preset in rows]


# Other inputs are held where the pin steers the cell: the master latch
# transparent (CLK low) for D, SI and SE, D and SI apart for SE, and the
# clock gate enabled for CLK. Each preset is applied in a first operating
# point to give the latches the state that a glitch would upset.
SEQUENTIAL = [
    (r"SDFHx\d", {"CLK": "clock", "D": "data", "SI": "data", "SE": "scan enable"},
     cases("clock", [("CLK", "low", {"D": 1, "SE": 0, "SI": 0}, {}),
                     ("CLK", "high", {"D": 1, "SE": 0, "SI": 0}, {})])
     + cases("data", [("D", "low", {"CLK": 0, "SE": 0, "SI": 0}, {}),
                      ("D", "high", {"CLK": 0, "SE": 0, "SI": 0}, {}),
                      ("SI", "low", {"CLK": 0, "SE": 1, "D": 0}, {}),
                      ("SI", "high", {"CLK": 0, "SE": 1, "D": 0}, {})])
     + cases("scan enable", [("SE", "low", {"CLK": 0, "D": 0, "SI": 1}, {}),
                             ("SE", "high", {"CLK": 0, "D": 1, "SI": 0}, {})])),
    (r"DFFHQNx\d", {"CLK": "clock", "D": "data"},
     cases("clock", [("CLK", "low", {"D": 1}, {}), ("CLK", "high", {"D": 1}, {})])
     + cases("data", [("D", "low", {"CLK": 0}, {}), ("D", "high", {"CLK": 0}, {})])),
    (r"DFFASRHQNx1", {"CLK": "clock", "D": "data", "SETN": "async reset", "RESETN": "async reset"},
     cases("clock", [("CLK", "low", {"D": 1, "SETN": 1, "RESETN": 1}, {}),
                     ("CLK", "high", {"D": 1, "SETN": 1, "RESETN": 1}, {})])
     + cases("data", [("D", "low", {"CLK": 0, "SETN": 1, "RESETN": 1}, {}),
                      ("D", "high", {"CLK": 0, "SETN": 1, "RESETN": 1}, {})])
     + cases("async reset", [("SETN", "high", {"CLK": 0, "D": 0, "RESETN": 1}, {"RESETN": 0}),
                             ("RESETN", "high", {"CLK": 0, "D": 1, "SETN": 1}, {"SETN": 0})])),
    (r"ICGx\d+", {"CLK": "clock", "ENA": "clock gate", "SE": "clock gate"},
     cases("clock", [("CLK", "low", {"ENA": 1, "SE": 0}, {}),
                     ("CLK", "high", {"ENA": 1, "SE": 0}, {"CLK": 0})])
     + cases("clock gate", [("ENA", "low", {"CLK": 0, "SE": 0}, {}),
                            ("ENA", "high", {"CLK": 0, "SE": 0}, {}),
                            ("SE", "low", {"CLK": 0, "ENA": 0}, {}),
                            ("SE", "high", {"CLK": 0, "ENA": 0}, {})])),
]
SEQUENTIAL_NAMES = re.compile(r"(DFF|SDF|ICG|DHL|DLL|ASYNC)")
LOGIC_CELLS = ("INVx1", "BUFx2", "NAND2x1", "NOR2x1")
CLASSES = ("clock", "clock gate", "async reset", "scan enable", "data", "logic")


def sequential_cases(cell):
    base = cell.split("_ASAP7")[0]
    for pattern, _, rows in SEQUENTIAL:
        if re.fullmatch(pattern, base):
            return rows
    return None


def cell_cases(cell, liberty):
    """Return (class, case) pairs for every receiving pin of a cell."""
    rows = sequential_cases(cell)
    if rows is not None:
        return rows
    if SEQUENTIAL_NAMES.match(cell):
        raise Failure(f"{cell} is a sequential cell with no pin table here")
    found = []
    for pin in liberty.inputs(cell):
        levels, _, _ = liberty.sensitize(cell, pin)
        for held in ("low", "high"):
            found.append(("logic", Case(pin, held, tuple(levels.items()))))
    return found


def held_levels(cell, pin, liberty):
    """Return the other inputs' levels under which a receiving pin steers its cell."""
    rows = sequential_cases(cell)
    if rows is not None:
        for _, case in rows:
            if case.pin.lower() == pin.lower() and case.held == "low":
                return dict(case.others)
        raise Failure(f"{cell} pin {pin} has no row in the pin table")
    levels, _, _ = liberty.sensitize(cell, pin)
    return levels


# ngspice

def run_ngspice(deck, folder, name, timeout=NGSPICE_TIMEOUT):
    """Run one deck in batch mode; return the log text or raise on any error."""
    folder.mkdir(parents=True, exist_ok=True)
    # Keep ngspice to one thread, since several decks run side by side, and
    # replace the start-up file whole, since another run may be reading it
    setup = f"osdi {PDK / 'models' / 'osdi' / 'bsimcmg.osdi'}\nset num_threads=1\n"
    init = folder / ".spiceinit"
    if not init.is_file() or init.read_text() != setup:
        partial = folder / f".spiceinit.{name}"
        partial.write_text(setup)
        os.replace(partial, init)
    (folder / f"{name}.sp").write_text(deck)
    log = folder / f"{name}.log"
    try:
        result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure("ngspice is not on PATH") from None
    except subprocess.TimeoutExpired:
        raise Failure(f"{folder / name}.sp: ngspice ran past {timeout} s") from None
    text = result.stdout + result.stderr
    log.write_text(text)
    bad = [line for line in text.splitlines()
           if re.search(r"\berror\b|interrupted|too small|singular|no such vector|aborted|unknown subckt|"
                        r"could not find|cannot|not converge|unknown model|unable to find", line, re.I)]
    # A singular matrix on the way to the operating point, which ngspice's
    # gmin stepping then solves, leaves a valid start; any other stays a failure
    if bad and "Dynamic gmin stepping completed" in text:
        bad = [line for line in bad if not re.match(r"\s*Warning: singular matrix:", line)]
    if result.returncode != 0 or bad:
        detail = bad[0].strip() if bad else f"exit status {result.returncode}"
        error = Failure(f"{folder / name}.sp: ngspice: {detail} (log {log})")
        error.log = text
        raise error
    return text


def read_table(path, columns):
    """Read a wrdata file written with a single scale and vector names."""
    if not path.is_file():
        raise Failure(f"ngspice wrote no {path}")
    lines = path.read_text().split("\n")
    header = lines[0].split()
    if len(header) != columns:
        raise Failure(f"{path}: expected {columns} columns, found {len(header)}")
    try:
        data = np.array([[float(word) for word in line.split()] for line in lines[1:] if line.strip()])
    except ValueError as error:
        raise Failure(f"{path}: unparsed line ({error})") from None
    if data.ndim != 2 or data.shape[1] != columns or len(data) < 3:
        raise Failure(f"{path}: too few points")
    return data


# Unity-gain margin of one case
#
# The margin of an input is its unity-gain noise margin (Rabaey, Chandrakasan
# and Nikolic, Digital Integrated Circuits, 2nd ed., the section on noise
# margins in chapter 1): VIL for an input held low and VDD - VIH for one held
# high, where VIL and VIH are the input levels at which the stage that the pin
# drives first reaches an incremental gain of magnitude 1. A pin that drives
# several stages takes the smallest margin among them.

STEP = 0.001


# A DC sweep through a flip-flop can lose convergence where the latches
# change over. Every node gets a 100 Mohm shunt to ground, which moved the
# margins by at most 1.2 mV against 10 Gohm and lets the sweeps converge.
def deck_header(title, corner, netlist):
    return (f"{title}\n.include {corner.models}\n.temp {corner.temperature}\n.options rshunt=1e8\n"
            f"{netlist.text}")


def instance(netlist, levels, probed, liberty):
    """Return source and instance lines for the cell with its inputs at the given levels."""
    lines = []
    connections = []
    inputs = {pin.lower() for pin in liberty.inputs(netlist.name)}
    for port in netlist.ports:
        key = port.lower()
        if key == "vss":
            connections.append("0")
        elif key == "vdd":
            connections.append("vdd")
        elif key == probed.lower():
            connections.append("in")
        elif key in inputs:
            if key not in levels:
                raise Failure(f"{netlist.name}: no level given for input {port}")
            if isinstance(levels[key], str):
                lines.append(f"B{key} {key} 0 V={levels[key]}")
            else:
                lines.append(f"V{key} {key} 0 {levels[key]}")
            connections.append(key)
        else:
            connections.append(f"out_{key}")
    lines.append(f"Xdut {' '.join(connections)} {netlist.name}")
    return lines


def margin(library, liberty, corner, cell, case, folder):
    netlist = library.cell(cell)
    pin = netlist.pin(case.pin)
    inputs = {name.lower() for name in liberty.inputs(cell)}
    if pin.lower() not in inputs:
        raise Failure(f"{cell} pin {pin} is not an input")
    for other, _ in case.others + case.preset:
        if other.lower() not in inputs and other.lower() != pin.lower():
            raise Failure(f"{cell} has no input {other}")
    stages = netlist.first_stages(pin)
    vdd = corner.vdd
    levels = {other.lower(): level * vdd for other, level in case.others}
    start = 0.0 if case.held == "low" else vdd
    name = f"{cell}_{pin}_{case.held}"
    header = deck_header(f"* {cell} {pin} held {case.held} at {corner.name}", corner, netlist)

    probes = " ".join(f"v(xdut.{node})" if node not in {p.lower() for p in netlist.ports} else f"v(out_{node})"
                      for node in stages)
    if case.preset:
        # Sweep from the preset levels back to the held ones before the pin
        # moves, so that the latches keep the preset state by continuation
        moving = "max(v(u), 0)" if case.held == "low" else f"{vdd} - max(v(u), 0)"
        for other, level in case.preset:
            if other.lower() == pin.lower():
                moving += f" + ({level * vdd} - {start}) * max(-v(u), 0) / {vdd}"
            else:
                held = levels[other.lower()]
                levels[other.lower()] = f"{held} + ({level * vdd} - {held}) * max(-v(u), 0) / {vdd}"
        sweep = f"Vu u 0 0\nBin in 0 V={moving}\n"
        source, first, stop, step = "Vu", -vdd, vdd, STEP
    else:
        sweep = f"Vin in 0 {start}\n"
        source, first, stop, step = "Vin", start, (vdd if case.held == "low" else 0.0), (STEP if case.held == "low" else -STEP)
    sources = instance(netlist, levels, pin, liberty)

    # End the sweep short of the point where the latches change over, if
    # the DC solution is lost there
    for attempt in range(2):
        deck = (header + f"Vvdd vdd 0 {vdd}\n" + sweep + "\n".join(sources)
                + f"\n.control\nset wr_singlescale\nset wr_vecnames\ndc {source} {first} {stop:.4f} {step}\n"
                + f"wrdata {name}.dat v(in) {probes}\n.endc\n.end\n")
        try:
            run_ngspice(deck, folder, name, SWEEP_TIMEOUT)
            break
        except Failure as error:
            lost = re.search(rf"doAnalyses: DC:.*\b{source.lower()} = ([-+\d.eE]+)", getattr(error, "log", ""))
            if attempt or not lost:
                raise
            stop = float(lost.group(1)) - 2 * step
            print(f"noise margin: {cell} {pin} held {case.held} at {corner.name}: the DC solution is lost at "
                  f"{source} = {float(lost.group(1)):.3f} V, sweeping again to {stop:.3f} V", flush=True)
    data = read_table(folder / f"{name}.dat", len(stages) + 2)
    data = data[data[:, 0] >= 0] if case.preset else data
    if len(data) < 3:
        raise Failure(f"{cell} {pin} held {case.held} at {corner.name}: the sweep ended before the pin moved")
    sweep = data[:, 1]
    best = None
    for index, node in enumerate(stages):
        gain = np.abs(np.gradient(data[:, index + 2], sweep))
        if gain[0] >= 1:
            raise Failure(f"{cell} {pin} held {case.held}: stage {node} has a gain of {gain[0]:.2f} at the held level")
        above = np.nonzero(gain >= 1)[0]
        if len(above) == 0:
            continue
        last = above[0]
        fraction = (1 - gain[last - 1]) / (gain[last] - gain[last - 1])
        level = sweep[last - 1] + fraction * (sweep[last] - sweep[last - 1])
        value = level if case.held == "low" else vdd - level
        if best is None or value < best[0]:
            best = (value, node)
    if best is None:
        raise Failure(f"{cell} {pin} held {case.held} at {corner.name}: no stage reaches unity gain "
                      f"(stages {', '.join(stages)})")
    return best


# Cells of the routed levels

def netlist_cells(paths):
    cells = set()
    for path in paths:
        if not path.is_file():
            raise Failure(f"netlist {path} is missing")
        text = path.read_text()
        cells.update(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+\\?\S+\s*\(", text, re.M))
        print(f"noise margin: {path}: {len(cells)} cell types so far", flush=True)
    receivers = sorted(cell for cell in cells if SEQUENTIAL_NAMES.match(cell))
    flavours = sorted({flavour(cell) for cell in cells})
    receivers += [f"{base}_ASAP7_75t_{vt}" for vt in flavours for base in LOGIC_CELLS]
    return receivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", type=Path,
                        default=[ROOT / "build/ime_tile/final/ime_tile.v", ROOT / "build/ime_eco/final/ime.v"])
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--case", action="append", default=[],
                        help="CELL:PIN:HELD to run alone, instead of the netlists' cells")
    parser.add_argument("--out", type=Path, default=ROOT / "build/spice/noise_margin.tsv")
    parser.add_argument("--margins", type=Path, help="write the smallest margin per class here")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    began = time.time()

    corners = []
    for name in arguments.corners.split(","):
        if name not in CORNERS:
            raise Failure(f"unknown corner {name}")
        corners.append(CORNERS[name])
    library = CellLibrary()
    work = arguments.out.parent / "noise_margin"

    # List the cases
    receivers = [] if arguments.case else netlist_cells(arguments.netlists)
    jobs = []
    for corner in corners:
        liberty = Liberty(corner)
        if arguments.case:
            for text in arguments.case:
                parts = text.split(":")
                if len(parts) != 3 or parts[2] not in ("low", "high"):
                    raise Failure(f"--case {text}: expected CELL:PIN:low or CELL:PIN:high")
                cell, pin, held = parts
                library.cell(cell).pin(pin)
                matches = [(pin_class, case) for pin_class, case in cell_cases(cell, liberty)
                           if case.pin.lower() == pin.lower() and case.held == held]
                if not matches:
                    raise Failure(f"{cell} pin {pin} held {held} is not a receiving pin case")
                jobs += [(corner, liberty, cell, pin_class, case) for pin_class, case in matches]
        else:
            for cell in receivers:
                library.cell(cell)
                for pin_class, case in cell_cases(cell, liberty):
                    jobs.append((corner, liberty, cell, pin_class, case))
    print(f"noise margin: {len(jobs)} sweeps at {', '.join(corner.name for corner in corners)}", flush=True)

    # Run the sweeps
    def run(job):
        corner, liberty, cell, pin_class, case = job
        value, node = margin(library, liberty, corner, cell, case, work / corner.name)
        return corner, cell, pin_class, case, value, node

    rows = []
    failures = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, job) for job in jobs]
        for count, future in enumerate(futures, 1):
            try:
                rows.append(future.result())
            except Failure as error:
                failures.append(str(error))
                print(f"noise margin: FAILED {error}", flush=True)
            if count % 25 == 0 or count == len(futures):
                print(f"noise margin: {count} of {len(futures)} sweeps done", flush=True)
    if failures:
        raise Failure(f"{len(failures)} of {len(jobs)} sweeps failed")

    # Write every margin
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("corner\tvdd\tcell\tpin\tclass\theld\tmargin_v\tmargin_pct\tstage_node\n")
        for corner, cell, pin_class, case, value, node in rows:
            handle.write(f"{corner.name}\t{corner.vdd}\t{cell}\t{case.pin}\t{pin_class}\t{case.held}\t"
                         f"{value:.4f}\t{100 * value / corner.vdd:.1f}\t{node}\n")
    print(f"noise margin: wrote {arguments.out}", flush=True)

    # Print the smallest margin per class
    smallest = {}
    for corner, cell, pin_class, case, value, node in rows:
        key = (corner.name, pin_class, case.held)
        if key not in smallest or value < smallest[key][0]:
            smallest[key] = (value, corner.vdd, f"{cell}:{case.pin}")
    print(f"{'corner':6} {'class':12} {'held':5} {'margin V':>8} {'% VDD':>6}  smallest at")
    for corner in corners:
        for pin_class in CLASSES:
            for held in ("low", "high"):
                key = (corner.name, pin_class, held)
                if key in smallest:
                    value, vdd, where = smallest[key]
                    print(f"{corner.name:6} {pin_class:12} {held:5} {value:8.3f} {100 * value / vdd:6.1f}  {where}")

    if arguments.margins:
        command = "python3 si/noise_margin.py --margins si/noise_margins.tsv"
        with open(arguments.margins, "w") as handle:
            handle.write(f"# Generated by si/noise_margin.py ({command}) from DC sweeps of the kit's cell "
                         f"netlists: the smallest unity-gain noise margin per pin class, held level and corner\n")
            handle.write("corner\tvdd\tclass\theld\tmargin_v\n")
            for corner in corners:
                for pin_class in CLASSES:
                    for held in ("low", "high"):
                        key = (corner.name, pin_class, held)
                        if key in smallest:
                            handle.write(f"{corner.name}\t{corner.vdd}\t{pin_class}\t{held}\t{smallest[key][0]:.4f}\n")
        print(f"noise margin: wrote {arguments.margins}", flush=True)
    print(f"noise margin: done in {time.time() - began:.0f} s", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"noise margin: FAILED {error}", file=sys.stderr, flush=True)
        sys.exit(1)
