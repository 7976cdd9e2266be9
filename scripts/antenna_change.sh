#!/usr/bin/env bash
# ============================================================================
# antenna_change.sh
# Antenna ratios of the changed nets, before and after
# ============================================================================

# bash scripts/antenna_change.sh BEFORE_DIR AFTER_DIR NETS OUTPUT.rst [THREADS]
# BEFORE_DIR and AFTER_DIR hold 6_final.odb, 6_final.def and 6_final.gds.
# The strict deck must have been written by antenna_strict.sh on the
# changed top, into build/antenna_strict/bulldog_var_eco2.

set -uo pipefail
repository=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "ANTENNA CHANGE FAIL $*"
  exit 1
}

[ $# -ge 4 ] || fail "usage: antenna_change.sh BEFORE_DIR AFTER_DIR NETS OUTPUT.rst [THREADS]"
before=$1
after=$2
nets=$3
output=$4
threads=${5:-4}
deck=$repository/build/antenna_strict/bulldog_var_eco2/strict_antenna.drc
work=$repository/build/antenna_change
python=${PYTHON_EXE:-python3}

for file in "$before"/6_final.odb "$before"/6_final.def "$before"/6_final.gds \
            "$after"/6_final.odb "$after"/6_final.def "$after"/6_final.gds "$nets" "$deck"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# Nets of the change that release 1.3 already had
grep -v frame_parity "$nets" > "$work/nets_before.txt"
cp "$nets" "$work/nets_after.txt"

for side in before after; do
  folder=$before
  [ $side = after ] && folder=$after
  ANTENNA_ODB=$folder/6_final.odb ANTENNA_NETS=$work/nets_$side.txt ANTENNA_TABLE=$work/${side}_check.tsv \
    openroad -no_init -exit "$repository/scripts/antenna_ratios.tcl" > "$work/${side}_check.log" 2>&1 \
    || fail "check_antennas table of the $side side, see $work/${side}_check.log"
  "$python" "$repository/scripts/antenna_strict.py" --report "$work/${side}_gates.lyrdb" --top bulldog_var \
    --gate-table "$work/${side}_strict.tsv" --deck "$deck" --gds "$folder/6_final.gds" \
    --def "$folder/6_final.def" --nets "$work/nets_$side.txt" --threads "$threads" \
    > "$work/${side}_strict.log" 2>&1
  [ -s "$work/${side}_strict.tsv" ] || fail "strict gate table of the $side side, see $work/${side}_strict.log"
done

python3 "$repository/scripts/antenna_ratio_list.py" --nets "$work/nets_after.txt" \
  --strict-before "$work/before_strict.tsv" --strict-after "$work/after_strict.tsv" \
  --check-before "$work/before_check.tsv" --check-after "$work/after_check.tsv" --output "$output"
