#!/usr/bin/env bash
# ============================================================================
# eco_sources.sh
# Patched copy of the sources for the frame-parity change
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

copy=${ECO_COPY:-build/eco2/src}
[ -n "$copy" ] || { echo "eco_sources: ECO_COPY is empty" >&2; exit 1; }

# Fresh copy of release 1.3's sources
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r rtl tb model design.json "$copy/"
cp -r tests/cases tests/reduction_latency tests/feeder_reset tests/scan "$copy/tests/"

# Patches in name order
shopt -s nullglob
patches=(eco/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco_sources: no patches in eco/" >&2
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
