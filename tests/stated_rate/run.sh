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
# slower, so the default optimization is kept for the 27 runs.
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
  echo "$title: $(describe "$verdict")$note ($(cat "$work/$name.seconds") s)"
  grep -E '^(shape:|words:|fill after|mean result|frame from|over limit:|expected word)' "$work/$name.log" \
    | sed 's/^/    /'
  grep -m 3 -e '^mismatch: ' -e '^time-out: ' -e '^case error: ' "$work/$name.log" | sed 's/^/    /'
  grep -v '^- ' "$work/$name.log" | tail -1 | sed 's/^/    /'
}

describe() {
  case $1 in
    pass)  echo "pass" ;;
    limit) echo "fail, fill over the limit" ;;
    word)  echo "fail, word check" ;;
    *)     echo "error, no verdict" ;;
  esac
}

# The fill moves by a fraction of a cycle with the clk_fab phase, because a
# result is taken only at a clk_fab edge.
phases="0.600 1.850 3.100 4.350 5.600 6.850 8.100 9.350"

# Runs one frame shape at stated spacing over the phases and prints one
# line a phase and the range. Sets sweep_verdict (pass, limit or error),
# sweep_worst, sweep_ceiling and sweep_interval.
sweep() {
  local shape=$1
  local title=$2
  local index=0
  local verdict fill ceiling interval lowest=""
  sweep_verdict=pass
  sweep_worst=""
  sweep_ceiling=0
  sweep_interval=""
  echo "$title, limit 300, $(echo $phases | wc -w) clk_fab phases:"
  for phase in $phases; do
    index=$((index + 1))
    verdict=$(run "${shape}_$index" +shape=$shape +spacing=stated +limit=300 +fab_start=$phase)
    fill=$(sed -n 's/^fill after the last snapshot: \([0-9.]*\) clk_core cycles (\([0-9]*\))$/\1/p' \
      "$work/${shape}_$index.log")
    ceiling=$(sed -n 's/^fill after the last snapshot: \([0-9.]*\) clk_core cycles (\([0-9]*\))$/\2/p' \
      "$work/${shape}_$index.log")
    interval=$(sed -n 's/^mean result interval: \([0-9.]*\) clk_core cycles$/\1/p' "$work/${shape}_$index.log")
    echo "    clk_fab from $phase ns: $(describe "$verdict"), fill ${fill:-none}," \
      "result interval ${interval:-none} ($(cat "$work/${shape}_$index.seconds") s)"
    if [ "$verdict" = "error" ] || [ "$verdict" = "word" ] || [ -z "$fill" ] || [ -z "$ceiling" ] \
      || [ -z "$interval" ]; then
      grep -m 3 -e '^mismatch: ' -e '^time-out: ' -e '^case error: ' "$work/${shape}_$index.log" | sed 's/^/        /'
      grep -v '^- ' "$work/${shape}_$index.log" | tail -1 | sed 's/^/        /'
      sweep_verdict=error
      continue
    fi
    [ "$verdict" = "limit" ] && [ "$sweep_verdict" = "pass" ] && sweep_verdict=limit
    if [ -z "$sweep_worst" ] || awk -v a="$fill" -v b="$sweep_worst" 'BEGIN { exit !(a > b) }'; then
      sweep_worst=$fill
    fi
    if [ -z "$lowest" ] || awk -v a="$fill" -v b="$lowest" 'BEGIN { exit !(a < b) }'; then
      lowest=$fill
    fi
    [ "$ceiling" -gt "$sweep_ceiling" ] && sweep_ceiling=$ceiling
    if [ -z "$sweep_interval" ] || awk -v a="$interval" -v b="$sweep_interval" 'BEGIN { exit !(a > b) }'; then
      sweep_interval=$interval
    fi
  done
  if [ "$sweep_verdict" = "error" ]; then
    echo "    error, no verdict"
  else
    echo "    fill $lowest to $sweep_worst clk_core cycles, $(describe "$sweep_verdict")"
  fi
}

broken=0

# The check is the worst shape: a core reset from idle, the configuration
# packet from the first cycle after it and the detections right behind it.
sweep reset "stated rate behind a core reset and its configuration"
stated=$sweep_verdict
if [ "$stated" != "error" ]; then
  echo "FIGURE stated_rate_fill $sweep_ceiling"
  echo "FIGURE result_interval $sweep_interval"
fi

# Figures only, for the two later starts of a frame
sweep configuration "stated rate behind a configuration"
[ "$sweep_verdict" = "error" ] && broken=1
sweep settled "stated rate, first header 100 cycles after the configuration"
[ "$sweep_verdict" = "error" ] && broken=1

spaced=$(run spaced +spacing=86 +limit=300)
show spaced "86-cycle spacing behind a core reset, limit 300" "$spaced" " (must pass)"
if [ "$spaced" != "pass" ]; then
  echo "86-cycle spacing within 300 cycles did not pass, so the measurement cannot pass"
  broken=1
fi

bound=$(run bound +spacing=86 +limit=150)
show bound "86-cycle spacing behind a core reset, limit 150" "$bound" " (must fail on the limit)"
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

if [ $broken -ne 0 ] || [ "$stated" = "error" ]; then
  echo "stated rate: FAIL, no verdict"
  exit 2
fi
if [ "$stated" = "limit" ]; then
  echo "stated rate: FAIL"
  exit 1
fi
echo "stated rate: PASS"
