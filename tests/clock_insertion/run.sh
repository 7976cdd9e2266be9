#!/usr/bin/env bash
# ============================================================================
# run.sh
# Clock insertion table and comparison on release 1.3's top
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${INSERTION_LAYOUT:-$root/build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco}
corner=${INSERTION_TEST_CORNER:-fast}
work=$root/build/clock_insertion
cpus=${TEST_CPUS:-13-14}
misses=0

# The flow writes the corner parasitics as slow, nominal and fast.
case $corner in
  slow) wires=slow ;;
  typ)  wires=nominal ;;
  fast) wires=fast ;;
  *)    echo "unknown corner $corner"; echo "clock insertion test: FAIL"; exit 1 ;;
esac
database=$layout/6_final.odb
parasitics=$layout/6_1_fill_$wires.spef
for input in "$database" "$parasitics"; do
  if [ ! -f "$input" ]; then
    echo "missing $input"
    echo "clock insertion test: FAIL"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$work"/test_*

miss() {
  echo "MISS  $*"
  misses=$((misses + 1))
}

# session LABEL SPEF OUTPUT [CORNER]
session() {
  local started=$(date +%s) code
  INSERTION_DB=$database INSERTION_SPEF=$2 INSERTION_OUTPUT=$3 INSERTION_CORNER=${4:-$corner} \
    timeout 1800 taskset -c "$cpus" openroad -no_init -exit "$root/scripts/clock_insertion.tcl" \
    > "$work/test_$1.log" 2>&1
  code=$?
  grep -E "^CLOCK INSERTION (PASS|FAIL)" "$work/test_$1.log" | tail -n 1 | sed 's/^/  /'
  echo "  $1: exit $code after $(( $(date +%s) - started )) s"
  return $code
}

# compare LABEL EXIT PATTERN BEFORE AFTER [OPTIONS]
compare() {
  local label=$1 wanted=$2 pattern=$3 before=$4 after=$5 code
  shift 5
  python3 "$root/scripts/clock_insertion_compare.py" "$before" "$after" "$@" > "$work/test_$label.log" 2>&1
  code=$?
  tail -n 1 "$work/test_$label.log" | sed 's/^/  /'
  if [ $code -ne "$wanted" ]; then
    miss "$label: exit $code, expected $wanted"
  elif ! grep -qF -- "$pattern" "$work/test_$label.log"; then
    miss "$label: exit $code without '$pattern'"
  else
    echo "ok    $label: exit $code"
  fi
}

# ============================================================================
# Table of release 1.3
# ============================================================================

table=$work/test_release_$corner.tsv
if ! session table "$parasitics" "$table"; then
  miss "the session fails on release 1.3"
  echo "clock insertion test: FAIL, $misses miss(es)"
  exit 1
fi
sinks=$(grep -vc -e '^#' -e '^sink' "$table")
if [ "$sinks" -lt 1 ]; then
  miss "the table of release 1.3 holds no sink"
fi
echo "ok    table: $sinks sinks at $corner"

# ============================================================================
# Comparisons
# ============================================================================

# One arrival 2 ps late, one sink gone, one sink added, a line cut short
first=$(grep -v -e '^#' -e '^sink' "$table" | head -n 1 | cut -f 1)
awk -F '\t' -v OFS='\t' -v sink="$first" \
  '$1 == sink { $4 = sprintf("%.4f", $4 + 0.002) } { print }' "$table" > "$work/test_late.tsv"
awk -F '\t' -v sink="$first" '$1 != sink' "$table" > "$work/test_missing.tsv"
{ cat "$table"; printf 'spare_new/CLK\tclk_core\tregister\t1.0000\t0.9000\n'; } > "$work/test_added.tsv"
{ cat "$table"; printf 'spare_new/CLK\tclk_core\t1.0000\n'; } > "$work/test_short.tsv"

compare itself   0 "CLOCK COMPARE PASS"           "$table" "$table"
compare late     1 "$first: late"                 "$table" "$work/test_late.tsv"
compare missing  1 "$first: missing after"        "$table" "$work/test_missing.tsv"
compare added    1 "spare_new/CLK: new sink"      "$table" "$work/test_added.tsv"
compare allowed  0 "CLOCK COMPARE PASS"           "$table" "$work/test_added.tsv" --allow-new spare_new/CLK
compare short    2 "3 fields, expected 5"         "$table" "$work/test_short.tsv"

# ============================================================================
# Sessions on broken inputs
# ============================================================================

# A SPEF whose clock port net is renamed, and one without that net
sed '0,/^\*2 clk_core$/s//*2 clk_core_renamed/' "$parasitics" > "$work/test_renamed.spef"
awk '/^\*D_NET \*2 / { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
  "$parasitics" > "$work/test_dropped.spef"
if ! grep -q '^\*2 clk_core_renamed$' "$work/test_renamed.spef" \
   || [ "$(grep -c '^\*D_NET \*2 ' "$work/test_dropped.spef")" -ne 0 ]; then
  miss "the broken SPEF copies were not made"
fi

# expect_stop LABEL PATTERN SPEF [CORNER]
expect_stop() {
  if session "$1" "$3" "$work/test_$1.tsv" "${4:-}"; then
    miss "$1: the session passes"
  elif ! grep -qF -- "$2" "$work/test_$1.log"; then
    miss "$1: the session stops without '$2'"
  elif [ -e "$work/test_$1.tsv" ]; then
    miss "$1: a table was written"
  else
    echo "ok    $1: stopped"
  fi
}

expect_stop renamed_net    "SPEF warning"          "$work/test_renamed.spef"
expect_stop dropped_net    "have no parasitics"    "$work/test_dropped.spef"
expect_stop missing_spef   "missing input"         "$work/no_such.spef"
expect_stop unknown_corner "is not slow, typ or fast" "$parasitics" worst

rm -f "$work/test_renamed.spef" "$work/test_dropped.spef"
if [ "$misses" -ne 0 ]; then
  echo "clock insertion test: FAIL, $misses miss(es)"
  exit 1
fi
echo "clock insertion test: PASS"
