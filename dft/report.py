#!/usr/bin/env python3
"""Stuck-at coverage report of a level from the fault simulator's classes.

Counts every fault of the model (not only the class representatives) in the
class of its equivalence class, and gives fault coverage (detected over all)
and test coverage (detected over all but the untestable) by unit, for the
random patterns and after the top-off, the coverage against pattern count,
the pattern counts and the tester time. Beside the test coverage of the level
and of the top's logic it gives TC', which keeps the faults that the bank
macros block and those of their read data in the denominator.

Exit: 0 every aim met, 1 an aim missed, 2 the report could not be made.
"""

import argparse
import collections
import json
import os
import sys

AIM_RANDOM = 95.0
AIM_TOPOFF = 98.0
SHIFT_PERIOD_NS = 10.0

DESCRIPTIONS = {
    "open": "open: not yet decided",
    "detected_capture": "detected by a random pattern at capture",
    "detected_chain_test": "detected by the chain test (shift path, clock path, scan enable)",
    "detected_topoff": "detected by a top-off pattern",
    "untestable_tied": "untestable: a tie cell holds the node at the stuck value",
    "untestable_no_path": "untestable: no path to a compared point",
    "untestable_macro_unknown": "untestable: bank macro read data, unknown in the test",
    "untestable_duplicate_pin": "untestable: pin shares its net with another pin of its cell, redundant by the cell's function",
    "untestable_redundant": "untestable: complete search, redundant even with the macros' data known",
    "untestable_macro_blocked": "untestable: complete search, testable only if the macros' data were known",
    "untestable_search": "untestable: complete search, redundancy or blocking not told apart",
    "not_detected_aborted": "not detected: the search gave up at its backtrack limit",
    "not_detected_reset_held": "not detected: the released reset holds the node at the stuck value",
    "not_detected_shift_only": "not detected: scan enable at its capture value, seen only in shift",
    "not_detected_held_clock": "not detected: clock of a flop off the chains",
    "not_detected_search_incomplete": "not detected: the search could not finish",
    "not_detected_left": "not detected: not reached by the search",
}


# Untestable only because the test takes the bank macros' read data as unknown
MACRO_CLASSES = ("untestable_macro_blocked", "untestable_macro_unknown")


class CannotReport(Exception):
    pass


def read_model(path):
    faults = []
    patterns_shift = None
    chains = []
    for line in open(path):
        if line.startswith("fault "):
            _, index, cell, pin, value, cls = line.split()
            faults.append((int(cell), int(pin), int(value), int(cls)))
        elif line.startswith("chain "):
            chains.append(int(line.split()[5]))
    if not faults:
        raise CannotReport(f"{path}: no faults")
    return faults, chains


def read_names(path):
    units, names = {}, {}
    for line in open(path):
        if line.startswith("cell "):
            parts = line.split()
            units[int(parts[1])] = parts[4]
            names[int(parts[1])] = parts[2]
    return units, names


def read_state(path):
    state = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        parts = line.split()
        if len(parts) != 5:
            raise CannotReport(f"{path}: unparsed line {line.strip()[:80]}")
        cls, rep, verdict, pattern, point = parts
        if verdict not in DESCRIPTIONS:
            raise CannotReport(f"{path}: verdict {verdict} is not a known class")
        state[int(cls)] = (verdict, int(pattern))
    return state


def count_patterns(path):
    kinds = collections.Counter()
    for line in open(path):
        if line.startswith("pattern "):
            kinds[line.split()[2]] += 1
    return kinds


def coverage(counts):
    total = sum(counts.values())
    detected = sum(n for k, n in counts.items() if k.startswith("detected"))
    untestable = sum(n for k, n in counts.items() if k.startswith("untestable"))
    fc = 100.0 * detected / total if total else 0.0
    tc = 100.0 * detected / (total - untestable) if total > untestable else 0.0
    return total, detected, untestable, fc, tc


def coverage_macro_kept(counts):
    total, detected, untestable, _, _ = coverage(counts)
    kept = sum(counts.get(k, 0) for k in MACRO_CLASSES)
    denominator = total - untestable + kept
    return kept, 100.0 * detected / denominator if denominator else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=("tile", "flat"))
    parser.add_argument("--dir", required=True, help="the level's run folder")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    try:
        return report(args)
    except (CannotReport, OSError, ValueError) as error:
        print(f"stuck-at report: cannot report: {error}")
        return 2


def report(args):
    folder = args.dir
    faults, chains = read_model(os.path.join(folder, "model.txt"))
    units, names = read_names(os.path.join(folder, "names.txt"))
    random_state = read_state(os.path.join(folder, "state_lfsr.txt"))
    final_state = read_state(os.path.join(folder, "state.txt"))
    kinds = count_patterns(os.path.join(folder, "patterns.txt"))
    random_count = kinds.get("random", 0)
    topoff_count = kinds.get("topoff", 0)
    if kinds.get("chain", 0) != 1 or not random_count:
        raise CannotReport(f"patterns.txt holds {dict(kinds)}; a chain test and random patterns are needed")

    by_class = collections.Counter()
    random_by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    random_by_unit = collections.defaultdict(collections.Counter)
    first_pattern = []
    for cell, pin, value, cls in faults:
        if cls not in final_state or cls not in random_state:
            raise CannotReport(f"class {cls} has no verdict")
        verdict, pattern = final_state[cls]
        random_verdict = random_state[cls][0]
        # after the random patterns, the classes that the top-off later proved
        # untestable count as untestable too
        if random_verdict == "open":
            random_verdict = verdict if verdict.startswith("untestable") else "open"
        unit = units.get(cell, "other")
        by_class[verdict] += 1
        random_by_class[random_verdict] += 1
        by_unit[unit][verdict] += 1
        random_by_unit[unit][random_verdict] += 1
        if verdict.startswith("detected"):
            first_pattern.append(pattern)
    groups = [("level", by_class, random_by_class)]
    if args.level == "flat":
        top = collections.Counter()
        top_random = collections.Counter()
        for unit in by_unit:
            if unit != "tile":
                top.update(by_unit[unit])
                top_random.update(random_by_unit[unit])
        groups.append(("top logic", top, top_random))
    for unit in sorted(by_unit):
        groups.append((unit, by_unit[unit], random_by_unit[unit]))

    length = max(chains)
    tester_cycles = 2 * length + random_count * (length + 1) + topoff_count * (length + 1) + length
    random_cycles = 2 * length + random_count * (length + 1) + length
    summary = {
        "level": args.level, "faults": len(faults), "classes": len(final_state),
        "patterns_random": random_count, "patterns_topoff": topoff_count, "shift_cycles": length,
        "tester_ms_random": random_cycles * SHIFT_PERIOD_NS / 1e6,
        "tester_ms": tester_cycles * SHIFT_PERIOD_NS / 1e6, "groups": {}, "classes_by_verdict": dict(by_class),
    }
    lines = [f"stuck-at coverage of level {args.level} ({folder})", ""]
    lines.append(f"faults {len(faults)} in {len(final_state)} equivalence classes; "
                 f"chains of up to {length} flops, shifted at {1000 / SHIFT_PERIOD_NS:.0f} MHz")
    lines.append(f"patterns: chain test, {random_count} random, {topoff_count} top-off; tester time "
                 f"{summary['tester_ms_random']:.3f} ms random only, {summary['tester_ms']:.3f} ms in all")
    lines.append("")
    lines.append("faults by class")
    for verdict in DESCRIPTIONS:
        if by_class.get(verdict):
            lines.append(f"  {verdict:32s} {by_class[verdict]:9d}  {DESCRIPTIONS[verdict]}")
    lines.append("")
    lines.append(f"{'group':16s} {'faults':>9s} {'untest':>8s} {'FC rand':>8s} {'TC rand':>8s} "
                 f"{'FC all':>8s} {'TC all':>8s}  largest class not detected")
    missed = []
    for name, counts, random_counts in groups:
        total, detected, untestable, fc, tc = coverage(counts)
        _, _, _, rfc, rtc = coverage(random_counts)
        summary["groups"][name] = dict(faults=total, detected=detected, untestable=untestable,
                                       fc_random=round(rfc, 3), tc_random=round(rtc, 3),
                                       fc=round(fc, 3), tc=round(tc, 3))
        left = sorted(((n, k) for k, n in counts.items() if k.startswith("not_detected")), reverse=True)
        largest = f"{left[0][1]} {left[0][0]}" if left else "none"
        summary["groups"][name]["largest_not_detected"] = largest
        lines.append(f"{name:16s} {total:9d} {untestable:8d} {rfc:7.2f}% {rtc:7.2f}% {fc:7.2f}% {tc:7.2f}%  {largest}")
        if name in ("level", "top logic"):
            if rtc < AIM_RANDOM:
                missed.append(f"{name}: test coverage of the random patterns {rtc:.2f}% < {AIM_RANDOM}%")
            if tc < AIM_TOPOFF:
                missed.append(f"{name}: test coverage after the top-off {tc:.2f}% < {AIM_TOPOFF}%")
    lines.append("")
    # test coverage with the macros' faults counted as untestable but kept in the denominator
    macro_kept = {}
    lines.append("TC' keeps the faults blocked by the bank macros and those of their read data in the denominator")
    lines.append("{:16s} {:>9s} {:>8s} {:>8s} {:>8s} {:>9s} {:>8s}".format(
        "group", "faults", "macro", "TC rand", "TC all", "TC' rand", "TC' all"))
    for name, counts, random_counts in groups:
        if name not in ("level", "top logic"):
            continue
        kept, tc_kept = coverage_macro_kept(counts)
        _, rtc_kept = coverage_macro_kept(random_counts)
        group = summary["groups"][name]
        macro_kept[name] = dict(macro_faults=kept, tc_random=round(rtc_kept, 3), tc=round(tc_kept, 3))
        lines.append(f"{name:16s} {group['faults']:9d} {kept:8d} {group['tc_random']:7.2f}% {group['tc']:7.2f}% "
                     f"{rtc_kept:8.2f}% {tc_kept:7.2f}%")
    lines.append("")
    # coverage against pattern count
    total, _, untestable, _, _ = coverage(by_class)
    first_pattern.sort()
    marks = sorted({0, 1, 64, 256, 512, 1024, 2048, 4096, random_count, random_count + topoff_count // 2,
                    random_count + topoff_count} & set(range(0, random_count + topoff_count + 1)))
    lines.append("coverage against patterns (the chain test first, then random, then top-off)")
    lines.append(f"  {'patterns':>9s} {'detected':>9s} {'FC':>8s} {'TC':>8s}")
    curve = []
    position = 0
    for mark in marks:
        while position < len(first_pattern) and first_pattern[position] <= mark:
            position += 1
        fc = 100.0 * position / total
        tc = 100.0 * position / (total - untestable)
        curve.append((mark, position, round(fc, 3), round(tc, 3)))
        lines.append(f"  {mark:9d} {position:9d} {fc:7.2f}% {tc:7.2f}%")
    summary["curve"] = curve
    summary["tc_macro_kept"] = macro_kept
    lines.append("")
    for miss in missed:
        lines.append(f"aim missed: {miss}")
    verdict = "PASS" if not missed else "MISS"
    lines.append(f"stuck-at {args.level}: {verdict}: test coverage {summary['groups']['level']['tc_random']:.2f}% "
                 f"random (aim {AIM_RANDOM}%), {summary['groups']['level']['tc']:.2f}% after the top-off "
                 f"(aim {AIM_TOPOFF}%), fault coverage {summary['groups']['level']['fc']:.2f}%")
    summary["verdict"] = verdict
    summary["missed"] = missed
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(summary, handle, indent=1)
    print("\n".join(lines))
    return 0 if not missed else 1


if __name__ == "__main__":
    sys.exit(main())
