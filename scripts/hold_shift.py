#!/usr/bin/env python3
import sys


def read(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected an endpoint and a slack")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


if len(sys.argv) != 3:
    sys.exit("usage: hold_shift.py GLOBAL_ROUTE_SLACKS ROUTED_SLACKS")
early, late = read(sys.argv[1]), read(sys.argv[2])
common = [name for name in late if name in early]
if not common:
    sys.exit("no endpoint is in both files")
print("routed less global-route hold slack, ps")
for label, suffix in (("all", ""), ("SI", "/SI"), ("D", "/D")):
    shifts = sorted(late[name] - early[name] for name in common if name.endswith(suffix))
    if not shifts:
        continue
    count = len(shifts)

    def at(fraction):
        return shifts[min(count - 1, int(fraction * count))]

    print(f"{label} {count}: min {shifts[0]:.1f}  1st {at(0.01):.1f}  5th {at(0.05):.1f}  "
          f"median {at(0.5):.1f}  95th {at(0.95):.1f}  max {shifts[-1]:.1f}")
