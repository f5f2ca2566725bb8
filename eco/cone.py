#!/usr/bin/env python3
"""Functional ECO plan: the cells that a resynthesised netlist adds to the released layout.

Usage: cone.py NEW_NETLIST OLD_NETLIST LIBERTY_DIR PLAN_JSON [MACRO_LIBERTY ...]

New registers are the flops of NEW_NETLIST whose names OLD_NETLIST lacks. Each new register's
data cone, and the cone of every output port that reaches a new register, is traced back
through combinational cells to a register, an input port or a tie cell. The plan lists those
cells under new names, the new registers under their own, and for every net at the edge of
the cones the old register pin or port that gives it in the layout. A new register's clock is
the clock port or, behind a clock gate, an old register on the same gated clock.
"""

import glob
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


def liberty_outputs(folder):
    """Output pins of every cell in the unpacked Liberty files."""
    outputs = {}
    for path in glob.glob(folder + "/*.lib"):
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                outputs[cell].add(pin)
    if not outputs:
        sys.exit(f"cone: no Liberty cells in {folder}")
    return outputs


def macro_outputs(paths, outputs):
    """Output pins of the SRAM views, which lie apart from the cells' Liberty."""
    macros = set()
    for path in paths:
        cell = None
        bus = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                bus = match.group(2)
                continue
            if cell and bus and re.match(r"\s*direction\s*:\s*output", line):
                outputs[cell].add(bus)
        if cell:
            macros.add(cell)
    return macros


def read_netlist(path):
    """Ports by direction, and instances as name -> (master, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {"input": set(), "output": set()}
    instances = {}
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for base in names.split(","):
            base = base.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].add(f"{base}[{bit}]")
            else:
                ports[direction].add(base)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"cone: {path} has assign statements, which this reader does not follow")
    for master, inst, body in re.findall(r"^\s*(\w+)\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        instances[inst.lstrip("\\").strip()] = (master, pins)
    if not instances:
        sys.exit(f"cone: no instances read from {path}")
    return ports, instances


def is_output(outputs, master, pin):
    return pin in outputs[master] or pin.split("[")[0] in outputs[master]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    new_path, old_path, liberty_dir, plan_path = sys.argv[1:5]
    outputs = liberty_outputs(liberty_dir)
    macros = macro_outputs(sys.argv[5:], outputs)
    ports, new = read_netlist(new_path)
    _, old = read_netlist(old_path)

    drivers = {}
    loads = {}
    for inst, (master, pins) in new.items():
        if master not in outputs:
            sys.exit(f"cone: {master} of {inst} is in no Liberty file")
        for pin, net in pins.items():
            if is_output(outputs, master, pin):
                if net in drivers:
                    sys.exit(f"cone: net {net} has two drivers")
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    for port in ports["input"]:
        drivers[port] = ("port", port)

    new_registers = sorted(inst for inst, (master, _) in new.items()
                           if SEQUENTIAL.match(master) and not GATE.match(master) and inst not in old)
    if not new_registers:
        sys.exit("cone: the new netlist has no register that the old one lacks")

    cells = {}
    edges = {}

    def trace(net, stack):
        if net in edges or net in stack:
            return
        if re.fullmatch(r"\d+'b[01]", net):
            sys.exit(f"cone: constant {net} in a cone; the netlists tie constants with cells")
        if net not in drivers:
            sys.exit(f"cone: net {net} has no driver")
        inst, pin = drivers[net]
        if inst == "port":
            edges[net] = {"port": net}
            return
        master, pins = new[inst]
        if SEQUENTIAL.match(master) or master in macros:
            if GATE.match(master):
                sys.exit(f"cone: gated clock {net} of {inst} in a data cone")
            if inst in old:
                edges[net] = {"inst": inst, "pin": pin}
            else:
                edges[net] = {"new": inst, "pin": pin}
            return
        edges[net] = {"cell": inst, "pin": pin}
        if inst in cells:
            return
        cells[inst] = master
        if TIE.match(master):
            return
        stack.add(net)
        for input_pin, input_net in pins.items():
            if not is_output(outputs, master, input_pin):
                trace(input_net, stack)
        stack.discard(net)

    clocks = {}
    for register in new_registers:
        master, pins = new[register]
        for pin, net in pins.items():
            if is_output(outputs, master, pin):
                continue
            if pin in ("CLK", "CLKN"):
                source = drivers.get(net)
                if source is None:
                    sys.exit(f"cone: clock net {net} of {register} has no driver")
                if source[0] == "port":
                    clocks[register] = {"port": net}
                else:
                    siblings = sorted(inst for inst, _ in loads.get(net, [])
                                      if inst in old and SEQUENTIAL.match(new[inst][0]))
                    if not siblings:
                        sys.exit(f"cone: no old register shares the gated clock {net} of {register}")
                    clocks[register] = {"sibling": siblings[0], "gate": source[0]}
                continue
            trace(net, set())

    # Output ports that a new register reaches.
    port_roots = []
    for port in sorted(ports["output"]):
        if port not in drivers:
            continue
        reached = set()

        def reaches(net, seen):
            if net in seen or net not in drivers:
                return False
            seen.add(net)
            inst, _ = drivers[net]
            if inst == "port":
                return False
            master, pins = new[inst]
            if SEQUENTIAL.match(master):
                return inst in new_registers
            return any(reaches(n, seen) for p, n in pins.items() if not is_output(outputs, master, p))

        if reaches(port, reached):
            port_roots.append(port)
            trace(port, set())

    names = {}
    for index, inst in enumerate(sorted(cells)):
        names[inst] = f"eco_tag_{index}"
    for register in new_registers:
        names[register] = register

    plan_cells = []
    for inst in sorted(cells) + new_registers:
        master, pins = new[inst]
        plan_cells.append({"name": names[inst], "source": inst, "master": master,
                           "pins": {pin: net for pin, net in sorted(pins.items())}})
    plan_edges = {}
    for net, edge in sorted(edges.items()):
        if "cell" in edge:
            continue
        if "new" in edge:
            continue
        plan_edges[net] = edge
    plan = {
        "new_registers": new_registers,
        "cells": plan_cells,
        "edges": plan_edges,
        "clocks": clocks,
        "output_ports": port_roots,
    }
    with open(plan_path, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    masters = {}
    for cell in plan_cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"cone: {len(new_registers)} new registers, {len(cells)} cone cells, "
          f"{len(plan_edges)} nets at the cones' edge, output ports {', '.join(port_roots) or 'none'}")
    for master, count in sorted(masters.items()):
        print(f"cone:   {count:4d} {master}")


if __name__ == "__main__":
    main()
