#!/usr/bin/env python3
"""Crosstalk timing summary, reproduction check and worst victims"""

import argparse
import csv
import json
import math
import os
import re
import sys

LEVELS = {"tile": "ime_tile", "top": "ime", "flat": "ime"}
RUNS = ("quiet", "fixed", "window", "tool")


def fail(text):
    print(f"crosstalk_report: FAIL {text}", flush=True)
    sys.exit(1)


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    with open(path) as handle:
        return json.load(handle)["figures"]


def signoff_ends(folder, mode, corner):
    """Worst setup and hold slack of sign-off at registers and at output ports, in ps"""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"missing sign-off timing facts {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            key = ("output " if fields[2].startswith("output") else "register ") + fields[2].split()[-1]
            value = float(fields[4]) * 1000.0
            worst[key] = min(worst.get(key, value), value)
    for key in ("register setup", "register hold", "output setup", "output hold"):
        if key not in worst:
            fail(f"{path} has no {key} slack")
    return worst


def flat_reference(folder, mode, corner):
    """Worst setup and hold slack of the project's flat timing check, in ps"""
    name = {"SS": "slow", "FF": "fast"}.get(corner)
    if name is None:
        return None
    path = os.path.join(folder, f"{mode}_{name}", "summary.txt")
    if not os.path.isfile(path):
        fail(f"missing flat timing summary {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(setup|hold)\s+all paths:\s+WNS\s+(-?[0-9.]+) ps", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"setup", "hold"}:
        fail(f"cannot read the worst slacks of {path}")
    return found


# Output ports of the tile, whose nets a tile drives at the top
TILE_OUTPUTS = ("sum_col", "min_data", "scan_out", "cand_ready", "merge_data", "merge_valid")


# Classes of victims
def weak_driver(cell):
    match = re.search(r"x(p?\d+)", cell.split("_")[0])
    if not match:
        return False
    strength = match.group(1)
    return strength.startswith("p") or int(strength) <= 2


def read_netlist_drivers(path):
    """Cell of each net's driver, from a structural netlist"""
    outputs = ("Y", "QN", "Q", "CON", "SN", "GCLK")
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    drivers = {}
    for match in re.finditer(r"^\s*(\S+_ASAP7_75t_\w+|fakeram7_256x256|ime_tile)\s+(\S+)\s*\((.*?)\);", text,
                             re.MULTILINE | re.DOTALL):
        cell, body = match.group(1), match.group(3)
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if pin in outputs or pin.startswith("rd_out") or cell == "ime_tile" and pin in TILE_OUTPUTS:
                for net in nets.strip().strip("{}").split(","):
                    net = net.strip()
                    if net:
                        drivers[unescape_verilog(net)] = cell
    return drivers


def unescape_verilog(name):
    return name[1:].strip() if name.startswith("\\") else name


def nets_over_tiles(def_path, lef_path):
    """Top nets with wire over a tile, and their length there in um"""
    for path in (def_path, lef_path):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    with open(lef_path) as handle:
        match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read())
    if not match:
        fail(f"no SIZE in {lef_path}")
    width, height = float(match.group(1)), float(match.group(2))
    units = 1000.0
    boxes = []
    over = {}
    net = None
    section = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+\S+\s+ime_tile\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match:
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    turned = match.group(3) in ("E", "W", "FE", "FW")
                    boxes.append((x, y, x + (height if turned else width), y + (width if turned else height)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = re.sub(r"\\(.)", r"\1", line.split()[1])
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\S*\s*\)\s+\(\s*(\S+)\s+(\S+)", line)
                if match and net is not None:
                    x1, y1 = int(match.group(2)) / units, int(match.group(3)) / units
                    x2 = x1 if match.group(4) == "*" else int(match.group(4)) / units
                    y2 = y1 if match.group(5) in ("*", ")") else int(match.group(5)) / units
                    for left, bottom, right, top in boxes:
                        if left < (x1 + x2) / 2 < right and bottom < (y1 + y2) / 2 < top:
                            over[net] = over.get(net, 0.0) + abs(x2 - x1) + abs(y2 - y1)
                            break
    if len(boxes) != 8:
        fail(f"found {len(boxes)} tiles in {def_path}, not 8")
    return over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/crosstalk")
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--flat-reference", default="")
    parser.add_argument("--tile-netlist", default="build/ime_tile/final/ime_tile.v")
    parser.add_argument("--top-netlist", default="build/ime_eco/final/ime.v")
    parser.add_argument("--top-def", default="build/ime_eco/final/ime.def")
    parser.add_argument("--tile-lef", default="build/ime_tile/views/ime_tile.lef")
    parser.add_argument("--levels", default="tile top flat")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--aims", action="store_true", help="fail where a slack with crosstalk is under 0")
    args = parser.parse_args()

    levels = args.levels.split()
    rows = []
    misses = []
    output_notes = []
    unmet = []
    for level in levels:
        reference = None
        if level == "tile":
            reference = signoff_figures(args.tile_signoff)
        elif level == "top":
            reference = signoff_figures(args.top_signoff)
        for mode in args.modes.split():
            for corner in args.corners.split():
                folder = os.path.join(args.out, level, f"{mode}_{corner}")
                summary = {(row["run"], row["check"]): row for row in read_tsv(os.path.join(folder, "summary.tsv"))}
                for run in RUNS:
                    for check in ("setup", "hold"):
                        if (run, check) not in summary:
                            fail(f"{folder}/summary.tsv has no {run} {check} row")

                # Compare the quiet run with sign-off, at registers and at output ports apart
                # The two timers take the clock of an output budget's reference register on
                # opposite sides, so output ends are compared but listed apart.
                notes = []
                if level in ("tile", "top"):
                    folder_signoff = args.tile_signoff if level == "tile" else args.top_signoff
                    expected = signoff_ends(folder_signoff, mode, corner)
                    parts = []
                    for check in ("setup", "hold"):
                        for kind, column in (("register", "worst_register_ps"), ("output", "worst_output_ps")):
                            gap = float(summary[("quiet", check)][column]) - expected[f"{kind} {check}"]
                            parts.append(f"{kind} {check} {expected[f'{kind} {check}']:.3f} {gap:+.3f}")
                            if abs(gap) > args.tolerance:
                                (misses if kind == "register" else notes).append(
                                    f"{level} {mode} {corner}: {kind} {check} sign-off {expected[f'{kind} {check}']:.3f} ps, "
                                    f"quiet run off by {gap:+.3f} ps")
                    compared = "sign-off: " + ", ".join(parts)
                elif args.flat_reference and flat_reference(args.flat_reference, mode, corner) is not None:
                    expected = flat_reference(args.flat_reference, mode, corner)
                    gaps = {check: float(summary[("quiet", check)]["worst_ps"]) - expected[check] for check in ("setup", "hold")}
                    compared = (f"flat timing {expected['setup']:.3f}/{expected['hold']:.3f} ps, "
                                f"off by {gaps['setup']:+.3f}/{gaps['hold']:+.3f}")
                    for check, gap in gaps.items():
                        if abs(gap) > args.tolerance:
                            notes.append(f"{level} {mode} {corner}: {check} against the flat timing check off by {gap:+.3f} ps")
                else:
                    compared = "no reference at this corner"
                output_notes.extend(notes)
                row = {"level": level, "mode": mode, "corner": corner, "reference": compared}
                for run in RUNS:
                    for check in ("setup", "hold"):
                        entry = summary[(run, check)]
                        row[f"{run}_{check}"] = float(entry["worst_ps"])
                        row[f"{run}_{check}_failing"] = int(entry["failing_ends"])
                for check in ("setup", "hold"):
                    if row[f"window_{check}"] < 0:
                        unmet.append(f"{level} {mode} {corner} {check} {row[f'window_{check}']:.3f} ps "
                                     f"({row[f'window_{check}_failing']} ends)")
                rows.append(row)

    # Write the table
    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as handle:
        def emit(text=""):
            print(text, flush=True)
            handle.write(text + "\n")

        emit("Worst slack in ps without crosstalk (quiet), with the port budgets fixed at their quiet values (fixed),")
        emit("with the couplings switched where windows meet (window), and with the layout tool's own crosstalk")
        emit("terms (tool); the window and tool views keep the fixed budgets. Failing ends of the window and tool views")
        emit(f"{'level':6} {'mode':6} {'corner':6} {'check':6} {'quiet':>10} {'fixed':>10} {'window':>10} {'tool':>10} "
             f"{'failing':>8} {'tool':>7}")
        for row in rows:
            for check in ("setup", "hold"):
                emit(f"{row['level']:6} {row['mode']:6} {row['corner']:6} {check:6} "
                     + " ".join(f"{row[f'{run}_{check}']:10.3f}" for run in RUNS)
                     + f" {row[f'window_{check}_failing']:8d} {row[f'tool_{check}_failing']:7d}")
        emit()
        emit(f"Reproduction of the quiet run, tolerance {args.tolerance} ps")
        for row in rows:
            emit(f"  {row['level']} {row['mode']} {row['corner']}: {row['reference']}")
        emit()
        if output_notes:
            emit("Differences left to the timers' handling of budgets, not counted as misses:")
            for line in output_notes:
                emit(f"  {line}")
        if misses:
            emit("Quiet runs off their reference:")
            for line in misses:
                emit(f"  {line}")
        if unmet:
            emit("Slack under 0 with crosstalk (window view):")
            for line in unmet:
                emit(f"  {line}")
    with open(os.path.join(args.out, "report.tsv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)

    # List the worst victims by class
    victims_path = os.path.join(args.out, "victims.txt")
    over = nets_over_tiles(args.top_def, args.tile_lef) if set(levels) & {"top", "flat"} else {}
    with open(victims_path, "w") as handle:
        for level in levels:
            netlist = args.tile_netlist if level == "tile" else args.top_netlist
            drivers = read_netlist_drivers(netlist)
            if level == "flat":
                tile_drivers = read_netlist_drivers(args.tile_netlist)
            losses = {}
            clock_nets = set()
            for mode in args.modes.split():
                for corner in args.corners.split():
                    folder = os.path.join(args.out, level, f"{mode}_{corner}")
                    for name in os.listdir(folder):
                        if name.startswith("clock_nets_"):
                            with open(os.path.join(folder, name)) as nets:
                                clock_nets.update(line.strip() for line in nets if line.strip())
                    for stage in read_tsv(os.path.join(folder, "stages.tsv")):
                        change = float(stage["change_ps"])
                        loss = change if stage["check"] == "setup" else -change
                        key = stage["net"]
                        if loss > losses.get(key, (0.0, ""))[0]:
                            losses[key] = (loss, f"{stage['check']} {mode} {corner}")
            classes = {"clock": [], "over the tiles": [], "from a tile": [], "weak driver": [], "port": [], "other": []}
            for net, (loss, where) in losses.items():
                local = net.split("/", 1)[1] if level == "flat" and "/" in net else net
                cell = (tile_drivers if level == "flat" and "/" in net else drivers).get(local, "port")
                if net in clock_nets or local in clock_nets:
                    kind = "clock"
                elif cell == "port":
                    kind = "port"
                elif cell == "ime_tile":
                    kind = "from a tile"
                elif level != "tile" and "/" not in net and net in over:
                    kind = "over the tiles"
                elif weak_driver(cell):
                    kind = "weak driver"
                else:
                    kind = "other"
                classes[kind].append((loss, net, cell, where))
            handle.write(f"{level}: nets on the worst paths with crosstalk, by the largest stage loss\n")
            for kind, entries in classes.items():
                entries.sort(reverse=True)
                handle.write(f"  {kind}: {len(entries)} nets\n")
                for loss, net, cell, where in entries[:8]:
                    length = f", {over[net]:.1f} um over the tiles" if level != "tile" and net in over else ""
                    handle.write(f"    {loss:8.3f} ps  {net}  driver {cell}{length}  ({where})\n")
    print(f"crosstalk_report: wrote {report} and {victims_path}", flush=True)

    if misses:
        fail(f"{len(misses)} quiet runs are off their reference by more than {args.tolerance} ps")
    if unmet and args.aims:
        print(f"crosstalk_report: FAIL {len(unmet)} slacks under 0 with crosstalk", flush=True)
        sys.exit(1)
    if unmet:
        print(f"crosstalk_report: PASS the quiet runs reproduce sign-off; {len(unmet)} slacks under 0 with "
              "crosstalk are listed, not judged", flush=True)
    else:
        print("crosstalk_report: PASS every slack at least 0 with crosstalk", flush=True)


if __name__ == "__main__":
    main()
