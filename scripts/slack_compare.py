#!/usr/bin/env python3
"""Endpoint slack of one stage against another (tables of slack_table.tcl)."""
import argparse
import csv
import sys


def fail(message):
    print(f"SLACK COMPARE FAIL: {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or set(rows[0]) != {"endpoint", "setup_ps", "hold_ps"}:
        fail(f"{path} is not a slack table")
    table = {}
    for row in rows:
        values = []
        for key in ("setup_ps", "hold_ps"):
            text = row[key]
            if text in ("INF", "-INF", ""):
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                fail(f"{path}: unparsed slack {text!r} at {row['endpoint']}")
        table[row["endpoint"]] = values
    return table


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--worst", type=int, default=20, help="setup endpoints listed, worst in the later stage")
    args = parser.parse_args()
    before = read_table(args.before)
    after = read_table(args.after)
    common = [name for name in after if name in before]
    if not common:
        fail("the tables share no endpoint")

    timed = [name for name in common if after[name][0] is not None and before[name][0] is not None]
    print(f"{len(common)} endpoints in both; the {args.worst} worst for setup in {args.after}:")
    print(f"{'endpoint':70} {'before':>8} {'after':>8} {'change':>8}")
    for name in sorted(timed, key=lambda key: after[key][0])[:args.worst]:
        print(f"{name:70} {before[name][0]:8.1f} {after[name][0]:8.1f} {after[name][0] - before[name][0]:+8.1f}")

    for column, label in ((0, "setup"), (1, "hold")):
        changes = [after[name][column] - before[name][column] for name in common
                   if after[name][column] is not None and before[name][column] is not None]
        if not changes:
            fail(f"no {label} slack in both tables")
        print(f"{label} change, after less before, over {len(changes)} endpoints: "
              f"1% {percentile(changes, 0.01):+.1f}, 5% {percentile(changes, 0.05):+.1f}, "
              f"median {percentile(changes, 0.5):+.1f}, 95% {percentile(changes, 0.95):+.1f} ps")
    for limit in (0, 10, 20):
        count = sum(1 for name in common if after[name][1] is not None and after[name][1] < limit)
        print(f"hold slack under {limit} ps after: {count} endpoints")


if __name__ == "__main__":
    main()
