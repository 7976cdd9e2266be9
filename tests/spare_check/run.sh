#!/usr/bin/env bash
# ============================================================================
# run.sh
# Spare check on a layout and on damaged copies
# ============================================================================

# bash tests/spare_check/run.sh DB RECORD GROUPS [USED]
# The check must pass on the layout and fail on each damaged copy. USED is a
# comma-separated list of spares that still hold their ties in DB, by default
# the flop, XOR and MUX of the first group in the record.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "spare check rejects: $*"
  echo "spare check rejects: FAIL"
  exit 1
}

[ $# -eq 3 ] || [ $# -eq 4 ] || fail "usage: run.sh DB RECORD GROUPS [USED]"
database=$1
record=$2
groups=$3
used=${4:-}
[ -f "$database" ] || fail "missing database $database"
[ -f "$record" ] || fail "missing record $record"
command -v openroad > /dev/null || fail "missing tool openroad"

work=$(mktemp -d "${TMPDIR:-/tmp}/spare_check.XXXXXX")
trap 'rm -rf "$work"' EXIT

check() {
  openroad -python -exit "$root/scripts/spare_check.py" -- --odb "$1" --record "$2" --groups "$3" "${@:4}" \
    > "$work/check.log" 2>&1
}

# ============================================================================
# Good layout
# ============================================================================

check "$database" "$record" "$groups" || { tail -20 "$work/check.log"; fail "the check fails on the layout"; }
grep -q '^SPARE CHECK PASS' "$work/check.log" || fail "no PASS line on the layout"
echo "spare check passes on the layout"

# ============================================================================
# Damaged copies
# ============================================================================

# A flop and a NAND of the first group in the record
flop=$(awk '$1 ~ /_flop_0$/ { print $1; exit }' "$record")
nand=$(awk '$1 ~ /_nand2_0$/ { print $1; exit }' "$record")
[ -n "$flop" ] && [ -n "$nand" ] || fail "the record names no flop or NAND"

damage() {
  local name=$1
  local edit=$2
  cat > "$work/$name.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set inst [\$block findInst $nand]
set flop [\$block findInst $flop]

# dont_touch would refuse the damage
foreach target [list \$inst \$flop] {
  \$target setDoNotTouch 0
  foreach iterm [\$target getITerms] {
    if {[\$iterm getNet] ne "NULL"} {
      [\$iterm getNet] setDoNotTouch 0
    }
  }
}
$edit
write_db $work/$name.odb
EOF
  openroad -exit "$work/$name.tcl" > "$work/$name.edit.log" 2>&1 || fail "cannot write the $name copy"
}

damage removed 'odb::dbInst_destroy $inst'
damage resized '$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]'
damage moved   'lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 4800}] $y'
damage untied  '[$inst findITerm A] disconnect'
damage reset   '[$flop findITerm RESET_B] disconnect'
damage gate_open '[[$block findInst [string map {_flop_0 _gate_0} [$flop getName]]] findITerm CLK] disconnect'
damage gated_flop 'set gate [$block findInst [string map {_flop_0 _gate_0} [$flop getName]]]
set gated [odb::dbNet_create $block spare_test_gated]
[$gate findITerm GCLK] connect $gated
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated'

cases=(
  "removed cell|$work/removed.odb|$record|$groups|was removed"
  "resized cell|$work/resized.odb|$record|$groups|was resized"
  "moved cell|$work/moved.odb|$record|$groups|moved from"
  "untied input|$work/untied.odb|$record|$groups|untied spare input"
  "untied flop reset|$work/reset.odb|$record|$groups|untied spare input"
  "spare clock gate off the tree|$work/gate_open.odb|$record|$groups|CLK reaches no clock port"
  "flop behind its idle gate|$work/gated_flop.odb|$record|$groups|GCLK drives a load"
  "group count one short of the specification|$database|$record|$((groups + 1))|groups, the specification"
)

# A record with one group left out and one unreadable line
group=$(echo "$flop" | sed 's/_flop_0$//')
grep -v "^${group}_" "$record" > "$work/short.txt"
echo "spare_garbled line" >> "$work/short.txt"
cases+=("record short by a group|$database|$work/short.txt|$groups|is in the layout but not in the record")
cases+=("unreadable record line|$database|$work/short.txt|$groups|cannot be read")

for entry in "${cases[@]}"; do
  IFS='|' read -r label db rec count message <<< "$entry"
  if check "$db" "$rec" "$count"; then
    fail "the check passes on: $label"
  fi
  grep -q "$message" "$work/check.log" || { tail -5 "$work/check.log"; fail "no '$message' on: $label"; }
  echo "spare check fails on: $label, as it must"
done

# ============================================================================
# Used spares left tied
# ============================================================================

# A change that uses a spare cuts its ties. Named as used while every tie is
# still in place, the spares must fail the check on each tied pin.
if [ -z "$used" ]; then
  used="${group}_flop_0,${group}_xor2_0,${group}_mux2_0"
fi
cat > "$work/tied.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
foreach name [split {$used} ,] {
  set inst [\$block findInst \$name]
  if {\$inst eq "NULL"} {
    puts "missing \$name"
    continue
  }
  foreach iterm [\$inst getITerms] {
    set net [\$iterm getNet]
    if {![\$iterm isInputSignal] || \$net eq "NULL"} {
      continue
    }
    foreach driver [\$net getITerms] {
      if {[\$driver isOutputSignal] && [string match sg13g2_tie* [[[\$driver getInst] getMaster] getName]]} {
        puts "tied \$name/[[\$iterm getMTerm] getName]"
      }
    }
  }
}
EOF
openroad -exit "$work/tied.tcl" > "$work/tied.log" 2>&1 || fail "cannot list the tied pins of $used"
! grep '^missing ' "$work/tied.log" || fail "a used spare is not in $database"
tied=$(awk '$1 == "tied" { print $2 }' "$work/tied.log")
[ -n "$tied" ] || fail "the spares $used hold no tied pin, so the case proves nothing"
echo "used spares still tied at:" $tied

if check "$database" "$record" "$groups" --used "$used"; then
  fail "the check passes on: used spares left tied ($used)"
fi
for pin in $tied; do
  grep -qF "$pin" "$work/check.log" || { tail -5 "$work/check.log"; fail "no '$pin' on: used spares left tied"; }
done
echo "spare check fails on: used spares left tied, as it must"
echo "spare check rejects: PASS"
