#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = ["tb/rmm_tb.sv", "tb/rmm_loading_monitor.sv"]
MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v",
          "tb/models/icgx1_asap7.v"]
CORE_PERIOD_NS = 0.888889
COVERS = ["buffer_only", "load_handoff", "desc_handoff"]
SEEN = ["second_only", "load_alone"]

# The host run's loading steps hold a block's second beat back after the ingest has taken the
# first, so its state machine alone covers the carrier for a cycle. second_only is never required,
# because the beat before a block's last never completes a row and so never stalls the funnel,
# which leaves no cycle with the last beat at the buffer's head and the next block behind it.
REQUIRED = {
    "test=host": ["load_alone"],
}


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
    return result.returncode


def read_run(name, log):
    text = log.read_text(errors="replace")
    totals = re.search(r"^LOADING beats (\d+) blocks (\d+) judged (\d+)$", text, re.M)
    covers = re.search(r"^LOADING cover " + " ".join(rf"{cover} (\d+)" for cover in COVERS) + "$", text, re.M)
    seen = re.search(r"^LOADING seen " + " ".join(rf"{count} (\d+)" for count in SEEN) + "$", text, re.M)
    errors = re.search(r"^LOADING errors (\d+)$", text, re.M)
    if not totals or not covers or not seen or not errors:
        raise CannotRun(f"{name}: the LOADING summary is missing from {log}")
    lines = [line for line in text.splitlines() if re.match(r"(\[\d+\] )?(%Error|ERROR|BENCH FAIL)", line)]
    return {
        "passed": "BENCH PASS" in text.splitlines() and not lines and int(errors.group(1)) == 0,
        "errors": lines,
        "counts": [int(value) for value in totals.groups() + covers.groups() + seen.groups()],
    }


def main():
    parser = argparse.ArgumentParser(description="every accepted beat keeps its carrier busy, on the bench runs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/ownchecks/loading")
    parser.add_argument("--runs", nargs="*", help="bench runs, by their plusargs; default all of design.json")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    results = {}
    try:
        design = json.loads(Path(arguments.design).read_text())
        sources = design["files"]
        listed = [entry.lstrip("+").replace(" +", ",") for entry in design["bench"]["plusargs"]]
        runs = arguments.runs or listed
        for path in sources + MODELS + BENCH:
            if not Path(path).is_file():
                raise CannotRun(f"no file {path}")
        for name in REQUIRED:
            if name not in listed:
                raise CannotRun(f"run {name} is not in {arguments.design}")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        binary = work / "obj" / "bench"
        build = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
                 "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                 "--build-jobs", str(arguments.jobs), "--Mdir", str(work / "obj"), "-o", "bench", "--top-module", "rmm_tb"]
        if run(build + MODELS + sources + BENCH, work / "build.log", 900) != 0 or not binary.is_file():
            raise CannotRun(f"verilator failed, see {work / 'build.log'}")

        for name in runs:
            log = work / f"run.{name}.log"
            plusargs = [f"+{pair}" for pair in name.split(",")]
            run([str(binary.resolve())] + plusargs + [f"+period_ns={CORE_PERIOD_NS}"], log, arguments.timeout)
            results[name] = read_run(name, log)
    except (CannotRun, OSError, KeyError, ValueError) as problem:
        print(f"loading_check: FAIL cannot run: {problem}")
        return 1

    heads = ["beats", "blocks", "judged"] + COVERS + SEEN
    print(f"{'run':20s} " + " ".join(f"{head:>12s}" for head in heads))
    misses = []
    for name, result in results.items():
        print(f"{name:20s} " + " ".join(f"{value:12d}" for value in result["counts"]))
        if not result["passed"]:
            misses.append(f"{name} did not pass: {(result['errors'] or ['no BENCH PASS'])[0]}")
        for count in REQUIRED.get(name, []):
            if result["counts"][heads.index(count)] == 0:
                misses.append(f"{name}: {count} is 0, so its traffic never reached that hand-off")
    totals = [sum(result["counts"][index] for result in results.values()) for index in range(len(heads))]
    print(f"{'all runs':20s} " + " ".join(f"{value:12d}" for value in totals))
    for miss in misses:
        print(f"MISS {miss}")
    verdict = "FAIL" if misses else "pass"
    print(f"loading_check: {verdict}, {totals[2]} carrier cycles judged in {len(results)} runs, "
          f"{time.time() - started:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
