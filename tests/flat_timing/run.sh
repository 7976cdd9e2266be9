#!/usr/bin/env bash
# ============================================================================
# run.sh
# flat_timing.sh must reject its broken inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

parasitics=${FLAT_TOP_PARASITICS:-build/signoff/bulldog_var/parasitics}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

# Each case must exit non-zero and give the expected reason.
expect_failure() {
  local label=$1 reason=$2
  shift 2
  local output code
  output=$(env FLAT_OUTPUT="$scratch/out" "$@" scripts/flat_timing.sh slow:func 2>&1)
  code=$?
  echo "$output" | grep "FLAT FAIL" | sed "s/^/  /"
  if [ $code -ne 0 ] && echo "$output" | grep -q "FLAT FAIL .*$reason"; then
    echo "ok    $label"
  else
    echo "wrong $label: exit $code, expected a failure on '$reason'"
    status=1
  fi
}

# The same, with options ahead of the session
expect_option_failure() {
  local label=$1 reason=$2
  shift 2
  local output code
  output=$(env FLAT_OUTPUT="$scratch/out" scripts/flat_timing.sh "$@" 2>&1)
  code=$?
  echo "$output" | grep "FLAT FAIL" | sed "s/^/  /"
  if [ $code -ne 0 ] && echo "$output" | grep -q "FLAT FAIL .*$reason"; then
    echo "ok    $label"
  else
    echo "wrong $label: exit $code, expected a failure on '$reason'"
    status=1
  fi
}

# Unknown Liberty revision and level
expect_option_failure "unknown Liberty revision" "unknown Liberty" --liberty latest slow:func
expect_option_failure "unknown level" "unknown level" --level resolver_lane slow:func

# Tile alone without its parasitics
FLAT_TILE_PARASITICS="$scratch/absent" expect_option_failure "tile parasitics missing" \
  "input file(s) missing" --level resolver_tile --liberty kit slow:func

if [ ! -f "$parasitics/slow_1p08V_125C.spef" ]; then
  echo "wrong: $parasitics/slow_1p08V_125C.spef not found, run the top sign-off first"
  exit 1
fi

# Tile netlist missing
expect_failure "tile netlist missing" "input file(s) missing" \
  FLAT_TILE_NETLIST="$scratch/absent.v"

# Tile netlist without resolver_tile, so the link leaves four black boxes
echo "module spare_tile; endmodule" > "$scratch/spare_tile.v"
expect_failure "tiles left as black boxes" "have no Liberty cell" \
  FLAT_TILE_NETLIST="$scratch/spare_tile.v"

# Top SPEF without the net from u_tile0's lane_sum[0]
mkdir -p "$scratch/parasitics"
awk '
  /^\*[0-9]+ u_tile0$/ { tile = $1 }
  /^\*D_NET/           { held = ""; inside = 1 }
  inside               { held = held $0 "\n"
                         if (index($0, "*I " tile ":lane_sum[0] ")) drop = 1
                         if ($0 == "*END") { if (!drop) printf "%s", held; inside = 0; drop = 0 }
                         next }
                       { print }
' "$parasitics/slow_1p08V_125C.spef" > "$scratch/parasitics/slow_1p08V_125C.spef"
expect_failure "lane_sum[0] of u_tile0 unextracted" "net(s) have no parasitics" \
  FLAT_TOP_PARASITICS="$scratch/parasitics"

exit $status
