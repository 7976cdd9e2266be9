#!/usr/bin/env bash
# ============================================================================
# run.sh
# Antenna ratio list on test blocks and bad inputs
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
scripts=$here/../../scripts
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
work=${1:-$(mktemp -d)}
mkdir -p "$work"
work=$(cd "$work" && pwd)
passed=0
failed=0

stop() {
  echo "cannot build the test inputs: $*"
  echo "antenna_ratio_list: FAIL"
  exit 1
}

command -v openroad >/dev/null || stop "openroad is not on PATH"
command -v klayout >/dev/null || stop "klayout is not on PATH"

# ============================================================================
# Test blocks
# ============================================================================

# n_wire joins u_load_a/A and u_load_b/A on a Metal3 trunk. The change taps
# u_load_c/A onto it. The long trunk puts about 125 um2 of Metal3 on 0.60 um2
# of gate, a ratio near 207.
block() {
  local name=$1
  shift
  "$python" "$here/make_case.py" "$work/$name" "$@" || stop "make_case.py $name"
  cat >"$work/$name.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $work/$name.def
write_db $work/$name.odb
EOF
  openroad -no_init -exit "$work/$name.tcl" >"$work/$name.odb.log" 2>&1 || stop "database of $name"
}
block before --wire 100
block after --wire 100 --tap
block long --wire 600 --tap
printf '# changed nets\nn_wire\nn_side\n' >"$work/nets.txt"

# The deck is the one antenna_strict.sh writes.
bash "$scripts/antenna_strict.sh" --gds "$work/before.gds" --top ratio_case --work "$work/strict" \
  --threads 1 >"$work/strict.log" 2>&1 || stop "antenna_strict.sh on the block before the change"
deck=$work/strict/strict_antenna.drc

check_table() {
  ANTENNA_ODB=$work/$1.odb ANTENNA_NETS=${2:-$work/nets.txt} ANTENNA_TABLE=$work/$1_check.tsv \
    openroad -no_init -exit "$scripts/antenna_ratios.tcl"
}
strict_table() {
  local name=$1
  shift
  "$python" "$scripts/antenna_strict.py" --report "$work/${name}_gates.lyrdb" --top ratio_case \
    --gate-table "$work/${name}_strict.tsv" --deck "$deck" --gds "$work/$name.gds" --def "$work/$name.def" \
    --nets "$work/nets.txt" --threads 1 "$@"
}
for name in before after long; do
  check_table "$name" >"$work/${name}_check.log" 2>&1 || stop "antenna_ratios.tcl on $name"
  # The long trunk fails the strict verdict and still gets its table.
  strict_table "$name" >"$work/${name}_strict.log" 2>&1
  [ $? -le 1 ] && [ -s "$work/${name}_strict.tsv" ] || stop "antenna_strict.py --gate-table on $name"
done

# ============================================================================
# Cases
# ============================================================================

# expect NAME CODE PATTERN LOG COMMAND...
expect() {
  local name=$1 wanted=$2 pattern=$3 log=$4 code
  shift 4
  "$@" >"$log" 2>&1
  code=$?
  if [ "$code" -eq "$wanted" ] && grep -q -- "$pattern" "$log"; then
    passed=$((passed + 1))
    echo "ok    $name: exit $code"
  else
    failed=$((failed + 1))
    echo "WRONG $name: exit $code (expected $wanted and '$pattern'), see $log"
  fi
}

# list NAME CODE PATTERN STRICT_AFTER CHECK_AFTER
list() {
  expect "$1" "$2" "$3" "$work/$1.out" "$python" "$scripts/antenna_ratio_list.py" --nets "$work/nets.txt" \
    --strict-before "$work/before_strict.tsv" --check-before "$work/before_check.tsv" \
    --strict-after "$4" --check-after "$5" --output "$work/$1.rst"
}

list good_pair 0 'ANTENNA RATIO LIST PASS' "$work/after_strict.tsv" "$work/after_check.tsv"
grep -q '``u_load_c/A`` \+new ' "$work/good_pair.rst" && passed=$((passed + 1)) ||
  { failed=$((failed + 1)); echo "WRONG good_pair: the tapped gate is not shown as new before"; }
list long_trunk 1 'u_load_a/A on n_wire is over the limit in strict after' \
  "$work/long_strict.tsv" "$work/long_check.tsv"

# One ratio raised over the limit in a copy of the good table
awk -F'\t' -v OFS='\t' '$2 == "u_load_b" && $3 == "A" { $13 = "200.5000" } { print }' \
  "$work/after_strict.tsv" >"$work/raised_strict.tsv"
list ratio_over_limit 1 'u_load_b/A on n_wire is over the limit in strict after' \
  "$work/raised_strict.tsv" "$work/after_check.tsv"
awk -F'\t' -v OFS='\t' '$2 == "u_load_c" && $5 == "Metal3" { $8 = "201.00" } { print }' \
  "$work/after_check.tsv" >"$work/raised_check.tsv"
list check_ratio_over_limit 1 'u_load_c/A on n_wire is over the limit in check after' \
  "$work/after_strict.tsv" "$work/raised_check.tsv"

# Tables cut short, in a row and at a row's end
head -c 300 "$work/after_strict.tsv" >"$work/cut_strict.tsv"
list truncated_in_row 1 'ANTENNA RATIO LIST FAIL: .*cut short' "$work/cut_strict.tsv" "$work/after_check.tsv"
head -n 3 "$work/after_check.tsv" >"$work/cut_check.tsv"
list truncated_at_row 1 'ANTENNA RATIO LIST FAIL: .*cut short' "$work/after_strict.tsv" "$work/cut_check.tsv"
awk -F'\t' -v OFS='\t' 'NR == 2 { $13 = "nan" } { print }' "$work/after_strict.tsv" >"$work/garbled_strict.tsv"
list unparsed_number 1 'ANTENNA RATIO LIST FAIL: .*unparsed' "$work/garbled_strict.tsv" "$work/after_check.tsv"
list missing_table 1 'ANTENNA RATIO LIST FAIL: .*unreadable' "$work/no_such.tsv" "$work/after_check.tsv"

# A gate that one check leaves out after the change
awk -F'\t' '$2 == "u_load_c" { next } /^# end of table/ { print "# end of table, " rows " rows"; next }
  NR > 1 { rows++ } { print }' "$work/after_check.tsv" >"$work/dropped_check.tsv"
list gate_left_out 1 'u_load_c/A on n_wire is missing from check after' \
  "$work/after_strict.tsv" "$work/dropped_check.tsv"

# ============================================================================
# Table writers on bad inputs
# ============================================================================

printf 'n_wire\nno_such_net\n' >"$work/wrong_nets.txt"
printf '# none\n' >"$work/empty_nets.txt"
expect check_unknown_net 1 'antenna_ratios: FAIL: net no_such_net is not in' "$work/check_unknown_net.out" \
  check_table after "$work/wrong_nets.txt"
expect check_empty_list 1 'antenna_ratios: FAIL: .* lists no net' "$work/check_empty_list.out" \
  check_table after "$work/empty_nets.txt"
expect check_no_database 1 'antenna_ratios: FAIL: .*missing.odb not found' "$work/check_no_database.out" \
  check_table missing

expect strict_kit_deck 2 'ANTENNA FAIL .* is not a strict deck' "$work/strict_kit_deck.out" \
  strict_table after --deck "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
expect strict_unknown_net 2 'ANTENNA FAIL DEF .* lacks the nets no_such_net' "$work/strict_unknown_net.out" \
  strict_table after --nets "$work/wrong_nets.txt"
sed 's/- u_load_a sg13g2_buf_1 + PLACED ( 4800 0 )/- u_load_a sg13g2_buf_1 + PLACED ( 5280 0 )/' \
  "$work/after.def" >"$work/moved.def"
expect strict_def_moved 2 'ANTENNA FAIL instance u_load_a stands at' "$work/strict_def_moved.out" \
  strict_table after --def "$work/moved.def"

echo "antenna_ratio_list: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
