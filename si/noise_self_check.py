#!/usr/bin/env python3
"""Noise bound on planted bad inputs"""

import argparse
import importlib.util
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def say(text):
    print(f"noise_self_check: {text}", flush=True)


def load_bound():
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("noise_bound", HERE / "noise_bound.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run_bound(args, spef, margins, out):
    command = [sys.executable, str(HERE / "noise_bound.py"), "--dump", args.dump, "--spef", str(spef),
               "--liberty", *args.liberty, "--margins", str(margins), "--out", str(out)]
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "bound.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status


def read_table(path):
    rows = {}
    header = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        rows[fields[0]] = dict(zip(header, fields))
    return rows


def failing(rows):
    return {name for name, row in rows.items() if row["counting"] == "yes" and row["over"] == "yes"}


def main():
    parser = argparse.ArgumentParser(description="Run the noise bound on a planted coupling and a bad margins file")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    # Bound the level as it is
    say(f"bounding {args.spef} as it is")
    status = run_bound(args, args.spef, args.margins, work / "base")
    if status not in (0, 1):
        say(f"FAIL the bound of the unchanged level ended with exit {status}; see {work / 'base' / 'bound.log'}")
        return 1
    base = read_table(work / "base" / "nets.tsv")
    say(f"unchanged level: exit {status}, {len(failing(base))} counting nets over the margin")

    # Pick the net of a clock port and a fast aggressor that feeds logic alone
    bound = load_bound()
    header, clocks, _, dump, _ = bound.read_dump(args.dump)
    roots = [name for name, net in dump.items() if net.driver in clocks and base[name]["over"] == "no"]
    if not roots:
        say(f"FAIL no net of a clock port ({', '.join(clocks)}) within its margin to plant on")
        return 1
    victim = sorted(roots)[0]
    candidates = [net for net in dump.values()
                  if net.name != victim and net.slews is not None and net.receivers
                  and all(receiver[2] == "logic" for receiver in net.receivers)
                  and net.slews["rise"][0] > 0.0]
    aggressor = min(candidates, key=lambda net: net.slews["rise"][0]).name
    say(f"victim {victim} (class {base[victim]['class']}, bound {float(base[victim]['bound']):.4f} V), "
        f"aggressor {aggressor} (rise slew {dump[aggressor].slews['rise'][0]:.1f} ps)")

    # Plant a coupling fifty times the victim's own capacitance on both nets
    names, raw_nets = bound.read_spef(args.spef)
    raw = {bound.spef_name(names, key): key for key in raw_nets}
    victim_raw = raw[victim]
    aggressor_raw = raw[aggressor]
    farads = 50.0 * raw_nets[victim_raw]["total"]
    victim_node = raw_nets[victim_raw]["conn"][0][0]
    aggressor_node = raw_nets[aggressor_raw]["conn"][0][0]
    planted = work / "planted.spef"
    scale = None
    current = None
    with open(args.spef) as source, open(planted, "w") as sink:
        for line in source:
            fields = line.split()
            if fields[:1] == ["*C_UNIT"]:
                scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            if fields[:1] == ["*D_NET"] and fields[1] in (victim_raw, aggressor_raw):
                current = fields[1]
                line = f"*D_NET {current} {float(fields[2]) + farads / scale:.6g}\n"
            elif fields[:1] in (["*RES"], ["*END"]) and current is not None:
                own, other = (victim_node, aggressor_node) if current == victim_raw else (aggressor_node, victim_node)
                sink.write(f"999999 {own} {other} {farads / scale:.6g}\n")
                current = None
            sink.write(line)
    say(f"planted {farads:.1f} fF between {victim} and {aggressor} in {planted}")

    # The planted run must fail on the victim alone
    status = run_bound(args, planted, args.margins, work / "planted")
    rows = read_table(work / "planted" / "nets.tsv") if (work / "planted" / "nets.tsv").exists() else {}
    added = failing(rows) - failing(base)
    lost = failing(base) - failing(rows)
    if status == 1 and added == {victim} and not lost and rows[victim]["class"] == "clock":
        say(f"planted coupling: failed as it must (exit 1), {victim} flagged alone at "
            f"{float(rows[victim]['bound']):.4f} V against {float(rows[victim]['margin']):.4f} V")
    else:
        problems.append(f"planted coupling NOT CAUGHT: exit {status}, newly flagged {sorted(added)[:5]}, "
                        f"no longer flagged {sorted(lost)[:5]}")
        say(problems[-1])

    # A margins file without the corner cannot be read
    text = Path(args.margins).read_text().splitlines()
    corner = header[2]
    kept = [text[0]] + [line for line in text[1:] if not line.startswith(corner + "\t") and not line.startswith(corner + " ")]
    (work / "margins_without_corner.tsv").write_text("\n".join(kept) + "\n")
    status = run_bound(args, args.spef, work / "margins_without_corner.tsv", work / "no_corner")
    if status == 2:
        say("margins without the corner: failed as it must (exit 2)")
    else:
        problems.append(f"margins without the corner NOT CAUGHT: exit {status}")
        say(problems[-1])

    if problems:
        say("FAIL")
        return 1
    say("PASS every bad input was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
