#!/usr/bin/env python3
"""The least figure and its bound for each row of the E_min table, and for each mix, from the CSV
files that scripts/throughput_sweep.py writes.

  python3 scripts/throughput_bound.py --width 16 --emin 40:776,512:1048 FILE.csv ...

A row counts every run at its width with one K and E of at least the row's E_min; a run that the
files hold twice (same width, sizes and seed) counts once and must give the same figure. The
bound is the least figure less the margin, rounded down to three places. A mix (sizes joined by
'+', or with a carrier count or comb) is printed with its least and greatest figure.
"""
import argparse
import csv
import math
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--width", required=True)
    parser.add_argument("--emin", required=True, help="K:E_min for each row, as a list")
    parser.add_argument("--margin", type=float, default=0.001)
    arguments = parser.parse_args()
    emin = {int(k): int(e) for k, e in (part.split(":") for part in arguments.emin.split(","))}

    runs = {}
    problems = []
    for name in arguments.files:
        with open(name) as handle:
            lines = [line for line in handle if not line.startswith("#")]
        for row in csv.DictReader(lines):
            if row["width"] != arguments.width:
                continue
            key = (row["sizes"], int(row["seed"]))
            try:
                value = (float(row["data_re_per_cycle"]), int(row["load_both_longest"] or 0))
            except ValueError:
                problems.append(f"{name}: unparsed row {row}")
                continue
            if key in runs and runs[key] != value:
                problems.append(f"{name}: {key} reads {value}, elsewhere {runs[key]}")
            runs[key] = value

    rows = defaultdict(list)
    mixes = defaultdict(list)
    for (sizes, seed), (figure, load) in runs.items():
        if "+" in sizes or " " in sizes:
            mixes[sizes].append((figure, seed, load))
            continue
        k, e = (int(part) for part in sizes.split(":"))
        if k in emin and e >= emin[k]:
            rows[k].append((figure, e, seed, load))

    print(f"width {arguments.width}, margin {arguments.margin}")
    print(f"{'K':>5s} {'E_min':>6s} {'runs':>5s} {'E':>4s} {'least':>7s} {'at E, seed':>12s} {'bound':>6s} {'longest':>8s}")
    for k in sorted(emin):
        if not rows[k]:
            problems.append(f"K {k}: no run from E_min {emin[k]} up")
            continue
        figure, e, seed, _ = min(rows[k])
        bound = math.floor(round((figure - arguments.margin) * 1000, 6)) / 1000
        longest = max(load for *_, load in rows[k])
        values = len({run[1] for run in rows[k]})
        print(f"{k:5d} {emin[k]:6d} {len(rows[k]):5d} {values:4d} {figure:7.4f} {e:6d}, {seed:4d} {bound:6.3f} {longest:8d}")
    for sizes in sorted(mixes):
        least = min(mixes[sizes])
        print(f"mix {sizes}: {len(mixes[sizes])} runs, {least[0]:.4f} (seed {least[1]}) to "
              f"{max(mixes[sizes])[0]:.4f}, longest load {max(load for *_, load in mixes[sizes])}")
    for problem in problems:
        print(f"MISS {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
