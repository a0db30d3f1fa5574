"""Changed register cones of a resynthesized netlist."""

import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import CannotRun, Library, Netlist, read_verilog  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)x")
SEGMENT_BITS = 512
# Each segment of a random word sets its bits with its own odds, from 1/64 to
# 63/64, so that wide decodes such as an address compare are hit as well
SEGMENTS = [(kind, depth) for depth in range(7) for kind in ("and", "or")][1:]
WORD_BITS = SEGMENT_BITS * len(SEGMENTS)
MASK = (1 << WORD_BITS) - 1


def say(text):
    print(f"eco cones: {text}", flush=True)


def register_name(instance):
    """Instance name without the register kind that synthesis appends."""
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


def read_functions(paths):
    """Output functions of the cells in Liberty files, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            name, body = cell.groups()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", body, re.S):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b0\b", "0", expression)
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions[(name, pin.group(1))] = compile(expression.replace("MASK", str(MASK)), name, "eval")
    return functions


class Design:
    """The top module of a synthesized netlist, with its boundary cells."""

    def __init__(self, path, library, top):
        modules = read_verilog(path, wanted={top})
        if top not in modules:
            raise CannotRun(f"{path}: no module {top}")
        self.netlist = Netlist(modules[top], library)
        self.library = library
        self.module = modules[top]
        self.boundary = {}
        for instance, master in self.netlist.master.items():
            if SEQUENTIAL.match(master) or master not in library.kind or library.kind[master] == "block":
                self.boundary[instance] = register_name(instance)
        self.memo = {}

    def is_boundary(self, instance):
        return instance in self.boundary

    def leaf(self, net):
        """Name of a cone input that both netlists share, or None."""
        if net.startswith("const:"):
            return ("const", net[6:])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin, bit = driver
        if instance is None:
            return ("port", net)
        if instance == "assign":
            return None
        if self.is_boundary(instance):
            return ("cell", self.boundary[instance], pin, bit)
        master = self.netlist.master[instance]
        if TIE.match(master):
            return ("const", "1" if "HI" in master else "0")
        return None

    def value(self, net, functions, leaves):
        """Simulated value of a net, from the leaves' random words."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaves(leaf)
                stack.pop()
                continue
            instance, pin, bit = self.netlist.driver[current]
            inputs = [pin] if instance == "assign" else \
                [self.input_net(instance, name) for name in self.input_pins(instance)]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if instance == "assign":
                self.memo[current] = self.memo[pin]
            else:
                master = self.netlist.master[instance]
                function = functions.get((master, pin))
                if function is None:
                    raise CannotRun(f"no Liberty function for {master} pin {pin}")
                scope = {name: self.memo[n] for name, n in zip(self.input_pins(instance), inputs)}
                self.memo[current] = eval(function, {}, scope) & MASK
            stack.pop()
        return self.memo[net]

    def input_pins(self, instance):
        outputs = self.library.outputs.get(self.netlist.master[instance], set())
        return sorted(p for p in self.netlist.pins[instance] if p not in outputs)

    def input_net(self, instance, pin):
        nets = self.netlist.pins[instance][pin]
        if len(nets) != 1:
            raise CannotRun(f"{instance}.{pin}: a logic cell pin with {len(nets)} bits")
        return nets[0]

    def endpoints(self):
        """Inputs of boundary cells and output port bits, each with its net."""
        points = {}
        for instance, name in self.boundary.items():
            outputs = self.library.outputs.get(self.netlist.master[instance], set())
            for pin, nets in self.netlist.pins[instance].items():
                if pin in outputs:
                    continue
                for k, net in enumerate(nets):
                    points[(name, pin, len(nets) - 1 - k)] = net
        for port in self.module.ports:
            if self.module.direction.get(port) == "output":
                for bit in self.module.port_bits(port):
                    points[("port", bit, 0)] = bit
        return points

    def cone(self, nets):
        """Logic cells that drive the nets, down to boundary cells and ports."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            instance, pin, bit = self.netlist.driver[net]
            if instance == "assign":
                stack.append(pin)
                continue
            cells.add(instance)
            stack.extend(self.input_net(instance, name) for name in self.input_pins(instance))
        return cells


def tcl_word(text):
    if re.search(r"[{}\\\s]", str(text)):
        raise CannotRun(f"name not written as a Tcl word: {text!r}")
    return "{" + str(text) + "}"


def main():
    parser = argparse.ArgumentParser(description="Changed register cones of a resynthesized netlist")
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--block-models", nargs="*", default=[],
                        help="RTL or models of macros and hardened blocks, read for their ports")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True, help="Tcl file of the cones for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        library = Library()
        for path in args.cell_models:
            library.add_models(path)
        for path in args.block_models:
            for module in read_verilog(path, wanted=set()).values():
                library.add_module(module, path, kind="block")
        for path in (args.base, args.new):
            for master in {m for m, _, _ in read_verilog(path, wanted={args.top})[args.top].instances}:
                if master not in library.kind and library.derive(master) is None:
                    raise CannotRun(f"{path}: no model of cell {master}")

        say(f"reading {args.base}")
        base = Design(args.base, library, args.top)
        say(f"reading {args.new}")
        new = Design(args.new, library, args.top)

        # Simulate both netlists from the same random words at the shared
        # leaves and compare every endpoint of the new netlist with the base's
        functions = read_functions(args.liberty)
        words = {}

        def leaves(leaf):
            if leaf[0] == "const":
                return MASK if leaf[1] == "1" else 0
            if leaf not in words:
                draw = random.Random(repr(leaf))
                word = 0
                for kind, depth in SEGMENTS:
                    segment = draw.getrandbits(SEGMENT_BITS)
                    for _ in range(depth):
                        other = draw.getrandbits(SEGMENT_BITS)
                        segment = segment & other if kind == "and" else segment | other
                    word = (word << SEGMENT_BITS) | segment
                words[leaf] = word
            return words[leaf]

        base_points = base.endpoints()
        new_points = new.endpoints()
        base_cells = {name: base.netlist.master[inst] for inst, name in base.boundary.items()}
        new_cells = {name: new.netlist.master[inst] for inst, name in new.boundary.items()}
        added = sorted(set(new_cells) - set(base_cells))
        gone = sorted(set(base_cells) - set(new_cells))
        if gone:
            raise CannotRun(f"{len(gone)} boundary cells of the base are gone, such as {gone[0]}")
        changed = []
        for point, net in sorted(new_points.items()):
            if point[0] in added:
                continue
            if point not in base_points:
                changed.append(point)
            elif base.value(base_points[point], functions, leaves) != new.value(net, functions, leaves):
                changed.append(point)
        say(f"{len(added)} new boundary cells, {len(changed)} changed endpoints of existing ones")

        # Cells to copy: the cones of the changed endpoints and of the new cells' inputs
        roots = [new_points[p] for p in changed]
        for name in added:
            roots += [net for point, net in new_points.items() if point[0] == name]
        cone = sorted(new.cone(roots))
        new_instance = {name: inst for inst, name in new.boundary.items()}
        say(f"{len(cone)} logic cells in the changed cones")

        # Nets of the copy: new where a copied or added cell drives them, else a leaf
        copied_drivers = set(cone) | {new_instance[n] for n in added}

        def reference(net):
            if net.startswith("const:"):
                return f"const {net[6:]}"
            driver = new.netlist.driver.get(net)
            if driver is None:
                raise CannotRun(f"net {net} of the new netlist has no driver")
            instance, pin, bit = driver
            if instance == "assign":
                return reference(pin)
            if instance is None:
                return f"port {tcl_word(net)}"
            if instance in copied_drivers:
                return f"net {tcl_word(net)}"
            master = new.netlist.master[instance]
            if TIE.match(master):
                return f"const {'1' if 'HI' in master else '0'}"
            if instance in new.boundary:
                return f"cell {tcl_word(new.boundary[instance])} {pin} {bit}"
            raise CannotRun(f"net {net}: driven by {instance}, which is neither copied nor shared")

        lines = ["# Generated by scripts/eco_cones.py from", f"# {args.base} and {args.new}", ""]
        lines.append("set eco_cells {")
        for instance in [new_instance[n] for n in added] + cone:
            master = new.netlist.master[instance]
            pins = []
            for pin, nets in sorted(new.netlist.pins[instance].items()):
                if len(nets) != 1:
                    raise CannotRun(f"{instance}.{pin}: {len(nets)} bits on a copied cell")
                pins.append(f"{pin} {{{reference(nets[0])}}}")
            kind = "register" if instance in new.boundary else "logic"
            lines.append(f"  {{{tcl_word(instance)} {master} {kind} {{{' '.join(pins)}}}}}")
        lines.append("}")
        lines.append("")
        lines.append("set eco_endpoints {")
        for point in changed:
            name, pin, bit = point
            net = new_points[point]
            if name == "port":
                lines.append(f"  {{port {tcl_word(pin)} {{{reference(net)}}}}}")
            else:
                lines.append(f"  {{cell {tcl_word(name)} {pin} {{{reference(net)}}}}}")
        lines.append("}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        with open(args.report, "w") as handle:
            handle.write(f"new boundary cells {len(added)}\n")
            for name in added:
                handle.write(f"  added {name} {new_cells[name]}\n")
            handle.write(f"changed endpoints {len(changed)}\n")
            for name, pin, bit in changed:
                handle.write(f"  changed {name} {pin} {bit}\n")
            handle.write(f"copied logic cells {len(cone)}\n")
        say(f"wrote {args.out} and {args.report}")
    except CannotRun as error:
        print(f"eco cones: cannot run: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
