#!/usr/bin/env python3
"""Stuck-at test model of a routed level: the capture frame of the scan test.

Reads the routed netlists, the flow's chain files and the kit's Liberty, and
writes the level as the fault simulator reads it: nodes, cells with their
functions, scan flops with their clock-gate enables, chains with the
inversion from the scan input to each flop, the collapsed fault list and the
classes that follow from the structure alone.

Exit: 0 written, 2 the model could not be built.
"""

import argparse
import collections
import gzip
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import scan_flush  # noqa: E402  (netlist and chain-file readers)

CannotRun = scan_flush.CannotRun
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", re.I)
TILE_PREFIX = "u_tile_"


def say(text):
    print(f"stuck-at model: {text}", flush=True)


# ---------------------------------------------------------------- Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> function text
        self.ff = None          # dict of next_state, clocked_on, clear, preset
        self.latch = False
        self.gate = None        # clock gate: dict of clock, enable, test, out pins
        self.gate_pins = {}     # pin -> clock_gate_* role


def read_liberty(paths):
    """Cells of the kit's Liberty files: pins, functions, flops and gates."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        text = text.replace("\\\n", " ")
        depth = 0
        cell = pin = group = None
        cell_depth = pin_depth = group_depth = -1
        for line in text.split("\n"):
            stripped = line.strip()
            head = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if head:
                kind, argument = head.group(1), head.group(2).strip().strip('"')
                if kind == "cell" and cell is None:
                    cell = cells.setdefault(argument, Cell(argument))
                    cell_depth = depth
                elif cell is not None and kind == "pin" and pin is None and group is None:
                    pin = argument
                    pin_depth = depth
                elif cell is not None and kind in ("ff", "latch", "statetable") and group is None:
                    group = kind
                    group_depth = depth
                    if kind == "ff":
                        cell.ff = {}
                    elif kind == "latch":
                        cell.latch = True
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;\s*$", stripped)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                if group == "ff" and depth == group_depth + 1:
                    cell.ff[key] = value
                elif pin is not None and depth == pin_depth + 1:
                    if key == "direction":
                        cell.pins[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key.startswith("clock_gate_") and value == "true":
                        cell.gate_pins[pin] = key
                elif key == "clock_gating_integrated_cell" and depth == cell_depth + 1:
                    cell.gate = {"type": value}
            depth += stripped.count("{") - stripped.count("}")
            if group is not None and depth <= group_depth:
                group = None
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        if cell.gate is not None:
            roles = {role: pin for pin, role in cell.gate_pins.items()}
            cell.gate.update(clock=roles.get("clock_gate_clock_pin"), enable=roles.get("clock_gate_enable_pin"),
                             test=roles.get("clock_gate_test_pin"), out=roles.get("clock_gate_out_pin"))
    return cells


# ---------------------------------------------------------------- functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text, inputs):
    """Liberty function text as postfix code over input indices: tokens iN,
    c0, c1, '!', '&', '|', '^'."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, other = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif other and not other.isspace():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "(":
            code = expression()
            if take() != ("op", ")"):
                raise CannotRun(f"function {text!r}: unbalanced parentheses")
        elif kind == "op" and value == "!":
            code = primary() + ["!"]
        elif kind == "name":
            if value not in inputs:
                raise CannotRun(f"function {text!r}: unknown pin {value}")
            code = [f"i{inputs.index(value)}"]
        elif kind == "const":
            code = [f"c{value}"]
        else:
            raise CannotRun(f"function {text!r}: unexpected {value!r}")
        while peek() == ("op", "'"):
            take()
            code = code + ["!"]
        return code

    def term():
        code = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                code = code + primary() + ["&"]
            elif kind in ("name", "const") or (kind == "op" and value in "(!"):
                code = code + primary() + ["&"]
            else:
                return code

    def xor_term():
        code = term()
        while peek() == ("op", "^"):
            take()
            code = code + term() + ["^"]
        return code

    def expression():
        code = xor_term()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            code = code + xor_term() + ["|"]
        return code

    code = expression()
    if position != len(tokens):
        raise CannotRun(f"function {text!r}: not read past token {position}")
    return code


def evaluate(code, values):
    stack = []
    for token in code:
        if token[0] == "i":
            stack.append(values[int(token[1:])])
        elif token[0] == "c":
            stack.append(int(token[1:]))
        elif token == "!":
            stack.append(1 - stack.pop())
        else:
            b, a = stack.pop(), stack.pop()
            stack.append(a & b if token == "&" else a | b if token == "|" else a ^ b)
    return stack[0]


# ---------------------------------------------------------------- flat netlist

class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent
        root = item
        while parent.setdefault(root, root) != root:
            root = parent[root]
        while parent[item] != root:
            parent[item], item = root, parent[item]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            # keep a constant or a port name as the root
            if rb.startswith("const:") or (not ra.startswith("const:") and "/" in ra and "/" not in rb):
                ra, rb = rb, ra
            self.parent[rb] = ra


class Instance:
    __slots__ = ("name", "master", "pins", "kind", "unit")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins        # pin -> [net names], msb first
        self.kind = None
        self.unit = None


def pin_bits(module_ranges, pin, nets):
    """(pin bit name, net) of a connection, in the master's bit order."""
    if len(nets) == 1 and pin not in module_ranges:
        return [(pin, nets[0])]
    msb, lsb = module_ranges.get(pin, (len(nets) - 1, 0))
    step = -1 if msb >= lsb else 1
    bits = list(range(msb, lsb + step, step))
    return [(f"{pin}[{bit}]", net) for bit, net in zip(bits, nets)]


def flatten(top, tile, macro_ranges, level):
    """Instances of the level with flat net names, the port list, net unions."""
    union = UnionFind()
    instances = []
    tile_ranges = dict(tile.ranges)

    def add_module(module, prefix, port_map):
        for lhs, rhs in module.assigns:
            for target, source in zip(scan_flush.expression_bits(lhs, module),
                                      scan_flush.expression_bits(rhs, module)):
                union.union(prefix + target if not target.startswith("const:") else target,
                            prefix + source if not source.startswith("const:") else source)
        for master, name, connections in module.instances:
            if PHYSICAL_ONLY.match(master):
                continue
            nets = {pin: [n if n.startswith("const:") else prefix + n
                          for n in scan_flush.expression_bits(expression, module)]
                    for pin, expression in connections.items()}
            if tile is not None and master == tile.name and module is not tile:
                number = name[len(TILE_PREFIX):]
                tile_prefix = f"{name}/"
                for pin, bits in nets.items():
                    for bit_name, net in pin_bits(tile_ranges, pin, bits):
                        union.union(net, tile_prefix + bit_name)
                add_module(tile, tile_prefix, None)
                if not number.isdigit():
                    raise CannotRun(f"tile instance {name} is not named {TILE_PREFIX}N")
                continue
            instances.append(Instance(prefix + name, master, nets))

    if level == "tile":
        add_module(tile, "", None)
        ports = tile
    else:
        add_module(top, "", None)
        ports = top
    return instances, ports, union


# ---------------------------------------------------------------- model

class Model:
    def __init__(self):
        self.node_of = {}       # root net name -> node id
        self.names = []         # node id -> net name
        self.cells = []         # list of dict
        self.inputs = []        # (node, kind, port bit)
        self.outputs = []       # (node, port bit)

    def node(self, name):
        found = self.node_of.get(name)
        if found is None:
            found = self.node_of[name] = len(self.names)
            self.names.append(name)
        return found


def build(args):
    started = time.time()
    say(f"{args.level}: reading Liberty ({len(args.liberty)} files)")
    library = read_liberty(args.liberty)
    say(f"{args.level}: {len(library)} cells read")

    tile_modules = scan_flush.read_verilog(args.tile_netlist)
    if args.tile_module not in tile_modules:
        raise CannotRun(f"{args.tile_netlist}: no module {args.tile_module}")
    tile = tile_modules[args.tile_module]
    top = None
    if args.level == "flat":
        top_modules = scan_flush.read_verilog(args.top_netlist)
        if args.top_module not in top_modules:
            raise CannotRun(f"{args.top_netlist}: no module {args.top_module}")
        top = top_modules[args.top_module]
    macro_ports = {}
    for path in args.macro_models:
        for module in scan_flush.read_verilog(path, wanted=set()).values():
            macro_ports[module.name] = module
    instances, ports, union = flatten(top, tile, {}, args.level)
    say(f"{args.level}: {len(instances)} cells after flattening")

    model = Model()
    constant_nodes = {}

    def net_node(net):
        root = union.find(net)
        if root.startswith("const:"):
            value = root.split(":")[1]
            if value not in "01":
                raise CannotRun(f"constant {root} in a connection")
            if value not in constant_nodes:
                constant_nodes[value] = model.node(root)
            return constant_nodes[value]
        return model.node(root)

    # ports
    clock_ports = set(args.clocks)
    held_high = set(args.held_high)
    for port in ports.ports:
        direction = ports.direction.get(port)
        for bit in ports.port_bits(port):
            node = net_node(bit)
            if direction == "input":
                if port in clock_ports:
                    kind = "clock"
                elif port in held_high:
                    kind = "high"
                elif port == args.scan_en:
                    kind = "scan_en"
                elif port == args.scan_in:
                    kind = "scan_in"
                else:
                    kind = "data"
                model.inputs.append((node, kind, bit))
            elif direction == "output":
                model.outputs.append((node, bit))
            else:
                raise CannotRun(f"port {port} is {direction}")

    # cells
    kinds = collections.Counter()
    for instance in instances:
        master = instance.master
        if master in macro_ports:
            module = macro_ports[master]
            pins = []
            for pin, nets in sorted(instance.pins.items()):
                direction = module.direction.get(pin)
                for bit_name, net in pin_bits(module.ranges, pin, nets):
                    pins.append((bit_name, "out" if direction == "output" else "in", net_node(net)))
            model.cells.append(dict(name=instance.name, master=master, kind="macro", pins=pins))
            kinds["macro"] += 1
            continue
        cell = library.get(master)
        if cell is None:
            raise CannotRun(f"no Liberty cell {master} (instance {instance.name})")
        inputs = sorted(p for p, d in cell.pins.items() if d == "input")
        outputs = sorted(p for p, d in cell.pins.items() if d == "output")
        for pin in instance.pins:
            if pin not in cell.pins:
                raise CannotRun(f"{instance.name}: {master} has no pin {pin}")
        connected = {}
        for pin in inputs + outputs:
            nets = instance.pins.get(pin)
            if nets:
                connected[pin] = net_node(nets[0])
            else:
                connected[pin] = model.node(f"{instance.name}/{pin}:open")
        if cell.latch:
            raise CannotRun(f"{instance.name}: latch {master} is not modelled")
        if cell.gate is not None:
            gate = cell.gate
            if gate["type"] != "latch_posedge_precontrol":
                raise CannotRun(f"{master}: clock gate of type {gate['type']}")
            kind = "gate"
            pins = [(gate["clock"], "clock", connected[gate["clock"]]),
                    (gate["enable"], "in", connected[gate["enable"]]),
                    (gate["test"], "in", connected[gate["test"]]),
                    (gate["out"], "clock_out", connected[gate["out"]])]
            model.cells.append(dict(name=instance.name, master=master, kind=kind, pins=pins,
                                    code=["i0", "i1", "|"]))
        elif cell.ff is not None:
            clocked = cell.ff.get("clocked_on")
            if clocked not in inputs or len(outputs) != 1:
                raise CannotRun(f"{master}: flop clocked on {clocked!r} with outputs {outputs}")
            output = outputs[0]
            state = re.match(r"!?\s*(\w+)", cell.functions.get(output, "")).group(1) \
                if cell.functions.get(output) else None
            data_pins = [p for p in inputs if p != clocked]
            next_code = compile_function(cell.ff["next_state"], data_pins)
            inverted_out = cell.functions.get(output, "").strip().startswith("!")
            if "SI" in inputs and "SE" in inputs:
                order = ["D", "SI", "SE"]
                if sorted(data_pins) != sorted(order):
                    raise CannotRun(f"{master}: scan flop pins {data_pins}")
                code = compile_function(cell.ff["next_state"], order)
                for d in (0, 1):
                    for si in (0, 1):
                        for se in (0, 1):
                            want = (1 - si if se else 1 - d)
                            if evaluate(code, [d, si, se]) != want or inverted_out or state is None:
                                raise CannotRun(f"{master}: next state {cell.ff['next_state']!r} is not "
                                                f"QN = SE ? !SI : !D")
                pins = [(p, "in", connected[p]) for p in order] + \
                       [(clocked, "clock", connected[clocked]), (output, "state", connected[output])]
                model.cells.append(dict(name=instance.name, master=master, kind="scan_flop", pins=pins))
                kind = "scan_flop"
            else:
                # A flop off the chains holds a steady value in the test, so its
                # output is modelled as the state it settles to: clear first, then
                # preset, then the next state from its inputs.
                code = next_code
                preset = cell.ff.get("preset")
                clear = cell.ff.get("clear")
                if preset:
                    code = code + compile_function(preset, data_pins) + ["|"]
                if clear:
                    code = code + compile_function(clear, data_pins) + ["!", "&"]
                if cell.ff.get("clear_preset_var1", "L") != "L":
                    raise CannotRun(f"{master}: clear and preset together give {cell.ff.get('clear_preset_var1')}")
                if inverted_out:
                    code = code + ["!"]
                pins = [(p, "in", connected[p]) for p in data_pins] + \
                       [(clocked, "clock", connected[clocked]), (output, "out", connected[output])]
                model.cells.append(dict(name=instance.name, master=master, kind="held_flop", pins=pins,
                                        code=code))
                kind = "held_flop"
        else:
            missing = [p for p in outputs if p not in cell.functions]
            if missing:
                raise CannotRun(f"{master}: outputs {missing} have no function")
            pins = [(p, "in", connected[p]) for p in inputs] + [(p, "out", connected[p]) for p in outputs]
            codes = {p: compile_function(cell.functions[p], inputs) for p in outputs}
            kind = "tie" if not inputs else "comb"
            model.cells.append(dict(name=instance.name, master=master, kind=kind, pins=pins, codes=codes))
        kinds[kind] += 1
    say(f"{args.level}: {len(model.names)} nodes; cells " +
        ", ".join(f"{k} {n}" for k, n in sorted(kinds.items())))
    for value, node in constant_nodes.items():
        model.cells.append(dict(name=f"constant_{value}", master="constant", kind="tie",
                                pins=[("Y", "out", node)], codes={"Y": [f"c{value}"]}, virtual=True))
    return model, tile, top, started


# ---------------------------------------------------------------- structure

def connectivity(model):
    """Driver (cell, pin index) of each node and its sinks [(cell, pin index)]."""
    driver = {}
    sinks = collections.defaultdict(list)
    for index, cell in enumerate(model.cells):
        for k, (pin, role, node) in enumerate(cell["pins"]):
            if role in ("out", "state", "clock_out"):
                if node in driver:
                    other = model.cells[driver[node][0]]["name"]
                    raise CannotRun(f"node {model.names[node]} driven by {other} and {cell['name']}")
                driver[node] = (index, k)
            else:
                sinks[node].append((index, k))
    for node, kind, bit in model.inputs:
        if node in driver:
            raise CannotRun(f"input {bit} is driven by {model.cells[driver[node][0]]['name']}")
    return driver, sinks


def is_buffer(cell):
    """+1 for a buffer, -1 for an inverter, 0 otherwise."""
    if cell["kind"] != "comb" or len(cell["pins"]) != 2:
        return 0
    code = list(cell["codes"].values())[0]
    return 1 if code == ["i0"] else -1 if code == ["i0", "!"] else 0


def trace_clocks(model, driver, sinks):
    """Clock nodes from the clock ports through buffers, inverters and gates;
    for each scan flop the gates on its clock path."""
    clock_nodes = {}
    queue = collections.deque()
    for node, kind, bit in model.inputs:
        if kind == "clock":
            clock_nodes[node] = (bit, 0, ())
            queue.append(node)
    problems = []
    while queue:
        node = queue.popleft()
        port, inversion, gates = clock_nodes[node]
        for index, k in sinks.get(node, []):
            cell = model.cells[index]
            pin, role, _ = cell["pins"][k]
            if cell["kind"] == "comb" and is_buffer(cell):
                out = cell["pins"][1][2]
                step = (port, inversion ^ (is_buffer(cell) < 0), gates)
            elif cell["kind"] == "gate" and role == "clock":
                out = cell["pins"][3][2]
                step = (port, inversion, gates + (index,))
            elif role == "clock" or cell["kind"] == "macro":
                continue
            else:
                problems.append(f"clock {port} reaches data pin {cell['name']}/{pin}")
                continue
            if out in clock_nodes:
                problems.append(f"clock node {model.names[out]} reached twice")
                continue
            clock_nodes[out] = step
            queue.append(out)
    enables = {}
    for index, cell in enumerate(model.cells):
        for pin, role, node in cell["pins"]:
            if role == "clock":
                if node not in clock_nodes:
                    problems.append(f"{cell['name']}/{pin} is not clocked from a clock port")
                elif cell["kind"] == "scan_flop":
                    port, inversion, gates = clock_nodes[node]
                    if inversion:
                        problems.append(f"{cell['name']} is clocked on a falling edge of {port}")
                    enables[index] = (port, gates)
    return clock_nodes, enables, problems


def trace_chains(model, driver, chain_sets):
    """Chains as [(flop cell, inversion from the scan input to its state)],
    with the buffers and inverters of each link."""
    cell_of = {cell["name"]: index for index, cell in enumerate(model.cells)}
    port_node = {bit: node for node, kind, bit in model.inputs}
    out_node = {bit: node for node, bit in model.outputs}
    chains = {}
    path_pins = set()        # (cell, pin index) on a shift path
    problems = []

    def walk(node, stop):
        inversions, pins = 0, []
        seen = set()
        while node != stop:
            if node in seen or node not in driver:
                return None, pins
            seen.add(node)
            index, k = driver[node]
            cell = model.cells[index]
            polarity = is_buffer(cell)
            if not polarity:
                return None, pins
            pins += [(index, 0), (index, 1)]
            inversions += polarity < 0
            node = cell["pins"][0][2]
        return inversions, pins

    for chain, (scan_in, scan_out, flops) in sorted(chain_sets.items()):
        source = port_node.get(scan_in)
        if source is None:
            raise CannotRun(f"chain {chain}: no input {scan_in}")
        inversion = 0
        entries = []
        for position, name in enumerate(flops):
            index = cell_of.get(name)
            if index is None or model.cells[index]["kind"] != "scan_flop":
                raise CannotRun(f"chain {chain}: flop {name} is not a scan flop of the level")
            cell = model.cells[index]
            si = cell["pins"][1][2]
            count, pins = walk(si, source)
            if count is None:
                problems.append(f"chain {chain} link {position} into {name}/SI is not a buffer path")
                count = 0
            path_pins.update(pins)
            path_pins.add((index, 1))
            path_pins.add((index, 4))
            inversion ^= (count & 1) ^ 1
            entries.append((index, inversion))
            source = cell["pins"][4][2]
        target = out_node.get(scan_out)
        if target is None:
            raise CannotRun(f"chain {chain}: no output {scan_out}")
        count, pins = walk(target, source)
        if count is None:
            problems.append(f"chain {chain}: {scan_out} is not a buffer path from the last flop")
            count = 0
        path_pins.update(pins)
        chains[chain] = dict(scan_in=scan_in, scan_out=scan_out, flops=entries, out_inversion=count & 1)
    return chains, path_pins, problems


def chain_sets(args, model, tile, top):
    """{chain: (scan_in bit, scan_out bit, flop names)} of the level."""
    tile_chains = scan_flush.read_chains(args.tile_chains)
    sets = {}
    if args.level == "tile":
        for index, chain in tile_chains.items():
            sets[index] = (f"{args.scan_in}[{index}]", f"{args.scan_out}[{index}]", chain["flops"])
        return sets
    per_tile = tile.width(args.scan_in)
    tiles = sorted({cell["name"].split("/")[0] for cell in model.cells if "/" in cell["name"]})
    for name in tiles:
        number = int(name[len(TILE_PREFIX):])
        for j, chain in tile_chains.items():
            index = number * per_tile + j
            sets[index] = (f"{args.scan_in}[{index}]", f"{args.scan_out}[{index}]",
                           [f"{name}/{flop}" for flop in chain["flops"]])
    for index, chain in scan_flush.read_chains(args.top_chains).items():
        sets[index] = (f"{args.scan_in}[{index}]", f"{args.scan_out}[{index}]", chain["flops"])
    return sets


# ---------------------------------------------------------------- units

UNIT_PREFIXES = [
    ("u_seq", "sequencer"), ("u_merge", "merge"), ("u_plane", "plane"), ("u_result", "result"),
    ("u_csr", "registers"), ("u_ref_wait", "registers"), ("u_ref_in", "receivers"),
    ("u_src_in", "receivers"),
]
TILE_UNITS = [("u_source", "source"), ("u_window", "window"), ("u_difference", "difference"),
              ("u_minimum", "minimum"), ("u_shape", "shape"), ("u_atom", "atom"), ("u_readout", "readout")]


def assign_units(model, driver, sinks, level):
    """Unit of each cell: from its name where synthesis kept one, else the
    most common unit among the named cells that it feeds, else that feed it."""
    prefixes = TILE_UNITS if level == "tile" else UNIT_PREFIXES
    named = {}
    for index, cell in enumerate(model.cells):
        name = cell["name"]
        if level == "flat" and name.startswith(TILE_PREFIX):
            cell["unit"] = "tile"
            continue
        local = name.split("/")[-1]
        for prefix, unit in prefixes:
            if local.startswith(prefix + ".") or local.startswith(prefix + "_"):
                named[index] = unit
                break
    for index, unit in named.items():
        model.cells[index]["unit"] = unit
    # forward then backward votes, a few rounds through unnamed cells
    for direction in ("forward", "backward"):
        for _ in range(60):
            changed = False
            for index, cell in enumerate(model.cells):
                if cell.get("unit"):
                    continue
                votes = collections.Counter()
                for pin, role, node in cell["pins"]:
                    if direction == "forward" and role in ("out", "clock_out", "state"):
                        for sink, _ in sinks.get(node, []):
                            unit = model.cells[sink].get("unit")
                            if unit and unit != "tile":
                                votes[unit] += 1
                    elif direction == "backward" and role in ("in", "clock"):
                        found = driver.get(node)
                        if found:
                            unit = model.cells[found[0]].get("unit")
                            if unit and unit != "tile":
                                votes[unit] += 1
                if votes:
                    cell["unit"] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
            if not changed:
                break
    for cell in model.cells:
        cell.setdefault("unit", None)
        if not cell["unit"]:
            cell["unit"] = "other"


# ---------------------------------------------------------------- faults

def collapse(model, driver, sinks, observed):
    """Stuck-at faults on every pin, collapsed by equivalence.

    Returns the fault list [(cell, pin index, value)] and the class of each."""
    faults = []
    index_of = {}
    for c, cell in enumerate(model.cells):
        if cell.get("virtual"):
            continue
        for k in range(len(cell["pins"])):
            for value in (0, 1):
                index_of[(c, k, value)] = len(faults)
                faults.append((c, k, value))
    parent = list(range(len(faults)))

    def find(x):
        while parent[x] != x:
            parent[x] = parent[parent[x]]
            x = parent[x]
        return x

    def join(a, b):
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)

    # fanout-free nets: the driver's output fault is the sink pin's fault
    for node, (c, k) in driver.items():
        if model.cells[c].get("virtual"):
            continue
        users = sinks.get(node, [])
        if len(users) == 1 and node not in observed and model.cells[c]["kind"] in ("comb", "tie", "held_flop"):
            sink_cell, sink_pin = users[0]
            if model.cells[sink_cell]["kind"] in ("comb", "held_flop", "gate", "scan_flop") and \
                    model.cells[sink_cell]["pins"][sink_pin][1] == "in":
                for value in (0, 1):
                    join(index_of[(c, k, value)], index_of[(sink_cell, sink_pin, value)])
    # an input stuck at a value that fixes a single-output cell's output
    fixed_by_master = {}
    for c, cell in enumerate(model.cells):
        if cell["kind"] != "comb" or len(cell["codes"]) != 1:
            continue
        inputs = [k for k, (pin, role, node) in enumerate(cell["pins"]) if role == "in"]
        out_k = next(k for k, (pin, role, node) in enumerate(cell["pins"]) if role == "out")
        if cell["master"] not in fixed_by_master:
            code = list(cell["codes"].values())[0]
            width = len(inputs)
            fixed = []
            for position in range(width if width <= 12 else 0):
                for value in (0, 1):
                    results = set()
                    for word in range(1 << width):
                        bits = [(word >> b) & 1 for b in range(width)]
                        if bits[position] != value:
                            continue
                        results.add(evaluate(code, bits))
                        if len(results) > 1:
                            break
                    if len(results) == 1:
                        fixed.append((position, value, results.pop()))
            fixed_by_master[cell["master"]] = fixed
        for position, value, result in fixed_by_master[cell["master"]]:
            join(index_of[(c, inputs[position], value)], index_of[(c, out_k, result)])
    classes = [find(x) for x in range(len(faults))]
    return faults, classes


def duplicate_pin_redundancies(model, faults):
    """Faults on an input pin that shares its net with another pin of the same
    cell, where the cell's function with the pin stuck equals its function
    with the pin on the net, for every value of the other inputs: a local
    proof of redundancy."""
    found = set()
    cache = {}
    index_of = {(c, k, v): f for f, (c, k, v) in enumerate(faults)}
    for c, cell in enumerate(model.cells):
        if cell["kind"] != "comb":
            continue
        inputs = [k for k, (pin, role, node) in enumerate(cell["pins"]) if role == "in"]
        nodes = [cell["pins"][k][2] for k in inputs]
        if len(set(nodes)) == len(nodes) or len(nodes) > 12:
            continue
        groups = tuple(nodes.index(n) for n in nodes)
        key = (cell["master"], groups)
        if key not in cache:
            distinct = sorted(set(groups))
            codes = list(cell["codes"].values())
            proven = []
            for position in range(len(nodes)):
                if groups.count(groups[position]) < 2:
                    continue
                for value in (0, 1):
                    same = True
                    for word in range(1 << len(distinct)):
                        net = {d: (word >> i) & 1 for i, d in enumerate(distinct)}
                        bits = [net[groups[k]] for k in range(len(nodes))]
                        stuck = list(bits)
                        stuck[position] = value
                        if any(evaluate(code, bits) != evaluate(code, stuck) for code in codes):
                            same = False
                            break
                    if same:
                        proven.append((position, value))
            cache[key] = proven
        for position, value in cache[key]:
            found.add(index_of[(c, inputs[position], value)])
    return found


# ---------------------------------------------------------------- output

def write_model(path, model, driver, sinks, clock_nodes, enables, chains, path_pins, faults, classes, level,
                redundant):
    """The model file of the fault simulator, one record a line."""
    cell_ids = {}
    with open(path, "w") as out:
        out.write(f"# stuck-at model of level {level}, generated by dft/circuit.py\n")
        out.write(f"nodes {len(model.names)}\n")
        for node, kind, bit in model.inputs:
            out.write(f"input {node} {kind} {bit}\n")
        for node, bit in model.outputs:
            out.write(f"output {node} {bit}\n")
        for c, cell in enumerate(model.cells):
            pins = " ".join(f"{role}:{node}" for pin, role, node in cell["pins"])
            if cell["kind"] in ("comb", "tie"):
                codes = " ".join(".".join(cell["codes"][pin]) for pin, role, node in cell["pins"] if role == "out")
            elif cell["kind"] in ("gate", "held_flop"):
                codes = ".".join(cell["code"])
            else:
                codes = "-"
            out.write(f"cell {c} {cell['kind']} {len(cell['pins'])} {pins} {codes}\n")
        for c, (port, gates) in sorted(enables.items()):
            out.write(f"enable {c} {len(gates)} {' '.join(map(str, gates))}\n")
        for node in sorted(clock_nodes):
            out.write(f"clocknode {node}\n")
        for chain, info in sorted(chains.items()):
            flops = " ".join(f"{c}:{inversion}" for c, inversion in info["flops"])
            out.write(f"chain {chain} {info['scan_in']} {info['scan_out']} {info['out_inversion']} "
                      f"{len(info['flops'])} {flops}\n")
        for c, k in sorted(path_pins):
            out.write(f"shiftpin {c} {k}\n")
        for f, (c, k, value) in enumerate(faults):
            out.write(f"fault {f} {c} {k} {value} {classes[f]}\n")
        for f in sorted(redundant):
            out.write(f"redundant {f}\n")


def write_names(path, model, faults):
    with open(path, "w") as out:
        out.write("# node and cell names of the stuck-at model, generated by dft/circuit.py\n")
        for node, name in enumerate(model.names):
            out.write(f"node {node} {name}\n")
        for c, cell in enumerate(model.cells):
            pins = " ".join(pin for pin, role, node in cell["pins"])
            out.write(f"cell {c} {cell['name']} {cell['master']} {cell.get('unit') or 'other'} {pins}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=("tile", "flat"))
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--tile-module", default="ime_tile")
    parser.add_argument("--top-module", default="ime")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", default=["clk", "ctl_clk"])
    parser.add_argument("--held-high", nargs="*", default=["rst_n", "ctl_rst_n"])
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, help="run folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        if args.level == "flat" and not (args.top_netlist and args.top_chains):
            raise CannotRun("the flat level needs --top-netlist and --top-chains")
        model, tile, top, started = build(args)
        driver, sinks = connectivity(model)
        clock_nodes, enables, clock_problems = trace_clocks(model, driver, sinks)
        chains, path_pins, chain_problems = trace_chains(model, driver, chain_sets(args, model, tile, top))
        problems = clock_problems + chain_problems
        for problem in problems[:30]:
            say(f"structure: {problem}")
        if problems:
            raise CannotRun(f"{len(problems)} clock or chain problems")
        on_chains = {c for info in chains.values() for c, _ in info["flops"]}
        loose = [model.cells[c]["name"] for c in enables if c not in on_chains]
        if loose:
            raise CannotRun(f"{len(loose)} scan flops on no chain, first {loose[0]}")
        assign_units(model, driver, sinks, args.level)
        observed = {node for node, bit in model.outputs}
        faults, classes = collapse(model, driver, sinks, observed)
        redundant = duplicate_pin_redundancies(model, faults)
        say(f"{args.level}: {len(redundant)} faults on pins that share a net with another pin "
            f"of their cell are redundant by the cell's function")
        write_model(os.path.join(args.out, "model.txt"), model, driver, sinks, clock_nodes, enables,
                    chains, path_pins, faults, classes, args.level, redundant)
        write_names(os.path.join(args.out, "names.txt"), model, faults)
        lengths = [len(info["flops"]) for info in chains.values()]
        say(f"{args.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
            f"{sum(lengths)} flops; {len(clock_nodes)} clock nodes; {len(path_pins)} pins on shift paths")
        say(f"{args.level}: {len(faults)} faults in {len(set(classes))} classes; "
            f"{time.time() - started:.1f} s")
    except CannotRun as error:
        say(f"cannot build: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
