#!/usr/bin/env bash
# ============================================================================
# run.sh
# LEF comparison on the committed views and on altered copies
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
reference=$root/views/release_1_2/resolver_tile.lef

fail() {
  echo "lef compare rejects: $*"
  echo "lef compare rejects: FAIL"
  exit 1
}

[ -f "$reference" ] || fail "missing $reference"
work=$(mktemp -d "${TMPDIR:-/tmp}/lef_compare.XXXXXX")
trap 'rm -rf "$work"' EXIT

python3 "$root/scripts/lef_compare.py" "$reference" "$reference" > "$work/same.log" 2>&1 \
  || fail "the reference differs from itself"

# A moved pin, a resized outline, a pin on another layer and a missing pin
first_rect=$(grep -m1 -n '^ *RECT' "$reference" | cut -d: -f1)
sed "${first_rect}s/RECT *\([0-9.]*\) *\([0-9.]*\)/RECT \1 9\2/" "$reference" > "$work/moved.lef"
sed 's/^\( *SIZE\) \([0-9.]*\) BY/\1 600.00 BY/' "$reference" > "$work/size.lef"
first_layer=$(grep -m1 -n '^ *LAYER Metal3' "$reference" | cut -d: -f1)
sed "${first_layer}s/Metal3/Metal2/" "$reference" > "$work/layer.lef"
python3 - "$reference" "$work/missing.lef" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN (\S+)$.*?^  END \1$\n", text, re.M | re.S)
open(sys.argv[2], "w").write(text[:pin.start()] + text[pin.end():])
PYTHON

for name in moved size layer missing; do
  if python3 "$root/scripts/lef_compare.py" "$reference" "$work/$name.lef" > "$work/$name.log" 2>&1; then
    fail "the comparison passes on the $name copy"
  fi
  grep -q '^LEF COMPARE FAIL' "$work/$name.log" || fail "no FAIL line on the $name copy"
  echo "lef compare fails on the $name copy, as it must"
done
echo "lef compare rejects: PASS"
