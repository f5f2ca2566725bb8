#!/usr/bin/env bash
set -euo pipefail
export LC_ALL=C
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/.."

work=${1:-build/eco/mutants}
jobs=${JOBS:-4}
mutants=(eco/mutants/*.patch)
if [ ! -e "${mutants[0]}" ]; then
  echo "mutant_check: no mutant in eco/mutants"
  exit 1
fi

# EXPECTED ERROR LINES
# A mutant names the check that must catch it on an Expect line before its diff, which patch skips.
# Only that check's own lines count.
declare -A expected_line=(
  [live]='^ERROR at [0-9.]+ ns: STATUS \(004\) reads [0-9a-f]{8} at the hclk edge of [0-9.]+ ns: bit 4 is [01], expected [01] '
  [id]='^ERROR at [0-9.]+ ns: ID \(000\) reads [0-9a-f]{8} with response [01], expected 524d4d21$'
)

# BUILD AND RUN ONE COPY
# The copy is made by make_src.sh, and its bench is built as the sign-off command builds it, with the
# defines of the copy's design.json. Each run starts from the repository root.
run_copy() {
  local name=$1
  local mutant=$2
  local folder=$work/$name
  local started=$SECONDS

  rm -rf "$folder"
  mkdir -p "$folder"
  if ! bash eco/make_src.sh "$folder/src" > "$folder/make_src.log" 2>&1; then
    echo "mutant_check: make_src.sh failed for $name, see $folder/make_src.log"
    return 1
  fi
  if [ -n "$mutant" ] && ! patch -p1 --batch --forward --no-backup-if-mismatch -d "$folder/src" -i "$PWD/$mutant" \
      > "$folder/patch.log" 2>&1; then
    echo "mutant_check: $mutant does not apply, see $folder/patch.log"
    return 1
  fi

  python3 - "$folder" << 'EOF'
import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])
design = json.loads((folder / "src" / "design.json").read_text())
bench = design["bench"]
defines = bench.get("defines") or {}
if isinstance(defines, dict):
    defines = [f"{key}={value}" for key, value in defines.items()]
models = [f"{folder}/src/tb/models/{model}.v" for model in
          ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "icgx1_asap7")]
(folder / "verilator.defines").write_text("".join(f"+define+{define}\n" for define in defines))
(folder / "verilator.files").write_text("\n".join(models + design["files"] + bench["files"]) + "\n")
period = design["clocks"][0]["period_ns"]
lines = []
for plusargs in bench["plusargs"]:
    run = ",".join(item.lstrip("+") for item in plusargs.split())
    lines.append(f"{run} {plusargs} +period_ns={period}\n")
(folder / "runs").write_text("".join(lines))
EOF

  # Defines go on the command line, because an option file would drop the quotes of a string.
  local defines
  mapfile -t defines < "$folder/verilator.defines"
  if ! choom -n 1000 -- verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --build-jobs "$jobs" --Mdir "$folder/obj" -o bench \
      --top-module rmm_tb "${defines[@]}" -f "$folder/verilator.files" > "$folder/build.log" 2>&1; then
    echo "mutant_check: verilator failed for $name, see $folder/build.log"
    return 1
  fi
  local built=$((SECONDS - started))

  local binary
  local run
  local plusargs
  local running=0
  binary=$(realpath "$folder/obj/bench")
  mkdir -p "$folder/logs"
  while read -r run plusargs; do
    (
      code=0
      choom -n 1000 -- timeout 600 "$binary" $plusargs > "$folder/logs/$run.log" 2>&1 || code=$?
      echo "$code" > "$folder/logs/$run.status"
    ) &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done < "$folder/runs"
  wait || true
  echo "mutant_check: $name built in $built s, ran in $((SECONDS - started - built)) s"
}

# A run passes as the sign-off command reads it: a clean exit, BENCH PASS as its last line of its
# own and no error line.
run_failed() {
  local log=$1
  [ "$(cat "${log%.log}.status" 2> /dev/null)" != 0 ] \
    || [ "$(grep -v -E '^(- |$)' "$log" | tail -n 1)" != "BENCH PASS" ] \
    || grep -q -E '^(BENCH FAIL|ERROR|%Error)' "$log"
}

# CLEAN COPY
# Every run must pass with no mutant in, or a caught mutant would prove nothing.
status=0
run_copy clean "" || exit 1
runs=$(wc -l < "$work/clean/runs")
for log in "$work"/clean/logs/*.log; do
  if run_failed "$log"; then
    echo "mutant_check: $(basename "$log" .log) fails with no mutant, see $log"
    status=1
  fi
done
if [ "$(ls "$work"/clean/logs/*.log | wc -l)" -ne "$runs" ]; then
  echo "mutant_check: the clean copy has fewer logs than its $runs runs"
  status=1
fi
[ "$status" -eq 0 ] || { echo "mutant_check: FAIL"; exit 1; }
echo "mutant_check: clean copy, $runs of $runs runs pass"

# MUTANTS
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  check=$(sed -n -E 's/^Expect: ([a-z]+)$/\1/p' "$mutant" | head -n 1)
  if [ -z "$check" ] || [ -z "${expected_line[$check]:-}" ]; then
    echo "mutant_check: $mutant names no known check on an Expect line"
    status=1
    continue
  fi
  pattern=${expected_line[$check]}
  if ! run_copy "$name" "$mutant"; then
    status=1
    continue
  fi

  failed=()
  caught=()
  for log in "$work/$name"/logs/*.log; do
    run=$(basename "$log" .log)
    if run_failed "$log"; then
      failed+=("$run")
      if grep -q -E "$pattern" "$log"; then
        caught+=("$run")
      fi
    fi
  done
  for run in "${caught[@]}"; do
    log=$work/$name/logs/$run.log
    echo "mutant_check: $name, $run: $(grep -c -E "$pattern" "$log") $check check errors of $(grep -c '^ERROR' "$log")"
    grep -m 1 -E "$pattern" "$log" | sed 's/^/    /'
  done
  if [ "${#caught[@]}" -eq 0 ]; then
    echo "mutant_check: $name survives the $check check (runs failed: ${failed[*]:-none})"
    status=1
  else
    echo "mutant_check: $name caught by the $check check in ${#caught[@]} of $runs runs (${caught[*]})"
  fi
done

if [ "$status" -eq 0 ]; then
  echo "mutant_check: PASS"
else
  echo "mutant_check: FAIL"
fi
exit "$status"
