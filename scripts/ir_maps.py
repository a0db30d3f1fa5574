#!/usr/bin/env python3
"""IR drop maps at 1.25 times full load"""

import argparse
import csv
import math
import sys
from pathlib import Path

import numpy as np

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

# Static drop is linear in the load current, so the drop at 1.25 times
# full-load power is the full-load drop scaled by 1.25.
LOAD_SCALE = 1.25
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


def read_voltages(path):
    """Return instance names and an array of x, y and voltage for every pin."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    names = []
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(row[3]), float(row[4]), float(row[5])]
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number in {row[3:]}") from None
            if not all(math.isfinite(value) for value in values):
                raise Unreadable(f"{path}:{number}: not a finite number in {row[3:]}")
            names.append(row[0])
            rows.append(values)
    if not rows:
        raise Unreadable(f"{path} holds no pin")
    return names, np.array(rows)


def pin_drops(voltages, supply, net):
    """Drop of each pin in volts: below the supply on a power rail, above 0 on a ground rail."""
    ground = np.median(voltages) < supply / 2
    drops = voltages if ground else supply - voltages
    if drops.min() < -1e-6 or drops.max() > 0.2 * supply:
        raise Unreadable(f"{net}: voltages from {voltages.min():.6f} to {voltages.max():.6f} V "
                         f"do not fit a {'ground' if ground else 'power'} rail of a {supply} V supply")
    return np.clip(drops, 0.0, None)


def draw_map(points, drops_mv, title, path):
    """Draw the worst drop within each bin, a 160th of the width but at least two cell rows."""
    x, y = points[:, 0], points[:, 1]
    width = max(x.max() - x.min(), 1.0)
    height = max(y.max() - y.min(), 1.0)
    step = max(width / 160, 1.1)
    columns = int(math.ceil(width / step)) + 1
    rows = int(math.ceil(height / step)) + 1
    column = ((x - x.min()) / step).astype(int)
    row = ((y - y.min()) / step).astype(int)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drops_mv)
    grid = np.ma.masked_invalid(np.where(np.isinf(grid), np.nan, grid))

    aspect = height / width
    figure, axes = plt.subplots(figsize=(6.4, 1.2 + 5.0 * aspect), dpi=90)
    image = axes.imshow(grid, origin="lower", cmap="inferno", interpolation="nearest",
                        extent=(x.min(), x.min() + columns * step, y.min(), y.min() + rows * step))
    worst = int(np.argmax(drops_mv))
    axes.plot(x[worst], y[worst], marker="x", color="cyan", markersize=7)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    bar = figure.colorbar(image, ax=axes, fraction=0.046, pad=0.02)
    bar.set_label("drop (mV)", fontsize=8)
    figure.tight_layout()
    figure.savefig(path)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a full-load power and IR run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the reference")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the power corner in V")
    parser.add_argument("--reference", type=float, default=0.63, help="supply that the limit counts from, in V")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets that must each have a file")
    parser.add_argument("--out", type=Path, default=Path("doc/images"))
    arguments = parser.parse_args()

    files = [arguments.run / "ir" / f"{net}.voltage.csv" for net in arguments.nets]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"ir maps: missing {', '.join(missing)}")
        return 2

    arguments.out.mkdir(parents=True, exist_ok=True)
    over = []
    for path in files:
        net = path.name.split(".")[0]
        print(f"ir maps: {arguments.level} {net}: reading {path}", flush=True)
        try:
            names, table = read_voltages(path)
            drops = pin_drops(table[:, 2], arguments.supply, net)
        except Unreadable as error:
            print(f"ir maps: {error}")
            return 2

        scaled_mv = drops * 1000 * LOAD_SCALE
        worst = int(np.argmax(scaled_mv))
        percent = scaled_mv[worst] / (arguments.reference * 1000) * 100
        verdict = "within" if percent <= arguments.limit else "OVER"
        title = (f"{arguments.level} {net} at {LOAD_SCALE} x full load: "
                 f"worst {scaled_mv[worst]:.2f} mV, {percent:.3f}% of {arguments.reference} V")
        image = arguments.out / f"ir_{arguments.level}_{net}.png"
        draw_map(table[:, :2], scaled_mv, title, image)
        print(f"ir maps: {arguments.level} {net}: {len(names)} pins, full load {drops[worst] * 1000:.3f} mV, "
              f"at {LOAD_SCALE} x {scaled_mv[worst]:.3f} mV = {percent:.3f}% of {arguments.reference} V, "
              f"{verdict} the limit of {arguments.limit}%, at {names[worst]} "
              f"({table[worst, 0]:.2f}, {table[worst, 1]:.2f}); map {image}", flush=True)
        if percent > arguments.limit:
            over.append(net)

    if over:
        print(f"ir maps: {arguments.level}: FAIL, over the limit on {', '.join(over)}")
        return 1
    print(f"ir maps: {arguments.level}: PASS, {len(files)} rails within {arguments.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
