#!/usr/bin/env bash
# ============================================================================
# eco_sources.sh
# Patched copy of the sources for the frame-parity change
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

copy=${ECO_COPY:-build/eco2/src}
patch_dir=${ECO_PATCHES:-eco}
[ -n "$copy" ] || { echo "eco_sources: ECO_COPY is empty" >&2; exit 1; }

# Rejects: a patch whose context was changed, and an empty patch folder,
# must both stop the copy.
if [ "${1:-}" = "--rejects" ]; then
  rejects=build/eco2/rejects
  rm -rf "$rejects"
  mkdir -p "$rejects/changed" "$rejects/empty"
  first=$(ls eco/*.patch | head -1)
  sed '0,/^ endmodule$/s//  endmodule/' "$first" > "$rejects/changed/$(basename "$first")"
  broken=0
  for case_name in changed empty; do
    if ECO_PATCHES="$rejects/$case_name" ECO_COPY="$rejects/src" bash "$0" > "$rejects/$case_name.log" 2>&1; then
      echo "rejects: the copy with the $case_name patch folder was made, so the script cannot fail"
      broken=1
    else
      echo "rejects: $case_name patch folder stopped the copy as it must"
      grep '^eco_sources:' "$rejects/$case_name.log" | sed 's/^/    /'
    fi
  done
  exit $broken
fi

# Fresh copy of release 1.3's sources
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r rtl tb model design.json "$copy/"
cp -r tests/cases tests/reduction_latency tests/feeder_reset tests/scan "$copy/tests/"
cp tests/test_model.py tests/test_model_tie.py "$copy/tests/"

# Patches in name order
shopt -s nullglob
patches=("$patch_dir"/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco_sources: no patches in $patch_dir" >&2
  exit 1
fi
for patch_file in "${patches[@]}"; do
  echo "applying $patch_file"
  if ! patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$patch_file"; then
    echo "eco_sources: $patch_file does not apply to $copy" >&2
    exit 1
  fi
done

# Cases from the patched model
python3 "$copy/model/generate_cases.py"

# The bench runs from the project's root, so the copy's design names its
# files by their path from there.
python3 - "$copy" <<'PYTHON'
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
design_file = copy / "design.json"
design = json.loads(design_file.read_text())


def moved(path):
    return str(copy / path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
design_file.write_text(json.dumps(design, indent=2) + "\n")
PYTHON
echo "patched sources in $copy"
