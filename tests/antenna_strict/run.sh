#!/usr/bin/env bash
# ============================================================================
# run.sh
# Strict antenna check on test layouts and bad inputs
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/antenna_strict.sh
python=${PYTHON_EXE:-python3}
work=${1:-$(mktemp -d)}
mkdir -p "$work"
work=$(cd "$work" && pwd)
passed=0
failed=0

# ============================================================================
# Layouts
# ============================================================================

# 0.5 um2 of gate, so a 1000 um Metal2 wire gives a ratio near 400
layout() {
  local name=$1
  shift
  "$python" "$here/make_layout.py" "$work/$name.gds" "$@" || {
    echo "cannot build layout $name"
    exit 1
  }
}
layout long_wire --wire 1000
layout short_wire --wire 10
layout diode_metal1 --wire 1000 --diode metal1
layout diode_metal3 --wire 1000 --diode metal3

# expect NAME CODE PATTERN ARGUMENTS
expect() {
  local name=$1 wanted=$2 pattern=$3 code verdict
  shift 3
  bash "$check" --threads 1 --work "$work/$name" "$@" >"$work/$name.out" 2>&1
  code=$?
  verdict=$(grep -m1 '^ANTENNA \(PASS\|FAIL\)' "$work/$name.out")
  if [ "$code" -eq "$wanted" ] && grep -q -- "$pattern" "$work/$name.out"; then
    passed=$((passed + 1))
    echo "ok    $name: exit $code, ${verdict:-no verdict}"
  else
    failed=$((failed + 1))
    echo "WRONG $name: exit $code (expected $wanted and '$pattern'), ${verdict:-no verdict}"
  fi
}

# ============================================================================
# Antenna cases
# ============================================================================

expect long_wire 1 'ANTENNA FAIL antenna_case: 6 markers not waived on 1 gate (Ant.b_Metal2 1,' \
  --gds "$work/long_wire.gds" --top antenna_case
expect short_wire 0 'ANTENNA PASS antenna_case: no violation, largest metal ratio 4.72 of 200' \
  --gds "$work/short_wire.gds" --top antenna_case
expect diode_metal1 0 'ANTENNA PASS antenna_case: no violation, largest metal ratio 0.00 of 200' \
  --gds "$work/diode_metal1.gds" --top antenna_case

# The kit deck passes this gate, because a diode anywhere on the net lifts
# its limit for every layer.
expect diode_metal3 1 'ANTENNA FAIL antenna_case: 6 markers not waived on 1 gate (Ant.b_Metal2 1,' \
  --gds "$work/diode_metal3.gds" --top antenna_case

# ============================================================================
# Waiver lists
# ============================================================================

cat >"$work/waivers.txt" <<'EOF'
# rule          cell          x      y      ratio   reason
Ant.b_*         antenna_case  1.000  0.500  400.72  Test wire, measured at its full length
EOF
cat >"$work/waivers_low.txt" <<'EOF'
Ant.b_*         antenna_case  1.000  0.500  220     Waived ratio below the measured one
EOF
cat >"$work/waivers_malformed.txt" <<'EOF'
Ant.b_Metal2    antenna_case  1.000  0.500
EOF
expect waived 0 'ANTENNA PASS antenna_case: 6 waived markers' \
  --gds "$work/long_wire.gds" --top antenna_case --waivers "$work/waivers.txt"
expect waived_below_ratio 1 'NOT WAIVED, above 220.00 waived on line 1' \
  --gds "$work/long_wire.gds" --top antenna_case --waivers "$work/waivers_low.txt"
expect waivers_malformed 2 'ANTENNA FAIL waiver list line 1' \
  --gds "$work/long_wire.gds" --top antenna_case --waivers "$work/waivers_malformed.txt"
expect waivers_missing 2 'ANTENNA FAIL waiver list .* not found' \
  --gds "$work/long_wire.gds" --top antenna_case --waivers "$work/no_such_list.txt"

# ============================================================================
# Inputs and runs that must fail
# ============================================================================

expect gds_missing 2 'ANTENNA FAIL GDS .* not found' --gds "$work/no_such.gds" --top antenna_case
expect top_cell_wrong 2 'ANTENNA FAIL klayout exited with status' \
  --gds "$work/long_wire.gds" --top no_such_cell

# Stand-ins for klayout that hang, crash or write a broken report
stand_in=$work/stand_in
mkdir -p "$stand_in/hang" "$stand_in/crash" "$stand_in/truncated"
printf '#!/bin/sh\nexec sleep 60\n' >"$stand_in/hang/klayout"
printf '#!/bin/sh\necho "ERROR: stand-in crash"\nexit 3\n' >"$stand_in/crash/klayout"
cat >"$stand_in/truncated/klayout" <<'EOF'
#!/bin/sh
for argument in "$@"; do
  case $argument in report=*) report=${argument#report=} ;; esac
done
printf '<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <categories>\n' >"$report"
echo "Executing rule Ant.i"
EOF
chmod +x "$stand_in"/*/klayout
PATH=$stand_in/hang:$PATH expect klayout_hangs 2 'ANTENNA FAIL klayout timed out after 2 s' \
  --gds "$work/short_wire.gds" --top antenna_case --timeout 2
PATH=$stand_in/crash:$PATH expect klayout_crashes 2 'ANTENNA FAIL klayout exited with status 3' \
  --gds "$work/short_wire.gds" --top antenna_case
PATH=$stand_in/truncated:$PATH expect report_truncated 2 'ANTENNA FAIL report .* unreadable' \
  --gds "$work/short_wire.gds" --top antenna_case

# A complete report of the short wire without the largest-ratio record
mkdir -p "$stand_in/no_record"
cat >"$stand_in/no_record/klayout" <<EOF
#!/bin/sh
for argument in "\$@"; do
  case \$argument in report=*) report=\${argument#report=} ;; esac
done
"$python" - "$work/short_wire/antenna.lyrdb" "\$report" <<'SCRIPT'
import sys
import xml.etree.ElementTree as ElementTree
tree = ElementTree.parse(sys.argv[1])
for section, tag, field in (("categories", "category", "name"), ("items", "item", "category")):
    parent = tree.getroot().find(section)
    for element in parent.findall(tag):
        if element.findtext(field).strip("'").startswith("Worst."):
            parent.remove(element)
tree.write(sys.argv[2])
SCRIPT
echo "Executing rule Ant.i"
EOF
chmod +x "$stand_in/no_record/klayout"
PATH=$stand_in/no_record:$PATH expect report_without_record 2 'ANTENNA FAIL report lacks the largest m1_ratio' \
  --gds "$work/short_wire.gds" --top antenna_case

# A kit deck revision that the edits no longer match, made in the work folder
changed_kit=$work/changed_kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$changed_kit"
sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' \
  "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc" >"$changed_kit/antenna.drc"
PDK_ROOT=$work/changed_kit expect kit_deck_changed 2 'ANTENNA FAIL strict deck: .* (kit deck changed)' \
  --gds "$work/short_wire.gds" --top antenna_case

echo "antenna_strict: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
