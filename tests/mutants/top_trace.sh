#!/bin/bash
# ============================================================================
# top_trace.sh
# Top port traces of the surviving mutants against the RTL
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ $# -gt 0 ]; then
  work=$1
  mkdir -p "$work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/top_mutants.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi

fail() {
  echo "top traces: $*"
  echo "top traces: FAIL"
  exit 1
}

for tool in verilator patch timeout python3 cmp; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$root/tests/scan/sg13g2_slgcp_1.v"; do
  [ -f "$file" ] || fail "missing file $file"
done

rtl_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "cannot read the RTL list from design.json"
mapfile -t runs < <(cd "$root" && python3 -c "
import json
for entry in json.load(open('design.json'))['bench']['plusargs']:
    print(entry)") || fail "cannot read the bench runs from design.json"
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench run"

# Case name, patch and the expected outcome: the same port values in every
# run, or only a bench pass
cases=(
  "top_3|top_3.patch|same"
  "top_7|top_7.patch|same"
  "top_21|top_21.patch|same"
  "top_93|top_93.patch|pass"
  "top_95|top_95.patch|same"
  "top_101|top_101.patch|same"
)

# ============================================================================
# Build and run one copy of the RTL
# ============================================================================

build_copy() {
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
  (cd "$root" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module port_trace -I"$copy/rtl" -I"$root/tb" --Mdir "$copy/obj" -o bench \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$root/tests/scan/sg13g2_slgcp_1.v" "${sources[@]}" "$root/tb/bulldog_var_tb.sv" \
    "$here/port_trace.sv") > "$copy/build.log" 2>&1
}

# The bench reads its cases from tests/cases, so it runs from the root.
run_copy() {
  local copy=$work/$1
  local index=0
  for entry in "${runs[@]}"; do
    index=$((index + 1))
    # shellcheck disable=SC2086
    (cd "$root" && timeout 60 "$copy/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $entry \
      +period_ns=7.519 +changes="$copy/changes.$index" +transfers="$copy/transfers.$index") \
      > "$copy/run.$index.log" 2>&1
    [ "$(grep -v '^- ' "$copy/run.$index.log" | tail -1)" = "BENCH PASS" ] || return 1
  done
}

# The beats taken on s_axis, or the words taken on m_axis, in order
same_stream() {
  cmp -s <(grep "^$1 " "$work/clean/transfers.$2") <(grep "^$1 " "$work/$3/transfers.$2")
}

# ============================================================================
# Clean RTL, then each mutant against it
# ============================================================================

build_copy clean - || fail "the clean RTL does not build, see $work/clean/build.log"
run_copy clean || fail "the bench fails on the clean RTL, see $work/clean"
echo "clean RTL: ${#runs[@]} bench runs pass"

broken=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name patch_file claim <<< "$entry"
  if ! build_copy "$name" "$patch_file"; then
    echo "$name: patch or build failed, see $work/$name"
    broken=$((broken + 1))
    continue
  fi
  if ! run_copy "$name"; then
    echo "$name: the bench fails, see $work/$name"
    broken=$((broken + 1))
    continue
  fi

  same=0
  moved=0
  changed=0
  first=""
  for index in $(seq 1 ${#runs[@]}); do
    if cmp -s "$work/clean/changes.$index" "$work/$name/changes.$index"; then
      same=$((same + 1))
    elif same_stream s "$index" "$name" && same_stream m "$index" "$name"; then
      moved=$((moved + 1))
    else
      changed=$((changed + 1))
    fi
    if [ -z "$first" ] && ! cmp -s "$work/clean/changes.$index" "$work/$name/changes.$index"; then
      first="${runs[$((index - 1))]}: $(diff "$work/clean/changes.$index" "$work/$name/changes.$index" \
        | grep -m 2 '^[<>]' | tr '\n' ' ')"
    fi
  done

  echo "$name: bench passes; port values same in $same runs, same transfers at other times in $moved, other transfers in $changed"
  [ -n "$first" ] && echo "    first difference, $first"
  if [ "$claim" = "same" ] && [ $same -ne ${#runs[@]} ]; then
    echo "    expected the same port values in every run"
    broken=$((broken + 1))
  fi
done

if [ $broken -ne 0 ]; then
  echo "top traces: FAIL"
  exit 1
fi
echo "top traces: PASS"
