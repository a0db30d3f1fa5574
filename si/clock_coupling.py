#!/usr/bin/env python3
"""Clock nets' couplings switched by a Miller factor"""

import argparse
import re
import sys


def fail(text):
    print(f"clock_coupling: FAIL {text}", flush=True)
    sys.exit(1)


def belongs(node, net, own):
    return node in own or node.rsplit(":", 1)[0] == net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--nets", required=True, help="file of clock net names, one a line")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the clock nets of this SPEF's level
    wanted = set()
    with open(args.nets) as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            wanted.add(name)
    if not wanted:
        fail(f"no clock net of {args.spef} in {args.nets}")

    # Rewrite each clock net's own couplings as grounded capacitance
    # Every coupling is listed under both of its nets, so the aggressor keeps
    # its side and still sees the clock as a neighbour.
    names = {}
    found = set()
    converted = 0
    section = None
    in_map = False
    in_caps = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and fields and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = re.sub(r"\\(.)", r"\1", fields[1])
            elif line.startswith("*D_NET"):
                in_map = False
                net = names.get(fields[1], re.sub(r"\\(.)", r"\1", fields[1]))
                section = net if net in wanted else None
                if section is not None:
                    found.add(net)
                    header = fields
                    body = []
                    own = set()
                    coupled = 0.0
                    continue
            if section is None:
                target.write(line)
                continue
            if line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_caps = False
            if line.startswith("*I ") or line.startswith("*P "):
                own.add(fields[1])
            if in_caps and len(fields) == 4:
                value = float(fields[3])
                coupled += value
                node = fields[1] if belongs(fields[1], header[1], own) else fields[2]
                if not belongs(node, header[1], own):
                    fail(f"coupling '{line.strip()}' of net {section} names none of its nodes")
                body.append(f"{fields[0]} {node} {value * args.factor:g}\n")
                converted += 1
            else:
                body.append(line)
            if line.startswith("*END"):
                total = float(header[2]) + coupled * (args.factor - 1.0)
                target.write(f"*D_NET {header[1]} {total:g}\n")
                target.writelines(body)
                section = None

    missing = wanted - found
    if missing:
        fail(f"{len(missing)} clock nets not in {args.spef}, such as {sorted(missing)[:3]}")
    print(f"clock_coupling: {len(found)} clock nets, {converted} couplings grounded at {args.factor:g} times, {args.out}",
          flush=True)


if __name__ == "__main__":
    main()
