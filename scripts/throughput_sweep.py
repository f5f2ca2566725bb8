#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gen_cases  # noqa: E402

MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v",
          "tb/models/icgx1_asap7.v"]
WIDTH_LINE = "parameter int COMPACT_WIDTH = 16"

# The sign-off command's bench options, without its own probes
VERILATOR = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "rmm_tb", "-o", "bench",
             "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]

# A load runs from the ingest taking a block's first beat to its descriptor being accepted. It is
# printed with the cycle before the first beat counted, as the specification counts L_ingest.
PROBE = """\
module throughput_probe (input logic clock, input logic first_beat, input logic [1:0] busy, input logic posted);
  longint cycle = 0;
  longint start = 0;
  bit both_at_start = 1'b0;
  always @(posedge clock) begin
    cycle++;
    if (first_beat) begin
      start = cycle;
      both_at_start = busy == 2'b11;
    end
    if (posted)
      $display("LOAD %0d %0d", cycle - start + 1, both_at_start && busy == 2'b11);
  end
endmodule
bind rmm throughput_probe throughput_probe (.clock(clk_core), .first_beat(u_ingest.first_beat_take),
                                            .busy(slot_busy), .posted(desc_valid && desc_ready));
"""

# A case can leave a cover with nothing to see (no RE across the wrap at a small E and a large K,
# no partly filled grid word when every block fills whole words), and a case with E not all equal
# has no phase for the figure of equal E. The bench fails on these, but none touches the rate.
EXPECTED = re.compile(r"antecedent \w+ never fired|the workload case has no phase with equal E")

FIELDS = ["width", "sizes", "seed", "data_re_per_cycle", "window_cycles", "data_res", "load_both_longest",
          "loads_both", "bench"]


class CannotRun(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=None):
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")


def build(width, rtl, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    top = (rtl / "rmm.sv").read_text()
    if top.count(WIDTH_LINE) != 1:
        raise CannotRun(f"{rtl / 'rmm.sv'} does not hold '{WIDTH_LINE}' once")
    (folder / "rmm.sv").write_text(top.replace(WIDTH_LINE, f"parameter int COMPACT_WIDTH = {width}"))
    (folder / "probe.sv").write_text(PROBE)

    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(rtl / Path(name).name) for name in design["files"] if name != "rtl/rmm.sv"]
    sources.append(str(folder / "rmm.sv"))
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    command = VERILATOR + ["--Mdir", str(folder / "obj"), f"-I{ROOT / 'tb'}", f"-I{rtl}", f"-I{ROOT}"]
    command += [str(ROOT / name) for name in MODELS] + sources + bench + [str(folder / "probe.sv")]
    if run(command, folder / "build.log") != 0:
        raise CannotRun(f"verilator failed, see {folder / 'build.log'}")

    make = ["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1",
            "OPT_GLOBAL=-O1", "OBJCACHE="]
    binary = folder / "obj" / "bench"
    if run(make, folder / "compile.log") != 0 or not binary.is_file():
        raise CannotRun(f"the C++ build failed, see {folder / 'compile.log'}")
    return binary


# The bench reads its case from tests/cases/ below its working folder, so each point runs in a
# folder of its own with the case written there as the workload.
def measure(binary, width, sizes, seed, folder, timeout, carriers=2, spacing=0):
    name = "+".join(f"{k}:{e}" for k, e in sizes)
    if carriers != 2 or spacing:
        name += f" carriers {carriers} comb {spacing or 'none'}"
    cases = folder / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    gen_cases.throughput(sizes, seed, carriers=carriers, spacing=spacing).write(cases, check=False)
    log = folder / "run.log"
    command = [str(binary), "+verilator+seed+1", "+test=workload", "+period_ns=0.888889"]
    returncode = run(command, log, cwd=folder, timeout=timeout)
    shutil.rmtree(folder / "tests")

    text = log.read_text(errors="replace")
    figure = re.search(r"^workload phase 0 \(.*\): ([\d.]+) data REs per core cycle", text, re.M)
    window = re.search(r"^window (\d+) to (\d+) core cycles, (\d+) data REs$", text, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL)", text, re.M)
    errors = re.findall(r"^ERROR at \S+ ns: (.*)$", text, re.M)
    if not (figure and window and verdict) or (verdict[1] == "FAIL") != bool(errors) or returncode != 0:
        raise CannotRun(f"W {width} {name} seed {seed}: no figure or verdict (exit {returncode}), see {log}")

    # loads that ended before the window did, with both slots reading at the first beat and at the descriptor
    loads = [int(cycles) for cycles, both in re.findall(r"^LOAD (\d+) (\d)$", text[:window.start()], re.M)
             if both == "1"]
    row = {"width": width, "sizes": name, "seed": seed, "data_re_per_cycle": figure[1],
           "window_cycles": int(window[2]) - int(window[1]), "data_res": window[3],
           "load_both_longest": max(loads, default=""), "loads_both": len(loads), "bench": "; ".join(errors) or "PASS"}
    return row, [error for error in errors if not EXPECTED.search(error)]


def values(text):
    if "-" not in text:
        return [int(part) for part in text.split(",")]
    span, _, step = text.partition("/")
    first, last = (int(part) for part in span.split("-"))
    return list(range(first, last + 1, int(step or 1)))


def main():
    parser = argparse.ArgumentParser(description="data REs per core cycle of carriers at 256QAM")
    parser.add_argument("points", nargs="+",
                        help="K:E, with E a list (776,800) or a range (3888-18432/256), or a mix K:E+K:E")
    parser.add_argument("--widths", default="16", help="COMPACT_WIDTH values, as a list")
    parser.add_argument("--seeds", default="1-4", help="a list or a range")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="a changed copy of rtl/")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "throughput")
    parser.add_argument("--csv", type=Path, help="default OUT/throughput.csv")
    parser.add_argument("--carriers", type=int, default=2, help="carriers sharing 1024 grid words")
    parser.add_argument("--comb", type=int, default=0, help="reference RE spacing of carrier 0, one more for each "
                        "next carrier; 0 for none")
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    arguments = parser.parse_args()

    points = []
    for text in arguments.points:
        if "+" in text:
            points.append(tuple(tuple(int(value) for value in part.split(":")) for part in text.split("+")))
        else:
            k, _, e = text.partition(":")
            points += [((int(k), length),) for length in values(e)]
    widths = values(arguments.widths)
    seeds = values(arguments.seeds)
    out = arguments.out.resolve()
    table = arguments.csv or out / "throughput.csv"

    rows = []
    misses = []
    try:
        for tool in ("verilator", "make"):
            if not shutil.which(tool):
                raise CannotRun(f"{tool} is not on PATH")
        for width in widths:
            binary = build(width, arguments.rtl.resolve(), out / f"w{width}", arguments.jobs)
            jobs = []
            for sizes in points:
                name = "+".join(f"k{k}_e{e}" for k, e in sizes)
                jobs += [(binary, width, sizes, seed, out / f"w{width}" / f"{name}_s{seed}", arguments.timeout,
                          arguments.carriers, arguments.comb) for seed in seeds]
            pool = ThreadPoolExecutor(arguments.jobs)
            try:
                for row, errors in pool.map(lambda job: measure(*job), jobs):
                    rows.append(row)
                    misses += [f"W {width} {row['sizes']} seed {row['seed']}: {error}" for error in errors]
                    print(f"W {width} {row['sizes']} seed {row['seed']}: {row['data_re_per_cycle']}, "
                          f"longest load {row['load_both_longest']}, bench {row['bench']}", flush=True)
            finally:
                pool.shutdown(cancel_futures=True)
    except (CannotRun, OSError, ValueError) as problem:
        misses.append(f"cannot run: {problem}")
    finally:
        if rows:
            table.parent.mkdir(parents=True, exist_ok=True)
            with open(table, "w", newline="") as handle:
                options = f"--carriers {arguments.carriers} " if arguments.carriers != 2 else ""
                options += f"--comb {arguments.comb} " if arguments.comb else ""
                handle.write(f"# generated by python3 scripts/throughput_sweep.py --widths {arguments.widths} "
                             f"--seeds {arguments.seeds} {options}{' '.join(arguments.points)}\n")
                writer = csv.DictWriter(handle, FIELDS)
                writer.writeheader()
                writer.writerows(rows)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"throughput_sweep: {'FAIL' if misses else 'done'}, {len(rows)} runs, {table}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
