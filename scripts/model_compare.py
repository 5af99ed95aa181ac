#!/usr/bin/env python3
"""Compare two studies of the reference model made by scripts/model_bench.sh study.

Usage: scripts/model_compare.py BEFORE_DIR AFTER_DIR [--rst FILE]

For every run in both study tables it compares the 'model: lookup' lines (lookup number,
response edge, set, number of allowed configurations and the digest of the allowed answers).
A run whose before-model never reached its old bound of 3,000 must match at every lookup.
A run that reached it must match at every lookup before the first one that the bound cut.
Every after-run must pass. Exits 1 on a difference, a failing after-run, or a missing or
unreadable table or log.
"""
import argparse
import csv
import os
import re
import sys

OLD_BOUND = 3000
LOOKUP = re.compile(r"^model: lookup (\d+) edge (\d+) set (\d+) allowed (\d+) digest ([0-9a-f]{16})$")
REACHED = re.compile(r"^model: enumeration reached (\d+)$")


def fail(text):
    print(f"model_compare: FAIL: {text}")
    sys.exit(1)


def read_table(folder):
    path = os.path.join(folder, "study.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no runs in {path}")
    for row in rows:
        for key in ("period_ns", "run", "verdict", "wall_s", "largest", "lookups"):
            if row.get(key) in (None, ""):
                fail(f"{path}: a row has no {key}")
    return {(row["period_ns"], row["run"]): row for row in rows}


def read_lookups(folder, period, run):
    """The lookup lines of a run's log, and the index of the first lookup logged after the
    enumeration passed the old bound (None when it never did)."""
    path = os.path.join(folder, period, run + ".log")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    lines = []
    cut_at = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("model: lookup "):
                match = LOOKUP.match(line.rstrip("\n"))
                if not match:
                    fail(f"{path}: unparsed line: {line.strip()}")
                lines.append(match.groups())
            elif line.startswith("model: enumeration reached "):
                match = REACHED.match(line.rstrip("\n"))
                if not match:
                    fail(f"{path}: unparsed line: {line.strip()}")
                if int(match.group(1)) > OLD_BOUND and cut_at is None:
                    cut_at = len(lines)
    return lines, cut_at


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--rst", help="write the comparison as an RST table")
    args = parser.parse_args()
    before = read_table(args.before)
    after = read_table(args.after)
    if set(before) != set(after):
        fail("the two studies hold different runs")

    problems = []
    table = []
    for key in sorted(before, key=lambda k: (-float(k[0]), list(before).index(k))):
        period, run = key
        old, new = before[key], after[key]
        old_lines, cut_at = read_lookups(args.before, period, run)
        new_lines, _ = read_lookups(args.after, period, run)
        if str(len(old_lines)) != old["lookups"] or str(len(new_lines)) != new["lookups"]:
            fail(f"{period} {run}: the table's lookup count differs from its log")
        cut = cut_at is not None
        if cut != (old["largest"] != "none" and int(old["largest"]) > OLD_BOUND):
            fail(f"{period} {run}: the table's largest enumeration disagrees with its log")
        first = next((i for i, (a, b) in enumerate(zip(old_lines, new_lines)) if a != b), None)
        if first is None and len(old_lines) != len(new_lines) and not cut:
            first = min(len(old_lines), len(new_lines))
        if cut:
            # the old model's answers end at the first lookup that its bound cut
            if first is not None and first < cut_at:
                problems.append(f"{period} {run}: lookup {old_lines[first][0]} differs before the old bound cut")
            same = f"identical to lookup {cut_at}; the old bound cut lookup {cut_at + 1}"
        elif first is not None:
            problems.append(f"{period} {run}: lookup {first + 1} differs")
            same = f"DIFFERS from lookup {first + 1}"
        else:
            same = f"identical, {len(new_lines)} lookups"
        if new["verdict"] != "PASS":
            problems.append(f"{period} {run}: the fixed model fails: {new['verdict']}")
        table.append((period, run, old["verdict"].split(":")[0], old["largest"], old["wall_s"],
                      new["verdict"].split(":")[0], new["largest"], new["wall_s"], same))

    header = ("core ns", "run", "before", "largest", "wall s", "after", "largest", "wall s", "allowed answers")
    widths = [max(len(str(row[i])) for row in table + [header]) for i in range(len(header))]
    for row in [header] + table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        with open(args.rst, "w") as handle:
            handle.write(rule + "\n")
            handle.write("  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip() + "\n")
            handle.write(rule + "\n")
            for row in table:
                handle.write("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() + "\n")
            handle.write(rule + "\n")
    for problem in problems:
        print(f"model_compare: {problem}")
    if problems:
        fail(f"{len(problems)} runs differ or fail")
    print(f"model_compare: PASS: {len(table)} runs compared")


if __name__ == "__main__":
    main()
