#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = "tests/rmm_xcheck_tb.sv"
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v"]
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
RESETS = ["hresetn alone", "rst_mod_n alone", "rst_core_n alone", "all resets"]


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--case", default="short")
    parser.add_argument("--work", default="build/ownchecks/xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    try:
        design = json.loads(Path(arguments.design).read_text())
        sources = design["files"]
        for path in sources + MACRO_MODELS + [BENCH]:
            if not Path(path).is_file():
                raise CannotRun(f"no file {path}")
        if not os.environ.get("FLOW_HOME"):
            raise CannotRun("FLOW_HOME is not set")
        kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # The clock gate wrapper instantiates the kit's ICG cell, whose model is read as a
        # library so that only the cells the RTL uses are elaborated.
        libraries = []
        for name in KIT_MODELS:
            if not (kit / name).is_file():
                raise CannotRun(f"no cell model {kit / name}")
            shutil.copy(kit / name, work / name)
            libraries += ["-l", str(work / name)]

        compiled = work / "xcheck.vvp"
        run(["iverilog", "-g2012", "-o", str(compiled), "-s", "rmm_xcheck_tb"] + sources + [BENCH]
            + MACRO_MODELS + libraries, work / "iverilog.log", 300)
        log = work / "vvp.log"
        run(["vvp", "-n", str(compiled), f"+case={arguments.case}"], log, arguments.timeout)
        text = log.read_text()
        cannot = re.search(r"^CANNOT (.*)$", text, re.M)
        if cannot:
            raise CannotRun(cannot.group(1))
        if "END" not in text.splitlines():
            raise CannotRun(f"the simulation did not finish, see {log}")
        figures = re.search(r"^FIGURES checks clk_core (\d+) clk_mod (\d+) hclk (\d+), REs (\d+), unknown (\d+)$",
                            text, re.M)
        phases = dict(re.findall(r"^PHASE (\S+) (\d+) REs$", text, re.M))
        resets = re.findall(r"^RESET (.*) after (\d+) REs$", text, re.M)
        if not figures or set(phases) != {"power-up", "core-reset"}:
            raise CannotRun(f"the summary lines are missing from {log}")
    except (CannotRun, OSError, KeyError, ValueError) as problem:
        print(f"xcheck: FAIL cannot run: {problem}")
        return 1

    core, mod, host, res, unknown = (int(value) for value in figures.groups())
    misses = []
    for signal, count in re.findall(r"^UNKNOWNS (\S+) (\d+) samples$", text, re.M):
        first = re.search(rf"^UNKNOWN {signal} at (\S+ ns during .*)$", text, re.M)
        misses.append(f"{signal} unknown in {count} samples, first at {first.group(1) if first else '?'}")
    if unknown and not misses:
        misses.append(f"{unknown} unknown samples not listed by signal")
    if [name for name, _ in resets] != RESETS:
        misses.append(f"resets applied: {[name for name, _ in resets]}, expected {RESETS}")
    for name, count in phases.items():
        if int(count) == 0:
            misses.append(f"no RE left the block in the {name} traffic, so m_axis_tdata went unchecked")

    print(f"case {arguments.case}, resets: {', '.join(name for name, _ in resets)}")
    print(f"samples checked     clk_core {core}, clk_mod {mod}, hclk {host}")
    print(f"REs at the east port {res} ({phases['power-up']} after power-up, {phases['core-reset']} after the core reset)")
    print(f"unknown samples     {unknown}")
    for miss in misses:
        print(f"MISS {miss}")
    verdict = "FAIL" if misses else "pass"
    print(f"xcheck: {verdict}, {unknown} unknown samples of control outputs after reset, {time.time() - started:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
