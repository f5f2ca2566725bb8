#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = ["tb/rmm_tb.sv", "tb/rmm_switch_monitor.sv"]
MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v",
          "tb/models/icgx1_asap7.v"]
CORE_PERIOD_NS = 0.888889
LATENCY_LIMIT = 10                       # core cycles, the specification's switch latency
NEAR = 10

# Offsets in core cycles from a switch's start to the other slot's last turn that the drift run
# must show. A block offered while both slots are idle goes to the slot whose turn comes first,
# so the other slot can have ended before the switch only an odd number of cycles earlier.
OFFSETS = [-9, -7, -5, -3, -1] + list(range(1, NEAR + 1))

# test=switch is left out: its slots never have a ready offer at a last turn, so its lost-turn
# assertion would check nothing.
RUNS = {
    "test=drift": OFFSETS,
    "test=workload": [],
    "test=backpressure": [],
}


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


def read_run(name, log):
    text = log.read_text(errors="replace")
    ready = re.search(r"^SWITCH ready (\d+) due (\d+)$", text, re.M)
    measured = re.search(r"^SWITCH measured (\d+) stalled (\d+) latency_max (-?\d+)$", text, re.M)
    offsets = {int(b): int(n) for b, n in re.findall(r"^SWITCH offset (-?\d+) (\d+)$", text, re.M)}
    latencies = {int(b): int(n) for b, n in re.findall(r"^SWITCH latency (\d+) (\d+)$", text, re.M)}
    errors = [line for line in text.splitlines() if re.match(r"(\[\d+\] )?(%Error|ERROR|BENCH FAIL)", line)]
    if errors and not measured:
        raise Failed(f"{name} stopped: {errors[0]}")
    if not ready or not measured or sorted(offsets) != list(range(-NEAR, NEAR + 1)):
        raise CannotRun(f"{name}: the SWITCH summary is missing from {log}")
    return {
        "passed": "BENCH PASS" in text.splitlines() and not errors,
        "errors": errors,
        "ready": int(ready.group(1)),
        "due": int(ready.group(2)),
        "measured": int(measured.group(1)),
        "stalled": int(measured.group(2)),
        "latency_max": int(measured.group(3)),
        "latencies": latencies,
        "offsets": offsets,
    }


def main():
    parser = argparse.ArgumentParser(description="switch latency and lost turns at the reader, on the bench runs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/ownchecks/switch")
    parser.add_argument("--runs", nargs="*", default=list(RUNS), help="bench runs, by their plusargs")
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    results = {}
    try:
        sources = json.loads(Path(arguments.design).read_text())["files"]
        for path in sources + MODELS + BENCH:
            if not Path(path).is_file():
                raise CannotRun(f"no file {path}")
        for name in arguments.runs:
            if name not in RUNS:
                raise CannotRun(f"unknown run {name}")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        binary = work / "obj" / "bench"
        build = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
                 "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                 "--build-jobs", "3", "--Mdir", str(work / "obj"), "-o", "bench", "--top-module", "rmm_tb"]
        if run(build + MODELS + sources + BENCH, work / "build.log", 900) != 0 or not binary.is_file():
            raise CannotRun(f"verilator failed, see {work / 'build.log'}")

        for name in arguments.runs:
            log = work / f"run.{name}.log"
            plusargs = [f"+{pair}" for pair in name.split(",")]
            run([str(binary.resolve())] + plusargs + [f"+period_ns={CORE_PERIOD_NS}"], log, arguments.timeout)
            results[name] = read_run(name, log)
    except Failed as problem:
        print(f"MISS {problem}")
        print(f"switch_check: FAIL, {time.time() - started:.0f} s")
        return 1
    except (CannotRun, OSError, KeyError, ValueError) as problem:
        print(f"switch_check: FAIL cannot run: {problem}")
        return 1

    misses = []
    print(f"{'run':20s} {'ready':>6s} {'checked':>8s} {'measured':>9s} {'stalled':>8s} {'latest':>7s}  latencies")
    for name, result in results.items():
        spread = ", ".join(f"{b}: {n}" for b, n in sorted(result["latencies"].items()))
        print(f"{name:20s} {result['ready']:6d} {result['due']:8d} {result['measured']:9d} {result['stalled']:8d} "
              f"{result['latency_max']:7d}  {spread}")
        if not result["passed"]:
            misses.append(f"{name} did not pass: {(result['errors'] or ['no BENCH PASS'])[0]}")
        if result["due"] == 0:
            misses.append(f"{name}: no slot had a ready offer at its last turn, so the lost-turn assertion checked nothing")
        if result["measured"] == 0:
            misses.append(f"{name}: no switch was measured")
        if result["latency_max"] > LATENCY_LIMIT:
            misses.append(f"{name}: a switch took {result['latency_max']} core cycles, limit {LATENCY_LIMIT}")
        if RUNS[name]:
            print(f"{'':20s} other slot's last turn, cycles from a switch start: "
                  + ", ".join(f"{b:+d}: {n}" for b, n in sorted(result["offsets"].items()) if n))
            empty = [b for b in RUNS[name] if result["offsets"][b] == 0]
            if empty:
                misses.append(f"{name}: no switch with the other slot's last turn at {', '.join(f'{b:+d}' for b in empty)} cycles")

    latest = max(result["latency_max"] for result in results.values())
    print(f"FIGURE switch_latency_cycles {latest}")
    for miss in misses:
        print(f"MISS {miss}")
    verdict = "FAIL" if misses else "pass"
    print(f"switch_check: {verdict}, longest switch {latest} core cycles against {LATENCY_LIMIT}, "
          f"{time.time() - started:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
