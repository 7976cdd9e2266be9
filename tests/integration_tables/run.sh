#!/usr/bin/env bash
# ============================================================================
# run.sh
# Integration table generators on good and broken inputs
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco/6_final.odb}
lef=$root/views/release_1_2/bulldog_var.lef

fail() {
  echo "integration tables rejects: $*"
  echo "integration tables rejects: FAIL"
  exit 1
}

[ -f "$database" ] || fail "missing $database"
[ -f "$lef" ] || fail "missing $lef"
command -v openroad > /dev/null || fail "openroad is not on PATH"
work=$(mktemp -d "${TMPDIR:-/tmp}/integration_tables.XXXXXX")
trap 'rm -rf "$work"' EXIT

generator() {
  openroad -python -exit "$root/scripts/$1" "${@:2}"
}

passes() {
  local name=$1
  shift
  generator "$@" > "$work/$name.log" 2>&1 || { tail -5 "$work/$name.log"; fail "$name fails"; }
}

rejects() {
  local name=$1 pattern=$2
  shift 2
  if generator "$@" > "$work/$name.log" 2>&1; then
    fail "$name passes"
  fi
  grep -q "$pattern" "$work/$name.log" || { tail -5 "$work/$name.log"; fail "$name fails without '$pattern'"; }
  echo "fails on $name, as it must"
}

# ============================================================================
# Broken databases
# ============================================================================

cat > "$work/edit.py" <<'PYTHON'
import sys

import odb

source, target, edit = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

def loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]

if edit == "open_input":
    # Cut the D pin of the register behind s_axis_tdata[0]
    net = block.findBTerm("s_axis_tdata[0]").getNet()
    while True:
        load = loads(net)[0]
        if load.getInst().getMaster().isSequential():
            load.disconnect()
            break
        net = [iterm for iterm in load.getInst().getITerms() if iterm.isOutputSignal()][0].getNet()
elif edit == "open_output":
    # Cut the Q pin of the register behind m_axis_tdata[0]
    net = block.findBTerm("m_axis_tdata[0]").getNet()
    while True:
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0]
        if driver.getInst().getMaster().isSequential():
            driver.disconnect()
            break
        net = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()][0].getNet()
elif edit == "stray_blockage":
    odb.dbBlockage_create(block, 600000, 300000, 620000, 320000)
else:
    sys.exit(f"unknown edit {edit}")
odb.write_db(db, target)
PYTHON

for edit in open_input open_output stray_blockage; do
  openroad -python -exit "$work/edit.py" "$database" "$work/$edit.odb" "$edit" > "$work/$edit.edit.log" 2>&1 \
    && [ -f "$work/$edit.odb" ] || fail "could not write the $edit database"
done

# ============================================================================
# Pin map
# ============================================================================

printf 'Notes\n\nAppendix A Pin positions\n========================\n' > "$work/pins.rst"
passes pin_map_write pin_map.py "$database" test "$work/pins.rst" --release 1.4 --previous "$lef" "release 1.2"
passes pin_map_same pin_map.py "$database" test "$work/pins.rst" --release 1.4 --previous "$lef" "release 1.2" --check
tr '\n' ' ' < "$work/pins.rst" | grep -q "Every pin stands where release 1.2 has it" \
  || fail "no comparison sentence in the appendix"

python3 - "$work/pins.rst" "$work/pins_moved.rst" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
row = re.search(r"^(\d+\.\d\d)(\s)", text, re.M)
moved = f"{float(row.group(1)) + 0.96:.2f}"
open(sys.argv[2], "w").write(text[:row.start()] + moved + text[row.start() + len(row.group(1)):])
PYTHON
rejects pin_map_moved_row "differs from the one" pin_map.py "$database" test "$work/pins_moved.rst" \
  --release 1.4 --previous "$lef" "release 1.2" --check

pin=$(grep -m1 -n '^  PIN m_axis_tdata\[61\]$' "$lef" | cut -d: -f1)
rect=$(awk -v start="$pin" 'NR > start && /^ *RECT/ { print NR; exit }' "$lef")
sed "${rect}s/RECT *\([0-9.]*\) /RECT 721.38 /" "$lef" | sed "${rect}s/ \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) ;/ \1 721.58 \3 ;/" > "$work/moved.lef"
sed "${rect}s/RECT */RECT x/" "$lef" > "$work/broken.lef"
cp "$work/pins.rst" "$work/pins_lef.rst"
passes pin_map_moved_lef pin_map.py "$database" test "$work/pins_lef.rst" --release 1.4 --previous "$work/moved.lef" "release 1.2"
tr '\n' ' ' < "$work/pins_lef.rst" | grep -q "1 pin differs: m_axis_tdata\[61\] (721.48 to 720.48 on the top edge)" \
  || fail "the moved pin of the LEF copy is not named"
echo "names the moved pin of the LEF copy, as it must"
rejects pin_map_broken_lef "line not parsed" pin_map.py "$database" test "$work/pins.rst" \
  --release 1.4 --previous "$work/broken.lef" "release 1.2"
rejects pin_map_no_database "no such file" pin_map.py "$work/none.odb" test "$work/pins.rst"

# ============================================================================
# Register distances
# ============================================================================

generator port_registers.py "$database" "$work/registers.txt" > "$work/registers.log" 2>&1 \
  || fail "port_registers fails on $database"
{
  printf 'Notes\n\n2.1 Pin map\n-----------\n\n'
  grep '^=\|^Ports\|^s_axis\|^m_axis' "$work/registers.log"
  printf '\n2.2 Tile pins\n------------\n'
} > "$work/registers.rst"
passes registers_same port_registers.py "$database" "$work/registers.txt" --check "$work/registers.rst"
python3 - "$work/registers.rst" "$work/registers_changed.rst" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
row = re.search(r"^s_axis .*?  (\d+\.\d)  ", text, re.M)
changed = f"{float(row.group(1)) + 0.1:.1f}"
open(sys.argv[2], "w").write(text[:row.start(1)] + changed + text[row.end(1):])
PYTHON
rejects registers_changed_median "differs from the one above" port_registers.py "$database" "$work/registers.txt" \
  --check "$work/registers_changed.rst"
rejects registers_open_input "not the D pin of a register\|reaches 0 registers" port_registers.py \
  "$work/open_input.odb" "$work/registers.txt"
rejects registers_open_output "drivers\|not the Q pin" port_registers.py "$work/open_output.odb" "$work/registers.txt"
rejects registers_no_database "no such file" port_registers.py "$work/none.odb" "$work/registers.txt"

# ============================================================================
# Keep-outs
# ============================================================================

generator keepout_table.py "$database" > "$work/keepouts.log" 2>&1 || fail "keepout_table fails on $database"
{
  printf 'Notes\n\n3 Keep-outs\n===========\n\n'
  sed -n '/^====/,$p' "$work/keepouts.log"
  printf '\n4 Supply\n========\n'
} > "$work/keepouts.rst"
passes keepouts_same keepout_table.py "$database" --check "$work/keepouts.rst"
sed 's/71\.56 um of each/71.57 um of each/' "$work/keepouts.rst" > "$work/keepouts_changed.rst"
cmp -s "$work/keepouts.rst" "$work/keepouts_changed.rst" && fail "the pin channel row was not changed"
rejects keepouts_changed_row "differs from the one above" keepout_table.py "$database" --check "$work/keepouts_changed.rst"
rejects keepouts_stray_blockage "encloses 0 macros" keepout_table.py "$work/stray_blockage.odb"
rejects keepouts_no_database "no such file" keepout_table.py "$work/none.odb"

echo "integration tables rejects: PASS"
