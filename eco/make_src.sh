#!/usr/bin/env bash
# Copies the design, bench, model, tests and constraints into FOLDER, applies eco/patches/*.patch
# in name order, writes the bench cases again with the patched model and points the copy's
# design.json at the copy, so that signoff can be run on it from the repository root.
set -euo pipefail
export LC_ALL=C
export PYTHONDONTWRITEBYTECODE=1

if [ $# -ne 1 ]; then
  echo "usage: eco/make_src.sh FOLDER" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
case "$1" in
  /*) destination=$1 ;;
  *) destination=$PWD/$1 ;;
esac

# The copy is named from the root without resolving links, because build/ is one and signoff
# reads design.json's paths relative to the root.
destination=$(realpath -m -s "$destination")
prefix=$(realpath -m -s --relative-to="$root" "$destination")
case "$prefix" in
  . | .. | ../* | /*)
    echo "make_src: $1 must be a folder inside the repository" >&2
    exit 1
    ;;
esac
cd "$root"

sources=(design.json rtl tb model tests constraints flow)

# COPY
# The copy is removed first, so it must not hold any file of the repository.
if git rev-parse --is-inside-work-tree > /dev/null 2>&1; then
  while IFS= read -r -d '' tracked; do
    case "$tracked" in
      "$prefix" | "$prefix"/*)
        echo "make_src: $prefix holds tracked files" >&2
        exit 1
        ;;
    esac
  done < <(git ls-files -z)
  rm -rf "$destination"
  mkdir -p "$destination"
  git ls-files -z -- "${sources[@]}" | xargs -0 cp --parents -t "$destination"
else
  case "$prefix" in
    build/*) ;;
    *)
      echo "make_src: without git the copy must lie under build/" >&2
      exit 1
      ;;
  esac
  rm -rf "$destination"
  mkdir -p "$destination"
  cp -r "${sources[@]}" "$destination"
fi

# PATCHES
patches=(eco/patches/*.patch)
if [ ! -e "${patches[0]}" ]; then
  echo "make_src: no patch in eco/patches" >&2
  exit 1
fi
for patch_file in "${patches[@]}"; do
  echo "make_src: applying $patch_file"
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$destination" -i "$root/$patch_file"
done

# CASES
# Cases are removed first so that none is left from the frozen model.
rm -f "$destination"/tests/cases/*.hex
(cd "$destination" && python3 model/gen_cases.py)
(cd "$destination" && python3 model/test_model.py)

# DESIGN DESCRIPTION
# The copy keeps its own description, with paths inside the copy, for the project's checks that
# run there (the switch check takes the bench from tb/ where it runs).
cp "$destination/design.json" "$destination/design.local.json"

# The frozen bench reads its cases from tests/cases/ under the directory it runs in, which
# for signoff is the root. CASE_FOLDER names the copy's cases for a bench that reads it.
python3 - "$destination/design.json" "$prefix" << 'EOF'
import json
import re
import sys
from pathlib import Path

path, prefix = Path(sys.argv[1]), sys.argv[2]
copied = re.compile(r"(rtl|tb|model|tests|constraints)/")


def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and copied.match(value):
        return f"{prefix}/{value}"
    return value


design = moved(json.loads(path.read_text()))
bench = design["bench"]
folder = f'"{prefix}/tests/cases/"'
defines = bench.get("defines") or {}
if isinstance(defines, dict):
    defines["CASE_FOLDER"] = folder
else:
    defines = [*defines, f"CASE_FOLDER={folder}"]
bench["defines"] = defines
path.write_text(json.dumps(design, indent=2) + "\n")
EOF

echo "make_src: $prefix is ready"
