#!/usr/bin/env bash
set -euo pipefail
export LC_ALL=C
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/.."

work=${1:-build/eco/mutants}
jobs=${JOBS:-3}
mutants=(eco/mutants/*.patch)
if [ ! -e "${mutants[0]}" ]; then
  echo "mutant_check: no mutant in eco/mutants"
  exit 1
fi

# Lines of the tag check itself, not of the whole-word comparison.
tag_message='^ERROR at .*: carrier [0-9]+ RE [0-9]+: tag bits \[1[15]:1[02]\]'
word_message='^ERROR at .*: carrier [0-9]+ RE [0-9]+: got '

# BUILD AND RUN ONE COPY
# The bench is built as the sign-off command builds it, with the defines that make_src.sh writes
# into the copy's design.json, and each of its runs starts from the repository root.
run_copy() {
  local name=$1
  local mutant=$2
  local folder=$work/$name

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
  if ! choom -n 1000 -- verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --build-jobs "$jobs" --Mdir "$folder/obj" -o bench \
      --top-module rmm_tb "${defines[@]}" -f "$folder/verilator.files" > "$folder/build.log" 2>&1; then
    echo "mutant_check: verilator failed for $name, see $folder/build.log"
    return 1
  fi

  local binary
  local running=0
  binary=$(realpath "$folder/obj/bench")
  mkdir -p "$folder/logs"
  while read -r run plusargs; do
    choom -n 1000 -- timeout 600 "$binary" $plusargs > "$folder/logs/$run.log" 2>&1 &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done < "$folder/runs"
  wait || true
}

# A run passes as the sign-off command reads it: BENCH PASS and no error line.
run_failed() {
  ! grep -q '^BENCH PASS$' "$1" || grep -q -E '^(BENCH FAIL|ERROR|%Error)' "$1"
}

# CLEAN COPY
# Every run must pass with no mutant in, or a caught mutant would prove nothing.
status=0
run_copy clean "" || exit 1
for log in "$work"/clean/logs/*.log; do
  if run_failed "$log"; then
    echo "mutant_check: $(basename "$log" .log) fails with no mutant, see $log"
    status=1
  fi
done
[ "$status" -eq 0 ] || exit 1
echo "mutant_check: clean copy, every run passes"

# MUTANTS
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  run_copy "$name" "$mutant" || exit 1
  failed=()
  tagged=()
  for log in "$work/$name"/logs/*.log; do
    run=$(basename "$log" .log)
    if run_failed "$log"; then
      failed+=("$run")
      if grep -q -E "$tag_message" "$log"; then
        tagged+=("$run")
      fi
    fi
  done
  for run in "${tagged[@]}"; do
    log=$work/$name/logs/$run.log
    echo "mutant_check: $name, $run: $(grep -c -E "$tag_message" "$log") tag check errors," \
      "$(grep -c -E "$word_message" "$log") whole-word errors"
    grep -m 1 -E "$tag_message" "$log" | sed 's/^/    /'
  done
  if [ "${#tagged[@]}" -eq 0 ]; then
    echo "mutant_check: $name survives the tag check (runs failed: ${failed[*]:-none})"
    status=1
  else
    echo "mutant_check: $name caught by the tag check in ${#tagged[@]} of $(wc -l < "$work/$name/runs") runs"
  fi
done

if [ "$status" -eq 0 ]; then
  echo "mutant_check: PASS"
else
  echo "mutant_check: FAIL"
fi
exit "$status"
