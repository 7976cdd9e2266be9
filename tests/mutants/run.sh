#!/bin/bash
# ============================================================================
# run.sh
# Directed tile runs against the surviving mutants
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants

if [ $# -gt 0 ]; then
  work=$1
  mkdir -p "$work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/tile_mutants.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi

for tool in verilator patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "mutant runs: missing tool $tool"
    echo "mutant runs: FAIL"
    exit 1
  fi
done

# Case name, patch (none for the clean RTL) and change
cases=(
  "clean|-|unmodified RTL"
  "tile_93|tile_93.patch|tile 93: start stuck at 1 in g_group[1].score_enable"
  "tile_107|tile_107.patch|tile 107: bit 3 of LAST_COUNT inverted at the load of remaining"
  "tile_busy|tile_busy.patch|top 95: busy stuck at 1, planted in the tile"
  "tile_4|tile_4.patch|1.1 draw 4: bit 5 of g_group[1].shadow_base stuck at 0"
)

# ============================================================================
# One case: copy, patch, build, run
# ============================================================================

# Prints pass, fail or error. A fail counts only when the testbench itself
# reports lane mismatches, so a crash or a time-out is never taken as caught.
run_case() {
  local name=$1
  local patch_file=$2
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

  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tile_scoring_tb -I"$copy/rtl" --Mdir "$copy/obj" -o tile_scoring \
      "$copy/rtl/bulldog_pkg.sv" "$root/tests/scan/sg13g2_slgcp_1.v" "$copy/rtl/clock_gate.sv" \
      "$copy/rtl/phasor_table.sv" "$copy/rtl/resolver_lane.sv" "$copy/rtl/resolver_tile.sv" \
      "$here/tile_scoring_tb.sv" > "$copy/build.log" 2>&1; then
    echo "error"
    return
  fi

  timeout 60 "$copy/obj/tile_scoring" > "$copy/run.log" 2>&1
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

# Log lines of a case that went wrong
show_logs() {
  local copy=$work/$1
  [ -f "$copy/patch.log" ] && sed 's/^/    /' "$copy/patch.log"
  [ -f "$copy/build.log" ] && grep '%Error' "$copy/build.log" | head -5 | sed 's/^/    /'
  [ -f "$copy/run.log" ] && tail -5 "$copy/run.log" | sed 's/^/    /'
}

# ============================================================================
# All cases
# ============================================================================

caught=0
missed=0
clean_ok=1

for entry in "${cases[@]}"; do
  IFS='|' read -r name patch_file change <<< "$entry"
  verdict=$(run_case "$name" "$patch_file")
  if [ "$name" = "clean" ]; then
    if [ "$verdict" = "pass" ]; then
      printf '%-70s passes\n' "$change"
    else
      printf '%-70s FAILS (%s)\n' "$change" "$verdict"
      show_logs "$name"
      clean_ok=0
    fi
  elif [ "$verdict" = "fail" ]; then
    printf '%-70s caught\n' "$change"
    caught=$((caught + 1))
  else
    printf '%-70s not caught (%s)\n' "$change" "$verdict"
    show_logs "$name"
    missed=$((missed + 1))
  fi
done

echo "mutant runs: $caught caught, $missed not caught"
if [ $clean_ok -ne 1 ] || [ $missed -ne 0 ]; then
  echo "mutant runs: FAIL"
  exit 1
fi
echo "mutant runs: PASS"
