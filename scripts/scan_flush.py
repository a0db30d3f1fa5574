#!/usr/bin/env python3
"""Scan flush: shift a pattern through every scan chain of a routed netlist.

For each chain a pattern of its own is shifted in at scan_in; scan_out must
show exactly that pattern, with the chain's polarity, after exactly the
chain's length in cycles, and no X once the chain has been filled. The chains
come from the flow's chain files ("chain clock edge length: {flop} ..."),
their polarity from a trace of each link through the netlist.

Levels:
  tile  the tile's routed netlist and its chain file
  top   the top's routed netlist, each tile instance simulated with the
        tile's routed netlist: chain 20n+j is tile n's chain j through the
        top's ports, the top's chain file lists the top's own chains

The simulator command comes from the caller (--sim), with {files}, {top} and
{dir} standing for the file list, the bench's top module and the run folder.

Exit: 0 pass, 1 a chain or a link failed, 2 the flush could not run.
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv")
BENCH_TOP = "scan_flush_tb"
WINDOW = 64          # pattern bits that the longest chain shows at its output
EXPLAINED = 20      # failing chains whose reading is explained
EXPLAIN_BITS = 32    # known bits that an explanation of a faulty reading must match
TILE_PREFIX = "u_tile_"


class CannotRun(Exception):
    """The flush cannot run: missing input, unparsed line, simulator error."""


def say(text):
    print(f"scan-flush: {text}", flush=True)


# ---------------------------------------------------------------- chain files

CHAIN_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(rise|fall)\s+(\d+):\s*(.*?)\s*$")


def tcl_words(text, where):
    """The elements of a Tcl list of flop names: {braced} or bare words."""
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
        elif text[i] == "{":
            depth, j = 1, i + 1
            while j < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                raise CannotRun(f"{where}: unbalanced braces")
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    # odb keeps the brackets of flattened names escaped; the netlist has none
    return [re.sub(r"\\(.)", r"\1", word) for word in words]


def read_chains(path):
    """Chains of a chain file: {index: dict(clock, edge, length, flops)}."""
    if not os.path.isfile(path):
        raise CannotRun(f"missing chain file {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            where = f"{path}:{number}"
            match = CHAIN_LINE.match(line.rstrip("\n"))
            if not match:
                raise CannotRun(f"{where}: unparsed line: {line.strip()[:120]}")
            index, clock, edge, length, rest = match.groups()
            index, length = int(index), int(length)
            flops = tcl_words(rest, where)
            if len(flops) != length:
                raise CannotRun(f"{where}: chain {index} says {length} flops and lists {len(flops)}")
            if index in chains:
                raise CannotRun(f"{where}: chain {index} listed twice")
            chains[index] = dict(clock=clock, edge=edge, length=length, flops=flops)
    if not chains:
        raise CannotRun(f"{path}: no chains")
    return chains


# ---------------------------------------------------------------- Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=\#])
  | (?P<directive>`[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<other>\S)
""", re.X | re.S)


def tokens(text, path):
    out = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CannotRun(f"{path}: unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            out.append(("name", value[1:]))
        else:
            out.append((kind, value))
    if position != len(text):
        raise CannotRun(f"{path}: unreadable text at offset {position}")
    return out


def const_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    match = re.match(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [str(int(text) >> k & 1) for k in range(31, -1, -1)]
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join("x" * width if d in "xz?" else format(int(d, 16), f"0{width}b") for d in digits)
    size = int(size) if size else len(bits)
    return list(bits.rjust(size, bits[0] if bits[0] == "x" else "0")[-size:])


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # in order
        self.direction = {}      # port -> input/output/inout
        self.ranges = {}         # port or wire -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [expression tokens]})
        self.assigns = []        # (lhs tokens, rhs tokens)

    def width(self, port):
        msb, lsb = self.ranges.get(port, (0, 0))
        return abs(msb - lsb) + 1

    def port_bits(self, port):
        """Bit names of a port or wire, most significant first."""
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def read_verilog(path, wanted=None):
    """Modules of a structural Verilog file (netlist or cell models).

    Cell models are read for their ports only: the bodies of modules not in
    `wanted` are skipped.
    """
    if not os.path.isfile(path):
        raise CannotRun(f"missing netlist {path}")
    try:
        return parse_verilog(path, wanted)
    except (IndexError, ValueError, StopIteration) as error:
        raise CannotRun(f"{path}: not read as a structural netlist ({type(error).__name__}: {error})")


def parse_verilog(path, wanted):
    with open(path, errors="replace") as handle:
        text = handle.read()
    toks = tokens(text, path)
    modules = {}
    i = 0

    def expect(value):
        nonlocal i
        if toks[i][1] != value:
            raise CannotRun(f"{path}: expected {value!r}, found {toks[i][1]!r} near token {i}")
        i += 1

    def until(stop):
        """Tokens up to the closing `stop` at depth 0 (not consumed)."""
        nonlocal i
        start, depth = i, 0
        while True:
            value = toks[i][1]
            if depth == 0 and value in stop:
                return toks[start:i]
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            i += 1

    while i < len(toks):
        kind, value = toks[i]
        if value in ("primitive", "table"):
            while toks[i][1] not in ("endprimitive",):
                i += 1
            i += 1
            continue
        if value not in ("module", "macromodule"):
            i += 1
            continue
        i += 1
        module = Module(toks[i][1])
        modules[module.name] = module
        i += 1
        body_wanted = wanted is None or module.name in wanted
        if toks[i][1] == "#":
            i += 1
            expect("(")
            until(")")
            expect(")")
        if toks[i][1] == "(":
            i += 1
            header = until(")")
            expect(")")
            # ANSI or plain port list
            direction, rng = None, None
            j = 0
            while j < len(header):
                v = header[j][1]
                if v in ("input", "output", "inout"):
                    direction, rng = v, None
                elif v == "[":
                    close = j
                    while header[close][1] != "]":
                        close += 1
                    rng = parse_range(header[j + 1:close])
                    j = close
                elif header[j][0] == "name" and v not in ("wire", "logic", "reg", "signed", "var", "bit"):
                    module.ports.append(v)
                    if direction:
                        module.direction[v] = direction
                        if rng:
                            module.ranges[v] = rng
                j += 1
        expect(";")
        while toks[i][1] != "endmodule":
            value = toks[i][1]
            if value in ("input", "output", "inout", "wire", "logic", "reg", "tri", "supply0", "supply1"):
                direction = value
                i += 1
                statement = until(";")
                i += 1
                rng = None
                j = 0
                while j < len(statement):
                    v = statement[j][1]
                    if v == "[":
                        close = j
                        while statement[close][1] != "]":
                            close += 1
                        rng = parse_range(statement[j + 1:close])
                        j = close
                    elif statement[j][0] == "name" and v not in ("wire", "logic", "reg", "signed"):
                        if direction in ("input", "output", "inout"):
                            module.direction[v] = direction
                        if rng:
                            module.ranges[v] = rng
                    elif v == "=":
                        break
                    j += 1
            elif value == "assign" and body_wanted:
                i += 1
                statement = until(";")
                i += 1
                cut = next(k for k, t in enumerate(statement) if t[1] == "=")
                module.assigns.append((statement[:cut], statement[cut + 1:]))
            elif value == "specify":
                while toks[i][1] != "endspecify":
                    i += 1
                i += 1
            elif toks[i][0] == "name" and body_wanted and i + 1 < len(toks) and \
                    (toks[i + 1][0] == "name" or toks[i + 1][1] == "#") and \
                    value not in ("assign", "always", "initial", "function", "task", "begin", "end",
                                  "parameter", "localparam", "genvar", "generate", "endgenerate",
                                  "buf", "not", "and", "or", "nand", "nor", "xor", "xnor", "integer",
                                  "time", "real", "event", "defparam"):
                master = value
                i += 1
                if toks[i][1] == "#":
                    i += 1
                    expect("(")
                    until(")")
                    expect(")")
                name = toks[i][1]
                i += 1
                expect("(")
                pins = {}
                if toks[i][1] != ")":
                    while True:
                        if toks[i][1] != ".":
                            raise CannotRun(f"{path}: instance {name} of {master}: ordered connections are not read")
                        pin = toks[i + 1][1]
                        i += 2
                        expect("(")
                        pins[pin] = until(")")
                        expect(")")
                        if toks[i][1] == ",":
                            i += 1
                            continue
                        break
                expect(")")
                expect(";")
                module.instances.append((master, name, pins))
            else:
                i += 1
        i += 1
    return modules


def parse_range(toks):
    values = [t[1] for t in toks]
    if len(values) == 3 and values[1] == ":":
        return int(values[0]), int(values[2])
    if len(values) == 1:
        return int(values[0]), int(values[0])
    raise CannotRun(f"range not read: [{' '.join(values)}]")


def expression_bits(toks, module):
    """Net names of a connection expression, most significant first."""
    if not toks:
        return []
    if toks[0][1] == "{":
        if toks[-1][1] != "}":
            raise CannotRun(f"{module.name}: expression not read: {' '.join(t[1] for t in toks)[:80]}")
        inner = toks[1:-1]
        items, depth, start = [], 0, 0
        for k, tok in enumerate(inner):
            if tok[1] in "([{":
                depth += 1
            elif tok[1] in ")]}":
                depth -= 1
            elif tok[1] == "," and depth == 0:
                items.append(inner[start:k])
                start = k + 1
        items.append(inner[start:])
        if len(items) == 1 and len(items[0]) > 1 and items[0][0][0] == "number" and items[0][1][1] == "{":
            raise CannotRun(f"{module.name}: replication is not read")
        return [bit for item in items for bit in expression_bits(item, module)]
    if toks[0][0] == "number":
        return ["const:" + b for b in const_bits(toks[0][1])]
    name = toks[0][1]
    if len(toks) == 1:
        return module.port_bits(name)
    values = [t[1] for t in toks]
    if values[1] == "[" and values[-1] == "]":
        msb, lsb = parse_range(toks[2:-1])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
    raise CannotRun(f"{module.name}: expression not read: {' '.join(values)[:80]}")


# ---------------------------------------------------------------- cell models

class Library:
    """Ports and kinds of the cells and blocks that a netlist instantiates."""

    def __init__(self):
        self.outputs = {}    # master -> set of output ports
        self.ranges = {}     # master -> {port: (msb, lsb)}
        self.kind = {}       # master -> buffer / inverter / scan_flop / clock_gate / other
        self.falling = set() # scan flops that take the clock's falling edge
        self.source = {}     # master -> file that defines it
        self.text = {}       # master -> model text (kit cells)

    def add_module(self, module, path, kind="other"):
        self.outputs[module.name] = {p for p, d in module.direction.items() if d == "output"}
        self.ranges[module.name] = dict(module.ranges)
        self.kind.setdefault(module.name, kind)
        self.source[module.name] = path

    def add_models(self, path):
        """Kit cell models: ports, and buffers, inverters, scan flops and
        clock gates by their function."""
        if not os.path.isfile(path):
            raise CannotRun(f"missing cell model file {path}")
        with open(path, errors="replace") as handle:
            text = handle.read()
        for module in read_verilog(path, wanted=set()).values():
            self.add_module(module, path)
        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(0)
            self.text[name] = body
            function = body.split("// Timing")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", function, re.M)
            pins = self.outputs.get(name, set())
            if len(gates) == 1 and gates[0][0] in ("buf", "not") and pins == {"Y"} and \
                    [p.strip() for p in gates[0][1].split(",")] == ["Y", "A"]:
                self.kind[name] = "buffer" if gates[0][0] == "buf" else "inverter"
            elif "SI" in body and "SE" in body and pins == {"QN"}:
                # The kit's scan flop: with SE high its QN takes the inverse of SI
                # (int_fwire_d = ... | SE & !SI, captured into IQN, QN = IQN).
                self.kind[name] = "scan_flop"
                if re.search(r"not\s*\(\s*int_fwire_clk\s*,\s*delayed_CLK\s*\)", function):
                    self.falling.add(name)
            elif pins == {"GCLK"} and "CLK" in body:
                self.kind[name] = "clock_gate"

    def derive(self, master):
        """A model for a cell of another threshold voltage, from the model of
        the same cell with another last name field (INVx1_..._L from _R)."""
        stem = master.rsplit("_", 1)[0]
        for name in sorted(self.text):
            if name != master and name.rsplit("_", 1)[0] == stem:
                text = re.sub(r"^module\s+" + re.escape(name) + r"\b", "module " + master, self.text[name], count=1)
                self.text[master] = text
                self.outputs[master] = set(self.outputs[name])
                self.ranges[master] = dict(self.ranges[name])
                self.kind[master] = self.kind[name]
                if name in self.falling:
                    self.falling.add(master)
                self.source[master] = None
                return name
        return None


# ---------------------------------------------------------------- netlist graph

class Netlist:
    """One module of a netlist as nets, drivers and pin connections."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.pins = {}       # instance -> {pin: [nets msb first]}
        self.master = {}     # instance -> master
        self.driver = {}     # net -> (instance or None for a port, pin, bit)
        for port in module.ports:
            if module.direction.get(port) == "input":
                for k, bit in enumerate(module.port_bits(port)):
                    self.driver[bit] = (None, port, k)
        for master, name, connections in module.instances:
            self.master[name] = master
            ranges = library.ranges.get(master, {})
            outputs = library.outputs.get(master, set())
            pins = {}
            for pin, expression in connections.items():
                nets = expression_bits(expression, module)
                pins[pin] = nets
                if pin in outputs:
                    msb, lsb = ranges.get(pin, (len(nets) - 1, 0))
                    bits = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
                    for bit, net in zip(bits, nets):
                        if not net.startswith("const:"):
                            self.driver[net] = (name, pin, bit)
            self.pins[name] = pins
        for lhs, rhs in module.assigns:
            for target, source in zip(expression_bits(lhs, module), expression_bits(rhs, module)):
                self.driver[target] = ("assign", source, 0)

    def net(self, instance, pin, bit=0):
        nets = self.pins[instance].get(pin)
        if not nets:
            return None
        ranges = self.library.ranges.get(self.master[instance], {})
        msb, lsb = ranges.get(pin, (len(nets) - 1, 0))
        position = msb - bit if msb >= lsb else bit - msb
        return nets[position] if 0 <= position < len(nets) else None

    def walk_back(self, net, stop):
        """Follow `net` back through buffers, inverters and assigns.

        Returns (reached, inversions, net or driver where the walk ended)."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net == stop:
                return True, inversions, net
            driver = self.driver.get(net)
            if driver is None:
                return False, inversions, f"net {net} (no driver)"
            instance, pin, bit = driver
            if instance == "assign":
                net = pin
                continue
            if instance is None:
                return False, inversions, f"port {net}"
            kind = self.library.kind.get(self.master[instance])
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.net(instance, "A")
                continue
            where = f"{instance}.{pin}" + (f"[{bit}]" if len(self.pins[instance].get(pin, [])) > 1 else "")
            return False, inversions, where
        return False, inversions, f"loop at net {net}"


    def clock_root(self, net):
        """Clock port and inversion of a clock net, back through buffers,
        inverters and clock gates: (port or None, inverted, where it ended)."""
        inverted = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted, f"net {net} (no driver)"
            instance, pin, bit = driver
            if instance == "assign":
                net = pin
                continue
            if instance is None:
                return pin, inverted, pin
            kind = self.library.kind.get(self.master[instance])
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.net(instance, "A")
            elif kind == "clock_gate":
                net = self.net(instance, "CLK")
            else:
                return None, inverted, f"{instance}.{pin}"
        return None, inverted, f"net {net}"


    def clock_ports(self, block_clocks):
        """Input ports that clock any cell with a CLK pin, or a hardened
        block's clock pins (block_clocks: {master: [pins]})."""
        ports = set()
        for instance, master in self.master.items():
            for pin in block_clocks.get(master, ["CLK"]):
                net = self.net(instance, pin)
                if net is not None:
                    port, _, _ = self.clock_root(net)
                    if port is not None:
                        ports.add(port)
        return ports


def trace_chain(netlist, port_in, port_out, flops, clock=None, edge=None):
    """Trace one chain through a netlist.

    Returns (inversions, faults): the inversions from scan_in to scan_out when
    every link is found, and a list of links that differ from the chain."""
    faults = []
    inversions = 0
    source = port_in
    previous = f"port {port_in}"
    for position, flop in enumerate(flops):
        master = netlist.master.get(flop)
        if master is None:
            faults.append(f"flop {position} {flop}: not in the netlist")
            source, previous = None, flop
            continue
        if netlist.library.kind.get(master) != "scan_flop":
            faults.append(f"flop {position} {flop}: {master} is not a scan flop")
        elif clock is not None:
            port, inverted, end = netlist.clock_root(netlist.net(flop, "CLK"))
            falling = (master in netlist.library.falling) != bool(inverted)
            if port != clock or falling != (edge == "fall"):
                found = f"{'falling' if falling else 'rising'} edge of {port}" if port else f"no clock port ({end})"
                faults.append(f"flop {position} {flop}: clocked on the {found}, not the {edge} edge of {clock}")
        si = netlist.net(flop, "SI")
        if si is None:
            faults.append(f"flop {position} {flop}: SI not connected")
        elif source is not None:
            reached, count, end = netlist.walk_back(si, source)
            if reached:
                inversions += count
            else:
                faults.append(f"link {position} into {flop}/SI comes from {end}, not from {previous}")
        inversions += 1      # SI to QN of the scan flop
        source, previous = netlist.net(flop, "QN"), f"{flop}/QN"
        if source is None:
            faults.append(f"flop {position} {flop}: QN not connected")
    if source is not None:
        reached, count, end = netlist.walk_back(port_out, source)
        if reached:
            inversions += count
        else:
            faults.append(f"link {len(flops)} into port {port_out} comes from {end}, not from {previous}")
    return inversions % 2, faults


def coverage_faults(netlist, chains):
    """Scan flops of the netlist on no chain, and flops on more than one."""
    where = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            where.setdefault(flop, []).append(index)
    faults = [f"flop {flop} listed in chains {' '.join(map(str, indices))}"
              for flop, indices in sorted(where.items()) if len(indices) > 1]
    loose = sorted(name for name, master in netlist.master.items()
                   if netlist.library.kind.get(master) == "scan_flop" and name not in where)
    faults += [f"scan flop {flop} is on no chain" for flop in loose[:20]]
    if len(loose) > 20:
        faults.append(f"... {len(loose) - 20} more scan flops on no chain")
    return faults


# ---------------------------------------------------------------- patterns

def make_patterns(level, lengths, cycles):
    """A pattern of `cycles` bits a chain, drawn until the first WINDOW bits
    that each chain shows once filled appear nowhere else: in no other
    chain's pattern at any delay, in neither polarity, and in its own only
    at its own length and polarity. A swapped, shorter or longer chain then
    shows a different window, or X."""
    seed = 0
    full = (1 << WINDOW) - 1
    while True:
        patterns = {chain: random.Random(f"scan-flush {level} {seed} {chain}").getrandbits(cycles)
                    for chain in sorted(lengths)}
        windows = {}
        for chain, pattern in patterns.items():
            for offset in range(cycles - WINDOW + 1):
                window = pattern >> offset & full
                windows.setdefault(window, []).append((chain, offset))
                windows.setdefault(window ^ full, []).append((chain, offset))
        if all(windows[patterns[chain] & full] == [(chain, 0)] for chain in patterns):
            return patterns, seed
        seed += 1


def reading(pattern, delay, polarity, cycles):
    """What scan_out shows, cycle by cycle, of `pattern` after `delay` shifts:
    value bits and a mask of the cycles where it is known."""
    mask = ((1 << cycles) - 1) & ~((1 << delay) - 1)
    value = (pattern << delay) & mask
    if polarity:
        value ^= mask
    return value, mask


def explain(seen_value, seen_known, patterns, cycles):
    """Chains, delays and polarities whose reading agrees with every known
    bit of an observed sequence, over at least EXPLAIN_BITS bits."""
    found = []
    for other, pattern in patterns.items():
        for delay in range(0, cycles - EXPLAIN_BITS):
            for polarity in (0, 1):
                value, mask = reading(pattern, delay, polarity, cycles)
                both = mask & seen_known
                if bin(both).count("1") >= EXPLAIN_BITS and not (value ^ seen_value) & both:
                    found.append((other, delay, polarity))
    return found


# ---------------------------------------------------------------- bench

def sv_bits(value, width):
    return f"{width}'h{value:0{(width + 3) // 4}x}"


def write_package(path, level, chains, cycles, period):
    """Chain tables of the level for the bench."""
    indices = sorted(chains)
    count = max(indices) + 1
    lines = [
        f"// Generated by scripts/scan_flush.py for level {level}; do not edit",
        "package scan_flush_pkg;",
        f"  localparam string LEVEL = \"{level}\";",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam realtime PERIOD = {period};",
        "  // Length and polarity of each chain, and the bit shifted in at each cycle",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[c]["length"]) for c in indices) + "};",
        "  localparam bit POLARITY [CHAINS] = '{" + ", ".join(str(chains[c]["polarity"]) for c in indices) + "};",
        f"  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{{",
    ]
    lines += [f"    {sv_bits(chains[c]['pattern'], cycles)}" + ("," if k < len(indices) - 1 else "")
              for k, c in enumerate(indices)]
    lines += ["  };", "endpackage", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_dut(path, module, clocks, scan_in, scan_out, scan_en):
    """The level with the bench's uniform interface: all clocks from one, scan
    enable held, other inputs tied (active-low ones, named *_n, high)."""
    lines = [
        f"// Generated by scripts/scan_flush.py: {module.name} in shift mode; do not edit",
        "module scan_flush_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        f"  input  logic [{module.width(scan_in) - 1}:0] scan_in,",
        f"  output logic [{module.width(scan_out) - 1}:0] scan_out",
        ");",
        f"  {module.name} dut (",
    ]
    connections = []
    tied = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port == scan_en:
            connections.append(f".{port}(scan_en)")
        elif port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            value = "'1" if port.endswith("_n") else "'0"
            connections.append(f".{port}({value})")
            tied.append(f"{port}={value[1]}")
        else:
            connections.append(f".{port}()")
    lines += ["    " + c + ("," if k < len(connections) - 1 else "") for k, c in enumerate(connections)]
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return tied


# ---------------------------------------------------------------- levels

def level_netlists(args, library):
    """Read the netlists of a level and note the masters they use."""
    tile_modules = read_verilog(args.tile_netlist)
    if args.tile_module not in tile_modules:
        raise CannotRun(f"{args.tile_netlist}: no module {args.tile_module}")
    tile = tile_modules[args.tile_module]
    top = None
    if args.level == "top":
        top_modules = read_verilog(args.top_netlist)
        if args.top_module not in top_modules:
            raise CannotRun(f"{args.top_netlist}: no module {args.top_module}")
        top = top_modules[args.top_module]
        library.add_module(tile, args.tile_netlist, "block")
    return tile, top


def check_ports(module, args):
    for port in (args.scan_in, args.scan_out, args.scan_en):
        if port not in module.direction:
            raise CannotRun(f"{module.name} has no port {port}")
    if module.width(args.scan_in) != module.width(args.scan_out):
        raise CannotRun(f"{module.name}: {args.scan_in} and {args.scan_out} differ in width")


def port_bit(module, port, index):
    return f"{port}[{index}]" if port in module.ranges else port


def plan_tile(tile, tile_chains, library, args, faults):
    """Length and polarity of each tile chain, from its chain file and a
    trace of the tile's netlist."""
    check_ports(tile, args)
    width = tile.width(args.scan_in)
    if sorted(tile_chains) != list(range(width)):
        raise CannotRun(f"{args.tile_chains}: chains {compress(sorted(tile_chains))}, "
                        f"but {tile.name} has {args.scan_in}[{width - 1}:0]")
    graph = Netlist(tile, library)
    args.clock_ports[tile.name] = sorted(graph.clock_ports({}))
    faults += [f"{tile.name}: {fault}" for fault in coverage_faults(graph, tile_chains)]
    plan = {}
    for index, chain in sorted(tile_chains.items()):
        polarity, links = trace_chain(graph, port_bit(tile, args.scan_in, index),
                                      port_bit(tile, args.scan_out, index), chain["flops"],
                                      chain["clock"], chain["edge"])
        if links:
            # The stitching joins QN to SI with wires or buffers only
            polarity = chain["length"] % 2
        faults += [f"{tile.name} chain {index}: {link}" for link in links]
        plan[index] = dict(chain, polarity=polarity, traced=not links)
    return plan


def plan_top(top, tile, tile_plan, top_chains, library, args, faults):
    """The top's chains: the tiles' through the top's ports, then its own."""
    check_ports(top, args)
    width = top.width(args.scan_in)
    tiles = sorted((name for master, name, _ in top.instances if master == tile.name),
                   key=lambda name: int(name[len(TILE_PREFIX):]) if name[len(TILE_PREFIX):].isdigit() else -1)
    expected = [f"{TILE_PREFIX}{n}" for n in range(len(tiles))]
    if tiles != expected:
        raise CannotRun(f"{top.name}: tile instances {tiles}, expected {TILE_PREFIX}0 .. {TILE_PREFIX}{len(tiles) - 1}")
    per_tile = tile.width(args.scan_in)
    first_own = len(tiles) * per_tile
    own = sorted(top_chains)
    if own != list(range(first_own, width)):
        raise CannotRun(f"{args.top_chains}: chains {compress(own)}, but the top's own chains are "
                        f"{first_own} to {width - 1} ({len(tiles)} tiles of {per_tile} chains, "
                        f"{args.scan_in}[{width - 1}:0])")
    graph = Netlist(top, library)
    args.clock_ports[top.name] = sorted(graph.clock_ports({tile.name: args.clock_ports[tile.name]}))
    faults += [f"{top.name}: {fault}" for fault in coverage_faults(graph, top_chains)]
    plan = {}
    tile_clocks = {c["clock"] for c in tile_plan.values()}
    for n, instance in enumerate(tiles):
        roots = {}
        for clock in sorted(tile_clocks):
            port, inverted, end = graph.clock_root(graph.net(instance, clock))
            roots[clock] = port
            if port is None or inverted:
                faults.append(f"{top.name} {instance}/{clock}: comes from {end}"
                              f"{', inverted' if inverted else ''}, not from a clock port")
        for j in range(per_tile):
            index = n * per_tile + j
            chain = tile_plan[j]
            links = []
            inversions = chain["polarity"]
            pin_in = graph.net(instance, args.scan_in, j)
            pin_out_net = graph.net(instance, args.scan_out, j)
            port_in = port_bit(top, args.scan_in, index)
            port_out = port_bit(top, args.scan_out, index)
            if pin_in is None or pin_out_net is None:
                links.append(f"{instance} {args.scan_in}[{j}] or {args.scan_out}[{j}] not connected")
            else:
                reached, count, end = graph.walk_back(pin_in, port_in)
                if reached:
                    inversions += count
                else:
                    links.append(f"{instance}/{args.scan_in}[{j}] comes from {end}, not from port {port_in}")
                reached, count, end = graph.walk_back(port_out, pin_out_net)
                if reached:
                    inversions += count
                else:
                    links.append(f"port {port_out} comes from {end}, not from {instance}/{args.scan_out}[{j}]")
            if links:
                inversions = chain["polarity"]
            faults += [f"{top.name} chain {index} (tile {n} chain {j}): {link}" for link in links]
            plan[index] = dict(chain, polarity=inversions % 2, tile=n, tile_chain=j,
                               clock=roots[chain["clock"]] or chain["clock"],
                               traced=chain["traced"] and not links)
    for index, chain in sorted(top_chains.items()):
        polarity, links = trace_chain(graph, port_bit(top, args.scan_in, index),
                                      port_bit(top, args.scan_out, index), chain["flops"],
                                      chain["clock"], chain["edge"])
        if links:
            polarity = chain["length"] % 2
        faults += [f"{top.name} chain {index}: {link}" for link in links]
        plan[index] = dict(chain, polarity=polarity, traced=not links)
    return plan


def compress(numbers):
    """1 2 3 7 8 as '1-3 7-8'."""
    parts, start = [], None
    for k, n in enumerate(numbers):
        if start is None:
            start = n
        if k == len(numbers) - 1 or numbers[k + 1] != n + 1:
            parts.append(f"{start}" if start == n else f"{start}-{n}")
            start = None
    return " ".join(parts) or "none"


def model_files(modules, library, macro_models, out):
    """Cell models for every master of the netlists: the kit's files where
    they lie, derived threshold-voltage twins in the run folder, macro models."""
    masters = set()
    for module in modules:
        masters |= {master for master, _, _ in module.instances}
    defined = {module.name for module in modules}
    macro_modules = {}
    for path in macro_models:
        for module in read_verilog(path, wanted=set()).values():
            macro_modules[module.name] = path
            library.add_module(module, path, "macro")
    derived, missing = {}, []
    for master in sorted(masters - defined - set(macro_modules)):
        if library.source.get(master):
            continue
        origin = library.derive(master)
        if origin:
            derived[master] = origin
        else:
            missing.append(master)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing[:10])}")
    files = sorted({library.source[m] for m in masters if library.source.get(m) and m not in defined
                    and m not in macro_modules})
    if derived:
        path = os.path.join(out, "derived_cells.v")
        with open(path, "w") as handle:
            handle.write("// Generated by scripts/scan_flush.py: cells of other threshold voltages,\n"
                         "// each the kit's model of its twin under the cell's own name\n")
            for master in sorted(derived):
                handle.write(f"// {master} from {derived[master]}\n`timescale 1ns/10ps\n`celldefine\n")
                handle.write(library.text[master] + "\n`endcelldefine\n\n")
        files.append(path)
    files += sorted(set(macro_modules[m] for m in masters if m in macro_modules))
    return files, derived


# ---------------------------------------------------------------- run and judge

def run_simulation(command, out, files, top=BENCH_TOP, report=None):
    """Run the bench `top`; return its output lines. Progress goes to
    `report` (say by default)."""
    report = report or say
    filelist = os.path.join(out, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    line = command.format(files=shlex.quote(filelist), top=top, dir=shlex.quote(out))
    report(f"simulating: {line}")
    log_path = os.path.join(out, "sim.log")
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(line, shell=True, cwd=out, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for text in process.stdout:
            log.write(text)
            lines.append(text.rstrip("\n"))
            if text.startswith(f"{top}:"):
                report("  " + text.rstrip("\n").split(":", 1)[1].strip())
        code = process.wait()
    seconds = time.time() - start
    report(f"simulation ended with exit {code} after {seconds:.1f} s (log {log_path})")
    return code, lines, seconds


def read_dump(path, chains, cycles):
    """scan_out as seen before each active edge: per chain the value bits and
    the mask of cycles where it was 0 or 1 (bit m for cycle m)."""
    if not os.path.isfile(path):
        raise CannotRun(f"the bench wrote no readings ({path})")
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                rows[int(fields[0])] = fields[1]
    if sorted(rows) != list(range(cycles)):
        raise CannotRun(f"{path}: {len(rows)} cycles of {cycles} read")
    width = max(chains) + 1
    if any(len(text) != width for text in rows.values()):
        raise CannotRun(f"{path}: readings are not {width} bits wide")
    seen = {}
    for chain in chains:
        value = known = 0
        for cycle in range(cycles):
            text = rows[cycle]
            bit = text[len(text) - 1 - chain]
            if bit in "01":
                known |= 1 << cycle
                value |= int(bit) << cycle
        seen[chain] = (value, known)
    return seen


def judge(plan, seen, cycles, patterns):
    """Fault lines of each chain from what scan_out showed."""
    failures = {}
    for chain, info in sorted(plan.items()):
        value, mask = reading(info["pattern"], info["length"], info["polarity"], cycles)
        seen_value, seen_known = seen[chain]
        unknown = mask & ~seen_known
        wrong = (value ^ seen_value) & mask & seen_known
        if not unknown and not wrong:
            continue
        notes = []
        first_known = next((c for c in range(cycles) if seen_known >> c & 1), None)
        if unknown:
            first = (unknown & -unknown).bit_length() - 1
            notes.append(f"X at {bin(unknown).count('1')} cycles after it filled (first at cycle {first})")
        if wrong:
            first = (wrong & -wrong).bit_length() - 1
            notes.append(f"{bin(wrong).count('1')} of {bin(mask).count('1')} bits wrong (first at cycle {first})")
        notes.append("never known" if first_known is None else f"first known at cycle {first_known}")
        if len(failures) >= EXPLAINED:
            failures[chain] = notes
            continue
        matches = explain(seen_value, seen_known, patterns, cycles)
        for other, delay, polarity in matches[:3]:
            same = "its own pattern" if other == chain else f"chain {other}'s pattern"
            notes.append(f"shows {same} after {delay} cycles, "
                         f"{'inverted' if polarity else 'not inverted'}")
        if not matches and seen_known:
            notes.append("matches no chain's pattern at any delay")
        failures[chain] = notes
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("--tile-netlist", default="build/ime_tile/final/ime_tile.v")
    parser.add_argument("--tile-chains", default="build/ime_tile/flow/results/asap7/ime_tile/base/scan_chains.txt")
    parser.add_argument("--top-netlist", default="build/ime/final/ime.v")
    parser.add_argument("--top-chains", default="build/ime/flow/results/asap7/ime/base/scan_chains.txt")
    parser.add_argument("--tile-module", default="ime_tile")
    parser.add_argument("--top-module", default="ime")
    parser.add_argument("--cell-models", nargs="+", default=[], help="the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="simulation models of macros")
    parser.add_argument("--sim", required=False, help="simulator command with {files}, {top} and {dir}")
    parser.add_argument("--out", default=None, help="run folder (build/scan_flush/LEVEL)")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    args = parser.parse_args()
    out = os.path.abspath(args.out or os.path.join("build", "scan_flush", args.level))
    os.makedirs(out, exist_ok=True)
    try:
        return flush(args, out)
    except CannotRun as error:
        say(f"cannot run: {error}")
        say(f"{args.level}: FAIL (the flush could not run)")
        return 2


def flush(args, out):
    started = time.time()
    if not args.sim:
        raise CannotRun("no simulator command (--sim)")
    if not args.cell_models:
        raise CannotRun("no cell models (--cell-models)")
    if not os.path.isfile(BENCH):
        raise CannotRun(f"missing bench {BENCH}")
    library = Library()
    say(f"{args.level}: reading the cell models ({len(args.cell_models)} files)")
    for path in args.cell_models:
        library.add_models(path)
    say(f"{args.level}: reading {args.tile_netlist} and {args.tile_chains}")
    tile_chains = read_chains(args.tile_chains)
    if args.level == "top":
        say(f"{args.level}: reading {args.top_netlist} and {args.top_chains}")
        top_chains = read_chains(args.top_chains)
    tile, top = level_netlists(args, library)
    modules = [tile] + ([top] if top else [])
    files, derived = model_files(modules, library, args.macro_models, out)
    say(f"{args.level}: {len(files)} model files, {len(derived)} cells derived from their twins' models")

    faults = []
    args.clock_ports = {}
    tile_plan = plan_tile(tile, tile_chains, library, args, faults)
    if args.level == "tile":
        plan, level_module = tile_plan, tile
    else:
        plan = plan_top(top, tile, tile_plan, top_chains, library, args, faults)
        level_module = top
    lengths = {c: info["length"] for c, info in plan.items()}
    inverting = sum(info["polarity"] for info in plan.values())
    say(f"{args.level}: {len(plan)} chains, lengths {min(lengths.values())} to {max(lengths.values())}, "
        f"{sum(lengths.values())} flops, {inverting} chains inverting; "
        f"polarity traced through the netlist for {sum(info['traced'] for info in plan.values())}")
    odd = sum(info["polarity"] != info["length"] % 2 for info in plan.values())
    say(f"{args.level}: {odd} chains with an odd number of inverters on their links "
        f"(otherwise each chain inverts once a scan flop, QN from SI)")
    for clock in sorted({info["clock"] for info in plan.values()}):
        group = [c for c, info in plan.items() if info["clock"] == clock]
        group_lengths = sorted({plan[c]["length"] for c in group})
        say(f"{args.level}: {clock}: {len(group)} chains ({compress(sorted(group))}), "
            f"lengths {' '.join(map(str, group_lengths))}")
    for fault in faults[:50]:
        say(f"netlist trace: {fault}")
    if len(faults) > 50:
        say(f"netlist trace: ... {len(faults) - 50} more")

    cycles = max(lengths.values()) + WINDOW
    patterns, seed = make_patterns(args.level, lengths, cycles)
    for chain in plan:
        plan[chain]["pattern"] = patterns[chain]
    clocks = sorted(set(args.clock_ports[level_module.name]) | {info["clock"] for info in plan.values()})
    missing = [c for c in clocks if level_module.direction.get(c) != "input"]
    if missing:
        raise CannotRun(f"{level_module.name}: clocks {' '.join(missing)} are not inputs")
    write_package(os.path.join(out, "scan_flush_pkg.sv"), args.level, plan, cycles, args.period)
    tied = write_dut(os.path.join(out, "scan_flush_dut.sv"), level_module, clocks,
                     args.scan_in, args.scan_out, args.scan_en)
    say(f"{args.level}: {cycles} shift cycles at {args.period} ns on {', '.join(clocks)}, "
        f"pattern seed {seed}; inputs tied: {' '.join(tied)}")
    netlists = [args.tile_netlist] + ([args.top_netlist] if top else [])
    sources = [os.path.join(out, "scan_flush_pkg.sv")] + files + netlists + \
        [os.path.join(out, "scan_flush_dut.sv"), BENCH]
    dump = os.path.join(out, "scan_out.txt")
    if os.path.exists(dump):
        os.remove(dump)
    code, lines, seconds = run_simulation(args.sim, out, sources)
    verdicts = [line for line in lines if line.startswith("scan_flush_tb: verdict")]
    if not verdicts:
        tail = "\n".join(lines[-15:])
        raise CannotRun(f"the simulation ended (exit {code}) without the bench's verdict:\n{tail}")
    seen = read_dump(dump, plan, cycles)
    failures = judge(plan, seen, cycles, patterns)
    bench_pass = verdicts[-1].split()[-1] == "PASS"
    if bench_pass and code != 0:
        raise CannotRun(f"the simulator exited {code} after the bench passed; see {out}/sim.log")
    if bench_pass != (not failures):
        raise CannotRun(f"the bench ({verdicts[-1]}) and the readings "
                        f"({len(failures)} chains failed) disagree")

    for chain, notes in sorted(failures.items()):
        info = plan[chain]
        origin = f" (tile {info['tile']} chain {info['tile_chain']})" if "tile" in info else ""
        say(f"chain {chain}{origin}, {info['length']} flops, "
            f"{'inverting' if info['polarity'] else 'not inverting'}: FAIL: " + "; ".join(notes))
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        handle.write("# chain clock edge length polarity first_known result\n")
        for chain, info in sorted(plan.items()):
            known = seen[chain][1]
            first = (known & -known).bit_length() - 1 if known else -1
            handle.write(f"{chain} {info['clock']} {info['edge']} {info['length']} {info['polarity']} {first} "
                         f"{'FAIL' if chain in failures else 'pass'}\n")
    filled = sum(1 for chain in plan if seen[chain][1] and
                 (seen[chain][1] & -seen[chain][1]).bit_length() - 1 == plan[chain]["length"])
    say(f"{args.level}: {filled} of {len(plan)} chains first showed a known value exactly after their length")
    total = time.time() - started
    verdict = "PASS" if not failures and not faults else "FAIL"
    say(f"{args.level}: {verdict}: {len(plan) - len(failures)} of {len(plan)} chains flushed "
        f"({sum(lengths.values())} flops), {len(faults)} netlist trace faults; "
        f"simulation {seconds:.1f} s, total {total:.1f} s")
    with open(os.path.join(out, "result.txt"), "w") as handle:
        handle.write(f"{args.level} {verdict} chains={len(plan)} failed={len(failures)} "
                     f"trace_faults={len(faults)} cycles={cycles} sim_s={seconds:.1f} total_s={total:.1f}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
