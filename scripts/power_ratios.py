#!/usr/bin/env python3
"""Idle and half-rate power against full load"""

import argparse
import csv
import json
import math
import sys
from pathlib import Path

WORKLOADS = ("full", "half", "idle")
LIMITS = {"idle": 0.15, "half": 0.60}
TILE = "ime_tile"
TOP = "ime"
MACROS = {TILE, "fakeram7_256x256"}


class Missing(Exception):
    pass


def read_report(folder, problems):
    """Return the figures of the power check, and note a check that did not pass."""
    path = folder / "report.json"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
    except (ValueError, KeyError):
        raise Missing(f"{path} holds no power check") from None
    if check.get("status") != "pass":
        failing = [item["text"] for item in check.get("items", []) if item.get("status") != "pass"]
        problems.append(f"{path}: the power check says {check.get('status')}: {'; '.join(failing)}")
    figures = {name: entry.get("value") for name, entry in check.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Missing(f"{path}: no figure {name}")
    return figures


def read_instances(folder):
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
        for number, row in enumerate(reader, start=2):
            try:
                power_mw = float(row["total_w"]) * 1000
            except (TypeError, ValueError):
                raise Missing(f"{path}:{number}: no number in total_w") from None
            if row["cell"] in MACROS:
                copies[row["cell"]] = copies.get(row["cell"], 0) + 1
            else:
                cells_mw += power_mw
    return cells_mw, copies


def tile_cells(folder, problems):
    figures = read_report(folder, problems)
    if figures["macro_power_mw"] != 0:
        raise Missing(f"{folder}: the tile reports {figures['macro_power_mw']} mW of macros, but has none")
    return figures["power_mw"], figures


def top_cells(folder, problems):
    """The top's own cells: its power less the macros, checked against the instance list."""
    figures = read_report(folder, problems)
    cells_mw, copies = read_instances(folder)
    own_mw = figures["power_mw"] - figures["macro_power_mw"]
    if abs(own_mw - cells_mw) > 0.001 * max(own_mw, 1e-3) + 1e-4:
        raise Missing(f"{folder}: own cells give {cells_mw:.4f} mW in the instance list "
                      f"against {own_mw:.4f} mW in the report")
    if copies.get(TILE, 0) == 0:
        raise Missing(f"{folder}: no {TILE} instance in the instance list")
    return own_mw, copies[TILE], figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="folder that holds LEVEL/WORKLOAD/report.json")
    arguments = parser.parse_args()

    block = {}
    problems = []
    try:
        for workload in WORKLOADS:
            print(f"power ratios: reading the {workload} runs", flush=True)
            tile_mw, tile_figures = tile_cells(arguments.build / TILE / workload, problems)
            own_mw, copies, top_figures = top_cells(arguments.build / TOP / workload, problems)
            block[workload] = own_mw + copies * tile_mw
            print(f"power ratios: {workload}: tile cells {tile_mw:.4f} mW over {tile_figures['workload_ns']:.0f} ns, "
                  f"top's own cells {own_mw:.4f} mW over {top_figures['workload_ns']:.0f} ns, "
                  f"block cells {own_mw:.4f} + {copies} x {tile_mw:.4f} = {block[workload]:.4f} mW "
                  f"(left out: {top_figures['macro_power_mw']:.4f} mW of {copies} tile copies and the bank macros)", flush=True)
    except Missing as error:
        print(f"power ratios: {error}")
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
    for problem in problems:
        print(f"power ratios: {problem}")
    if problems:
        print("power ratios: FAIL, a power check did not pass")
        return 2
    print(f"power ratios: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
