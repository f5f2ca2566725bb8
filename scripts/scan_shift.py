#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
PATTERN_BITS = 64
SHIFT_SDC = "constraints/rmm_shift.sdc"
SHIFT_CLOCKS = ["clk_core", "clk_mod", "hclk"]
PHASE_FRACTION = {"clk_core": 0.0, "clk_mod": 0.25, "hclk": 0.6}  # keeps the three clocks' edges apart
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SHIFT_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_mod_n": 1, "hresetn": 1}

NETLIST_TCL = """\
read_db $::env(SCAN_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
"""


class CannotRun(Exception):
    pass


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].rstrip()
    return text


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise CannotRun(f"no module in {path}")
    ports = {}
    declarations = []
    instances = {}
    aliases = {}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not found:
                raise CannotRun(f"unparsed port declaration: {statement[:80]}")
            for name in found.group(5).split(","):
                name = net_name(name)
                width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 0
                declarations.append((name, found.group(1), width))
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = found.group(1)
                else:
                    ports[name] = found.group(1)
            continue
        if word == "wire":
            continue
        if word == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not found:
                raise CannotRun(f"unparsed assignment: {statement[:80]}")
            aliases[net_name(found.group(1))] = net_name(found.group(2))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise CannotRun(f"unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", found.group(3)):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(found.group(2))] = (found.group(1), pins)
    return ports, declarations, instances, aliases


def connectivity(instances):
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise CannotRun(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "CKBUF"))


# The next flop of a chain, or its scan output, through any buffers and inverters on the way.
def chain_step(net, loads, aliases, port_name, instances):
    pending = [(net, 0)]
    seen = set()
    found = []
    while pending:
        net, inversions = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net == port_name or aliases.get(port_name) == net:
            found.append(("port", inversions))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "SI" and is_scan_flop(cell):
                found.append((name, inversions))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)) and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if is_inverter(cell) else 0)))
    return found


def clock_port(net, drivers, instances, ports):
    for _ in range(64):
        if ports.get(net) == "input":
            return net
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif is_buffer(cell) or is_inverter(cell):
            net = pins.get("A")
        else:
            return None
    return None


def trace_chains(ports, instances, aliases):
    loads, drivers = connectivity(instances)
    chains = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        port_name = f"scan_out[{chain}]"
        if ports.get(start) != "input" or ports.get(port_name) != "output":
            raise CannotRun(f"the netlist has no {start} or {port_name} port")
        flops = []
        inversions = 0
        net = start
        while True:
            found = chain_step(net, loads, aliases, port_name, instances)
            if len(found) != 1:
                where = flops[-1] if flops else start
                listed = ", ".join(name for name, _ in found) or "nothing"
                return None, f"chain {chain} after {where} reaches {listed}"
            name, steps = found[0]
            inversions += steps
            if name == "port":
                break
            if name in flops:
                return None, f"chain {chain} loops at {name}"
            flops.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                return None, f"chain {chain}: {name} has no QN net"
        if not flops:
            return None, f"chain {chain} has no flops"
        clocks = {clock_port(instances[name][1].get("CLK"), drivers, instances, ports) for name in flops}
        if len(clocks) != 1 or None in clocks:
            return None, f"chain {chain} is clocked from {sorted(str(clock) for clock in clocks)}"
        clock = clocks.pop()
        if clock not in SHIFT_CLOCKS:
            return None, f"chain {chain} is clocked from {clock}, which is not a shift clock"
        chains.append({"flops": flops, "inverting": inversions % 2 == 1, "clock": clock})
    total = sum(1 for cell, _ in instances.values() if is_scan_flop(cell))
    on_chains = sum(len(chain["flops"]) for chain in chains)
    if on_chains != total:
        return None, f"{on_chains} of {total} scan flops are on the chains"
    return chains, None


# PATTERNS
# A 16-bit LFSR seeded per chain gives each chain its own pattern, so a swapped chain shows up.
def pattern(chain):
    state = (0xACE1 ^ (0x1F35 * (chain + 1))) & 0xFFFF or 1
    bits = []
    for _ in range(PATTERN_BITS):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    bits[0:4] = [0, 0, 1, 1]
    return bits


# MODELS
# The kit models are RVT only, so each threshold flavor gets a renamed copy. The sequential
# outputs get 10 ps of delay because zero-delay flops race the delta cycles of a gated clock.
def write_models(work, flavors, kit):
    files = []
    for flavor in sorted(flavors):
        for name in KIT_MODELS:
            source = kit / name
            if not source.is_file():
                raise CannotRun(f"no cell model {source}")
            text = source.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            if "_SEQ_" in name:
                text = re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", text)
            target = work / f"{name[:-2]}_{flavor}.v"
            target.write_text(text)
            files.append(str(target))
    return files


# The shift SDC gives each clock's period in ps.
def shift_periods():
    text = Path(SHIFT_SDC).read_text()
    periods = {}
    for name, period in re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", text):
        periods[name] = float(period) / 1000.0
    missing = [clock for clock in SHIFT_CLOCKS if clock not in periods]
    if missing:
        raise CannotRun(f"{SHIFT_SDC} gives no period for {', '.join(missing)}")
    return periods


def write_bench(path, declarations, chains, cycles, periods):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for clock in SHIFT_CLOCKS:
        lines.append(f"  reg {clock} = 1'b0;")
    lines.append(f"  reg [{CHAINS - 1}:0] scan_in = 0;")
    lines.append(f"  wire [{CHAINS - 1}:0] scan_out;")
    for chain in range(CHAINS):
        lines.append(f"  reg [{cycles - 1}:0] sample_{chain};")
    connections = []
    for name, direction, width in declarations:
        if name in ("scan_in", "scan_out") or name in SHIFT_CLOCKS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({max(width, 1)}'d{SHIFT_INPUTS.get(name, 0)})")
        else:
            connections.append(f"    .{name}()")
    lines.append("  rmm_flat u_dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")

    for clock in SHIFT_CLOCKS:
        half = periods[clock] / 2
        phase = PHASE_FRACTION[clock] * periods[clock]
        lines.append(f"  initial begin #({phase + half}); forever #({half}) {clock} = ~{clock}; end")
    for chain, entry in enumerate(chains):
        clock = entry["clock"]
        bits = "".join(str(bit) for bit in reversed(pattern(chain)))
        lines.append(f"  reg [{PATTERN_BITS - 1}:0] pattern_{chain} = {PATTERN_BITS}'b{bits};")
        lines.append(f"  integer cycle_{chain} = 0;")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    scan_in[{chain}] <= cycle_{chain} < {PATTERN_BITS} ? pattern_{chain}[cycle_{chain}] : 1'b0;")
        lines.append(f"    cycle_{chain} <= cycle_{chain} + 1;")
        lines.append("  end")
        lines.append(f"  integer sampled_{chain} = 0;")
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append(f"    if (sampled_{chain} < {cycles}) sample_{chain}[sampled_{chain}] = scan_out[{chain}];")
        lines.append(f"    sampled_{chain} = sampled_{chain} + 1;")
        lines.append("  end")

    lines.append("  integer bit_index;")
    lines.append("  initial begin")
    lines.append(f"    #({(cycles + 2) * max(periods.values())});")
    for chain in range(CHAINS):
        lines.append(f'    $write("SAMPLE {chain} ");')
        lines.append(f"    for (bit_index = 0; bit_index < {cycles}; bit_index = bit_index + 1)")
        lines.append(f'      $write("%b", sample_{chain}[bit_index]);')
        lines.append('    $write("\\n");')
    lines.append('    $display("END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# The scan output is sampled on the rising edge, so the first pattern bit driven at the first
# falling edge shows there after exactly as many samples as the chain has flops, plus one.
def judge(chains, samples):
    failures = []
    for chain, entry in enumerate(chains):
        length = len(entry["flops"])
        expected = [bit ^ entry["inverting"] for bit in pattern(chain)]
        seen = samples.get(chain)
        if seen is None or len(seen) < length + 1 + PATTERN_BITS:
            failures.append(f"chain {chain}: no samples")
            continue
        window = seen[length + 1:length + 1 + PATTERN_BITS]
        wanted = "".join(str(bit) for bit in expected)
        shifts = [offset for offset in range(len(seen) - PATTERN_BITS + 1)
                  if seen[offset:offset + PATTERN_BITS] == wanted]
        entry["seen_after"] = shifts[0] - 1 if shifts else None
        if window != wanted:
            where = f"after {shifts[0] - 1} cycles" if shifts else "nowhere"
            failures.append(f"chain {chain}: pattern expected after {length} cycles, seen {where}, "
                            f"scan_out[{chain}] read {window[:24]}...")
    return failures


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain")
    parser.add_argument("odb")
    parser.add_argument("--work", default="build/ownchecks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    try:
        if not Path(arguments.odb).is_file():
            raise CannotRun(f"no database {arguments.odb}")
        periods = shift_periods()
        if not os.environ.get("FLOW_HOME"):
            raise CannotRun("FLOW_HOME is not set")
        kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
        for model in MACRO_MODELS:
            if not Path(model).is_file():
                raise CannotRun(f"no macro model {model}")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # NETLIST FROM THE DATABASE
        netlist = work / "netlist.v"
        script = work / "write_netlist.tcl"
        script.write_text(NETLIST_TCL)
        environment = dict(os.environ, SCAN_ODB=arguments.odb, SCAN_NETLIST=str(netlist))
        run(["openroad", "-no_init", "-exit", str(script)], work / "openroad.log", 600, environment)
        if not netlist.is_file():
            raise CannotRun(f"openroad wrote no {netlist}")
        ports, declarations, instances, aliases = read_netlist(netlist)
        flat = work / "netlist_flat.v"
        flat.write_text(re.sub(r"\bmodule\s+rmm\b", "module rmm_flat", netlist.read_text(), count=1))

        # CHAINS
        chains, problem = trace_chains(ports, instances, aliases)
        if problem:
            print(f"scan shift: FAIL {problem}")
            return 1
        longest = max(len(chain["flops"]) for chain in chains)
        cycles = longest + PATTERN_BITS + 8

        # SIMULATION
        flavors = {match.group(1) for cell, _ in instances.values()
                   for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match}
        models = write_models(work, flavors, kit)
        bench = work / "scan_shift_tb.v"
        write_bench(bench, declarations, chains, cycles, periods)
        compiled = work / "scan_shift.vvp"
        run(["iverilog", "-g2005", "-o", str(compiled), "-s", "scan_shift_tb", str(bench), str(flat)]
            + MACRO_MODELS + models, work / "iverilog.log", 900)
        log = work / "vvp.log"
        run(["vvp", "-n", str(compiled)], log, arguments.timeout)
        samples = {}
        finished = False
        for line in log.read_text().splitlines():
            if line.startswith("SAMPLE "):
                _, chain, bits = line.split()
                samples[int(chain)] = bits
            elif line.strip() == "END":
                finished = True
        if not finished:
            raise CannotRun(f"the simulation did not finish, see {log}")
    except CannotRun as problem:
        print(f"scan shift: FAIL cannot run: {problem}")
        return 1

    failures = judge(chains, samples)
    clocks = ", ".join(f"{clock} {periods[clock]:g} ns" for clock in SHIFT_CLOCKS)
    print(f"shift mode: test_mode 1, scan_en 1, {clocks}")
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'parity':<11} {'pattern seen after':>18}")
    for chain, entry in enumerate(chains):
        seen = entry.get("seen_after")
        print(f"{chain:>5} {entry['clock']:<9} {len(entry['flops']):>6} "
              f"{'inverting' if entry['inverting'] else 'true':<11} {'-' if seen is None else seen:>18}")
    for failure in failures:
        print(f"MISS {failure}")
    flops = sum(len(chain["flops"]) for chain in chains)
    verdict = "FAIL" if failures else "pass"
    print(f"scan shift: {verdict}, {len(chains)} chains, {flops} flops, {PATTERN_BITS}-bit pattern, "
          f"{cycles} shift cycles, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
