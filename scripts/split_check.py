#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = "tests/rmm_split_tb.sv"
MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v",
          "tb/models/icgx1_asap7.v"]
SEEDS = [1, 2, 3]
TRIALS = 160
MISSES_SHOWN = 10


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


def read_run(seed, log, returncode):
    text = log.read_text(errors="replace")
    errors = re.findall(r"^ERROR at (\S+) ns: (.*)$", text, re.M)
    summary = re.search(r"^SPLIT trials (\d+) ran (\d+) not_run (\d+) wrong (\d+) data_in_reset (\d+)$", text, re.M)
    finished = "END" in text.splitlines()
    if not errors and (returncode != 0 or not summary or not finished):
        raise CannotRun(f"seed {seed} did not finish (exit {returncode}) or left no summary, see {log}")
    counts = [int(value) for value in summary.groups()] if summary else [0, 0, 0, 0, 0]
    return {"errors": errors, "trials": counts[0], "ran": counts[1], "not_run": counts[2], "wrong": counts[3],
            "data_in_reset": counts[4]}


def main():
    parser = argparse.ArgumentParser(description="COMMAND writes split by an hresetn assertion")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/split")
    parser.add_argument("--seeds", nargs="+", type=int, default=SEEDS)
    parser.add_argument("--trials", type=int, default=TRIALS)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    results = {}
    try:
        sources = json.loads(Path(arguments.design).read_text())["files"]
        for path in sources + MODELS + [BENCH]:
            if not Path(path).is_file():
                raise CannotRun(f"no file {path}")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        binary = work / "obj" / "split"
        build = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                 "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(work / "obj"),
                 "--prefix", "Vsplit", "--top-module", "rmm_split_tb", "-o", "split"]
        log = work / "build.log"
        if run(build + MODELS + sources + [BENCH], log, 600) != 0:
            raise CannotRun(f"verilator failed, see {log}")
        compile_log = work / "compile.log"
        make = ["make", "-s", "-C", str(work / "obj"), "-f", "Vsplit.mk", "-j", "2", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
        if run(make, compile_log, 900) != 0 or not binary.is_file():
            raise CannotRun(f"the C++ build failed, see {compile_log}")

        for seed in arguments.seeds:
            log = work / f"run.seed={seed}.log"
            returncode = run([str(binary.resolve()), f"+verilator+seed+{seed}", f"+trials={arguments.trials}"], log,
                             arguments.timeout)
            results[seed] = read_run(seed, log, returncode)
    except (CannotRun, OSError, KeyError, ValueError) as problem:
        print(f"split_check: FAIL cannot run: {problem}")
        return 1

    misses = []
    for seed, result in results.items():
        print(f"seed {seed}: {result['trials']} trials, {result['ran']} ran, {result['not_run']} not run, "
              f"{result['wrong']} split, DATA0 written in reset {result['data_in_reset']}")
        for at, text in result["errors"][:MISSES_SHOWN]:
            misses.append(f"seed {seed} at {at} ns: {text}")
        if len(result["errors"]) > MISSES_SHOWN:
            misses.append(f"seed {seed}: {len(result['errors']) - MISSES_SHOWN} more, see {work / f'run.seed={seed}.log'}")

    trials = sum(result["trials"] for result in results.values())
    ran = sum(result["ran"] for result in results.values())
    not_run = sum(result["not_run"] for result in results.values())
    wrong = sum(result["wrong"] for result in results.values())
    if ran == 0 or not_run == 0:
        misses.append(f"the command ran in {ran} and did not run in {not_run} trials, so one outcome was never judged")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"split_check: FAIL, {trials} trials, {ran} ran, {not_run} not run, {wrong} split, {time.time() - started:.0f} s")
        return 1
    print(f"split_check: pass, {trials} trials, {ran} ran, {not_run} not run, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
