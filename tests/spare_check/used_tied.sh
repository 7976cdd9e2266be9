#!/usr/bin/env bash
# ============================================================================
# used_tied.sh
# Spare check of a change, and of a copy with one used input tied
# ============================================================================

# bash tests/spare_check/used_tied.sh DB RECORD GROUPS USED
# The check must pass on the changed layout with --used, and fail on a copy
# in which one input of the last used spare is tied back to its group's
# tie-low cell, naming that pin.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "used spare rejects: $*"
  echo "used spare rejects: FAIL"
  exit 1
}

[ $# -eq 4 ] || fail "usage: used_tied.sh DB RECORD GROUPS USED"
database=$1
record=$2
groups=$3
used=$4
[ -f "$database" ] || fail "missing database $database"
[ -f "$record" ] || fail "missing record $record"
command -v openroad > /dev/null || fail "missing tool openroad"
work=$(mktemp -d "${TMPDIR:-/tmp}/spare_used.XXXXXX")
trap 'rm -rf "$work"' EXIT

check() {
  openroad -python -exit "$root/scripts/spare_check.py" -- --odb "$1" --record "$record" \
    --groups "$groups" --used "$used" > "$2" 2>&1
}

check "$database" "$work/good.log" || { tail -5 "$work/good.log"; fail "the changed layout does not pass"; }
echo "used spare rejects: changed layout passes"

# Copy with one input of the last used spare back on its group's tie-low
victim=${used##*,}
cat > "$work/tie.py" <<PYTHON
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, "$database")
block = db.getChip().getBlock()
inst = block.findInst("$victim")
if inst is None:
    sys.exit("no instance $victim")
group = "_".join("$victim".split("_")[:3])
tie = block.findNet(group + "_tielo_0_net")
if tie is None:
    sys.exit("no tie-low net of " + group)
inst.setDoNotTouch(False)
for iterm in inst.getITerms():
    if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getName() != tie.getName():
        net = iterm.getNet()
        net.setDoNotTouch(False)
        tie.setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(tie)
        print("$victim/" + iterm.getMTerm().getName())
        break
else:
    sys.exit("$victim has no input off the ties")
odb.write_db(db, "$work/tied.odb")
PYTHON
pin=$(openroad -python -exit "$work/tie.py" 2>"$work/tie.err" | tail -1)
[ -f "$work/tied.odb" ] || { cat "$work/tie.err"; fail "copy not made"; }

if check "$work/tied.odb" "$work/tied.log"; then
  fail "the copy with $pin tied passes"
fi
grep -q "used spare input $pin is still tied" "$work/tied.log" || { tail -5 "$work/tied.log"; fail "the failure does not name $pin"; }
echo "used spare rejects: copy with $pin tied fails"
echo "used spare rejects: PASS"
