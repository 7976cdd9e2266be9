#!/usr/bin/env bash
# ============================================================================
# run.sh
# Parity path report on release 1.3's top, which has no parity path
# ============================================================================

# The report must fail on release 1.3's final top, whose spare cells are
# still tied, and give m_axis_tready's slack there with PATHS_PARITY=0.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
layout=$root/build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco
misses=0

[ -f "$layout/6_final.odb" ] || { echo "missing $layout/6_final.odb"; echo "parity paths test: FAIL"; exit 1; }

# Release 1.3's wires are those of the changed top but for ten nets, so its
# own extraction is read.
parasitics=$layout/6_1_fill_fast.spef
if PATHS_DB=$layout/6_final.odb PATHS_SPEF=$parasitics PATHS_CORNER=fast \
    openroad -no_init -exit "$root/scripts/parity_paths.tcl" > /tmp/parity_paths_bad.log 2>&1; then
  echo "the report passes on a top without the parity paths"
  misses=$((misses + 1))
elif ! grep -q "PARITY PATHS FAIL  no min path for load" /tmp/parity_paths_bad.log; then
  echo "the report fails for another reason:"
  tail -3 /tmp/parity_paths_bad.log
  misses=$((misses + 1))
else
  echo "release 1.3's top fails: no parity path"
fi
if PATHS_PARITY=0 PATHS_DB=$layout/6_final.odb PATHS_SPEF=$parasitics PATHS_CORNER=fast \
    openroad -no_init -exit "$root/scripts/parity_paths.tcl" > /tmp/parity_paths_good.log 2>&1 &&
    grep -q "^PATH m_axis_tready" /tmp/parity_paths_good.log; then
  echo "release 1.3's top gives m_axis_tready's slack"
else
  echo "release 1.3's top gives no m_axis_tready slack"
  misses=$((misses + 1))
fi
rm -f /tmp/parity_paths_bad.log /tmp/parity_paths_good.log
[ $misses -eq 0 ] && echo "parity paths test: PASS" || echo "parity paths test: FAIL"
[ $misses -eq 0 ]
