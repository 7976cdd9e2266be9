#!/bin/bash
# ############################################################################
# run.sh
# Builds and runs the reduction latency check
# ############################################################################

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/reduction_latency
here=$root/tests/reduction_latency

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module reduction_latency_tb -I"$root/rtl" --Mdir "$build" -o reduction_latency \
  "$root/rtl/bulldog_pkg.sv" "$here/gate_cell_model.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/reduction_argmax.sv" "$root/rtl/center_reduction.sv" "$here/reduction_latency_tb.sv" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep %Error "$build/build.log"
  echo "reduction latency: build failed"
  exit 1
fi

# The check against the bound of seven cycles
echo "== limit 7"
"$build/reduction_latency" +limit=7 | grep -v '^- '
status=${PIPESTATUS[0]}

# The same run with a limit below the design's latency must fail, which
# shows that the check can fail at all.
echo "== limit 5 (must fail)"
"$build/reduction_latency" +limit=5 | grep -v '^- '
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "reduction latency: the run with limit 5 passed, so the check cannot fail"
  exit 1
fi
echo "reduction latency: the run with limit 5 failed as it must"

# With every expected tie flag inverted the run must fail, which shows that
# the flag checks can fail.
echo "== limit 7, tie flags inverted (must fail)"
"$build/reduction_latency" +limit=7 +invert_tie | grep -v '^- '
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "reduction latency: the run with inverted tie flags passed, so the flag check cannot fail"
  exit 1
fi
echo "reduction latency: the run with inverted tie flags failed as it must"

if [ "$status" -ne 0 ]; then
  echo "reduction latency: FAIL"
  exit 1
fi
echo "reduction latency: PASS"
