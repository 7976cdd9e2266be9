#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad_input.sh
# check_floorplan.py must reject two broken inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

results=build/resolver_tile/results/ihp-sg13g2/resolver_tile/${FLOW_VARIANT:-base}
placed=${PLACED_DB:-$results/3_place.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

# Each case must exit non-zero and name the item it breaks.
expect_failure() {
  local label=$1 item=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local code=$?
  echo "$output" | grep -E "^(PASS|FAIL|FLOORPLAN)" | sed "s/^/  /"
  if [ $code -ne 0 ] && echo "$output" | grep -q "^FAIL  $item"; then
    echo "ok    $label: rejected on '$item'"
  else
    echo "wrong $label: exit $code, expected a failure on '$item'"
    status=1
  fi
}

for file in "$placed" "$results/2_floorplan.odb"; do
  if [ ! -f "$file" ]; then
    echo "wrong: $file not found, place the tile first"
    exit 1
  fi
done

# Settings that allow Metal5 for signals
expect_failure "settings with Metal5" "routing layers in settings" \
  openroad -python -exit scripts/check_floorplan.py "$placed" tests/flow/bad_routing_layer.mk

# A database with clk_core among the lane sums
cp "$results/2_floorplan.odb" "$scratch/2_floorplan.odb"
openroad -python -exit tests/flow/move_pin.py "$placed" "$scratch/3_place.odb" >/dev/null 2>&1
expect_failure "clk_core at the north end" "pin groups" \
  openroad -python -exit scripts/check_floorplan.py "$scratch/3_place.odb" flow/resolver_tile/config.mk

exit $status
