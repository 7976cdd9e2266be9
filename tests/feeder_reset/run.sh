#!/bin/bash
# ============================================================================
# run.sh
# Core resets in every feeder step, recovery checked bit-exact
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/feeder_reset
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ $# -gt 0 ]; then
  work=$1
  mkdir -p "$work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/feeder_reset.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi

fail() {
  echo "feeder reset: $*"
  echo "feeder reset: FAIL"
  exit 1
}

for tool in verilator patch timeout python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$root/tests/scan/sg13g2_slgcp_1.v" \
            "$root/tests/cases/reset_core/beats.hex" "$root/tests/cases/reset_core/results.hex" \
            "$here/feeder_reset_tb.sv" "$here/mode_kept.patch" "$here/extra_credit.patch"; do
  [ -f "$file" ] || fail "missing file $file"
done

rtl_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "cannot read the RTL list from design.json"

# ============================================================================
# Build and run
# ============================================================================

# The runs are short, so the C++ is built without optimization to shorten
# the build.
build() {
  local name=$1
  local patch_file=$2
  local copy=$work/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  if [ "$patch_file" != "-" ]; then
    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$here/$patch_file" > "$copy/patch.log" 2>&1 \
      || return 1
  fi

  local sources=()
  for file in $rtl_files; do
    sources+=("$copy/$file")
  done
  verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module feeder_reset_tb -I"$copy/rtl" --Mdir "$copy/obj" -o bench \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$root/tests/scan/sg13g2_slgcp_1.v" "${sources[@]}" "$here/feeder_reset_tb.sv" > "$copy/build.log" 2>&1
}

# Prints pass, fail or error. A fail counts only when the testbench itself
# reports mismatches, so a crash or a time-out is never taken as one.
run() {
  local name=$1
  local log=$2
  shift 2
  (cd "$root" && timeout 300 "$work/$name/obj/bench" "$@") > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -ne 0 ]; then
    echo "error"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass"
  elif [[ "$last" == "BENCH FAIL: "* ]] && grep -q '^mismatch: ' "$log"; then
    echo "fail"
  else
    echo "error"
  fi
}

show() {
  grep -v '^- ' "$1" | tail -"$2" | sed 's/^/    /'
}

# ============================================================================
# Clean RTL, with m_axis_tready high and low
# ============================================================================

broken=0

build clean - || fail "the clean RTL does not build, see $work/clean/build.log"

# The two sweeps run side by side, one thread each
run clean "$work/clean.log" > "$work/clean.verdict" &
run clean "$work/clean_tready_low.log" +tready_low > "$work/clean_tready_low.verdict"
wait

verdict=$(cat "$work/clean.verdict")
echo "clean RTL: $verdict"
grep -E '^(resets:|first detection,|later detections,|passes:)' "$work/clean.log" | sed 's/^/    /'
if [ "$verdict" != "pass" ]; then
  show "$work/clean.log" 12
  broken=$((broken + 1))
fi

verdict=$(cat "$work/clean_tready_low.verdict")
echo "clean RTL, m_axis_tready low: $verdict"
grep -E '^(resets:|last detection |credit wait,|m_axis_tready |passes:)' "$work/clean_tready_low.log" | sed 's/^/    /'
if [ "$verdict" != "pass" ]; then
  show "$work/clean_tready_low.log" 12
  broken=$((broken + 1))
fi

# ============================================================================
# Bad inputs
# ============================================================================

# Bit 0 of the sixth expected word of segment 2 changed
verdict=$(run clean "$work/corrupt.log" +corrupt_row=21)
echo "clean RTL, one expected word changed: $verdict (must fail)"
grep -m 1 '^mismatch: ' "$work/corrupt.log" | sed 's/^/    /'
show "$work/corrupt.log" 2
[ "$verdict" = "fail" ] || broken=$((broken + 1))

# The feeder's mode kept through a core reset
if build mode_kept mode_kept.patch; then
  verdict=$(run mode_kept "$work/mode_kept.log")
  echo "feeder mode kept through a core reset: $verdict (must fail)"
  grep -m 1 '^mismatch: ' "$work/mode_kept.log" | sed 's/^/    /'
  show "$work/mode_kept.log" 2
  [ "$verdict" = "fail" ] || broken=$((broken + 1))

  verdict=$(run mode_kept "$work/mode_kept_tready_low.log" +tready_low)
  echo "feeder mode kept through a core reset, m_axis_tready low: $verdict (must fail)"
  grep -m 1 '^mismatch: ' "$work/mode_kept_tready_low.log" | sed 's/^/    /'
  show "$work/mode_kept_tready_low.log" 2
  [ "$verdict" = "fail" ] || broken=$((broken + 1))
else
  echo "feeder mode kept through a core reset: patch or build failed, see $work/mode_kept"
  broken=$((broken + 2))
fi

# One credit more than the FIFO holds. With m_axis_tready high the FIFO never
# fills, so only the sweep with m_axis_tready low can find it.
if build extra_credit extra_credit.patch; then
  verdict=$(run extra_credit "$work/extra_credit_tready_low.log" +tready_low)
  echo "one credit too many, m_axis_tready low: $verdict (must fail)"
  grep -m 1 '^mismatch: ' "$work/extra_credit_tready_low.log" | sed 's/^/    /'
  show "$work/extra_credit_tready_low.log" 2
  [ "$verdict" = "fail" ] || broken=$((broken + 1))
else
  echo "one credit too many: patch or build failed, see $work/extra_credit"
  broken=$((broken + 1))
fi

if [ $broken -ne 0 ]; then
  echo "feeder reset: FAIL"
  exit 1
fi
echo "feeder reset: PASS"
