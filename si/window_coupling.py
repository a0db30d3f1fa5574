#!/usr/bin/env python3
"""Couplings switched by a Miller factor where switching windows meet"""

import argparse
import re
import sys


def fail(text):
    print(f"window_coupling: FAIL {text}", flush=True)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def meet(first, second, period):
    """Whether two windows (start, end) meet, on a clock of this period"""
    if first[1] - first[0] >= period or second[1] - second[0] >= period:
        return True
    start = (second[0] - first[0]) % period
    return start <= first[1] - first[0] or start + (second[1] - second[0]) >= period


def read_windows(path, period):
    """Windows of each net; a clock net also switches half a period later"""
    windows = {}
    clocks = set()
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["net", "kind", "early_ps", "late_ps", "slew_ps"]:
            fail(f"{path} is not a window list")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"unread line of {path}: {line.strip()}")
            net, kind = fields[0], fields[1]
            if kind == "quiet":
                windows[net] = []
                continue
            early, late, slew = (float(value) for value in fields[2:])
            span = [(early, late + slew)]
            if kind == "clock":
                clocks.add(net)
                span.append((early + period / 2, late + slew + period / 2))
            windows[net] = span
    return windows, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--windows", required=True, help="net, kind (data, clock or quiet), early, late, slew")
    parser.add_argument("--period", type=float, required=True, help="shortest clock period of the mode, ps")
    parser.add_argument("--late", required=True, help="SPEF for the late side")
    parser.add_argument("--early", required=True, help="SPEF for the early side")
    parser.add_argument("--factor", type=float, default=2.0, help="late Miller factor of a coupling whose windows meet")
    parser.add_argument("--early-factor", type=float, default=0.0, help="early Miller factor of such a coupling")
    parser.add_argument("--quiet-clocks", action="store_true", help="leave the clock nets' own couplings at their value")
    args = parser.parse_args()

    windows, clocks = read_windows(args.windows, args.period)

    # Map every node to its net
    names = {}
    owner = {}
    net = None
    in_map = False
    with open(args.spef) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = unescape(fields[1])
            elif fields[0] == "*D_NET":
                in_map = False
                net = fields[1]
            elif fields[0] in ("*I", "*P") and net is not None:
                owner[fields[1]] = net

    def net_of(node):
        if node in owner:
            return owner[node]
        return node.rsplit(":", 1)[0]

    def name_of(key):
        return names.get(key, unescape(key))

    # Rewrite every coupling as grounded capacitance on each side
    counts = {"meet": 0, "apart": 0, "unknown": 0}
    missing = set()
    with open(args.spef) as source, open(args.late, "w") as late, open(args.early, "w") as early:
        section = None
        for line in source:
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                section = fields[1]
                victim = name_of(section)
                header = fields
                body_late = []
                body_early = []
                change_late = change_early = 0.0
                in_caps = False
                continue
            if section is None:
                late.write(line)
                early.write(line)
                continue
            if fields and fields[0] == "*CAP":
                in_caps = True
            elif fields and fields[0] in ("*RES", "*END"):
                in_caps = False
            if in_caps and len(fields) == 4:
                value = float(fields[3])
                first, second = fields[1], fields[2]
                own, other = (first, second) if net_of(first) == section else (second, first)
                if net_of(own) != section:
                    fail(f"coupling '{line.strip()}' names no node of net {victim}")
                aggressor = name_of(net_of(other))
                victim_span = windows.get(victim)
                aggressor_span = windows.get(aggressor)
                if victim_span is None:
                    missing.add(victim)
                if aggressor_span is None:
                    missing.add(aggressor)
                if victim_span is None or aggressor_span is None:
                    together = True
                    counts["unknown"] += 1
                elif not aggressor_span or not victim_span:
                    together = False
                elif victim in clocks:
                    together = not args.quiet_clocks
                else:
                    together = any(meet(one, two, args.period) for one in victim_span for two in aggressor_span)
                counts["meet" if together else "apart"] += 1
                late_factor = args.factor if together else 1.0
                early_factor = args.early_factor if together else 1.0
                body_late.append(f"{fields[0]} {own} {value * late_factor:g}\n")
                body_early.append(f"{fields[0]} {own} {value * early_factor:g}\n")
                change_late += value * (late_factor - 1.0)
                change_early += value * (early_factor - 1.0)
            else:
                body_late.append(line)
                body_early.append(line)
            if fields and fields[0] == "*END":
                late.write(f"*D_NET {header[1]} {float(header[2]) + change_late:g}\n")
                early.write(f"*D_NET {header[1]} {float(header[2]) + change_early:g}\n")
                late.writelines(body_late)
                early.writelines(body_early)
                section = None

    if missing:
        print(f"window_coupling: {len(missing)} nets have no window and count as switching with every "
              f"neighbour, such as {sorted(missing)[:3]}", flush=True)
    print(f"window_coupling: {counts['meet']} couplings meet their neighbour's window, {counts['apart']} do not, "
          f"{counts['unknown']} without a window; {args.late}, {args.early}", flush=True)


if __name__ == "__main__":
    main()
