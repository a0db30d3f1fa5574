#!/usr/bin/env python3
"""Read back a hand-off scan pattern file whole against its coverage report.

Exit: 0 every file reads back, 1 a file is malformed or disagrees with its
report, 2 a file is missing.
"""

import argparse
import gzip
import os
import re
import sys

HEADER = ("level", "shift", "chains", "inputs", "outputs", "patterns")


def say(text):
    print(f"check-patterns: {text}", flush=True)


def hex_bits(text, where):
    if not re.fullmatch(r"[0-9a-f]+", text):
        raise ValueError(f"{where}: not a hex number: {text[:20]}")
    return int(text, 16)


def check(level, pattern_path, report_path):
    problems = []
    with open(report_path) as handle:
        report = handle.read()
    match = re.search(r"patterns: chain test, (\d+) random, (\d+) top-off", report)
    if not match:
        return [f"{report_path}: no pattern counts"]
    want_random, want_topoff = int(match.group(1)), int(match.group(2))
    header = {}
    chains = {}
    inputs = outputs = 0
    kinds = {"chain": 0, "random": 0, "topoff": 0}
    current = None
    seen = set()
    held = set()

    def close(pattern):
        if pattern is None:
            return
        index, kind, lines = pattern
        loads = lines.get("load", {})
        unloads = lines.get("unload", {})
        if sorted(loads) != sorted(chains) or sorted(unloads) != sorted(chains):
            problems.append(f"pattern {index}: loads or unloads missing")
        if kind != "chain" and "po" not in lines:
            problems.append(f"pattern {index}: no po line")
        if "pi" not in lines:
            problems.append(f"pattern {index}: no pi line")
        cycles = header["shift"] * (2 if kind == "chain" else 1)
        for chain, (value,) in loads.items():
            if value >> cycles:
                problems.append(f"pattern {index} load {chain}: more than {cycles} bits")
        for chain, (value, mask) in unloads.items():
            if value & ~mask:
                problems.append(f"pattern {index} unload {chain}: value bits outside the mask")
            if mask >> cycles:
                problems.append(f"pattern {index} unload {chain}: mask beyond {cycles} cycles")
        if "pi" in lines and lines["pi"] >> inputs:
            problems.append(f"pattern {index}: pi wider than {inputs} inputs")
        if "po" in lines and (lines["po"][1] >> outputs or lines["po"][0] & ~lines["po"][1]):
            problems.append(f"pattern {index}: po wider than {outputs} outputs or outside its mask")

    opener = gzip.open if pattern_path.endswith(".gz") else open
    with opener(pattern_path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            where = f"{pattern_path}:{number}"
            fields = line.split()
            key = fields[0]
            try:
                if key in HEADER:
                    header[key] = fields[1] if key == "level" else int(fields[1])
                elif key == "input":
                    inputs += 1
                elif key in ("clock", "scan_enable"):
                    held.add(fields[1])
                elif key == "hold":
                    held.add(fields[1])
                    if fields[2] not in ("0", "1"):
                        problems.append(f"{where}: hold value {fields[2]}")
                elif key == "output":
                    outputs += 1
                elif key == "chain":
                    chains[int(fields[1])] = int(fields[4])
                elif key == "pattern":
                    close(current)
                    index, kind = int(fields[1]), fields[2]
                    if kind not in kinds or index in seen or index != len(seen):
                        problems.append(f"{where}: pattern {index} {kind} out of order")
                    seen.add(index)
                    kinds[kind] = kinds.get(kind, 0) + 1
                    current = (index, kind, {})
                elif key == "pi":
                    current[2]["pi"] = hex_bits(fields[1], where)
                elif key == "po":
                    current[2]["po"] = (hex_bits(fields[1], where), hex_bits(fields[2], where))
                elif key == "load":
                    current[2].setdefault("load", {})[int(fields[1])] = (hex_bits(fields[2], where),)
                elif key == "unload":
                    current[2].setdefault("unload", {})[int(fields[1])] = (hex_bits(fields[2], where),
                                                                          hex_bits(fields[3], where))
                else:
                    problems.append(f"{where}: unknown record {key}")
            except (IndexError, ValueError, TypeError) as error:
                problems.append(f"{where}: {error}")
            if len(problems) > 20:
                return problems
    close(current)
    if header.get("level") != level:
        problems.append(f"level {header.get('level')}, expected {level}")
    if header.get("inputs") != inputs or header.get("outputs") != outputs or header.get("chains") != len(chains):
        problems.append("header counts differ from the listed inputs, outputs or chains")
    if header.get("patterns") != len(seen):
        problems.append(f"header says {header.get('patterns')} patterns, file holds {len(seen)}")
    if kinds["chain"] != 1 or kinds["random"] != want_random or kinds["topoff"] != want_topoff:
        problems.append(f"patterns {kinds}, the report says 1 chain test, {want_random} random, {want_topoff} top-off")
    if not held:
        problems.append("no clock, scan enable or held input listed")
    if chains and max(chains.values()) != header.get("shift"):
        problems.append("shift length is not the longest chain")
    say(f"{level}: {len(seen)} patterns ({kinds['random']} random, {kinds['topoff']} top-off), "
        f"{len(chains)} chains, {inputs} inputs, {outputs} outputs read")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", metavar=("LEVEL", "PATTERNS", "REPORT"), required=True)
    args = parser.parse_args()
    failed = False
    for level, patterns, report in args.level:
        for path in (patterns, report):
            if not os.path.isfile(path):
                say(f"{level}: FAIL: missing {path}")
                return 2
        problems = check(level, patterns, report)
        for problem in problems:
            say(f"{level}: {problem}")
        say(f"{level}: {'FAIL' if problems else 'PASS'}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
