#!/usr/bin/env python3
"""Reference wait counter mutants"""

import argparse
import os
import re
import sys

COUNT_STEP = r"count\s*<=\s*count\s*\+\s*32'd1\s*;"

MUTANTS = {
    "bit22_stuck": (
        COUNT_STEP,
        "count <= (count + 32'd1) & ~(32'd1 << 22);",
        "count[22] held at 0",
    ),
    "bit31_stuck": (
        COUNT_STEP,
        "count <= (count + 32'd1) & ~(32'd1 << 31);",
        "count[31] held at 0",
    ),
    "saturate": (
        COUNT_STEP,
        "count <= (count == '1) ? count : count + 32'd1;",
        "count stops at 0xffffffff instead of wrapping",
    ),
    "reset_gate": (
        r"\.enable\s*\(\s*wait_cycle\s*\|\s*~rst_n\s*\)",
        ".enable      (wait_cycle)",
        "count gate closed in reset unless a wait is registered",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="ime_ref_wait.sv to copy")
    parser.add_argument("out", help="mutant file to write")
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    args = parser.parse_args()

    pattern, replacement, description = MUTANTS[args.mutant]
    text = open(args.source).read()

    # Refuse a source where the edit would not land exactly once
    found = len(re.findall(pattern, text))
    if found != 1:
        sys.exit(f"ref_wait_mutant: {args.mutant}: pattern found {found} times in {args.source}, expected once")
    mutant = re.sub(pattern, lambda match: replacement, text)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(mutant)
    print(f"mutant {args.mutant} ({description}) written to {args.out}")


if __name__ == "__main__":
    main()
