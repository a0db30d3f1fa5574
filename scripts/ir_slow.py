#!/usr/bin/env python3
"""Flat layout and drop report of both levels at the typical and slow corners"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = ["VDD", "VSS"]

# Flips of the four orientations without rotation, as (mirror in x, mirror in y)
FLIPS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
ORIENTS = {flip: name for name, flip in FLIPS.items()}


class Unreadable(Exception):
    pass


def note(text):
    print(f"ir slow: {text}", flush=True)


def sections(lines):
    """Return the first and last line index of each top-level DEF section."""
    found = {}
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|SCANCHAINS|GROUPS) (\d+) ;", line)
        if match:
            start = (match.group(1), index)
        elif start and line.strip() == f"END {start[0]}":
            found[start[0]] = (start[1], index)
            start = None
    return found


def read_sizes(lefs, units):
    """Width and height in DEF units of every LEF macro."""
    sizes = {}
    for lef in lefs:
        macro = None
        for line in lef.read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (round(float(match.group(1)) * units), round(float(match.group(2)) * units))
                macro = None
    return sizes


def via_definitions(lines, span):
    """Name and full text of each via of a VIAS section."""
    vias = {}
    text = " ".join(line.strip() for line in lines[span[0] + 1:span[1]])
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+)\s+(.*)", entry)
        if not match:
            raise Unreadable(f"via definition '{entry[:60]}' not understood")
        vias[match.group(1)] = " ".join(match.group(2).split())
    return vias


def check_symmetric(name, definition, flip):
    """A flipped via lands on the same shapes only if it is symmetric about its origin."""
    if not any(flip):
        return
    if "+ ORIGIN" in definition or "+ OFFSET" in definition:
        raise Unreadable(f"via {name} has an origin or offset and cannot be mirrored")
    for x1, y1, x2, y2 in re.findall(r"RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition):
        x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
        if (flip[0] and x1 != -x2) or (flip[1] and y1 != -y2):
            raise Unreadable(f"via {name} is not symmetric about its origin")


def flatten(arguments):
    """Write the top's DEF with every tile replaced by its own cells and grid."""
    for path in [arguments.top, arguments.tile, *arguments.lefs]:
        if not path.is_file():
            raise Unreadable(f"missing {path}")
    top = arguments.top.read_text().splitlines()
    tile = arguments.tile.read_text().splitlines()
    top_spans = sections(top)
    tile_spans = sections(tile)
    for name in ["VIAS", "COMPONENTS", "SPECIALNETS"]:
        for label, spans in [("top", top_spans), ("tile", tile_spans)]:
            if name not in spans:
                raise Unreadable(f"the {label} DEF has no {name} section")

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(top[:50])).group(1))
    area = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "\n".join(tile[:50]))
    if not area:
        raise Unreadable(f"{arguments.tile}: no DIEAREA from the origin")
    width, height = int(area.group(1)), int(area.group(2))
    sizes = read_sizes(arguments.lefs, units)

    # Read the tile's cells and its supply wiring
    cells = []
    first, last = tile_spans["COMPONENTS"]
    for line in tile[first + 1:last]:
        match = re.match(r"\s*- (\S+) (\S+) (.*)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$", line)
        if not match:
            raise Unreadable(f"tile component '{line.strip()}' not understood")
        name, master, extra, status, x, y, orient = match.groups()
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if orient not in FLIPS:
            raise Unreadable(f"tile component {name} is rotated ({orient})")
        cells.append((name, master, extra, status, int(x), int(y), orient))
    wiring = {net: [] for net in NETS}
    net = None
    first, last = tile_spans["SPECIALNETS"]
    for line in tile[first + 1:last]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
            continue
        text = line.strip().rstrip(";").strip()
        text = re.sub(r"^\+ ROUTED ", "", text)
        text = re.sub(r"^NEW ", "", text)
        if net in wiring and text:
            wiring[net].append(text)
    for name in NETS:
        if not wiring[name]:
            raise Unreadable(f"the tile DEF has no wiring of {name}")

    # Find the tiles in the top
    placements = []
    first, last = top_spans["COMPONENTS"]
    keep = []
    for line in top[first + 1:last]:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$", line)
        if match and match.group(2) == arguments.tile_master:
            name, _, x, y, orient = match.groups()
            if orient not in FLIPS:
                raise Unreadable(f"tile {name} is rotated ({orient})")
            placements.append((name, int(x), int(y), FLIPS[orient]))
        else:
            keep.append(line)
    if not placements:
        raise Unreadable(f"the top places no {arguments.tile_master}")
    note(f"{len(placements)} tiles of {len(cells)} cells and {sum(map(len, wiring.values()))} supply shapes")

    # Merge the via definitions
    top_vias = via_definitions(top, top_spans["VIAS"])
    tile_vias = via_definitions(tile, tile_spans["VIAS"])
    added = []
    for name, definition in tile_vias.items():
        for _, _, _, flip in placements:
            check_symmetric(name, definition, flip)
        if name in top_vias:
            if top_vias[name] != definition:
                raise Unreadable(f"via {name} differs between the top and the tile")
        else:
            added.append(f"    - {name} {definition} ;")

    def place(x, y, flip, origin):
        return (origin[0] + (width - x if flip[0] else x), origin[1] + (height - y if flip[1] else y))

    # Write the tiles' cells
    new_cells = []
    for tile_name, origin_x, origin_y, flip in placements:
        for name, master, extra, status, x, y, orient in cells:
            cell_width, cell_height = sizes[master]
            left = origin_x + (width - x - cell_width if flip[0] else x)
            bottom = origin_y + (height - y - cell_height if flip[1] else y)
            own = FLIPS[orient]
            turned = ORIENTS[(own[0] ^ flip[0], own[1] ^ flip[1])]
            new_cells.append(f"    - {tile_name}/{name} {master} {extra}+ {status} ( {left} {bottom} ) {turned} ;")

    # Write the tiles' supply wiring
    new_wiring = {name: [] for name in NETS}
    for tile_name, origin_x, origin_y, flip in placements:
        for name in NETS:
            for text in wiring[name]:
                match = re.match(r"(\S+ \d+ (?:\+ SHAPE \S+ )?)(.*)$", text)
                if not match:
                    raise Unreadable(f"tile wiring '{text}' not understood")
                head, rest = match.groups()
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", rest)
                tail = re.sub(r"\( (?:-?\d+|\*) (?:-?\d+|\*) \)", "", rest).split()
                if not points or len(tail) > 1:
                    raise Unreadable(f"tile wiring '{text}' not understood")
                moved = []
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    previous = (x, y)
                    moved.append("( %d %d )" % place(x, y, flip, (origin_x, origin_y)))
                via = f" {tail[0]}" if tail else ""
                if tail and tail[0] not in tile_vias and tail[0] not in top_vias:
                    raise Unreadable(f"tile wiring uses an undefined via {tail[0]}")
                new_wiring[name].append(f"      NEW {head}{' '.join(moved)}{via}")

    # Assemble the flat DEF without signal nets, which the grid does not need
    output = []
    first, last = top_spans["VIAS"]
    output += top[:first]
    output.append(f"VIAS {len(top_vias) + len(added)} ;")
    output += top[first + 1:last] + added + [top[last]]
    output += top[last + 1:top_spans["COMPONENTS"][0]]
    output.append(f"COMPONENTS {len(keep) + len(new_cells)} ;")
    output += keep + new_cells + ["END COMPONENTS"]
    first, last = top_spans["SPECIALNETS"]
    output += top[top_spans["COMPONENTS"][1] + 1:first + 1]
    net = None
    for line in top[first + 1:last]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        if line.rstrip().endswith(";") and net in new_wiring:
            output.append(line.rstrip()[:-1].rstrip())
            output += new_wiring.pop(net)
            output[-1] += " ;"
        else:
            output.append(line)
    if new_wiring:
        raise Unreadable(f"the top DEF has no special net {', '.join(new_wiring)}")
    output.append("END SPECIALNETS")
    output.append("END DESIGN")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(output) + "\n")
    note(f"wrote {arguments.out}: {len(keep) + len(new_cells)} components, {len(added)} vias added")
    return 0


def read_summary(folder):
    """Corner, supply, load and power of a grid run."""
    path = folder / "grid.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    summary = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        summary[fields[0]] = fields[1]
    for key in ["corner", "supply_v", "load", "power_w"]:
        if key not in summary:
            raise Unreadable(f"{path} gives no {key}")
    return summary


def read_drops(path, supply):
    """Instance, x, y and drop in volts of every pin of a rail."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    ground = path.name.startswith("VSS")
    pins = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number in {row[3:]}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path}:{number}: not a finite number in {row[3:]}")
            drop = volts if ground else supply - volts
            if drop < -1e-6 or drop > 0.2 * supply:
                raise Unreadable(f"{path}:{number}: {volts} V does not fit a rail of {supply} V")
            pins.append((row[0].replace("\\", ""), x, y, max(drop, 0.0)))
    if not pins:
        raise Unreadable(f"{path} holds no pin")
    return pins


def report(arguments):
    """Print every level's worst drop at each corner and hold it to its share."""
    rows = []
    over = []
    for corner in arguments.corners:
        runs = {}
        for level in ["tile", "top", "flat"]:
            folder = arguments.run / getattr(arguments, f"{level}_name") / corner
            summary = read_summary(folder)
            if summary["corner"] != corner:
                raise Unreadable(f"{folder} holds a run at {summary['corner']}, not {corner}")
            if abs(float(summary["load"]) - arguments.load) > 1e-9:
                raise Unreadable(f"{folder} was loaded at {summary['load']} times the power, not {arguments.load}")
            runs[level] = summary
        supply = float(runs["tile"]["supply_v"])
        note(f"{corner}: power at {arguments.load} times full load: tile {float(runs['tile']['power_w']) * 1e3:.3f} mW, "
             f"top with tiles {float(runs['top']['power_w']) * 1e3:.3f} mW, "
             f"flat {float(runs['flat']['power_w']) * 1e3:.3f} mW")

        for net in NETS:
            worst = {}
            for level in ["tile", "top"]:
                path = arguments.run / getattr(arguments, f"{level}_name") / corner / f"{net}.voltage.csv"
                pins = read_drops(path, supply)
                worst[level] = max(pins, key=lambda pin: pin[3])
            flat = read_drops(arguments.run / arguments.flat_name / corner / f"{net}.voltage.csv", supply)
            tiles = [pin for pin in flat if re.match(r"u_tile_\d+/", pin[0])]
            spine = [pin for pin in flat if not re.match(r"u_tile_\d+/", pin[0])]
            if not tiles or not spine:
                raise Unreadable(f"the flat run of {net} at {corner} has no pins of the tiles or of the top")
            worst["together"] = max(flat, key=lambda pin: pin[3])
            worst["flat, top's cells"] = max(spine, key=lambda pin: pin[3])
            worst["flat, tiles' cells"] = max(tiles, key=lambda pin: pin[3])
            sum_of_worst = worst["tile"][3] + worst["top"][3]
            for level, pin in worst.items():
                limit = arguments.limits.get(level)
                rows.append((corner, level, net, pin[3], supply, limit, pin))
            rows.append((corner, "tile + top", net, sum_of_worst, supply, None, None))

    print(f"{'corner':6} {'level':20} {'rail':4} {'drop mV':>8} {'% of VDD':>9} "
          f"{'% of ' + str(arguments.reference) + ' V':>10} {'limit %':>8}  worst pin")
    for corner, level, net, drop, supply, limit, pin in rows:
        share = drop / arguments.reference * 100
        verdict = ""
        if limit is not None:
            verdict = f"{limit:8.3f}" + ("  OVER" if share > limit else "")
            if share > limit:
                over.append(f"{level} {net} at {corner}")
        place = f"{pin[0]} ({pin[1]:.2f}, {pin[2]:.2f})" if pin else ""
        print(f"{corner:6} {level:20} {net:4} {drop * 1e3:8.3f} {drop / supply * 100:9.3f} {share:10.3f} "
              f"{verdict if verdict else '':>8}  {place}", flush=True)

    if over:
        note(f"FAIL, over the share on {', '.join(over)}")
        return 1
    note(f"PASS, every level within its share of {arguments.reference} V at {', '.join(arguments.corners)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    merge = commands.add_parser("flatten", help="write the top's DEF with the tiles flat")
    merge.add_argument("--top", type=Path, required=True)
    merge.add_argument("--tile", type=Path, required=True)
    merge.add_argument("--tile-master", default="ime_tile")
    merge.add_argument("--lefs", type=Path, nargs="+", required=True, help="LEF files of the tile's cells")
    merge.add_argument("--out", type=Path, required=True)

    check = commands.add_parser("report", help="hold the drops of the grid runs to their shares")
    check.add_argument("run", type=Path, help="folder of the runs, one folder a level and corner")
    check.add_argument("--corners", nargs="+", default=["TT", "SS"])
    check.add_argument("--tile-name", default="ime_tile")
    check.add_argument("--top-name", default="ime_eco3")
    check.add_argument("--flat-name", default="flat")
    check.add_argument("--load", type=float, default=1.25)
    check.add_argument("--reference", type=float, default=0.63, help="supply that the shares count from, in V")
    check.add_argument("--tile-limit", type=float, default=0.375)
    check.add_argument("--top-limit", type=float, default=2.625)
    check.add_argument("--together-limit", type=float, default=3.0)
    arguments = parser.parse_args()

    try:
        if arguments.command == "flatten":
            return flatten(arguments)
        arguments.limits = {"tile": arguments.tile_limit, "top": arguments.top_limit,
                            "together": arguments.together_limit}
        return report(arguments)
    except Unreadable as error:
        note(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
