#!/usr/bin/env python3
"""Power of fre by kind of cell, from sign-off's power of each instance."""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

PARTS = ("internal", "switching", "leakage")

# rows of the breakdown, in order, by the kinds that hold_classes.tcl writes
ROWS = (
    ("clock tree", "clock tree"),
    ("clock gates", "clock gate"),
    ("flops", "flop"),
    ("hold buffers, scan-in hop", "hold buffer: scan-in hop"),
    ("hold buffers, functional D", "hold buffer: functional D"),
    ("hold buffers, SRAM input", "hold buffer: SRAM input"),
    ("hold buffers, other", "hold buffer:"),
    ("delay cells, scan-in hop", "delay cell: scan-in hop"),
    ("delay cells, functional D", "delay cell: functional D"),
    ("delay cells, SRAM input", "delay cell: SRAM input"),
    ("delay cells, other", "delay cell:"),
    ("other logic", "logic"),
    ("macros", "macro"),
    ("fill, taps, decaps", "physical"),
)


def fail(message):
    sys.exit(f"power_breakdown: FAIL ({message})")


def plain(name):
    return name.replace("\\", "")


def read_classes(path):
    kinds = {}
    thresholds = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(rows, delimiter="\t")
    for row in reader:
        name = plain(row["instance"])
        kinds[name] = row["kind"]
        thresholds[name] = row["threshold"]
    if not kinds:
        fail(f"{path} lists no cells")
    return kinds, thresholds


def column(header, word):
    matches = [name for name in header if word in name.lower()]
    if len(matches) != 1:
        fail(f"cannot find one '{word}' column among {header}")
    return matches[0]


def read_powers(path, scale):
    """Power of each instance in mW, by part. The file is tab-separated with
    a header naming the instance and the internal, switching, leakage and
    total columns."""
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows, delimiter="\t")
    header = reader.fieldnames or []
    name_column = next((name for name in header if name.lower() in ("instance", "inst", "name")), None)
    if name_column is None:
        fail(f"{path} has no instance column among {header}")
    columns = {part: column(header, part) for part in PARTS}
    total_column = column(header, "total")
    powers = {}
    for row in reader:
        try:
            values = {part: float(row[columns[part]]) * scale for part in PARTS}
            values["total"] = float(row[total_column]) * scale
        except (TypeError, ValueError):
            fail(f"{path}: cannot read the line for {row.get(name_column)}")
        powers[plain(row[name_column])] = values
    if not powers:
        fail(f"{path} has no instance lines")
    return powers


def row_of(kind):
    for label, prefix in ROWS:
        if kind == prefix or (prefix.endswith(":") and kind.startswith(prefix)):
            return label
    fail(f"no row for the kind '{kind}'")


def breakdown(powers, kinds, thresholds):
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    leakage = defaultdict(float)
    unknown = [name for name in powers if name not in kinds]
    if unknown:
        fail(f"{len(unknown)} powered instances are not in the class file, e.g. {unknown[0]}")
    for name, values in powers.items():
        label = row_of(kinds[name])
        counts[label] += 1
        for part, value in values.items():
            table[label][part] += value
        vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(thresholds[name], "macro" if kinds[name] == "macro" else "other")
        leakage[vt] += values["leakage"]
    return table, counts, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="class file of hold_classes.tcl (CLASS_FILE)")
    parser.add_argument("--powers", required=True, help="power of each instance, tab-separated")
    parser.add_argument("--watts", action="store_true", help="the powers are in W, not mW")
    parser.add_argument("--compare", help="a second power file, in W, shown beside the first by row")
    parser.add_argument("--total-mw", type=float, help="sign-off's power_mw, to check the sum against")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power stated for each macro (power.macro_mw), which sign-off adds to the total")
    args = parser.parse_args()

    for path in (args.classes, args.powers, args.compare):
        if path and not Path(path).is_file():
            fail(f"{path} is missing")
    kinds, thresholds = read_classes(args.classes)
    powers = read_powers(args.powers, 1e3 if args.watts else 1.0)
    table, counts, leakage = breakdown(powers, kinds, thresholds)
    other = None
    if args.compare:
        other_table, _, _ = breakdown(read_powers(args.compare, 1e3), kinds, thresholds)
        other = other_table

    total = {part: sum(table[label][part] for label, _ in ROWS) for part in PARTS + ("total",)}
    header = f"{'part of the block':30s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}"
    if other is not None:
        header += f" {'compare':>9s} {'diff':>8s}"
    print("Power by part, mW")
    print(header)
    for label, _ in ROWS:
        if counts[label] == 0:
            continue
        row = table[label]
        line = (f"{label:30s} {counts[label]:7d} {row['internal']:9.3f} {row['switching']:9.3f} "
                f"{row['leakage']:9.4f} {row['total']:9.3f}")
        if other is not None:
            compare = other[label]["total"]
            line += f" {compare:9.3f} {compare - row['total']:+8.3f}"
        print(line)
    line = (f"{'total':30s} {sum(counts.values()):7d} {total['internal']:9.3f} {total['switching']:9.3f} "
            f"{total['leakage']:9.4f} {total['total']:9.3f}")
    if other is not None:
        compare = sum(other[label]["total"] for label, _ in ROWS)
        line += f" {compare:9.3f} {compare - total['total']:+8.3f}"
    print(line)
    stated = args.macro_mw * counts["macros"]
    if stated:
        print(f"{'macros, stated power':30s} {counts['macros']:7d} {'':9s} {'':9s} {'':9s} {stated:9.3f}")
        print(f"{'total with the stated power':30s} {'':7s} {'':9s} {'':9s} {'':9s} {total['total'] + stated:9.3f}")
    print()
    print("Leakage by threshold class, mW")
    for vt in ("SLVT", "LVT", "RVT", "macro", "other"):
        if vt in leakage:
            print(f"{vt:30s} {leakage[vt]:9.4f}")
    parts_sum = total["internal"] + total["switching"] + total["leakage"]
    if abs(parts_sum - total["total"]) > 0.01 * max(total["total"], 1e-9):
        fail(f"internal, switching and leakage add up to {parts_sum:.3f} mW, the totals to {total['total']:.3f} mW")
    if args.total_mw is not None:
        difference = (total["total"] + stated - args.total_mw) / args.total_mw
        print()
        print(f"sum of the instances and stated macro power {total['total'] + stated:.3f} mW against sign-off's "
              f"{args.total_mw:.3f} mW "
              f"({100 * difference:+.2f}%)")
        if abs(difference) > 0.01:
            fail("the instances differ from sign-off's power by more than 1%")


if __name__ == "__main__":
    main()
