#!/bin/bash
# ============================================================================
# equivalence.sh
# Equivalence proof of top mutant 7 with a control
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants

if [ $# -gt 0 ]; then
  work=$1
  mkdir -p "$work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/mutant_proof.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi

for tool in yosys patch; do
  if ! command -v $tool > /dev/null; then
    echo "equivalence: missing tool $tool"
    echo "equivalence: FAIL"
    exit 1
  fi
done

reduction_files="rtl/bulldog_pkg.sv rtl/clock_gate.sv rtl/reduction_argmax.sv rtl/center_reduction.sv"

# ============================================================================
# Proof of one patched copy against the RTL
# ============================================================================

# Every register and net of center_reduction is matched by name, and the
# clock gates stay black boxes on both sides. Prints proved, differs or error.
prove() {
  local name=$1
  local patch_file=$2
  local copy=$work/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  if ! patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$here/$patch_file" > "$copy/patch.log" 2>&1; then
    echo "error"
    return
  fi

  local gold_files=""
  local gate_files=""
  for file in $reduction_files; do
    gold_files="$gold_files $root/$file"
    gate_files="$gate_files $copy/$file"
  done

  cat > "$copy/prove.ys" << EOF
read_verilog -sv -lib $root/tests/scan/sg13g2_slgcp_1.v
read_slang --top center_reduction $gold_files
hierarchy -top center_reduction
proc
flatten
async2sync
opt_clean
rename center_reduction gold
design -stash gold

read_verilog -sv -lib $root/tests/scan/sg13g2_slgcp_1.v
read_slang --top center_reduction $gate_files
hierarchy -top center_reduction
proc
flatten
async2sync
opt_clean
rename center_reduction gate
design -stash gate

read_verilog -sv -lib $root/tests/scan/sg13g2_slgcp_1.v
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status -assert
EOF

  yosys -q -l "$copy/prove.log" "$copy/prove.ys" > "$copy/prove.out" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q 'Equivalence successfully proven!' "$copy/prove.log"; then
    echo "proved"
  elif [ $status -ne 0 ] && grep -q 'Found [0-9]* unproven \$equiv cells' "$copy/prove.log" \
      && grep -q 'ERROR: Found [0-9]* unproven \$equiv cells in .equiv_status -assert.' "$copy/prove.log"; then
    echo "differs"
  else
    echo "error"
  fi
}

# ============================================================================
# Mutant and control
# ============================================================================

# The control inverts the sign bit of the same compare, which must not prove.
mutant=$(prove top_7 top_7.patch)
control=$(prove top_7_control top_7_control.patch)
printf '%-70s %s\n' "top 7: bit 4 of lane 9's total_q inverted in 'total_q[lane] < 0'" "$mutant"
printf '%-70s %s\n' "control: bit 10 of lane 9's total_q inverted in 'total_q[lane] < 0'" "$control"

if [ "$mutant" != "proved" ] || [ "$control" != "differs" ]; then
  for name in top_7 top_7_control; do
    grep -m 3 'ERROR' "$work/$name/prove.log" 2> /dev/null | sed 's/^/    /'
  done
  echo "equivalence: FAIL"
  exit 1
fi
echo "equivalence: PASS"
