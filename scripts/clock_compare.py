#!/usr/bin/env python3
"""Register clock arrivals of two tables of scripts/clock_tree_probe.tcl, matched by pin: mean and
latest by branch kind, and the gates whose registers moved most between the two.

usage: clock_compare.py A.csv B.csv [label_a label_b]
"""
import csv
import re
import statistics
import sys

first, second = sys.argv[1], sys.argv[2]
label_a, label_b = (sys.argv[3], sys.argv[4]) if len(sys.argv) > 4 else ("A", "B")


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows[row["pin"]] = row
    return rows


a = read(first)
b = read(second)
common = sorted(set(a) & set(b))
if not common:
    sys.exit(f"no register clock pin is in both {first} and {second}")
print(f"{label_a}: {len(a)} register clock pins, {label_b}: {len(b)}, in both: {len(common)}")


def kind(branch):
    return re.sub(r"\\?\[[0-9]+\\?\]", "[*]", branch)


def gate_key(row):
    return row["branch"]


groups = {}
for pin in common:
    key = kind(a[pin]["branch"])
    groups.setdefault(key, []).append((float(a[pin]["mid_ps"]), float(b[pin]["mid_ps"])))
print(f"{'branch kind':52s} {'count':>6s} {label_a + ' mean':>10s} {label_a + ' max':>9s} {label_b + ' mean':>10s} {label_b + ' max':>9s} {'shift':>7s}")
for key, pairs in sorted(groups.items()):
    xs = [x for x, _ in pairs]
    ys = [y for _, y in pairs]
    print(f"{key:52s} {len(pairs):6d} {statistics.mean(xs):10.1f} {max(xs):9.1f} {statistics.mean(ys):10.1f} {max(ys):9.1f} {statistics.mean(ys) - statistics.mean(xs):7.1f}")
xs = [float(a[p]["mid_ps"]) for p in common]
ys = [float(b[p]["mid_ps"]) for p in common]
print(f"{'all':52s} {len(common):6d} {statistics.mean(xs):10.1f} {max(xs):9.1f} {statistics.mean(ys):10.1f} {max(ys):9.1f} {statistics.mean(ys) - statistics.mean(xs):7.1f}")

# Per gate (or free-running), the shift of its registers' mean, against the shift of all.
overall = statistics.mean(ys) - statistics.mean(xs)
gates = {}
for pin in common:
    gates.setdefault(a[pin].get("gate", a[pin]["branch"]), []).append((float(a[pin]["mid_ps"]), float(b[pin]["mid_ps"])))
ranked = []
for gate, pairs in gates.items():
    shift = statistics.mean(y for _, y in pairs) - statistics.mean(x for x, _ in pairs)
    ranked.append((shift, gate, len(pairs), max(y for _, y in pairs)))
ranked.sort(reverse=True)
print(f"branches whose registers moved most ({label_b} less {label_a}, mean of the branch's registers)")
for shift, gate, count, latest in ranked[:8]:
    print(f"  {gate:60s} {count:5d} shift {shift:6.1f} latest in {label_b} {latest:6.1f}")
print("  ...")
for shift, gate, count, latest in ranked[-3:]:
    print(f"  {gate:60s} {count:5d} shift {shift:6.1f} latest in {label_b} {latest:6.1f}")
