#!/bin/bash
# ============================================================================
# top_run.sh
# Directed top runs against the surviving mutants
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ $# -gt 0 ]; then
  work=$1
  mkdir -p "$work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/top_mutant_runs.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi

fail() {
  echo "top mutant runs: $*"
  echo "top mutant runs: FAIL"
  exit 1
}

for tool in verilator patch timeout python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$root/tests/scan/sg13g2_slgcp_1.v" \
            "$root/tests/cases/reset_core/beats.hex" "$root/tests/cases/reset_core/results.hex"; do
  [ -f "$file" ] || fail "missing file $file"
done

rtl_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "cannot read the RTL list from design.json"

# Case name, patch (none for the clean RTL), testbench and change
cases=(
  "clean|-|idle_latency_tb|unmodified RTL"
  "top_95_boundary|top_95_boundary.patch|idle_latency_tb|1.1 draw 95: bit 1 of u_feeder.boundary inverted"
)

# ============================================================================
# One case: copy, patch, build, run
# ============================================================================

# Prints pass, fail or error. A fail counts only when the testbench itself
# reports mismatches, so a crash or a time-out is never taken as caught.
# The runs are short, so the C++ is built without optimization to shorten
# the build.
run_case() {
  local name=$1
  local patch_file=$2
  local bench=$3
  local copy=$work/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  if [ "$patch_file" != "-" ]; then
    if ! patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$here/$patch_file" > "$copy/patch.log" 2>&1; then
      echo "error"
      return
    fi
  fi

  local sources=()
  for file in $rtl_files; do
    sources+=("$copy/$file")
  done
  if ! verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --timescale 1ns/1ps --top-module "$bench" -I"$copy/rtl" --Mdir "$copy/obj" -o bench \
      "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$root/tests/scan/sg13g2_slgcp_1.v" "${sources[@]}" "$here/$bench.sv" > "$copy/build.log" 2>&1; then
    echo "error"
    return
  fi

  # The testbench reads its case from tests/cases, so it runs from the root.
  (cd "$root" && timeout 120 "$copy/obj/bench") > "$copy/run.log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$copy/run.log" | tail -1)
  if [ $status -ne 0 ]; then
    echo "error"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$copy/run.log"; then
    echo "pass"
  elif [[ "$last" == "BENCH FAIL: "* ]] && grep -q '^mismatch: ' "$copy/run.log"; then
    echo "fail"
  else
    echo "error"
  fi
}

show_logs() {
  local copy=$work/$1
  [ -f "$copy/patch.log" ] && sed 's/^/    /' "$copy/patch.log"
  [ -f "$copy/build.log" ] && grep '%Error' "$copy/build.log" | head -5 | sed 's/^/    /'
  [ -f "$copy/run.log" ] && grep -v '^- ' "$copy/run.log" | tail -12 | sed 's/^/    /'
}

# ============================================================================
# All cases
# ============================================================================

caught=0
missed=0
clean_ok=1

for entry in "${cases[@]}"; do
  IFS='|' read -r name patch_file bench change <<< "$entry"
  verdict=$(run_case "$name" "$patch_file" "$bench")
  if [ "$name" = "clean" ]; then
    if [ "$verdict" = "pass" ]; then
      printf '%-70s passes\n' "$change"
      grep '^idle gap' "$work/$name/run.log" | sed 's/^/    /'
    else
      printf '%-70s FAILS (%s)\n' "$change" "$verdict"
      show_logs "$name"
      clean_ok=0
    fi
  elif [ "$verdict" = "fail" ]; then
    printf '%-70s caught\n' "$change"
    grep '^mismatch: ' "$work/$name/run.log" | head -3 | sed 's/^/    /'
    caught=$((caught + 1))
  else
    printf '%-70s not caught (%s)\n' "$change" "$verdict"
    show_logs "$name"
    missed=$((missed + 1))
  fi
done

echo "top mutant runs: $caught caught, $missed not caught"
if [ $clean_ok -ne 1 ] || [ $missed -ne 0 ]; then
  echo "top mutant runs: FAIL"
  exit 1
fi
echo "top mutant runs: PASS"
