#!/usr/bin/env python3
"""Count a level's stuck-at faults from the netlist text, apart from the model.

Every instance of the routed netlists is counted by its master, each tile
instance as the tile's own cells, and each master's pins are counted from
the kit's Liberty (and the macro's model); twice that sum must equal the
fault records of the model.

Exit: 0 the counts agree, 1 they differ, 2 an input is missing.
"""

import argparse
import collections
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


def masters(path):
    with open(path) as handle:
        text = handle.read()
    counts = collections.Counter()
    for module in re.split(r"^\s*module\s+", text, flags=re.M)[1:]:
        name = module.split("(", 1)[0].split()[0]
        body = module.split(";", 1)[1]
        counts_module = collections.Counter(m.group(1) for m in INSTANCE.finditer(body)
                                            if m.group(1) not in KEYWORDS)
        counts[name] = counts_module
    return counts


def liberty_pins(paths):
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            count = 0
            for match in re.finditer(r"\n\s*pin\s*\(([^)]*)\)\s*\{(.*?)\n\s*\}", cell, re.S):
                if re.search(r"direction\s*:\s*(input|output)\s*;", match.group(2)):
                    count += 1
            pins[name] = count
    return pins


def macro_pins(path):
    with open(path) as handle:
        text = handle.read()
    name = re.search(r"module\s+(\w+)", text).group(1)
    count = 0
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", text):
        count += abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
    return {name: count}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-module", default="ime_tile")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    # the model's other options, taken so that both read one option list
    parser.add_argument("--tile-chains")
    parser.add_argument("--top-chains")
    parser.add_argument("--held-high", nargs="*")
    args = parser.parse_args()
    for path in [args.model, args.tile_netlist] + ([args.top_netlist] if args.top_netlist else []) + \
            args.macro_models + args.liberty:
        if not os.path.isfile(path):
            print(f"count-faults: missing {path}")
            return 2
    pins = liberty_pins(args.liberty)
    for path in args.macro_models:
        pins.update(macro_pins(path))
    tile = masters(args.tile_netlist)[args.tile_module]
    total = collections.Counter(tile)
    if args.top_netlist:
        top = list(masters(args.top_netlist).values())[0]
        tiles = top.pop(args.tile_module, 0)
        total = collections.Counter(top)
        for master, count in tile.items():
            total[master] += tiles * count
    missing = sorted(m for m in total if m not in pins)
    if missing:
        print(f"count-faults: no pin count for {', '.join(missing[:5])}")
        return 2
    expected = 2 * sum(pins[m] * n for m, n in total.items())
    with open(args.model) as handle:
        found = sum(1 for line in handle if line.startswith("fault "))
    cells = sum(total.values())
    verdict = "PASS" if found == expected else "FAIL"
    print(f"count-faults: {cells} cells of {len(total)} masters in the netlists, {expected} faults "
          f"from their pins; the model has {found}: {verdict}")
    return 0 if found == expected else 1


if __name__ == "__main__":
    sys.exit(main())
