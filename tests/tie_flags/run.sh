#!/bin/bash
# ============================================================================
# run.sh
# Tie-flag check of the cases and its bad inputs
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
check=$root/tests/tie_flags/tie_flags.py
work=$(mktemp -d "${TMPDIR:-/tmp}/tie_flags.XXXXXX")
trap 'rm -rf "$work"' EXIT
status=0

# Edits the results of a copy of the cases
edit_copy() {
  rm -rf "$work/cases"
  cp -r "$root/tests/cases" "$work/cases"
  python3 - "$work/cases" "$1" <<'PYTHON'
import sys
from pathlib import Path

cases, edit = Path(sys.argv[1]), sys.argv[2]
report, tie = 1 << 63, 1 << 60
for path in sorted(cases.glob("*/results.hex")):
    lines = path.read_text().splitlines()
    values = [int(line, 16) for line in lines]
    if edit == "report" and path.parent.name == "malformed":
        first = next(index for index, value in enumerate(values) if value & report)
        values[first] |= tie
    if edit == "cleared":
        values = [value & ~tie for value in values]
    lines = [f"{value:017x}" for value in values]
    if edit == "cleared" and path.parent.name == "workload":
        lines[5] = "0000000000000000g"
    path.write_text("".join(line + "\n" for line in lines))
if edit == "cleared":
    (cases / "full" / "results.hex").unlink()
PYTHON
}

# Runs the check on a copy that must fail with every message given
expect_fail() {
  local label=$1
  shift
  echo "== $label"
  python3 "$check" "$work/cases" > "$work/log" 2>&1
  local result=$?
  cat "$work/log"
  if [ $result -eq 0 ]; then
    echo "tie-flag check: $label passed, but must fail"
    status=1
  fi
  local message
  for message in "$@"; do
    if ! grep -qF "tie flags: $message" "$work/log"; then
      echo "tie-flag check: $label does not report \"$message\""
      status=1
    fi
  done
}

# ============================================================================
# Cases of the repository
# ============================================================================

echo "== tests/cases"
python3 "$check" "$root/tests/cases" || status=1

# ============================================================================
# Bad inputs
# ============================================================================

edit_copy report || exit 1
expect_fail "report word with bit 60" "malformed: report word 3 has bit 60 set"

edit_copy cleared || exit 1
expect_fail "every bit 60 cleared, unparsable line, missing file" \
  "workload: line 6 cannot be parsed" "full: missing" \
  "random: holds tie detections but no word has bit 60 set" \
  "malformed: holds tie detections but no word has bit 60 set" \
  "reset_core: holds tie detections but no word has bit 60 set" \
  "reset_fab: holds tie detections but no word has bit 60 set" \
  "reset_both: holds tie detections but no word has bit 60 set" \
  "reset_packet: holds tie detections but no word has bit 60 set"

if [ $status -ne 0 ]; then
  echo "tie-flag check: FAIL"
  exit 1
fi
echo "tie-flag check: PASS"
