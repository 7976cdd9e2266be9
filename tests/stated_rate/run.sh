#!/bin/bash
# ============================================================================
# run.sh
# Frame fill at the stated rate, with its bad inputs
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/stated_rate
copy_name=build/eco2/src
copy=$root/$copy_name
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${1:-$root/build/stated_rate}

elapsed() {
  awk -v begin="$1" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f\n", end - begin }'
}

# Exit 1 is kept for the check's own verdict (every word right, the fill
# over its limit), so that a caller can tell a miss from a run that could
# not judge, which exits 2.
fail() {
  echo "stated rate: $*"
  echo "stated rate: FAIL, no verdict"
  exit 2
}

for tool in verilator timeout python3 make g++ awk; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -d "$copy/rtl" ] && [ -f "$copy/design.json" ] \
  || fail "no patched sources in $copy_name, run scripts/eco_sources.sh first"
for file in "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$root/tests/scan/sg13g2_slgcp_1.v" \
            "$root/tests/cases/workload/beats.hex" "$root/tests/cases/workload/results.hex" \
            "$here/stated_rate_tb.sv"; do
  [ -f "$file" ] || fail "missing file $file"
done

# The copy's design names its files by their path from the project's root.
rtl_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('$copy_name/design.json'))['files']))") \
  || fail "cannot read the RTL list from $copy_name/design.json"
sources=()
for file in $rtl_files; do
  [ -f "$root/$file" ] || fail "missing file $root/$file"
  sources+=("$root/$file")
done

# ============================================================================
# Build
# ============================================================================

# An unoptimized model builds about a second faster but runs five times
# slower, so the default optimization is kept for four runs.
mkdir -p "$work"
rm -rf "$work/obj"
start=$(date +%s.%N)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module stated_rate_tb -I"$copy/rtl" --Mdir "$work/obj" -o bench \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/tests/scan/sg13g2_slgcp_1.v" "${sources[@]}" "$here/stated_rate_tb.sv" > "$work/build.log" 2>&1 \
  || fail "the bench does not build on $copy_name, see $work/build.log"
[ -x "$work/obj/bench" ] || fail "the build left no bench in $work/obj"
echo "build: $(elapsed "$start") s on $copy_name"

# ============================================================================
# Runs
# ============================================================================

# Prints pass, limit (only the fill bound failed), word (only the word check
# failed) or error. A crash or a time-out is never taken as either failure.
run() {
  local name=$1
  shift
  local log=$work/$name.log
  local status
  local last
  local begin
  begin=$(date +%s.%N)
  (cd "$root" && timeout 120 "$work/obj/bench" "$@") > "$log" 2>&1
  status=$?
  elapsed "$begin" > "$work/$name.seconds"
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -ne 0 ] || grep -q -e '^time-out: ' -e '^case error: ' "$log"; then
    echo "error"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass"
  elif [[ "$last" == "BENCH FAIL: "* ]] && grep -q '^over limit: ' "$log" && ! grep -q '^mismatch: ' "$log"; then
    echo "limit"
  elif [[ "$last" == "BENCH FAIL: "* ]] && grep -q '^mismatch: ' "$log" && ! grep -q '^over limit: ' "$log"; then
    echo "word"
  else
    echo "error"
  fi
}

show() {
  local name=$1
  local title=$2
  local verdict=$3
  local note=$4
  case $verdict in
    pass)  verdict="pass" ;;
    limit) verdict="fail, fill over the limit" ;;
    word)  verdict="fail, word check" ;;
    *)     verdict="error, no verdict" ;;
  esac
  echo "$title: $verdict$note ($(cat "$work/$name.seconds") s)"
  grep -E '^(words:|fill after|mean result|frame from|FIGURE|over limit:|expected word)' "$work/$name.log" \
    | sed 's/^/    /'
  grep -m 3 -e '^mismatch: ' -e '^time-out: ' -e '^case error: ' "$work/$name.log" | sed 's/^/    /'
  grep -v '^- ' "$work/$name.log" | tail -1 | sed 's/^/    /'
}

broken=0

stated=$(run stated +spacing=stated +limit=300)
show stated "stated rate, limit 300" "$stated" ""

spaced=$(run spaced +spacing=86 +limit=300)
show spaced "86-cycle spacing, limit 300" "$spaced" " (must pass)"
if [ "$spaced" != "pass" ]; then
  echo "86-cycle spacing within 300 cycles did not pass, so the measurement cannot pass"
  broken=1
fi

bound=$(run bound +spacing=86 +limit=150)
show bound "86-cycle spacing, limit 150" "$bound" " (must fail on the limit)"
if [ "$bound" != "limit" ]; then
  echo "86-cycle spacing with a limit of 150 did not fail on the limit, so the limit cannot fail"
  broken=1
fi

corrupt=$(run corrupt +spacing=86 +limit=300 +corrupt=255)
show corrupt "86-cycle spacing, expected word 255 changed" "$corrupt" " (must fail on the word check)"
if [ "$corrupt" != "word" ]; then
  echo "a changed expected word did not fail the word check, so the word check cannot fail"
  broken=1
fi

if [ $broken -ne 0 ] || [ "$stated" = "error" ] || [ "$stated" = "word" ]; then
  echo "stated rate: FAIL, no verdict"
  exit 2
fi
if [ "$stated" = "limit" ]; then
  echo "stated rate: FAIL"
  exit 1
fi
echo "stated rate: PASS"
