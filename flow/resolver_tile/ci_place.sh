#!/usr/bin/env bash
# ============================================================================
# ci_place.sh
# CI stage: tile to global placement, then constraint and supply checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")"

variant=${FLOW_VARIANT:-ci}
build=../../build/resolver_tile
logs=$build/logs/ihp-sg13g2/resolver_tile/$variant
started=$(date +%s)

# Fresh build
rm -rf "$build"/{results,logs,reports,objects}/ihp-sg13g2/resolver_tile/"$variant"

if ! make --no-print-directory synth floorplan global_place FLOW_VARIANT="$variant" \
     > /tmp/ci_place_$$.log 2>&1; then
  tail -30 /tmp/ci_place_$$.log
  echo "CI STAGE FAILED: the flow stopped before global placement"
  exit 1
fi
rm -f /tmp/ci_place_$$.log

failed=0
for mode in flow func shift; do
  log=$logs/ci_checks_$mode.log
  make --no-print-directory timing_checks FLOW_VARIANT="$variant" CHECK_MODE=$mode > /dev/null 2>&1
  code=$?
  grep "^CI \(PASS\|FAIL\)" "$log"

  # An SDC object that matches nothing is an error here.
  warnings=$(sed -n '/^CI SDC BEGIN/,/^CI SDC END/p' "$log" | grep -c "WARNING STA-")
  if [ "$warnings" -ne 0 ]; then
    sed -n '/^CI SDC BEGIN/,/^CI SDC END/p' "$log" | grep "WARNING STA-"
    echo "CI FAIL  sdc ($mode): $warnings warnings while reading"
    failed=1
  else
    echo "CI PASS  sdc ($mode): read without a warning"
  fi
  if [ $code -ne 0 ] || grep -q "^CI FAIL" "$log" || ! grep -q "^CI PASS" "$log"; then
    failed=1
  fi
done

elapsed=$(( $(date +%s) - started ))
if [ $failed -ne 0 ]; then
  echo "CI STAGE FAILED after ${elapsed} s"
  exit 1
fi
echo "CI STAGE PASSED in ${elapsed} s"
