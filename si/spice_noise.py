#!/usr/bin/env python3
"""ngspice check of the nets that the noise bound puts over their margin"""

import argparse
import concurrent.futures
import csv
import glob
import json
import os
import subprocess
import sys


def fail(text):
    print(f"spice_noise: FAIL {text}", flush=True)
    sys.exit(1)


def simulate(net, args):
    out = os.path.join(args.out, net.replace("/", "_"))
    command = [sys.executable, "si/spice_crosstalk.py", "--netlist", args.netlist, "--spef", args.spef, "--net", net,
               "--corner", args.corner, "--mode", "glitch", "--count", str(args.count), "--out", out]
    if args.slews:
        command += ["--slews", args.slews]
    result = subprocess.run(command, capture_output=True, text=True)
    files = glob.glob(os.path.join(glob.escape(out), "**", "*.json"), recursive=True)
    if result.returncode != 0 or len(files) != 1:
        return net, None, (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
    with open(files[0]) as handle:
        return net, json.load(handle), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="the noise bound's nets.tsv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", required=True, choices=("SS", "FF"))
    parser.add_argument("--slews", default="")
    parser.add_argument("--count", type=int, default=8, help="strongest aggressors in each deck")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--worst", type=int, default=0,
                        help="simulate only this many nets, those with the largest bound against their margin; "
                             "the run then fails as a partial check")
    args = parser.parse_args()

    # Take every counting net over its margin
    if not os.path.isfile(args.nets):
        fail(f"missing file {args.nets}")
    with open(args.nets) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = [row for row in csv.DictReader(lines, delimiter="\t") if row["counting"] == "yes" and row["over"] == "yes"]
    if not rows:
        print("spice_noise: no counting net is over its margin", flush=True)
        return
    os.makedirs(args.out, exist_ok=True)
    print(f"spice_noise: {len(rows)} nets over their margin at {args.corner}, {args.jobs} decks at a time", flush=True)
    unchecked = 0
    if args.worst and args.worst < len(rows):
        rows.sort(key=lambda row: float(row["bound"]) / float(row["margin"]), reverse=True)
        unchecked = len(rows) - args.worst
        rows = rows[:args.worst]
        print(f"spice_noise: only the {len(rows)} nets of largest bound against margin are simulated, "
              f"{unchecked} are not", flush=True)

    # Simulate each with its strongest aggressors switching together
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for net, data, error in pool.map(lambda row: simulate(row["net"], args), rows):
            results[net] = (data, error)
            print(f"spice_noise: {net} {'failed: ' + error[0] if error else 'done'}", flush=True)

    # Hold each peak at a receiver against the margin of the bound's class
    misses = []
    understated = []
    failures = []
    with open(os.path.join(args.out, "noise_spice.tsv"), "w") as handle:
        handle.write("net\tclass\theld\tbound_v\tmargin_v\tpeak_v\treceiver\tverdict\n")
        for row in rows:
            data, error = results[row["net"]]
            if error:
                failures.append(row["net"])
                handle.write(f"{row['net']}\t{row['class']}\t{row['held']}\t{row['bound']}\t{row['margin']}\t\t\tfailed\n")
                continue
            driver = data["driver"]["instance"] + "/" + (data["driver"]["pin"] or "")
            held = data["results"][row["held"]]

            # A driver that leaves its held level in the deck has not held it,
            # which a flop's deck does where its state is lost; such a net is
            # not checked
            if driver in held and held[driver]["peak_v"] >= 0.9 * data["vdd"]:
                failures.append(row["net"])
                handle.write(f"{row['net']}\t{row['class']}\t{row['held']}\t{row['bound']}\t{row['margin']}\t\t\t"
                             f"driver lost its state\n")
                continue
            peaks = {pin: value["peak_v"] for pin, value in held.items() if pin != driver}
            if not peaks:
                failures.append(row["net"])
                continue
            receiver, peak = max(peaks.items(), key=lambda item: item[1])
            verdict = "over" if peak >= float(row["margin"]) else "under"
            if verdict == "over":
                misses.append(row["net"])
            if peak > float(row["bound"]):
                understated.append(row["net"])
            handle.write(f"{row['net']}\t{row['class']}\t{row['held']}\t{row['bound']}\t{row['margin']}\t"
                         f"{peak:.4f}\t{receiver}\t{verdict}\n")
    worst = []
    with open(os.path.join(args.out, "noise_spice.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["peak_v"]:
                worst.append((float(row["peak_v"]) / float(row["margin_v"]), row))
    worst.sort(key=lambda item: item[0], reverse=True)
    for ratio, row in worst[:5]:
        print(f"spice_noise: {row['net']} {row['class']} held {row['held']}: peak {float(row['peak_v']) * 1000:.1f} mV, "
              f"bound {float(row['bound_v']) * 1000:.1f} mV, margin {float(row['margin_v']) * 1000:.1f} mV", flush=True)
    if failures:
        fail(f"{len(failures)} decks did not run, such as {failures[:3]}")
    if understated:
        fail(f"{len(understated)} nets peak above their bound in ngspice, such as {understated[:3]}")
    if misses:
        fail(f"{len(misses)} nets peak over their margin in ngspice, such as {misses[:3]}")
    if unchecked:
        fail(f"each of the {len(rows)} simulated nets peaks under its margin, but {unchecked} nets over their "
             f"bound's margin were not simulated")
    print(f"spice_noise: PASS every one of {len(rows)} nets peaks under its margin in ngspice", flush=True)


if __name__ == "__main__":
    main()
