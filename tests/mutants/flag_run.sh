#!/bin/bash
# ============================================================================
# flag_run.sh
# Directed mutant runs on the tie-flag logic
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "flag mutant runs: $*"
  echo "flag mutant runs: FAIL"
  exit 1
}

usage="usage: flag_run.sh [--only name,...] [--expect name=caught|survived] [work folder]"

# Options
only=""
declare -A expect_given=()
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --only)
      [ $# -ge 2 ] || fail "$usage"
      only=",$2,"
      shift 2
      ;;
    --expect)
      [ $# -ge 2 ] || fail "$usage"
      [[ $2 =~ ^(flag_[a-z0-9_]+)=(caught|survived)$ ]] || fail "bad --expect $2"
      expect_given[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
      shift 2
      ;;
    -*)
      fail "$usage"
      ;;
    *)
      [ -z "$work" ] || fail "$usage"
      work=$1
      shift
      ;;
  esac
done

if [ -n "$work" ]; then
  mkdir -p "$work"
  work=$(cd "$work" && pwd)
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/flag_mutant_runs.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi

for tool in verilator make patch timeout python3 awk; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$root/tests/scan/sg13g2_slgcp_1.v" \
            "$root/tb/bulldog_var_tb.sv" "$root/tests/tie_flags/tie_flags.py"; do
  [ -f "$file" ] || fail "missing file $file"
done

# ============================================================================
# Mutants
# ============================================================================

# Name, expected verdict, bench runs and change. Each patch applies to
# rtl/. The random run with seed 1 holds the designed ties (two
# lanes of each group, two groups, two cycles), and the malformed run with
# seed 3 holds report words that follow a flagged detection. Bit 1 of
# group_tie plays every run, to show which of them hold a deciding tie
# inside group 1.
cases=(
  "clean|pass|-|RTL as in rtl/, no mutant"
  "flag_result_0|caught|random 1|bit 60 of the result word stuck at 0"
  "flag_result_1|caught|random 1|bit 60 of the result word stuck at 1"
  "flag_reports|caught|malformed 3|bit 60 select stuck at best_tie (reports)"
  "flag_equal_0|caught|random 1|R6 equal-magnitude condition stuck at 0"
  "flag_equal_1|caught|random 1|R6 equal-magnitude condition stuck at 1"
  "flag_take_0|caught|random 1|best_tie load on take stuck at 0"
  "flag_take_1|caught|random 1|best_tie load on take stuck at 1"
  "flag_reset|survived|random 1,reset_core 5,reset_both 7,reset_packet 8|best_tie reset value inverted"
  "flag_cycle|caught|random 1|cycle_tie stuck at 0"
  "flag_group_0|caught|random 1|bit 0 of group_tie stuck at 0"
  "flag_group_1|caught|all|bit 1 of group_tie stuck at 0"
  "flag_group_2|caught|random 1|bit 2 of group_tie stuck at 0"
  "flag_leaf|caught|random 1|bit 0 of the lane leaf flags inverted"
  "flag_padding|survived|random 1,random 2,workload|padding leaf flag inverted"
  "flag_node_equal|caught|random 1|equal compare of a tree node inverted"
  "flag_node_set|caught|random 1|flag of an equal pair inverted"
  "flag_node_greater_0|caught|random 1|greater compare of a tree node stuck at 0"
  "flag_node_greater_1|caught|random 1|greater compare of a tree node stuck at 1"
)

# Why the survivors cannot change a result word
declare -A reasons=(
  [flag_reset]="the first cycle of every detection takes, so best_tie is reloaded from cycle_tie before its result word, and report words never carry it"
  [flag_padding]="the padding leaf of u_argmax_groups is the upper entry of its pair with magnitude 0, never strictly greater, and an equal pair is flagged by the equal rule itself"
)

for name in "${!expect_given[@]}"; do
  printf '%s\n' "${cases[@]}" | grep -q "^$name|" || fail "--expect names no mutant $name"
done
if [ -n "$only" ]; then
  for name in ${only//,/ }; do
    printf '%s\n' "${cases[@]}" | grep -q "^$name|" || fail "--only names no mutant $name"
  done
fi

# ============================================================================
# Sources and bench runs
# ============================================================================

# Snapshot of the RTL, the bench and the cases, so that edits in the tree
# during the run do not mix into it. The bench reads tests/cases/ from its
# working folder, so every run starts in this one.
source=$work/run
rm -rf "$source"
mkdir -p "$source/tb" "$source/tests"
cp -r "$root/rtl" "$source/rtl" && cp "$root/tb/bulldog_var_tb.sv" "$source/tb/" \
  && cp -r "$root/tests/cases" "$source/tests/cases" || fail "cannot copy the sources to $source"

rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/design.json") || fail "cannot read the RTL list from design.json"
mapfile -t bench_runs < <(python3 -c "
import json, sys
for entry in json.load(open(sys.argv[1]))['bench']['plusargs']:
    print(entry)" "$root/design.json") || fail "cannot read the bench runs from design.json"
[ ${#bench_runs[@]} -gt 0 ] || fail "design.json lists no bench run"

# Flagged words of each case's expected results, for the clean runs
if ! python3 "$root/tests/tie_flags/tie_flags.py" "$source/tests/cases" > "$work/tie_flags.log" 2>&1; then
  tail -5 "$work/tie_flags.log"
  fail "the tie-flag check fails on the cases"
fi

# Run labels (random 1, workload) and their plusargs
label_of() {
  local test=${1#+test=}
  test=${test%% *}
  if [[ $1 == *" +seed="* ]]; then
    echo "$test ${1##*+seed=}"
  else
    echo "$test"
  fi
}

plusargs_of() {
  local entry
  for entry in "${bench_runs[@]}"; do
    if [ "$(label_of "$entry")" = "$1" ]; then
      echo "$entry"
      return 0
    fi
  done
  return 1
}

# Comma-separated labels, with all for every bench run
expand_runs() {
  if [ "$1" = "all" ]; then
    local entry
    local labels=""
    for entry in "${bench_runs[@]}"; do
      labels=${labels:+$labels,}$(label_of "$entry")
    done
    echo "$labels"
  else
    echo "$1"
  fi
}

# First changed line of a patch, in rtl/
place_of() {
  awk '/^\+\+\+ / { file = $2; sub(".*/", "", file) }
       /^@@ / { split($2, start, ","); line = -start[1]; next }
       line && /^ / { line++ }
       line && /^[-+]/ { print file ":" line; exit }' "$1"
}

# Runs of the clean copy: every run that a selected mutant uses
selected() {
  [ -z "$only" ] || [ "$1" = "clean" ] || [[ $only == *",$1,"* ]]
}
clean_runs=""
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected runs change <<< "$entry"
  selected "$name" || continue
  [ "$name" = "clean" ] && continue
  [ -f "$here/$name.patch" ] || fail "missing patch $here/$name.patch"
  IFS=',' read -r -a labels <<< "$(expand_runs "$runs")"
  for label in "${labels[@]}"; do
    plusargs_of "$label" > /dev/null || fail "$name: no bench run $label in design.json"
    [[ ",$clean_runs," == *",$label,"* ]] || clean_runs=${clean_runs:+$clean_runs,}$label
  done
done

# ============================================================================
# One case: copy, patch, build, run
# ============================================================================

# Prints pass, fail or error for one run. A fail counts only when the
# testbench reports wrong words and every one of them differs from the
# expected word in bit 60 alone, so a crash, a time-out or a fault outside
# the flag is never taken as caught.
judge_run() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" -ne 0 ]; then
    echo "error"
    return
  fi
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass"
    return
  fi
  if [[ $last != "BENCH FAIL: "* ]]; then
    echo "error"
    return
  fi

  local errors
  local wrong=0
  errors=$(grep -c '^BENCH FAIL: .*clk_core cycle' "$log")
  while read -r got got_last expected expected_last; do
    if [ "$got_last" != "$expected_last" ] || (( (16#$got ^ 16#$expected) != (1 << 60) )); then
      echo "error"
      return
    fi
    wrong=$((wrong + 1))
  done < <(sed -n 's/^BENCH FAIL: .*: word [0-9]*: got \([0-9a-f]\{16\}\) last \([01]\), expected \([0-9a-f]\{16\}\) last \([01]\) .*/\1 \2 \3 \4/p' "$log")
  if [ "$wrong" -gt 0 ] && [ "$wrong" -eq "$errors" ]; then
    echo "fail"
  else
    echo "error"
  fi
}

# The runs are short, so the C++ is built without optimization to shorten
# the build. The Verilator runtime objects are the same for every copy, so
# each mutant takes those of the clean build instead of compiling its own.
build_case() {
  local name=$1
  local jobs=$2
  local copy=$work/$name

  rm -rf "$copy"
  mkdir -p "$copy/obj"
  cp -r "$source/rtl" "$copy/rtl"
  if [ "$name" != "clean" ]; then
    if ! patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$here/$name.patch" > "$copy/patch.log" 2>&1; then
      echo "patch|error|-" > "$copy/verdicts"
      return 1
    fi
  fi

  local sources=()
  local file
  for file in $rtl_files; do
    sources+=("$copy/$file")
  done
  if ! verilator --cc --exe --main --timing -j "$jobs" -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --timescale 1ns/1ps --top-module bulldog_var_tb -I"$copy/rtl" --Mdir "$copy/obj" -o bench \
      "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$root/tests/scan/sg13g2_slgcp_1.v" "${sources[@]}" "$source/tb/bulldog_var_tb.sv" > "$copy/build.log" 2>&1; then
    echo "build|error|-" > "$copy/verdicts"
    return 1
  fi

  # Runtime objects, newer than the makefile just written
  if [ "$name" != "clean" ]; then
    cp "$work/clean/obj"/verilated*.o "$work/clean/obj"/verilated*.d "$copy/obj/"
  fi

  # On one thread a single compile unit builds faster than the split files
  # with their precompiled header.
  local split=1
  [ "$jobs" -eq 1 ] && split=0
  if ! make -C "$copy/obj" -j "$jobs" -f Vbulldog_var_tb.mk VM_PARALLEL_BUILDS=$split >> "$copy/build.log" 2>&1; then
    echo "build|error|-" > "$copy/verdicts"
    return 1
  fi
}

# Writes label|verdict|wrong words for each run
run_case() {
  local name=$1
  local runs=$2
  local copy=$work/$name
  local labels
  local label
  local index=0

  : > "$copy/verdicts"
  IFS=',' read -r -a labels <<< "$runs"
  for label in "${labels[@]}"; do
    index=$((index + 1))
    local log=$copy/run.$index.log
    # shellcheck disable=SC2046
    (cd "$source" && timeout 120 "$copy/obj/bench" $(plusargs_of "$label")) > "$log" 2>&1
    local status=$?
    echo "$label|$(judge_run "$log" $status)|$(grep -c ': word [0-9]*: got ' "$log")" >> "$copy/verdicts"
  done
}

# ============================================================================
# All cases
# ============================================================================

# The clean copy first on both threads, then its runs and the mutants two at
# a time on one thread each
build_case clean 2 || fail "the clean RTL does not build, see $work/clean/build.log"

for entry in "${cases[@]}"; do
  IFS='|' read -r name expected runs change <<< "$entry"
  selected "$name" || continue
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  if [ "$name" = "clean" ]; then
    run_case clean "$clean_runs" &
  else
    { build_case "$name" 1 && run_case "$name" "$(expand_runs "$runs")"; } &
  fi
done
wait

# ============================================================================
# Table
# ============================================================================

# Run verdicts of a case that went wrong, with the log tails of its errors
show_logs() {
  local copy=$work/$1
  grep -q '^patch|' "$copy/verdicts" 2> /dev/null && sed 's/^/    /' "$copy/patch.log"
  grep -q '^build|' "$copy/verdicts" 2> /dev/null && grep '%Error' "$copy/build.log" | head -5 | sed 's/^/    /'
  local index=0
  local label result words
  while IFS='|' read -r label result words; do
    index=$((index + 1))
    [ -f "$copy/run.$index.log" ] || continue
    printf '    %-16s %s\n' "$label" "$result"
    [ "$result" = "error" ] && grep -v '^- ' "$copy/run.$index.log" | tail -3 | sed 's/^/      /'
  done < "$copy/verdicts"
}

caught=0
survived=0
wrong=0

printf '%-20s %-24s %-44s %-52s %s\n' "mutant" "place" "change" "runs" "result"
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected runs change <<< "$entry"
  selected "$name" || continue
  [ -n "${expect_given[$name]:-}" ] && expected=${expect_given[$name]}

  verdicts=$work/$name/verdicts
  catching=""
  verdict=survived
  if [ ! -s "$verdicts" ]; then
    verdict=error
  else
    while IFS='|' read -r label result words; do
      case $result in
        fail) catching="${catching:+$catching, }$label: $words words" ;;
        pass) ;;
        *) verdict=error ;;
      esac
    done < "$verdicts"
    [ "$verdict" = "survived" ] && [ -n "$catching" ] && verdict=caught
  fi

  if [ "$name" = "clean" ]; then
    place="-"
    runs="as listed below"
    [ "$verdict" = "survived" ] && verdict=pass
    [ "$verdict" = "caught" ] && verdict=fail
  else
    place=$(place_of "$here/$name.patch")
    [ "$runs" = "all" ] && runs="all ${#bench_runs[@]}"
  fi

  result=$verdict
  [ -n "$catching" ] && result="$verdict ($catching)"
  [ "$verdict" != "$expected" ] && result="$result, EXPECTED $expected"
  printf '%-20s %-24s %-44s %-52s %s\n' "$name" "$place" "$change" "${runs//,/, }" "$result"

  if [ "$name" = "clean" ]; then
    # Counts from the tie-flag check, never from the runs
    while IFS='|' read -r label result words; do
      counts=$(awk -v name="${label%% *}" '$1 == name && NF == 6 && $5 ~ /^[0-9]+$/ { print $5 " of " $3 }' \
        "$work/tie_flags.log")
      if [ -z "$counts" ]; then
        counts="no count"
        wrong=$((wrong + 1))
      fi
      printf '    %-16s %-6s bit 60 set in %s expected words of the case\n' "$label" "$result" "$counts"
    done < "$verdicts"
  fi
  if [ "$verdict" != "$expected" ]; then
    wrong=$((wrong + 1))
    show_logs "$name"
  fi
  [ "$verdict" = "caught" ] && caught=$((caught + 1))
  [ "$verdict" = "survived" ] && survived=$((survived + 1))
done

for entry in "${cases[@]}"; do
  IFS='|' read -r name expected runs change <<< "$entry"
  selected "$name" || continue
  [ -n "${reasons[$name]:-}" ] || continue
  [ "${expect_given[$name]:-survived}" = "survived" ] || continue
  echo "$name is expected to survive: ${reasons[$name]}"
done

echo "flag mutant runs: $caught caught, $survived survived, $wrong not as expected, ${SECONDS} s"
if [ $wrong -ne 0 ]; then
  echo "flag mutant runs: FAIL"
  exit 1
fi
echo "flag mutant runs: PASS"
