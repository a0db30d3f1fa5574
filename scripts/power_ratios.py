#!/usr/bin/env python3
"""Idle and half-rate standard-cell power against full load"""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

WORKLOADS = ("full", "half", "idle")
LIMITS = {"idle": 0.15, "half": 0.60}
TILE = "ime_tile"

# The full window is one superblock period at full rate, and the half-rate
# pattern repeats every two such periods
HALF_PERIOD = 2.0
WINDOW_TOLERANCE = 0.002


class Missing(Exception):
    pass


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"{what} is not a number: {value!r}")
    return float(value)


TOP = "ime"


def level_design(level):
    """Return the design description that signoff/LEVEL.toml names, with its bench and macros."""
    config = Path("signoff") / f"{level}.toml"
    try:
        design_path = Path(tomllib.loads(config.read_text())["design"])
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        runs = [" ".join(entry.split()) for entry in bench["plusargs"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Missing(f"{config}: cannot read its design description and bench ({error})") from None
    for workload in WORKLOADS:
        if f"+test={workload}" not in runs:
            raise Missing(f"{level}: the bench {bench['top']} named by {config} has no run +test={workload}")
    where = f" as {bench['instance']}" if bench.get("instance") else ""
    print(f"power ratios: {level}: bench {bench['top']}{where} ({design_path}) has the runs "
          f"{', '.join('+test=' + workload for workload in WORKLOADS)}", flush=True)
    return set(design.get("macros") or [])


def read_report(folder, workload):
    """Return the power check's figures, run name and corner; fail on anything but a pass."""
    path = folder / "report.json"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
        items = {item["name"]: item for item in check["items"]}
        layouts = {name: digest for name, digest in report["inputs"].items() if name.endswith(".def")}
    except (ValueError, KeyError, TypeError, AttributeError):
        raise Missing(f"{path} holds no readable power check") from None
    if len(layouts) != 1:
        raise Missing(f"{path}: the run names {len(layouts)} layouts, not one")
    layout, digest = layouts.popitem()
    if check.get("status") != "pass":
        failing = [item.get("text", "") for item in items.values() if item.get("status") != "pass"]
        raise Missing(f"{path}: the power check says {check.get('status')}: {'; '.join(failing)}")
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        figures[name] = number(figures.get(name), f"{path}: figure {name}")

    # Name of the run and corner, from the item that states the total
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", items.get("total", {}).get("text", ""))
    if not match:
        raise Missing(f"{path}: no run, mode and corner in the power check's total")
    run, mode, corner = match.groups()
    if f"test={workload}" not in run.split(","):
        raise Missing(f"{path}: the run is {run}, not the {workload} workload")
    window = next((note for note in check.get("notes", []) if note.startswith("activity is counted")), None)
    if window is None:
        raise Missing(f"{path}: the power check names no activity window")
    return figures, f"run {run}, mode {mode}, corner {corner}, {window}", f"{layout} (sha256 {digest[:16]})"


def read_instances(folder, macros):
    """Sum the standard cells' power in mW and count the copies of each macro."""
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    cells_mw = 0.0
    copies = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise Missing(f"{path}: unexpected header {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            try:
                power_mw = float(row["total_w"]) * 1000
            except (TypeError, ValueError):
                raise Missing(f"{path}:{line}: no number in total_w") from None
            if not math.isfinite(power_mw):
                raise Missing(f"{path}:{line}: total_w is {row['total_w']}")
            if row["cell"] in macros:
                copies[row["cell"]] = copies.get(row["cell"], 0) + 1
            else:
                cells_mw += power_mw
    return cells_mw, copies


def standard_cells(folder, workload, macros):
    """Standard-cell power of one level: the total less macros and pads, checked against the instances."""
    figures, source, layout = read_report(folder, workload)
    cells_mw = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    listed_mw, copies = read_instances(folder, macros)
    if abs(cells_mw - listed_mw) > 0.001 * max(cells_mw, 1e-3) + 1e-4:
        raise Missing(f"{folder}: standard cells give {listed_mw:.4f} mW in the instance list "
                      f"against {cells_mw:.4f} mW in the report")
    if not macros and figures["macro_power_mw"] != 0:
        raise Missing(f"{folder}: {figures['macro_power_mw']} mW of macros in a level without macros")
    return cells_mw, copies, figures, source, layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="folder that holds LEVEL/WORKLOAD/report.json")
    parser.add_argument("--top", default="ime", help="configuration of the top: ime, ime_eco, ime_eco2 or ime_eco3 for the ECO'd tops")
    arguments = parser.parse_args()
    global TOP
    TOP = arguments.top

    block = {}
    windows = {TILE: {}, TOP: {}}
    layouts = {TILE: set(), TOP: set()}
    try:
        tile_macros = level_design(TILE)
        top_macros = level_design(TOP)
        if TILE not in top_macros:
            raise Missing(f"design.json does not list {TILE} among the top's macros")
        for workload in WORKLOADS:
            print(f"power ratios: reading the {workload} runs", flush=True)
            tile_mw, _, tile_figures, tile_source, tile_layout = standard_cells(
                arguments.build / TILE / workload, workload, tile_macros)
            own_mw, copies, top_figures, top_source, top_layout = standard_cells(
                arguments.build / TOP / workload, workload, top_macros)
            layouts[TILE].add(tile_layout)
            layouts[TOP].add(top_layout)
            tiles = copies.get(TILE, 0)
            if tiles == 0:
                raise Missing(f"{arguments.build / TOP / workload}: no {TILE} instance in the instance list")
            windows[TILE][workload] = tile_figures["workload_ns"]
            windows[TOP][workload] = top_figures["workload_ns"]
            block[workload] = own_mw + tiles * tile_mw
            banks = ", ".join(f"{count} {cell}" for cell, count in sorted(copies.items()) if cell != TILE)
            print(f"power ratios: {workload}: tile {tile_source}", flush=True)
            print(f"power ratios: {workload}: top {top_source}", flush=True)
            print(f"power ratios: {workload}: block cells {own_mw:.4f} mW of the top + {tiles} x {tile_mw:.4f} mW "
                  f"of a tile = {block[workload]:.4f} mW; counted apart: {top_figures['macro_power_mw']:.4f} mW "
                  f"of macros at the top ({tiles} {TILE}, {banks or 'no banks'})", flush=True)

        # Check that the three workloads of a level ran on one layout
        for level, names in layouts.items():
            if len(names) != 1:
                raise Missing(f"{level}: the workloads ran on different layouts: {', '.join(sorted(names))}")
            print(f"power ratios: {level}: every workload ran on {next(iter(names))}", flush=True)

        # Check that every half window holds whole periods of its pattern
        for level, spans in windows.items():
            periods = spans["half"] / (HALF_PERIOD * spans["full"])
            if round(periods) < 1 or abs(periods - round(periods)) > WINDOW_TOLERANCE * periods:
                raise Missing(f"{level}: the half window is {spans['half']:.0f} ns, {periods:.4f} periods of the "
                              f"half-rate pattern by the full window of {spans['full']:.0f} ns, not a whole number")
            count = round(periods)
            print(f"power ratios: {level}: the half window holds {count} half-rate period{'s' * (count > 1)}", flush=True)
    except Missing as error:
        print(f"power ratios: {error}")
        print("power ratios: FAIL, a figure is missing or unreadable")
        return 2

    if block["full"] <= 0:
        print("power ratios: full-load power is not positive")
        return 2

    status = 0
    for workload, limit in LIMITS.items():
        ratio = block[workload] / block["full"]
        verdict = "within" if ratio <= limit else "OVER"
        print(f"power ratios: {workload} / full = {block[workload]:.4f} / {block['full']:.4f} mW = "
              f"{ratio * 100:.2f}%, {verdict} the limit of {limit * 100:.0f}%")
        if ratio > limit:
            status = 1
    print(f"power ratios: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
