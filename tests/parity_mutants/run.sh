#!/bin/bash
# ============================================================================
# run.sh
# Directed mutant runs on the frame-parity logic
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/parity_mutants
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "parity mutant runs: $*"
  echo "parity mutant runs: FAIL"
  exit 1
}

usage="usage: run.sh [--only name,...] [--all-runs] [--expect name=caught|survived] [work folder]"

# Options
only=""
all_runs=0
declare -A expect_given=()
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --only)
      [ $# -ge 2 ] || fail "$usage"
      only=",$2,"
      shift 2
      ;;
    --all-runs)
      all_runs=1
      shift
      ;;
    --expect)
      [ $# -ge 2 ] || fail "$usage"
      [[ $2 =~ ^([a-z0-9_]+)=(caught|survived)$ ]] || fail "bad --expect $2"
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
  work=$(mktemp -d "${TMPDIR:-/tmp}/parity_mutant_runs.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi

for tool in verilator make patch timeout python3 cmp awk; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$root/tests/scan/sg13g2_slgcp_1.v" \
            "$root/scripts/eco_sources.sh"; do
  [ -f "$file" ] || fail "missing file $file"
done

# ============================================================================
# Cases
# ============================================================================

# Name, bench runs, allowed failure kinds, required kind and change. A
# name with a patch of its own applies it to the patched copy's rtl/ or
# tb/. Mutants of the parity logic may fail only on bit 61, through the
# parity check (parity), the compare with the cases (word:61) or the
# offered-word check (offer:61). The last three lines are bad inputs of
# the bench's own checks, each of which must fail through its check alone.
# The inverted cases pass in runs that compare no word with them before
# the first reset, so they play the runs without resets.
cases=(
  "clean|all|-|-|patched copy as eco/ gives it"
  "parity_stuck_0|workload|parity word:61 offer:61|-|parity register stuck at 0"
  "parity_stuck_1|random 1|parity word:61 offer:61|-|parity register stuck at 1"
  "parity_bit_63|malformed 3|parity word:61 offer:61|-|parity toggled by bit 63 instead of bit 62"
  "parity_tlast|workload|parity word:61 offer:61|-|parity toggled by TLAST instead of bit 62"
  "parity_every_load|workload|parity word:61 offer:61|-|parity toggled by every load"
  "parity_no_fab_reset|reset_fab 6,reset_both 7|parity word:61 offer:61|-|parity reset lost, rst_fab_n leaves it"
  "parity_fifo_clear|reset_core 5,reset_both 7|parity word:61 offer:61|-|parity reset by the FIFO clear, so by rst_core_n too"
  "parity_core_reset|reset_core 5,reset_both 7|parity word:61 offer:61|-|parity reset by the core reset as well"
  "report_bit_60|malformed 3|report word:60|report|report words loaded with bit 60 set"
  "bench_parity_inverted|workload,reset_core 5|parity|parity|bench expects the parity inverted"
  "cases_parity_inverted|workload,malformed 3|word:61|word:61|bit 61 of every expected word inverted"
)

for name in "${!expect_given[@]}"; do
  printf '%s\n' "${cases[@]}" | grep -q "^$name|" || fail "--expect names no case $name"
done
if [ -n "$only" ]; then
  for name in ${only//,/ }; do
    printf '%s\n' "${cases[@]}" | grep -q "^$name|" || fail "--only names no case $name"
  done
fi

selected() {
  [ -z "$only" ] || [ "$1" = "clean" ] || [[ $only == *",$1,"* ]]
}

# ============================================================================
# Run judge
# ============================================================================

# Prints pass, fail with the kinds of its failure lines (kind=count), or
# error with a reason. A run that ends without BENCH PASS or BENCH FAIL,
# exits non-zero or times out is an error, never a fail.
judge_run() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys
from collections import Counter

log_path, status = sys.argv[1], int(sys.argv[2])
try:
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]
except OSError as error:
    print(f"error cannot read the log ({error.strerror})")
    sys.exit()
lines = [line for line in lines if not line.startswith("- ")]

if status != 0:
    print(f"error exit status {status}")
    sys.exit()
if any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
    print("error simulator error")
    sys.exit()
last = lines[-1] if lines else ""
failures = [line for line in lines if line.startswith("BENCH FAIL")]
if last == "BENCH PASS" and not failures:
    print("pass")
    sys.exit()
if not last.startswith("BENCH FAIL"):
    print("error no BENCH PASS or BENCH FAIL at the end")
    sys.exit()


def changed_bits(got, got_last, expected, expected_last):
    if set(got + got_last + expected + expected_last) & set("xz"):
        return None
    difference = (int(got_last) << 64 | int(got, 16)) ^ (int(expected_last) << 64 | int(expected, 16))
    return ",".join(str(bit) for bit in range(64, -1, -1) if difference >> bit & 1)


kinds = Counter()
for line in failures:
    if re.fullmatch(r"BENCH FAIL(: stopping after \d+ errors|: \d+ errors)?", line):
        continue
    message = re.fullmatch(r"BENCH FAIL: [0-9.]+ ns, clk_core cycle -?\d+: (.*)", line)
    if message is None:
        print(f"error unread line: {line}")
        sys.exit()
    text = message.group(1)
    word = re.match(r"word \d+: got ([0-9a-fxz]{16}) last ([01xz]), expected ([0-9a-fxz]{16}) last ([01xz]) ", text)
    offer = re.match(r"offered word changed from ([0-9a-fxz]{16}) last ([01xz]) to ([0-9a-fxz]{16}) last ([01xz]) ", text)
    if re.match(r"word \d+: bit 61 is [01xz], the frame parity is [01]", text):
        kinds["parity"] += 1
    elif re.match(r"word \d+: report word with bits 60:52 = ", text):
        kinds["report"] += 1
    elif word or offer:
        match = word or offer
        bits = changed_bits(match.group(1), match.group(2), match.group(3), match.group(4))
        kind = "word" if word else "offer"
        kinds[f"{kind}:{bits}" if bits else f"{kind}:unknown"] += 1
    else:
        kinds["other"] += 1
if not kinds:
    print("error BENCH FAIL with no failure line")
    sys.exit()
print("fail " + " ".join(f"{kind}={count}" for kind, count in sorted(kinds.items())))
PYTHON
}

# The judge on made-up logs, so that a judge that passes everything stops
# the script before any build
judge_check() {
  local folder=$work/judge_check
  local name expected got
  mkdir -p "$folder"
  printf 'case workload\nBENCH PASS\n- Verilator: done\n' > "$folder/pass.log"
  printf 'BENCH FAIL: 1.000 ns, clk_core cycle 3: word 1: bit 61 is 0, the frame parity is 1 after 1 frame starts since rst_fab_n (4000000000000000)\nBENCH FAIL: 1 errors\n' > "$folder/parity.log"
  printf 'BENCH FAIL: 1.000 ns, clk_core cycle 3: word 1: got 6000000000000001 last 0, expected 4000000000000001 last 0 (instance 0, segment 0, position 0)\nBENCH FAIL: 1 errors\n' > "$folder/word.log"
  printf 'BENCH FAIL: 1.000 ns, clk_core cycle 3: no transfer for 20000 clk_core cycles\nBENCH FAIL\n' > "$folder/other.log"
  printf 'case workload\n' > "$folder/crash.log"
  printf 'BENCH PASS\nBENCH FAIL: 1 errors\nBENCH PASS\n' > "$folder/mixed.log"
  printf 'BENCH FAIL: stray text\nBENCH FAIL: 1 errors\n' > "$folder/unread.log"
  for name in pass:0:pass parity:0:"fail parity=1" word:0:"fail word:61=1" other:0:"fail other=1" \
              crash:0:error mixed:0:error unread:0:error pass:124:error; do
    IFS=':' read -r log status expected <<< "$name"
    got=$(judge_run "$folder/$log.log" "$status")
    [ "${got%% *}" = "${expected%% *}" ] && { [ "$expected" = "${expected%% *}" ] || [ "$got" = "$expected" ]; } \
      || fail "judge check: $log.log with status $status gave '$got', expected '$expected'"
  done
}
judge_check

# ============================================================================
# Sources
# ============================================================================

# Patched copy of its own, with cases from the patched model, so that a
# rebuild of build/eco2/src during the run does not mix into it
source=$work/src
if ! ECO_COPY=$source bash "$root/scripts/eco_sources.sh" > "$work/sources.log" 2>&1; then
  tail -5 "$work/sources.log"
  fail "cannot build the patched copy, see $work/sources.log"
fi

listed=$(python3 -c "
import json, os, sys
design = json.load(open(sys.argv[1] + '/design.json'))
for path in design['files'] + design['bench']['files']:
    print(os.path.relpath(path, sys.argv[1]))" "$source") || fail "cannot read the file list of the patched copy"
mapfile -t design_files <<< "$listed"
listed=$(python3 -c "
import json, sys
for entry in json.load(open(sys.argv[1] + '/design.json'))['bench']['plusargs']:
    print(entry)" "$source") || fail "cannot read the bench runs of the patched copy"
mapfile -t bench_runs <<< "$listed"
[ -n "${design_files[0]}" ] || fail "the patched copy lists no source file"
[ -n "${bench_runs[0]}" ] || fail "the patched copy lists no bench run"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1] + '/design.json'))['clocks'][0]['period_ns'])" \
  "$source") || fail "cannot read the first clock's period"

# Cases with bit 61 of every expected word inverted, the end lines kept
inverted_cases=$work/cases_parity_inverted/cases
mkdir -p "$inverted_cases"
cp -r "$source/tests/cases/." "$inverted_cases/" || fail "cannot copy the cases"
python3 - "$inverted_cases" <<'PYTHON' || fail "cannot invert bit 61 of the cases"
import sys
from pathlib import Path

files = sorted(Path(sys.argv[1]).glob("*/results.hex"))
if not files:
    sys.exit("no results.hex")
for path in files:
    values = [int(line, 16) for line in path.read_text().split()]
    if not values or values[-1] != 1 << 67:
        sys.exit(f"{path}: no end line")
    lines = [f"{value ^ 1 << 61:017x}" for value in values[:-1]] + [f"{values[-1]:017x}"]
    path.write_text("\n".join(lines) + "\n")
PYTHON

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
  local entry
  local labels=""
  if [ "$1" = "all" ] || [ $all_runs -eq 1 ]; then
    for entry in "${bench_runs[@]}"; do
      labels=${labels:+$labels,}$(label_of "$entry")
    done
    echo "$labels"
  else
    echo "$1"
  fi
}

for entry in "${cases[@]}"; do
  IFS='|' read -r name runs allowed required change <<< "$entry"
  selected "$name" || continue
  IFS=',' read -r -a labels <<< "$(expand_runs "$runs")"
  for label in "${labels[@]}"; do
    plusargs_of "$label" > /dev/null || fail "$name: no bench run $label in the patched copy's design.json"
  done
done

# First changed line of a patch
place_of() {
  awk '/^\+\+\+ / { file = $2; sub(".*/", "", file) }
       /^@@ / { split($2, start, ","); line = -start[1]; next }
       line && /^ / { line++ }
       line && /^[-+]/ { print file ":" line; exit }' "$1"
}

# ============================================================================
# Builds
# ============================================================================

# Every copy is verilated from inside itself with the same relative names,
# and result_fifo is kept as a class of its own, so a mutant in it changes
# only that class's C++. The files that come out identical take the clean
# build's times, and make then compiles just the changed one instead of
# the whole top.
printf '`verilator_config\nno_inline -module "result_fifo"\n' > "$work/result_fifo.vlt"

verilate() {
  local copy=$1
  local jobs=$2
  (cd "$copy" && verilator --cc --exe --main --timing -j "$jobs" --output-groups 0 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module bulldog_var_tb -Irtl --Mdir obj -o bench "$work/result_fifo.vlt" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$root/tests/scan/sg13g2_slgcp_1.v" "${design_files[@]}")
}

# A mutant that changes a reset or a clock of the parity register changes
# the top's schedule and rebuilds all of it, so the C++ is compiled without
# optimization, which halves the builds.
compile() {
  make -C "$1/obj" -j "$2" -f Vbulldog_var_tb.mk VM_PARALLEL_BUILDS=1 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1
}

build_case() {
  local name=$1
  local jobs=$2
  local copy=$work/$name
  local file

  rm -rf "$copy/rtl" "$copy/tb" "$copy/obj"
  mkdir -p "$copy"
  cp -r "$source/rtl" "$source/tb" "$copy/"
  if [ -f "$here/$name.patch" ]; then
    if ! patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$here/$name.patch" > "$copy/patch.log" 2>&1; then
      echo "patch|error does not apply|-" > "$copy/verdicts"
      return 1
    fi
  fi

  if [ "$name" != "clean" ]; then
    cp -a "$work/clean/obj" "$copy/obj"
  fi
  if ! verilate "$copy" "$jobs" > "$copy/build.log" 2>&1; then
    echo "build|error Verilator failed|-" > "$copy/verdicts"
    return 1
  fi
  if [ "$name" != "clean" ]; then
    for file in "$copy/obj"/*; do
      [ -f "$work/clean/obj/${file##*/}" ] && cmp -s "$file" "$work/clean/obj/${file##*/}" \
        && touch -r "$work/clean/obj/${file##*/}" "$file"
    done
  fi
  if ! compile "$copy" "$jobs" >> "$copy/build.log" 2>&1; then
    echo "build|error C++ build failed|-" > "$copy/verdicts"
    return 1
  fi
}

# Writes label|verdict|log for each bench run
run_case() {
  local name=$1
  local runs=$2
  local binary=$3
  local cases_folder=$4
  local copy=$work/$name
  local index=0
  local labels label log status

  : > "$copy/verdicts"
  IFS=',' read -r -a labels <<< "$(expand_runs "$runs")"
  for label in "${labels[@]}"; do
    index=$((index + 1))
    log=$copy/run.$index.log
    # shellcheck disable=SC2046
    (cd "$copy" && timeout 120 "$binary" $(plusargs_of "$label") +cases="$cases_folder/" +period_ns="$period") \
      > "$log" 2>&1
    status=$?
    echo "$label|$(judge_run "$log" $status)|$log" >> "$copy/verdicts"
  done
}

# ============================================================================
# All cases
# ============================================================================

# The clean copy on both threads, then its runs and the others two at a
# time on one thread each. The cases that rebuild the whole top start
# first. The inverted cases take the clean build. A mutant's build of
# 160 MB is removed after its runs.
build_case clean 2 || fail "the patched copy does not build, see $work/clean/build.log"

first=" parity_no_fab_reset parity_fifo_clear parity_core_reset bench_parity_inverted clean "
mapfile -t order < <(printf '%s\n' "${cases[@]}" | while IFS='|' read -r name rest; do
  [[ $first == *" $name "* ]] && echo "0 $name" || echo "1 $name"
done | sort -s -k1,1 | cut -d' ' -f2)

for name in "${order[@]}"; do
  entry=$(printf '%s\n' "${cases[@]}" | grep "^$name|")
  IFS='|' read -r name runs allowed required change <<< "$entry"
  selected "$name" || continue
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  case $name in
    clean)
      run_case clean "$runs" "$work/clean/obj/bench" "$source/tests/cases" &
      ;;
    cases_parity_inverted)
      run_case "$name" "$runs" "$work/clean/obj/bench" "$inverted_cases" &
      ;;
    *)
      { build_case "$name" 1 && run_case "$name" "$runs" "$work/$name/obj/bench" "$source/tests/cases"
        rm -rf "$work/$name/obj"; } &
      ;;
  esac
done
wait

# ============================================================================
# Table
# ============================================================================

# A case is caught when some run fails, every failing run fails only with
# allowed kinds, and the required kind is among them. It survives when
# every run passes. Anything else is an error.
verdict_of() {
  local verdicts=$1
  local allowed=$2
  local required=$3
  local label result log kind
  local caught_runs=""
  local seen=" "
  local any_error=0
  local played=0

  [ -s "$verdicts" ] || { echo "error|0|"; return; }
  while IFS='|' read -r label result log; do
    played=$((played + 1))
    case $result in
      pass) ;;
      fail*)
        for kind in ${result#fail }; do
          kind=${kind%=*}
          seen="$seen$kind "
          [[ " $allowed " == *" $kind "* ]] || any_error=1
        done
        caught_runs="${caught_runs:+$caught_runs, }$label"
        ;;
      *) any_error=1 ;;
    esac
  done < "$verdicts"
  if [ $any_error -ne 0 ]; then
    echo "error|$played|$caught_runs"
  elif [ -z "$caught_runs" ]; then
    echo "survived|$played|"
  elif [ "$required" != "-" ] && [[ $seen != *" $required "* ]]; then
    echo "error|$played|$caught_runs"
  else
    echo "caught|$played|$caught_runs"
  fi
}

show_runs() {
  local copy=$work/$1
  local label result log
  grep -q '^patch|' "$copy/verdicts" 2> /dev/null && sed 's/^/    /' "$copy/patch.log"
  grep -q '^build|' "$copy/verdicts" 2> /dev/null && grep '%Error\|error:' "$copy/build.log" | head -5 | sed 's/^/    /'
  while IFS='|' read -r label result log; do
    [ -f "$log" ] || continue
    printf '    %-16s %s\n' "$label" "$result"
    [ "${result%% *}" = "pass" ] || grep -v '^- ' "$log" | grep 'BENCH FAIL\|%Error' | head -3 | sed 's/^/      /'
  done < "$copy/verdicts"
}

wrong=0
caught=0
printf '%-22s %-22s %-52s %s\n' "case" "place" "change" "result"
for entry in "${cases[@]}"; do
  IFS='|' read -r name runs allowed required change <<< "$entry"
  selected "$name" || continue

  IFS='|' read -r verdict played failing <<< "$(verdict_of "$work/$name/verdicts" "$allowed" "$required")"
  if [ "$name" = "clean" ]; then
    expected=pass
    [ "$verdict" = "survived" ] && verdict=pass
    [ "$verdict" = "caught" ] && verdict=fail
    place="-"
  else
    expected=${expect_given[$name]:-caught}
    place=$(place_of "$here/$name.patch" 2> /dev/null)
    [ -n "$place" ] || place="results.hex"
  fi

  if [ -n "$failing" ]; then
    count=$(tr ',' '\n' <<< "$failing" | grep -c .)
    result="$verdict, $count of $played runs failed ($failing)"
  else
    result="$verdict, $played runs passed"
  fi
  [ "$verdict" != "$expected" ] && result="$result, EXPECTED $expected"
  printf '%-22s %-22s %-52s %s\n' "$name" "$place" "$change" "$result"
  if [ "$verdict" != "$expected" ]; then
    wrong=$((wrong + 1))
    show_runs "$name"
  fi
  [ "$verdict" = "caught" ] && caught=$((caught + 1))
done

# Parity lines of the clean runs
while IFS='|' read -r label result log; do
  printf '    %-16s %s\n' "$label" "$(grep '^frame parity:' "$log" | head -1)"
done < "$work/clean/verdicts"

echo "parity mutant runs: $caught caught, $wrong not as expected, ${SECONDS} s"
if [ $wrong -ne 0 ]; then
  echo "parity mutant runs: FAIL"
  exit 1
fi
echo "parity mutant runs: PASS"
