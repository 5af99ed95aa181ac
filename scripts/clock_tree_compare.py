#!/usr/bin/env python3
"""Genkwa-ITP: compare two clock-tree group tables (scripts/report_clock_tree.sh output).

Usage: clock_tree_compare.py REFERENCE.groups.tsv OTHER.groups.tsv [--list]

For every group in both tables it takes OTHER's mean latency less REFERENCE's, and prints the count,
mean, spread (population standard deviation), least and most of that difference, over all groups and
by kind (free-tree leaf, clock gate, SRAM). With --list it prints each group's difference too. It
serves to judge how well a wire estimate predicts the extracted wires of the same tree.
"""
import csv
import statistics
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "group" not in rows[0] or "mean_ps" not in rows[0] or "kind" not in rows[0]:
        sys.exit(f"clock_tree_compare: {path} is not a group table")
    return {row["group"]: row for row in rows}


def summary(label, values):
    return "%-6s %4d groups, mean %6.1f ps, spread %4.1f ps, least %6.1f ps, most %6.1f ps" % (
        label, len(values), statistics.mean(values), statistics.pstdev(values), min(values), max(values))


def main(argv):
    if len(argv) not in (3, 4) or (len(argv) == 4 and argv[3] != "--list"):
        sys.exit(__doc__)
    reference, other = read(argv[1]), read(argv[2])
    common = [name for name in reference if name in other]
    if not common:
        sys.exit("clock_tree_compare: the tables share no group")
    missing = len(reference) + len(other) - 2 * len(common)
    rows = sorted((float(other[name]["mean_ps"]) - float(reference[name]["mean_ps"]), name,
                   reference[name]["kind"]) for name in common)
    print(summary("all", [row[0] for row in rows]))
    for kind in sorted({row[2] for row in rows}):
        print(summary(kind, [row[0] for row in rows if row[2] == kind]))
    if missing:
        print(f"{missing} groups are in one table only")
    if len(argv) == 4:
        for difference, name, kind in rows:
            print("%7.1f %-5s %s" % (difference, kind, name))


if __name__ == "__main__":
    main(sys.argv)
