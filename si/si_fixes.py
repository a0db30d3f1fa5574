#!/usr/bin/env python3
"""Signal-integrity fixes from the crosstalk timing of a level"""

import argparse
import csv
import os
import re
import sys


def fail(text):
    print(f"si_fixes: FAIL {text}", flush=True)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def coupled_shares(spef):
    """Coupled share of each net's capacitance, from a SPEF with couplings"""
    names = {}
    shares = {}
    net = None
    total = coupled = 0.0
    in_caps = False
    with open(spef) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and net is None:
                names[fields[0]] = unescape(fields[1])
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], unescape(fields[1]))
                total = float(fields[2])
                coupled = 0.0
            elif fields[0] == "*CAP":
                in_caps = True
            elif fields[0] in ("*RES", "*END"):
                in_caps = False
                if fields[0] == "*END" and net is not None:
                    shares[net] = (coupled / total if total > 0 else 0.0, total)
                    net = ""
            elif in_caps and len(fields) == 4:
                coupled += float(fields[3])
    if not shares:
        fail(f"no net in {spef}")
    return shares


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("analysis", help="folder of one level's crosstalk timing, with MODE_CORNER runs")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--share", type=float, default=0.3, help="least coupled share of a spaced victim")
    parser.add_argument("--clocks", action="store_true", help="space every clock net")
    parser.add_argument("--swap", action="store_true", help="give weak drivers of late victims a faster threshold")
    parser.add_argument("--clock-swap", choices=("L", "SL"), default="",
                        help="give every driver of a clock net this threshold, where it is slower")
    parser.add_argument("--also", action="append", default=[], help="earlier fix list whose fixes are kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shares = coupled_shares(args.spef)
    runs = sorted(name for name in os.listdir(args.analysis) if re.match(r"(func|shift)_(SS|TT|FF)$", name))
    if not runs:
        fail(f"no crosstalk run in {args.analysis}")

    # Collect the victims of every failing path
    clock_nets = set()
    late = {}
    early = {}
    for run in runs:
        folder = os.path.join(args.analysis, run)
        for name in os.listdir(folder):
            if name.startswith("clock_nets_"):
                with open(os.path.join(folder, name)) as handle:
                    clock_nets.update(line.strip() for line in handle if line.strip())
        for row in read_tsv(os.path.join(folder, "failing_nets.tsv")):
            target = late if row["check"] == "setup" else early
            for net in row["nets"].split():
                target[net] = min(target.get(net, 0.0), float(row["slack_ps"]))
    spaced = set()
    for net in set(late) | set(early):
        if net in clock_nets:
            continue
        share = shares.get(net)
        if share is None:
            fail(f"net {net} of a failing path is not in {args.spef}")
        if share[0] >= args.share:
            spaced.add(net)
    if args.clocks:
        missing = [net for net in clock_nets if net not in shares]
        if missing:
            fail(f"{len(missing)} clock nets are not in {args.spef}, such as {missing[:3]}")
        spaced |= clock_nets

    # Find the drivers of late victims that no early victim shares
    swaps = []
    faster = {"R": "L", "L": "SL"}
    if args.swap or args.clock_swap:
        drivers = {}
        cell = None
        with open(args.netlist) as handle:
            for line in handle:
                match = re.match(r"\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\S+)\s*\(", line)
                if match:
                    cell = (match.group(1), match.group(3))
                if cell is None:
                    continue
                for pin, net in re.findall(r"\.(\w+)\(([^()]+)\)", line):
                    if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK"):
                        drivers[unescape(net.strip())] = cell
                if line.rstrip().endswith(");"):
                    cell = None
    if args.swap:
        for net in sorted(late):
            if net in early or net in clock_nets or net not in drivers:
                continue
            master, instance = drivers[net]
            base, threshold = master.rsplit("_", 1)
            if threshold in faster and re.search(r"x(p\d+|1|2)\b", base.split("_")[0]):
                swaps.append((unescape(instance), f"{base}_{faster[threshold]}"))
    if args.clock_swap:
        if not clock_nets:
            fail(f"no clock nets listed in {args.analysis}")
        for net in sorted(clock_nets):
            if net not in drivers:
                continue
            master, instance = drivers[net]
            base, threshold = master.rsplit("_", 1)
            if ("R", "L", "SL").index(threshold) < ("R", "L", "SL").index(args.clock_swap):
                swaps.append((unescape(instance), f"{base}_{args.clock_swap}"))

    # Keep the fixes of earlier lists
    swapped = {instance for instance, _ in swaps}
    unique = []
    for instance, master in swaps:
        if instance not in [one for one, _ in unique]:
            unique.append((instance, master))
    swaps = unique
    for path in args.also:
        if not os.path.isfile(path):
            fail(f"missing fix list {path}")
        section = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("set si_spaced_nets"):
                    section = "nets"
                elif line.startswith("set si_swaps"):
                    section = "swaps"
                elif line.startswith("}"):
                    section = None
                elif section == "nets":
                    spaced.add(line.strip()[1:-1])
                elif section == "swaps":
                    match = re.match(r"\s*\{(.*)\}\s+(\S+)\s*$", line)
                    if not match:
                        fail(f"unread line of {path}: {line.strip()}")
                    if match.group(1) not in swapped:
                        swapped.add(match.group(1))
                        swaps.append((match.group(1), match.group(2)))

    # Write the fixes for the layout script
    with open(args.out, "w") as handle:
        handle.write("# Generated by si/si_fixes.py from the crosstalk timing; do not edit\n")
        handle.write("set si_spaced_nets {\n")
        for net in sorted(spaced):
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")
        handle.write("set si_swaps {\n")
        for instance, master in swaps:
            handle.write(f"  {{{instance}}} {master}\n")
        handle.write("}\n")
    print(f"si_fixes: {len(late)} late and {len(early)} early victims on failing paths in {len(runs)} runs; "
          f"{len(spaced)} nets spaced ({len(clock_nets) if args.clocks else 0} clock nets), {len(swaps)} drivers "
          f"swapped; {args.out}", flush=True)


if __name__ == "__main__":
    main()
