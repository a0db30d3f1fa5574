#!/usr/bin/env python3
"""Stuck-at pattern replay and fault injection"""

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_flush  # noqa: E402  (netlist readers, cell models and the simulator run)

CannotRun = scan_flush.CannotRun
BENCH = os.path.join(ROOT, "tests", "stuck_at", "replay_tb.sv")
BENCH_TOP = "stuck_at_replay_tb"
DUT_PATH = f"{BENCH_TOP}.dut.dut"
TILE_PREFIX = "u_tile_"
KINDS = ("chain", "random", "topoff")
UNDETECTED_SKIPPED = ("not_detected_shift_only",)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
LISTED_MISMATCHES = 40


def say(text):
    print(f"stuck-at replay: {text}", flush=True)


# ---------------------------------------------------------------- pattern files

class PatternFile:
    """Header and pattern offsets of a pattern or stimulus file."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.inputs = []
        self.outputs = []
        self.chains = []         # (scan_in, scan_out, length)
        self.clocks = []
        self.scan_enable = []
        self.holds = {}          # input port -> held value
        self.kinds = []
        self.offsets = []

    @property
    def shift(self):
        return self.header["shift"]

    def bits(self, kind):
        return 2 * self.shift if kind == "chain" else self.shift


HEADER_NUMBERS = ("shift", "chains", "inputs", "outputs", "patterns")
BODY_LINE = re.compile(rb"(pi [0-9a-f]+|load \d+ [0-9a-f]+|po [0-9a-f]+ [0-9a-f]+|unload \d+ [0-9a-f]+ [0-9a-f]+)\r?\n?")


def index_pattern_file(path, responses=True):
    """Read the header and find every pattern. Every body line is checked
    for its form and every pattern for its number of lines; the records
    themselves are read only for the patterns replayed."""
    if not os.path.isfile(path):
        raise CannotRun(f"missing pattern file {path}")
    started = time.time()
    file = PatternFile(path)
    lines = []
    with open(path, "rb") as handle:
        offset = 0
        for number, raw in enumerate(handle, 1):
            line_offset = offset
            offset += len(raw)
            if raw.startswith(b"pattern "):
                fields = raw.split()
                if len(fields) != 3 or not fields[1].isdigit() or fields[2].decode() not in KINDS:
                    raise CannotRun(f"{path}:{number}: unparsed line: {raw[:80]!r}")
                if int(fields[1]) != len(file.kinds):
                    raise CannotRun(f"{path}:{number}: pattern {int(fields[1])} follows pattern {len(file.kinds) - 1}")
                file.kinds.append(fields[2].decode())
                file.offsets.append(line_offset)
                lines.append(0)
                continue
            if file.kinds:
                if not BODY_LINE.fullmatch(raw):
                    raise CannotRun(f"{path}:{number}: unparsed line: {raw[:80]!r}")
                lines[-1] += 1
                continue
            text = raw.decode(errors="replace").strip()
            if not text or text.startswith("#"):
                continue
            read_header_line(file, text, f"{path}:{number}")
    check_header(file, responses)
    chains = file.header["chains"]
    for number, (kind, count) in enumerate(zip(file.kinds, lines)):
        expected = 1 + chains + (chains + (kind != "chain") if responses else 0)
        if count != expected:
            raise CannotRun(f"{path}: pattern {number} has {count} lines, {expected} expected")
    say(f"read {path}: {len(file.kinds)} patterns ({time.time() - started:.1f} s)")
    return file


def read_header_line(file, text, where):
    fields = text.split()
    key = fields[0]
    try:
        if key == "level" and len(fields) == 2:
            file.header["level"] = fields[1]
        elif key in HEADER_NUMBERS and len(fields) == 2:
            file.header[key] = int(fields[1])
        elif key in ("input", "output") and len(fields) == 3:
            names = file.inputs if key == "input" else file.outputs
            if int(fields[1]) != len(names):
                raise CannotRun(f"{where}: {key} {fields[1]} out of order")
            names.append(fields[2])
        elif key == "clock" and len(fields) == 2:
            file.clocks.append(fields[1])
        elif key == "scan_enable" and len(fields) == 2:
            file.scan_enable.append(fields[1])
        elif key == "hold" and len(fields) == 3 and fields[2] in ("0", "1"):
            file.holds[fields[1]] = fields[2]
        elif key == "chain" and len(fields) == 5:
            if int(fields[1]) != len(file.chains):
                raise CannotRun(f"{where}: chain {fields[1]} out of order")
            file.chains.append((fields[2], fields[3], int(fields[4])))
        else:
            raise CannotRun(f"{where}: unparsed line: {text[:80]}")
    except ValueError:
        raise CannotRun(f"{where}: unparsed line: {text[:80]}")


def check_header(file, responses):
    path = file.path
    wanted = ("level", "shift", "chains", "inputs", "patterns") + (("outputs",) if responses else ())
    missing = [key for key in wanted if key not in file.header]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)} line")
    if file.header["patterns"] != len(file.kinds):
        raise CannotRun(f"{path}: says {file.header['patterns']} patterns and holds {len(file.kinds)}")
    if responses:
        for key, names in (("inputs", file.inputs), ("outputs", file.outputs), ("chains", file.chains)):
            if file.header[key] != len(names):
                raise CannotRun(f"{path}: says {file.header[key]} {key} and lists {len(names)}")
        longest = max((length for _, _, length in file.chains), default=0)
        if longest != file.shift:
            raise CannotRun(f"{path}: shift {file.shift}, but the longest chain has {longest} flops")


class Pattern:
    def __init__(self, number, kind):
        self.number = number
        self.kind = kind
        self.pi = None
        self.loads = {}
        self.po = None           # (value, mask)
        self.unloads = {}        # chain -> (value, mask)


def hex_value(text, bits, where):
    try:
        value = int(text, 16)
    except ValueError:
        raise CannotRun(f"{where}: not a hex number: {text[:40]}")
    if value >> bits:
        raise CannotRun(f"{where}: {value.bit_length()} bits where {bits} are allowed")
    return value


def read_patterns(file, numbers, responses=True):
    """Full records of the chosen patterns."""
    patterns = {}
    chains = file.header["chains"]
    with open(file.path, "rb") as handle:
        for number in sorted(set(numbers)):
            if not 0 <= number < len(file.kinds):
                raise CannotRun(f"{file.path}: no pattern {number}")
            kind = file.kinds[number]
            pattern = Pattern(number, kind)
            bits = file.bits(kind)
            handle.seek(file.offsets[number])
            handle.readline()
            where = f"{file.path} pattern {number}"
            for raw in handle:
                if raw.startswith(b"pattern "):
                    break
                fields = raw.decode().split()
                record = fields[0] if fields else ""
                if record == "pi" and len(fields) == 2 and pattern.pi is None:
                    pattern.pi = hex_value(fields[1], file.header["inputs"], where + " pi")
                elif record == "load" and len(fields) == 3:
                    chain = int(fields[1])
                    if chain in pattern.loads or not 0 <= chain < chains:
                        raise CannotRun(f"{where}: load of chain {chain} repeated or out of range")
                    pattern.loads[chain] = hex_value(fields[2], bits, f"{where} load {chain}")
                elif record == "po" and len(fields) == 3 and pattern.po is None and kind != "chain":
                    width = file.header["outputs"]
                    pattern.po = (hex_value(fields[1], width, where + " po"), hex_value(fields[2], width, where + " po"))
                elif record == "unload" and len(fields) == 4:
                    chain = int(fields[1])
                    if chain in pattern.unloads or not 0 <= chain < chains:
                        raise CannotRun(f"{where}: unload of chain {chain} repeated or out of range")
                    pattern.unloads[chain] = (hex_value(fields[2], bits, f"{where} unload {chain}"),
                                              hex_value(fields[3], bits, f"{where} unload {chain}"))
                else:
                    raise CannotRun(f"{where}: unparsed line: {raw[:80]!r}")
            if pattern.pi is None or len(pattern.loads) != chains:
                raise CannotRun(f"{where}: lacks its pi line or a chain's load")
            if responses and (len(pattern.unloads) != chains or (kind != "chain") != (pattern.po is not None)):
                raise CannotRun(f"{where}: lacks its po line or a chain's unload")
            patterns[number] = pattern
    return patterns


def spread(items, count):
    if count >= len(items):
        return list(items)
    return [items[(2 * k + 1) * len(items) // (2 * count)] for k in range(count)]


def default_sample(kinds, random_count, topoff_count):
    by_kind = {kind: [n for n, k in enumerate(kinds) if k == kind] for kind in KINDS}
    return sorted(by_kind["chain"][:1] + spread(by_kind["random"], random_count) +
                  spread(by_kind["topoff"], topoff_count))


def parse_selection(text):
    numbers = []
    for item in text.replace(",", " ").split():
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", item)
        if not match:
            raise CannotRun(f"pattern selection not read: {item}")
        first, last = int(match.group(1)), int(match.group(2) or match.group(1))
        numbers += range(first, last + 1)
    return sorted(set(numbers))


# ---------------------------------------------------------------- level

class Level:
    """The routed netlists of a level, their cell models and the bench's
    wrapper."""

    def __init__(self, args, file, out):
        self.name = args.level
        self.library = scan_flush.Library()
        say(f"{self.name}: reading the cell models ({len(args.cell_models)} files)")
        for path in args.cell_models:
            self.library.add_models(path)
        say(f"{self.name}: reading {args.tile_netlist}")
        self.tile = read_module(args.tile_netlist, args.tile_module)
        self.netlists = {self.tile.name: args.tile_netlist}
        self.top = None
        if self.name == "flat":
            say(f"{self.name}: reading {args.top_netlist}")
            self.top = read_module(args.top_netlist, args.top_module)
            self.netlists[self.top.name] = args.top_netlist
            self.library.add_module(self.tile, args.tile_netlist, "block")
        self.module = self.top or self.tile
        modules = [self.tile] + ([self.top] if self.top else [])
        self.model_files, derived = scan_flush.model_files(modules, self.library, args.macro_models, out)
        say(f"{self.name}: {len(self.model_files)} model files, {len(derived)} cells derived from their twins' models")
        tile_clocks = sorted(scan_flush.Netlist(self.tile, self.library).clock_ports({}))
        self.clocks = tile_clocks
        if self.top:
            graph = scan_flush.Netlist(self.top, self.library)
            self.clocks = sorted(graph.clock_ports({self.tile.name: tile_clocks}))
        self.tiles = sorted(name for master, name, _ in self.top.instances if master == self.tile.name) \
            if self.top else []
        self.dut = os.path.join(out, "stuck_at_replay_dut.sv")
        if file.clocks and sorted(file.clocks) != self.clocks:
            raise CannotRun(f"{file.path} names clocks {' '.join(sorted(file.clocks))}, the netlist has "
                            f"{' '.join(self.clocks)}")
        if file.scan_enable and file.scan_enable != [args.scan_en]:
            raise CannotRun(f"{file.path} names scan enable {' '.join(file.scan_enable)}, not {args.scan_en}")
        held, unlisted = write_dut(self.dut, self.module, file, self.clocks, args.scan_en)
        say(f"{self.name}: clocks {' '.join(self.clocks)} pulse together; held at 1: {' '.join(held) or 'none'}; "
            f"{unlisted} output bits not compared")

    def sources(self, run_dir, netlists=None):
        netlists = netlists or {}
        paths = [netlists.get(name, path) for name, path in self.netlists.items()]
        return [os.path.join(run_dir, "stuck_at_replay_pkg.sv")] + self.model_files + paths + \
            [self.dut, os.path.join(run_dir, "stuck_at_replay_fault.sv"), BENCH]


def read_module(path, name):
    modules = scan_flush.read_verilog(path)
    if name not in modules:
        raise CannotRun(f"{path}: no module {name}")
    return modules[name]


def port_reference(prefix, bit):
    """Wire of the wrapper for a port bit such as sum_col[3]."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return f"{prefix}_{match.group(1)}[{match.group(2)}]" if match else f"{prefix}_{bit}"


def write_dut(path, module, file, clocks, scan_en):
    """The level with the bench's interface: data inputs and compared
    outputs in the pattern file's order, scan ports in chain order, all
    clocks from one."""
    inputs = {name: k for k, name in enumerate(file.inputs)}
    outputs = {name: k for k, name in enumerate(file.outputs)}
    scan_ins = {scan_in: c for c, (scan_in, _, _) in enumerate(file.chains)}
    scan_outs = {scan_out: c for c, (_, scan_out, _) in enumerate(file.chains)}
    lines = [
        "// Stuck-at replay wrapper, generated by dft/replay.py",
        "module stuck_at_replay_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        f"  input  logic [{len(file.chains) - 1}:0] scan_in,",
        f"  output logic [{len(file.chains) - 1}:0] scan_out,",
        f"  input  logic [{max(len(file.inputs), 1) - 1}:0] data_in,",
        f"  output logic [{len(file.outputs) - 1}:0] data_out",
        ");",
    ]
    connections, assigns, held = [], [], []
    found_inputs, found_outputs, found_ins, found_outs = set(), set(), set(), set()
    unlisted = 0
    for port in module.ports:
        direction = module.direction.get(port)
        bits = module.port_bits(port)
        if direction == "input":
            terms = []
            for bit in bits:
                if bit in inputs:
                    if port in clocks or port == scan_en:
                        raise CannotRun(f"{file.path} lists {bit}, a clock or scan enable, as a data input")
                    terms.append(f"data_in[{inputs[bit]}]")
                    found_inputs.add(bit)
                elif port in clocks:
                    terms.append("clk")
                elif port == scan_en:
                    terms.append("scan_en")
                elif bit in scan_ins:
                    terms.append(f"scan_in[{scan_ins[bit]}]")
                    found_ins.add(bit)
                elif port in file.holds or (not file.holds and port.endswith("_n")):
                    terms.append(f"1'b{file.holds.get(port, '1')}")
                    if port not in held:
                        held.append(port)
                else:
                    raise CannotRun(f"input {bit} of {module.name} is not in {file.path} and is no clock, "
                                    f"scan enable, scan input or reset")
            connections.append(f".{port}({terms[0] if len(terms) == 1 else '{' + ', '.join(terms) + '}'})")
        elif direction == "output":
            msb, lsb = module.ranges.get(port, (None, None))
            width = f"[{msb}:{lsb}] " if msb is not None else ""
            lines.append(f"  wire {width}{port_reference('port', port)};")
            connections.append(f".{port}({port_reference('port', port)})")
            for bit in bits:
                listed = False
                if bit in outputs:
                    assigns.append(f"  assign data_out[{outputs[bit]}] = {port_reference('port', bit)};")
                    found_outputs.add(bit)
                    listed = True
                if bit in scan_outs:
                    assigns.append(f"  assign scan_out[{scan_outs[bit]}] = {port_reference('port', bit)};")
                    found_outs.add(bit)
                    listed = True
                unlisted += not listed
        else:
            raise CannotRun(f"{module.name}: port {port} is {direction}")
    for names, found, what in ((inputs, found_inputs, "input"), (outputs, found_outputs, "output"),
                               (scan_ins, found_ins, "scan input"), (scan_outs, found_outs, "scan output")):
        missing = sorted(set(names) - found)
        if missing:
            raise CannotRun(f"{file.path}: {what} {missing[0]} is no port bit of {module.name} "
                            f"({len(missing)} such)")
    lines.append(f"  {module.name} dut (")
    lines += ["    " + c + ("," if k < len(connections) - 1 else "") for k, c in enumerate(connections)]
    lines += ["  );"] + assigns + ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return held, unlisted


# ---------------------------------------------------------------- bench files

def write_bench_files(run_dir, level, file, patterns, forces, period):
    """Package, data files and fault module of one simulation."""
    chains = len(file.chains)
    cycles = 2 * file.shift
    package = [
        "// Stuck-at replay tables, generated by dft/replay.py",
        "package stuck_at_replay_pkg;",
        f"  localparam string LEVEL = \"{level}\";",
        f"  localparam int PATTERNS = {len(patterns)};",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int INPUTS = {max(len(file.inputs), 1)};",
        f"  localparam int OUTPUTS = {len(file.outputs)};",
        f"  localparam int SHIFT = {file.shift};",
        f"  localparam realtime PERIOD = {period};",
        "  localparam int NUMBER [PATTERNS] = '{" + ", ".join(str(p.number) for p in patterns) + "};",
        "  localparam bit CHAIN_TEST [PATTERNS] = '{" +
        ", ".join("1" if p.kind == "chain" else "0" for p in patterns) + "};",
        "endpackage",
        "",
    ]
    with open(os.path.join(run_dir, "stuck_at_replay_pkg.sv"), "w") as handle:
        handle.write("\n".join(package))

    # Write one word a line for $readmemh
    def words(name, values, width):
        digits = (width + 3) // 4
        with open(os.path.join(run_dir, name), "w") as handle:
            handle.write("".join(f"{value:0{digits}x}\n" for value in values))

    words("pi.hex", [p.pi for p in patterns], max(len(file.inputs), 1))
    words("po_value.hex", [p.po[0] if p.po else 0 for p in patterns], len(file.outputs))
    words("po_mask.hex", [p.po[1] if p.po else 0 for p in patterns], len(file.outputs))
    words("load.hex", [p.loads[c] for p in patterns for c in range(chains)], cycles)
    words("unload_value.hex", [p.unloads[c][0] for p in patterns for c in range(chains)], cycles)
    words("unload_mask.hex", [p.unloads[c][1] for p in patterns for c in range(chains)], cycles)

    lines = ["// Stuck-at fault of one replay, generated by dft/replay.py", "module stuck_at_replay_fault;"]
    if forces:
        lines.append("  initial begin")
        lines += [f"    force {reference} = 1'b{value};" for reference, value in forces]
        lines.append("  end")
    lines += ["endmodule", ""]
    with open(os.path.join(run_dir, "stuck_at_replay_fault.sv"), "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------- readings

def read_readings(path, file, patterns):
    """What the outputs showed at each strobe: {pattern: {"po": text,
    cycle: text}} with bit k at the end of the text minus k."""
    if not os.path.isfile(path):
        raise CannotRun(f"the bench wrote no readings ({path})")
    wanted = {p.number for p in patterns}
    seen = {number: {} for number in wanted}
    widths = {"po": len(file.outputs), "unload": len(file.chains)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if len(fields) == 3 and fields[0] == "po":
                key, text = "po", fields[2]
            elif len(fields) == 4 and fields[0] == "unload":
                key, text = int(fields[2]), fields[3]
            else:
                raise CannotRun(f"{where}: unparsed line: {line.strip()[:80]}")
            pattern = int(fields[1])
            if pattern not in wanted or len(text) != widths[fields[0]]:
                raise CannotRun(f"{where}: reading of pattern {pattern}, {len(text)} bits")
            seen[pattern][key] = text
    for p in patterns:
        expected = file.bits(p.kind) + (p.kind != "chain")
        if len(seen[p.number]) != expected:
            raise CannotRun(f"{path}: pattern {p.number} has {len(seen[p.number])} of {expected} readings")
    return seen


def judge(file, pattern, seen):
    """Mismatching bits of one pattern: [(label, expected, seen)], and the
    numbers of bits compared and masked."""
    mismatches = []
    compared = masked = 0
    if pattern.po:
        value, mask = pattern.po
        text = seen["po"]
        for k, name in enumerate(file.outputs):
            if not mask >> k & 1:
                masked += 1
                continue
            compared += 1
            bit = text[len(text) - 1 - k]
            expected = str(value >> k & 1)
            if bit != expected:
                mismatches.append((f"po {name}", expected, bit))
    for cycle in range(file.bits(pattern.kind)):
        text = seen[cycle]
        for chain in range(len(file.chains)):
            value, mask = pattern.unloads[chain]
            if not mask >> cycle & 1:
                masked += 1
                continue
            compared += 1
            bit = text[len(text) - 1 - chain]
            expected = str(value >> cycle & 1)
            if bit != expected:
                mismatches.append((f"unload {chain} {cycle}", expected, bit))
    return mismatches, compared, masked


BENCH_PATTERN = re.compile(rf"^{BENCH_TOP}: pattern (\d+): (\d+) of (\d+) compared bits differ")


def simulate(name, run_dir, level, file, patterns, forces, args, netlists=None):
    """One simulation of the chosen patterns with the forced nets; returns
    {pattern: (mismatches, compared, masked)} and the simulation time."""

    # Keep the bench's own lines of a faulty run in its log, where its FAIL is expected
    def report(text):
        if not forces or not text.startswith("  "):
            say(f"{name}: {text}")

    os.makedirs(run_dir, exist_ok=True)
    write_bench_files(run_dir, level.name, file, patterns, forces, args.period)
    readings = os.path.join(run_dir, "readings.txt")
    if os.path.exists(readings):
        os.remove(readings)
    code, lines, seconds = scan_flush.run_simulation(args.sim, run_dir, level.sources(run_dir, netlists),
                                                     top=BENCH_TOP, report=report)
    verdicts = [line for line in lines if line.startswith(f"{BENCH_TOP}: verdict")]
    if code != 0 or not verdicts:
        tail = "\n".join(lines[-15:])
        raise CannotRun(f"{name}: the simulation ended (exit {code}) without the bench's verdict:\n{tail}")
    seen = read_readings(readings, file, patterns)
    results = {p.number: judge(file, p, seen[p.number]) for p in patterns}
    bench = {int(m.group(1)): (int(m.group(2)), int(m.group(3))) for m in map(BENCH_PATTERN.match, lines) if m}
    for number, (mismatches, compared, _) in results.items():
        if bench.get(number) != (len(mismatches), compared):
            raise CannotRun(f"{name}: pattern {number}: the bench counted {bench.get(number)} mismatches and "
                            f"compared bits, the readings give {(len(mismatches), compared)}")
    if (verdicts[-1].split()[-1] == "PASS") != all(not r[0] for r in results.values()):
        raise CannotRun(f"{name}: the bench's {verdicts[-1]} and the readings disagree")
    return results, seconds


def report_pattern(file, number, result, prefix=""):
    mismatches, compared, masked = result
    verdict = "FAIL" if mismatches else "PASS"
    say(f"{prefix}pattern {number} {file.kinds[number]}: {verdict}, {len(mismatches)} mismatches, "
        f"{compared} bits compared, {masked} masked")
    for label, expected, bit in mismatches[:LISTED_MISMATCHES]:
        say(f"{prefix}  pattern {number} {label}: expected {expected}, seen {bit}")
    if len(mismatches) > LISTED_MISMATCHES:
        say(f"{prefix}  pattern {number}: ... {len(mismatches) - LISTED_MISMATCHES} more (mismatches.txt)")


# ---------------------------------------------------------------- fault model

class FaultModel:
    """The records of model.txt, names.txt and state.txt that name faults."""

    def __init__(self, model_path, names_path, state_path):
        for path in (model_path, names_path, state_path):
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")
        started = time.time()
        self.kind, self.roles, self.nodes = [], [], []
        self.chain_of = {}          # flop cell -> (chain, position)
        self.chain_length = []
        self.faults = []            # (cell, pin, value, class)
        self.shift_pins = set()
        self.clock_nodes = set()
        self.outputs = []
        self.scan_flops = []
        with open(model_path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    self.read_model_record(fields)
                except (ValueError, IndexError):
                    raise CannotRun(f"{model_path}:{number}: unparsed line: {line.strip()[:80]}")
        self.name, self.master, self.unit, self.pins = [], [], [], []
        with open(names_path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) >= 5 and fields[0] == "cell":
                    cell = len(self.name)
                    if int(fields[1]) != cell or cell >= len(self.roles):
                        raise CannotRun(f"{names_path}:{number}: cell {fields[1]} out of order or not in the model")
                    # A unit name can hold a space (input stages), so the pins are
                    # taken from the end by the model's count
                    count = len(self.roles[cell])
                    if len(fields) < 5 + count:
                        raise CannotRun(f"{names_path}:{number}: cell {cell} lists fewer than its {count} pins")
                    self.name.append(fields[2])
                    self.master.append(fields[3])
                    self.unit.append(" ".join(fields[4:len(fields) - count]))
                    self.pins.append(fields[len(fields) - count:])
                elif not fields or fields[0] in ("#", "node") or fields[0].startswith("#"):
                    continue
                else:
                    raise CannotRun(f"{names_path}:{number}: unparsed line: {line.strip()[:80]}")
        if len(self.name) != len(self.kind):
            raise CannotRun(f"{names_path} names {len(self.name)} cells, {model_path} has {len(self.kind)}")
        self.classes = {}           # class -> (representative, verdict, pattern, point)
        with open(state_path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    cls, representative, verdict, pattern, point = fields
                    self.classes[int(cls)] = (int(representative), verdict, int(pattern), int(point))
                except ValueError:
                    raise CannotRun(f"{state_path}:{number}: unparsed line: {line.strip()[:80]}")
        say(f"read the fault model: {len(self.kind)} cells, {len(self.faults)} faults, "
            f"{len(self.classes)} classes ({time.time() - started:.1f} s)")

    def read_model_record(self, fields):
        record = fields[0]
        if record == "cell":
            if int(fields[1]) != len(self.kind):
                raise ValueError("cell out of order")
            count = int(fields[3])
            pins = [pin.split(":") for pin in fields[4:4 + count]]
            self.kind.append(fields[2])
            self.roles.append([role for role, _ in pins])
            self.nodes.append([int(node) for _, node in pins])
            if fields[2] == "scan_flop":
                self.scan_flops.append(len(self.kind) - 1)
        elif record == "fault":
            if int(fields[1]) != len(self.faults):
                raise ValueError("fault out of order")
            self.faults.append(tuple(int(field) for field in fields[2:6]))
        elif record == "chain":
            chain, length = int(fields[1]), int(fields[5])
            if chain != len(self.chain_length) or len(fields) != 6 + length:
                raise ValueError("chain record")
            for position, entry in enumerate(fields[6:]):
                self.chain_of[int(entry.split(":")[0])] = (chain, position)
            self.chain_length.append(length)
        elif record == "shiftpin":
            self.shift_pins.add((int(fields[1]), int(fields[2])))
        elif record == "clocknode":
            self.clock_nodes.add(int(fields[1]))
        elif record == "output":
            self.outputs.append(fields[2])
        elif record not in ("nodes", "input", "enable", "redundant"):
            raise ValueError(record)

    def describe(self, fault):
        cell, pin, value, _ = self.faults[fault]
        return f"{self.name[cell]}/{self.pins[cell][pin]} stuck-at-{value}"

    def point_label(self, kind, point):
        """Replay label of a predicted observation point."""
        if kind == "output":
            return f"po {point}"
        cell = int(point)
        if cell not in self.chain_of:
            raise CannotRun(f"predicted flop {cell} is on no chain")
        chain, position = self.chain_of[cell]
        return f"unload {chain} {self.chain_length[chain] - 1 - position}"


# ---------------------------------------------------------------- picks

def pick(rng, candidates, count, outer, inner):
    """Round robin over the outer groups in a shuffled order, and within each
    over its inner groups, one random member at a time."""
    groups = {}
    for cls in candidates:
        groups.setdefault(outer(cls), {}).setdefault(inner(cls), []).append(cls)
    order = sorted(groups)
    rng.shuffle(order)
    inner_order = {}
    for key in order:
        inner_order[key] = sorted(groups[key])
        rng.shuffle(inner_order[key])
    chosen = []
    turn = 0
    while len(chosen) < count and any(groups[key][sub] for key in order for sub in groups[key]):
        for key in order:
            if len(chosen) >= count:
                break
            subs = [sub for sub in inner_order[key] if groups[key][sub]]
            if not subs:
                continue
            members = groups[key][subs[turn % len(subs)]]
            chosen.append(members.pop(rng.randrange(len(members))))
        turn += 1
    return chosen


def chosen_faults(model, args):
    """(kind, class, fault) of the faults to inject: the ones asked for, or
    the seeded picks with each class's representative."""
    if not args.faults:
        return [(kind, cls, None) for kind, cls in choose_faults(model, args)]
    chosen = []
    for fault in parse_selection(args.faults):
        if not 0 <= fault < len(model.faults) or model.faults[fault][3] not in model.classes:
            raise CannotRun(f"fault {fault} is not in the model or its class not in the state file")
        chosen.append(("chosen", model.faults[fault][3], fault))
    return chosen


def chain_category(model, cls):
    representative, _, pattern, _ = model.classes[cls]
    cell, pin, value, _ = model.faults[representative]
    role = model.roles[cell][pin]
    if role in ("clock", "clock_out") or model.nodes[cell][pin] in model.clock_nodes:
        return "flop clock" if model.kind[cell] == "scan_flop" else "clock tree"
    if (cell, pin) in model.shift_pins:
        return "shift"
    if model.kind[cell] == "scan_flop" and model.pins[cell][pin] == "SE" and value == 0:
        return "scan enable"
    return "other"


def choose_faults(model, args):
    rng = random.Random(f"stuck-at {args.level} {args.seed}")

    def unit(cls):
        return model.unit[model.faults[model.classes[cls][0]][0]]

    def direction(cls):
        cell, pin, _, _ = model.faults[model.classes[cls][0]]
        return "output" if model.roles[cell][pin] in ("out", "state", "clock_out") else "input"

    def verdict(cls):
        return model.classes[cls][1]

    classes = sorted(model.classes)
    detected = [c for c in classes if verdict(c) in ("detected_capture", "detected_topoff")]
    chained = [c for c in classes if verdict(c) == "detected_chain_test"]
    undetected = [c for c in classes if verdict(c).startswith(("untestable_", "not_detected_"))
                  and verdict(c) not in UNDETECTED_SKIPPED]
    picks = [("detected", c) for c in pick(rng, detected, args.detected, unit,
                                            lambda c: (verdict(c), direction(c)))]
    # Clock and shift paths first, then a scan enable pin of a flop
    by_category = {}
    for cls in chained:
        by_category.setdefault(chain_category(model, cls), []).append(cls)
    sequence = ["clock tree", "shift", "flop clock", "scan enable"]
    for k in range(args.chain_faults):
        category = sequence[k % len(sequence)]
        if by_category.get(category):
            picks.append(("chain test", pick(rng, by_category[category], 1, unit, direction)[0]))
            by_category[category] = [c for c in by_category[category] if c != picks[-1][1]]
    picks += [("undetected", c) for c in pick(rng, undetected, args.undetected, verdict, unit)]
    return picks


# ---------------------------------------------------------------- injection sites

def verilog_reference(net, module):
    """A net of the flat bit list (scan_flush.expression_bits) as Verilog."""
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return net
    if SIMPLE_NAME.fullmatch(net):
        return net
    return "\\" + net + " "


class Site:
    """Where a fault goes in the simulation: the forced reference and, for an
    input pin, the netlist copy that gives the pin a wire of its own."""

    def __init__(self, reference, netlists=None, note=""):
        self.reference = reference
        self.netlists = netlists or {}
        self.note = note


def locate(level, model, fault, run_dir):
    cell, pin_index, value, _ = model.faults[fault]
    name, master = model.name[cell], model.master[cell]
    pin = model.pins[cell][pin_index]
    role = model.roles[cell][pin_index]
    module, instance, path = level.tile, name, ""
    if level.top is not None:
        head, _, rest = name.partition("/")
        if rest and head in level.tiles:
            instance, path = rest, head + "."
        else:
            module = level.top
    found = [entry for entry in module.instances if entry[1] == instance]
    if len(found) != 1:
        raise CannotRun(f"fault {fault}: {len(found)} instances {instance} in {module.name}")
    netlist_master, _, connections = found[0]
    if netlist_master != master:
        raise CannotRun(f"fault {fault}: {instance} is {netlist_master} in the netlist and {master} in names.txt")
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
    pin_range = level.library.ranges.get(master, {}).get(base)
    if role in ("out", "state", "clock_out"):
        nets = scan_flush.expression_bits(connections.get(base, []), module)
        msb, lsb = pin_range or (len(nets) - 1, 0)
        position = 0 if bit is None else (msb - bit if msb >= lsb else bit - msb)
        if nets and 0 <= position < len(nets) and not nets[position].startswith("const:"):
            return Site(f"{DUT_PATH}.{path}{verilog_reference(nets[position], module)}",
                        note=f"net {nets[position]}" + (f" in {path[:-1]}" if path else ""))
    # Inputs, and outputs that drive no net, get a wire of their own
    wire = f"fault_wire_{fault}"
    copy = os.path.join(run_dir, os.path.basename(level.netlists[module.name]))
    rewire(level.netlists[module.name], copy, master, instance, base, bit, pin_range, wire)
    return Site(f"{DUT_PATH}.{path}{wire}", {module.name: copy},
                note=f"{wire} in {module.name}" + (f", forced in {path[:-1]}" if path else ""))


def rewire(source, copy, master, instance, pin, bit, pin_range, wire):
    """Copy a netlist with one pin of one instance connected through `wire`."""
    with open(source) as handle:
        text = handle.read()
    # The netlist escapes some simple names too (seq_rst_n$_DFF_P_)
    head = rf"(?m)^[ \t]*{re.escape(master)}[ \t]+\\?{re.escape(instance)}\s*\("
    matches = list(re.finditer(head, text))
    if len(matches) != 1:
        raise CannotRun(f"{source}: {len(matches)} instances {master} {instance}")
    start = matches[0].start()
    end = text.index(");", matches[0].end())
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, matches[0].end(), end)
    if connection:
        opening = connection.end() - 1
        depth, close = 0, opening
        while True:
            depth += {"(": 1, ")": -1}.get(text[close], 0)
            if depth == 0:
                break
            close += 1
        original = text[opening + 1:close].strip()
    else:
        # An open pin gets a connection of its own ahead of the others
        text = text[:matches[0].end()] + f".{pin}(), " + text[matches[0].end():]
        opening = matches[0].end() + len(pin) + 1
        close = opening + 1
        original = ""
    if bit is None:
        declarations = f" wire {wire};\n"
        if original:
            declarations += f" assign {wire} = {original};\n"
        replacement = wire
    else:
        msb, lsb = pin_range
        bus = f"{wire}_bus"
        declarations = f" wire [{msb}:{lsb}] {bus};\n wire {wire};\n"
        if original:
            declarations += f" assign {bus} = {original};\n"
        declarations += f" assign {wire} = {bus}[{bit}];\n"
        step = -1 if msb >= lsb else 1
        terms = [wire if k == bit else f"{bus}[{k}]" for k in range(msb, lsb + step, step)]
        replacement = "{" + ", ".join(terms) + "}"
    text = text[:start] + declarations + text[start:opening + 1] + replacement + text[close:]
    with open(copy, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------- predictions

def predict(args, model, faults, out):
    """Observation points of each fault by pattern, from the engine."""
    path = os.path.join(out, "predictions.txt")
    if os.path.exists(path):
        os.remove(path)
    command = [args.engine, "predict", "--model", args.model, "--patterns", ",".join(args.stimulus),
               "--faults", ",".join(map(str, faults)), "--out", path]
    say(f"predicting: {' '.join(command)}")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise CannotRun(f"the engine did not start: {error}")
    if result.returncode != 0 or not os.path.isfile(path):
        raise CannotRun(f"the engine's predict exited {result.returncode}: {result.stderr.strip()[-400:]}")
    points = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or fields[2] not in ("flop", "output"):
                raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            fault, pattern = int(fields[0]), int(fields[1])
            points.setdefault(fault, {}).setdefault(pattern, set()).add(model.point_label(fields[2], fields[3]))
    say(f"predictions for {len(faults)} faults ({time.time() - started:.1f} s)")
    return points


def check_stimulus(file, stimulus, numbers):
    """The chosen patterns of the pattern file against the engine's stimulus
    files, which the predictions are computed from."""
    sources = []
    for path in stimulus:
        index = index_pattern_file(path, responses=False)
        for position, kind in enumerate(index.kinds):
            if sources and kind == "chain":
                continue
            sources.append((index, position))
    if len(sources) != len(file.kinds):
        raise CannotRun(f"{file.path} has {len(file.kinds)} patterns, the stimulus files {len(sources)}")
    by_file = {}
    for number in numbers:
        index, position = sources[number]
        by_file.setdefault(index.path, (index, []))[1].append((number, position))
    own = read_patterns(file, numbers)
    for index, pairs in by_file.values():
        theirs = read_patterns(index, [position for _, position in pairs], responses=False)
        for number, position in pairs:
            mine, other = own[number], theirs[position]
            if mine.kind != other.kind or mine.pi != other.pi or mine.loads != other.loads:
                raise CannotRun(f"{file.path} pattern {number} is not pattern {position} of {index.path}")
    return sources


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("tile", "flat"))
    parser.add_argument("--data", default=None, help="folder of the engine's files (build/dft/LEVEL)")
    parser.add_argument("--patterns", default=None, help="pattern file with responses (DATA/patterns.txt)")
    parser.add_argument("--model", default=None)
    parser.add_argument("--names", default=None)
    parser.add_argument("--state", default=None)
    parser.add_argument("--stimulus", default=None, help="stimulus files, comma separated (DATA/lfsr.pat,DATA/topoff.pat)")
    parser.add_argument("--engine", default="build/dft/engine")
    parser.add_argument("--select", default=None, help="pattern numbers to replay, such as 0,5,100-103")
    parser.add_argument("--random-patterns", type=int, default=12)
    parser.add_argument("--topoff-patterns", type=int, default=8)
    parser.add_argument("--inject", action="store_true", help="also inject single faults")
    parser.add_argument("--faults", default=None,
                        help="faults to inject on the chosen patterns, checked against the prediction, "
                             "instead of the seeded picks")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--detected", type=int, default=20)
    parser.add_argument("--chain-faults", type=int, default=5)
    parser.add_argument("--undetected", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once (at most 2)")
    parser.add_argument("--tile-netlist", default="build/ime_tile/final/ime_tile.v")
    parser.add_argument("--top-netlist", default="build/ime_eco/final/ime.v")
    parser.add_argument("--tile-module", default="ime_tile")
    parser.add_argument("--top-module", default="ime")
    parser.add_argument("--cell-models", nargs="+", default=[])
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--sim", default=None, help="simulator command with {files}, {top} and {dir}")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--out", default=None, help="run folder (build/stuck_at_replay/LEVEL)")
    args = parser.parse_args()
    data = args.data or os.path.join("build", "dft", args.level)
    args.patterns = args.patterns or os.path.join(data, "patterns.txt")
    args.model = args.model or os.path.join(data, "model.txt")
    args.names = args.names or os.path.join(data, "names.txt")
    args.state = args.state or os.path.join(data, "state.txt")
    args.stimulus = (args.stimulus.split(",") if args.stimulus else
                     [os.path.join(data, "lfsr.pat"), os.path.join(data, "topoff.pat")])
    args.jobs = max(1, min(args.jobs, 2))
    out = os.path.abspath(args.out or os.path.join("build", "stuck_at_replay", args.level))
    os.makedirs(out, exist_ok=True)
    try:
        return run(args, out)
    except CannotRun as error:
        say(f"cannot run: {error}")
        say(f"{args.level}: FAIL (the replay could not run)")
        write_result(out, f"{args.level} CANNOT_RUN {error}".splitlines()[0])
        return 2


def write_result(out, text):
    with open(os.path.join(out, "result.txt"), "w") as handle:
        handle.write(text + "\n")


def run(args, out):
    started = time.time()
    if not args.sim:
        raise CannotRun("no simulator command (--sim)")
    if not args.cell_models:
        raise CannotRun("no cell models (--cell-models)")
    if not os.path.isfile(BENCH):
        raise CannotRun(f"missing bench {BENCH}")
    file = index_pattern_file(args.patterns)
    if file.header["level"] != args.level:
        raise CannotRun(f"{args.patterns} is of level {file.header['level']}, not {args.level}")
    if not file.kinds or file.kinds[0] != "chain" or "chain" in file.kinds[1:]:
        raise CannotRun(f"{args.patterns}: the chain test must be pattern 0 and the only one")
    sample = parse_selection(args.select) if args.select else \
        default_sample(file.kinds, args.random_patterns, args.topoff_patterns)
    say(f"{args.level}: sample of {len(sample)} patterns: {' '.join(map(str, sample))}")

    # Faults, their patterns and predictions
    resolved, predictions, model = [], {}, None
    wanted = set(sample)
    if args.inject:
        if not os.path.isfile(args.engine):
            raise CannotRun(f"missing engine {args.engine}")
        model = FaultModel(args.model, args.names, args.state)
        if model.chain_length != [length for _, _, length in file.chains]:
            raise CannotRun(f"the chains of {args.model} and {args.patterns} differ")
        if model.outputs != file.outputs:
            raise CannotRun(f"the outputs of {args.model} and {args.patterns} differ")
        topoff_offset = file.kinds.index("topoff") if "topoff" in file.kinds else 0
        for kind, cls, fault in chosen_faults(model, args):
            representative, verdict, pattern, point = model.classes[cls]
            representative = fault if fault is not None else representative
            if kind == "detected":
                # state.txt counts a top-off detection from the first top-off pattern
                if verdict == "detected_topoff" and file.kinds[pattern] != "topoff":
                    pattern += topoff_offset
                if not 0 <= pattern < len(file.kinds):
                    raise CannotRun(f"class {cls}: detecting pattern {pattern} is not in {args.patterns}")
                wanted.add(pattern)
            else:
                pattern = 0 if kind == "chain test" else None
            resolved.append((kind, cls, representative, verdict, pattern, point))
        check_stimulus(file, args.stimulus, sorted(wanted))
        predictions = predict(args, model, [entry[2] for entry in resolved], out)
    patterns = read_patterns(file, sorted(wanted))
    level = Level(args, file, out)

    # Simulations, two at a time
    jobs = {}
    timings = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    try:
        jobs["replay"] = pool.submit(simulate, "replay", os.path.join(out, "replay"), level, file,
                                     [patterns[n] for n in sample], [], args)
        for kind, cls, fault, verdict, pattern, point in resolved:
            run_dir = os.path.join(out, "inject", f"{fault}")
            os.makedirs(run_dir, exist_ok=True)
            site = locate(level, model, fault, run_dir)
            value = model.faults[fault][2]
            chosen = [patterns[n] for n in (sample if pattern is None else [pattern])]
            jobs[fault] = (site, pool.submit(simulate, f"fault {fault}", run_dir, level, file, chosen,
                                             [(site.reference, value)], args, site.netlists))

        # Replay
        results, seconds = jobs["replay"].result()
        timings["replay"] = seconds
        replay_failed = 0
        with open(os.path.join(out, "replay", "mismatches.txt"), "w") as handle:
            handle.write("# pattern kind bit expected seen\n")
            for number in sample:
                report_pattern(file, number, results[number])
                replay_failed += bool(results[number][0])
                for label, expected, bit in results[number][0]:
                    handle.write(f"{number} {file.kinds[number]} {label} {expected} {bit}\n")
        compared = sum(r[1] for r in results.values())
        masked = sum(r[2] for r in results.values())
        replay_verdict = "FAIL" if replay_failed else "PASS"
        say(f"{args.level}: replay {replay_verdict}: {len(sample) - replay_failed} of {len(sample)} patterns "
            f"matched, {compared} bits compared, {masked} masked; simulation {seconds:.1f} s")

        # Injections
        lines, failed_checks = [], 0
        for kind, cls, fault, verdict, pattern, point in resolved:
            site, job = jobs[fault]
            results, seconds = job.result()
            timings[fault] = seconds
            seen = {n: {label for label, _, _ in r[0]} for n, r in results.items()}
            predicted = predictions.get(fault, {})
            if kind == "detected":
                expected = predicted.get(pattern, set())
                missing = sorted(expected - seen[pattern])
                extra = sorted(seen[pattern] - expected)
                ok = bool(expected) and not missing and not extra
                expectation = f"pattern {pattern}: {len(expected)} predicted bits"
                outcome = f"{len(seen[pattern])} mismatches, {len(missing)} predicted bits not seen, " \
                          f"{len(extra)} mismatches not predicted"
                details = [f"predicted, not seen: {label}" for label in missing] + \
                          [f"seen, not predicted: {label}" for label in extra]
                state_point = point_name(model, point)
                details.append(f"state.txt point {state_point}: "
                               f"{'in' if state_point in expected else 'not in'} the prediction")
            elif kind == "chosen":
                differing = {n: (predicted.get(n, set()), seen[n]) for n in sample
                             if predicted.get(n, set()) != seen[n]}
                ok = not differing
                expectation = f"{sum(len(predicted.get(n, ())) for n in sample)} predicted bits " \
                              f"on {sum(bool(predicted.get(n)) for n in sample)} of {len(sample)} patterns"
                outcome = f"{sum(len(seen[n]) for n in sample)} mismatches, {len(differing)} patterns " \
                          f"differ from the prediction"
                details = [f"pattern {n}: predicted, not seen: {label}" for n, (want, got) in sorted(differing.items())
                           for label in sorted(want - got)] + \
                          [f"pattern {n}: seen, not predicted: {label}" for n, (want, got) in sorted(differing.items())
                           for label in sorted(got - want)]
            elif kind == "chain test":
                ok = bool(seen[0])
                expectation = "pattern 0 fails"
                outcome = f"{len(seen[0])} mismatches"
                details = [f"first mismatches: {', '.join(sorted(seen[0])[:5])}"] if seen[0] else []
            else:
                failing = {n: s for n, s in seen.items() if s}
                ok = not failing
                expectation = f"{len(sample)} patterns pass"
                outcome = f"{len(failing)} patterns fail" + \
                    (f" ({', '.join(f'{n}: {len(s)} bits' for n, s in sorted(failing.items()))})" if failing else "")
                details = [f"pattern {n}: {label}" for n, s in sorted(failing.items()) for label in sorted(s)]
                hits = sorted(n for n in predicted if n in sample)
                if hits:
                    details.append(f"the engine predicts detection on sample patterns {' '.join(map(str, hits))}")
            failed_checks += not ok
            entry = f"fault {fault} ({model.describe(fault)}, {model.unit[model.faults[fault][0]]}, {site.note}), " \
                    f"{kind}, {verdict}: expected {expectation}; seen {outcome}: {'PASS' if ok else 'FAIL'}"
            say(entry)
            for detail in details[:LISTED_MISMATCHES]:
                say(f"  fault {fault}: {detail}")
            lines.append(entry)
            lines += [f"  {detail}" for detail in details]
    finally:
        # Drop the simulations not yet started when one could not run
        pool.shutdown(wait=True, cancel_futures=True)
    if args.inject:
        with open(os.path.join(out, "injections.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"{args.level}: injections {'FAIL' if failed_checks else 'PASS'}: "
            f"{len(resolved) - failed_checks} of {len(resolved)} behaved as predicted")
    total = time.time() - started
    verdict = "PASS" if not replay_failed and not failed_checks else "FAIL"
    summary = f"{args.level} {verdict} replay={replay_verdict} patterns={len(sample)} failed={replay_failed} " \
              f"compared={compared} masked={masked}"
    if args.inject:
        summary += f" injections={len(resolved)} injection_failures={failed_checks}"
    summary += f" replay_sim_s={timings['replay']:.1f} sim_s={sum(timings.values()):.1f} total_s={total:.1f}"
    say(f"{args.level}: {verdict}: {summary}")
    write_result(out, summary)
    return 0 if verdict == "PASS" else 1


def point_name(model, point):
    if point >= 0:
        # state.txt gives the scan flop's ordinal among the model's scan flops
        return model.point_label("flop", model.scan_flops[point]) if point < len(model.scan_flops) else f"flop {point}"
    index = -point - 2
    return f"po {model.outputs[index]}" if 0 <= index < len(model.outputs) else f"output {index}"


if __name__ == "__main__":
    sys.exit(main())
