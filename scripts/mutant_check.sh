#!/usr/bin/env bash
set -euo pipefail
export LC_ALL=C
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/.."
root=$(pwd -P)

work=$(realpath -m "${1:-build/mutants}")
jobs=${JOBS:-4}
mutant_dir=${MUTANT_DIR:-tests/mutants}
mutants=("$mutant_dir"/*.patch)
if [ ! -e "${mutants[0]}" ]; then
  echo "mutant_check: no mutant in $mutant_dir"
  exit 1
fi

# Each copy is removed before it is made again, so the folder must not hold the repository.
case "$root/" in
  "${work%/}"/*)
    echo "mutant_check: $work holds the repository"
    exit 1
    ;;
esac
case "$work/" in
  "$root"/build/*) ;;
  "$root"/*)
    echo "mutant_check: inside the repository the copies must lie under build/"
    exit 1
    ;;
esac

# EXPECTED ERROR LINES
# A patch names the check that must catch it on a line of its own before the diff, which patch
# skips. Only that check's own lines count, never the comparison of whole words.
declare -A expected_line=(
  [tag]='^ERROR at [0-9.]+ ns: carrier [0-9]+ RE [0-9]+: tag bits \[1[15]:1[02]\]'
  [id]='^ERROR at [0-9.]+ ns: ID \(000\) reads [0-9a-f]{8} with response'
  [live]='^ERROR at [0-9.]+ ns: STATUS \(004\) reads [0-9a-f]{8} at the hclk edge of [0-9.]+ ns: bit 4 is [01], expected [01] '
  [loading]='^ERROR at [0-9.]+ ns: carrier [0-9]+ with beats in the ingest: '
  [tail]='^ERROR at [0-9.]+ ns: carrier [0-9]+ has [0-9]+ REs to come but STATUS gave '
)
word_line='^ERROR at [0-9.]+ ns: carrier [0-9]+ RE [0-9]+: got '

# BUILD AND RUN ONE COPY
# The bench is built as the sign-off command builds it and runs from the copy's root, so it reads
# the copy's own cases.
run_copy() {
  local name=$1
  local mutant=$2
  local folder=$work/$name
  local source=$folder/src

  rm -rf "$folder"
  mkdir -p "$source"
  cp -r design.json rtl tb model tests constraints "$source"
  if [ -n "$mutant" ] && ! patch -p1 --batch --forward --no-backup-if-mismatch -d "$source" -i "$root/$mutant" \
      > "$folder/patch.log" 2>&1; then
    echo "mutant_check: $mutant does not apply, see $folder/patch.log"
    return 1
  fi

  python3 - "$source" << 'EOF'
import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())
bench = design["bench"]
defines = bench.get("defines") or {}
if isinstance(defines, dict):
    defines = [f"{key}={value}" for key, value in defines.items()]
models = [f"tb/models/{model}.v" for model in
          ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "icgx1_asap7")]
(source / "bench.defines").write_text("".join(f"-D{define}\n" for define in defines))
(source / "bench.files").write_text("\n".join(models + design["files"] + bench["files"]) + "\n")
period = design["clocks"][0]["period_ns"]
lines = []
for plusargs in bench["plusargs"]:
    run = ",".join(item.lstrip("+") for item in plusargs.split())
    lines.append(f"{run} {plusargs} +period_ns={period}\n")
(source / "bench.runs").write_text("".join(lines))
EOF

  # Defines go on the command line, because an option file would drop the quotes of a string.
  local defines
  mapfile -t defines < "$source/bench.defines"
  if ! (cd "$source" && choom -n 1000 -- verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
      -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
      --x-initial unique --x-assign unique -Itb -Irtl -I. --Mdir "$folder/obj" --prefix Vbench --top-module rmm_tb -o bench \
      -f bench.files) > "$folder/build.log" 2>&1 \
    || ! choom -n 1000 -- make -s -C "$folder/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
      >> "$folder/build.log" 2>&1; then
    echo "mutant_check: the bench of $name does not build, see $folder/build.log"
    return 1
  fi

  local run
  local plusargs
  local running=0
  mkdir -p "$folder/logs"
  while read -r run plusargs; do
    (
      cd "$source"
      code=0
      choom -n 1000 -- timeout 600 "$folder/obj/bench" +verilator+seed+1 $plusargs > "$folder/logs/$run.log" 2>&1 \
        || code=$?
      echo "$code" > "$folder/logs/$run.status"
    ) &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done < "$source/bench.runs"
  wait || true
}

# A run passes as the sign-off command reads it: a clean exit, BENCH PASS as its last line of its
# own and no error line.
run_failed() {
  local log=$1
  [ "$(cat "${log%.log}.status" 2> /dev/null)" != 0 ] \
    || [ "$(grep -v -E '^(- |SIGNOFF |$)' "$log" | tail -n 1)" != "BENCH PASS" ] \
    || grep -q -E '^BENCH FAIL|^ERROR|%Error' "$log"
}

# CLEAN COPY
# Every run must pass with no mutant in, or a caught mutant would prove nothing.
status=0
run_copy clean "" || exit 1
runs=$(wc -l < "$work/clean/src/bench.runs")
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
    echo "mutant_check: $name, $run: $(grep -c -E "$pattern" "$log") $check check errors," \
      "$(grep -c -E "$word_line" "$log") whole-word errors"
    grep -m 1 -E "$pattern" "$log" | sed 's/^/    /'
  done
  if [ "${#caught[@]}" -eq 0 ]; then
    echo "mutant_check: $name survives the $check check (runs failed: ${failed[*]:-none})"
    status=1
  else
    echo "mutant_check: $name caught by the $check check in ${#caught[@]} of $runs runs"
  fi
done

if [ "$status" -eq 0 ]; then
  echo "mutant_check: PASS"
else
  echo "mutant_check: FAIL"
fi
exit "$status"
