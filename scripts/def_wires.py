#!/usr/bin/env python3
"""Routed length by layer of the nets driven by given instance pins, read from a routed DEF.

usage: def_wires.py DEF INST/PIN ... (instance names as in the DEF, brackets escaped; PORT:name for a port's net)
"""
import re
import sys

def_file = sys.argv[1]
wanted = set()
ports = set()
for arg in sys.argv[2:]:
    if arg.startswith("PORT:"):
        ports.add(arg[5:])
    else:
        inst, pin = arg.rsplit("/", 1)
        wanted.add((inst, pin))

units = 1000.0
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def measure(text):
    lengths = {}
    for part in re.split(r"\bNEW\b|\bROUTED\b", text)[1:]:
        fields = part.split()
        if not fields:
            continue
        layer = fields[0]
        points = []
        x = y = None
        for px, py in point.findall(part):
            x = x if px == "*" else float(px)
            y = y if py == "*" else float(py)
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
    return lengths


found = set()
in_nets = False
buffer = ""
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        buffer += line
        if not line.rstrip().endswith(";"):
            continue
        text = buffer
        buffer = ""
        head = text.split("+", 1)[0]
        name = head.split()[1]
        pins = set(connection.findall(head))
        hit = [f"{inst}/{pin}" for inst, pin in pins if (inst, pin) in wanted]
        if name in ports:
            hit.append("port " + name)
        if not hit:
            continue
        found.update(hit)
        lengths = measure(text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else "")
        total = sum(lengths.values())
        layers = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items()))
        print(f"{name:60s} driver {hit[0]:70s} pins {len(pins):3d} routed {total:7.1f} um  ({layers})")

missing = sorted(({f"{inst}/{pin}" for inst, pin in wanted} | {"port " + name for name in ports}) - found)
if missing:
    sys.exit(f"not found in {def_file}: {' '.join(missing)}")
