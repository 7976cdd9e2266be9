#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing sessions at the slow and fast corners
#
#   flat_timing.sh [--level bulldog_var|resolver_tile] [--liberty platform|kit]
#                  [corner:mode ...]
#
# The top is timed flat with its routed tiles; the tile alone with its own
# constraints. Sign-off reads the flow platform's cell Liberty; --liberty kit
# times with the kit's current revision instead.
# ============================================================================

set -u
repository=$(cd "$(dirname "$0")/.." && pwd)
export FLAT_OUTPUT=${FLAT_OUTPUT:-$repository/build/flat_timing}
time_limit=${FLAT_TIME_LIMIT:-3600}

level=bulldog_var
liberty=platform
while [ $# -gt 0 ]; do
  case $1 in
    --level)   level=${2:-}; shift 2 ;;
    --liberty) liberty=${2:-}; shift 2 ;;
    --*)       echo "FLAT FAIL  unknown option $1"; exit 1 ;;
    *)         break ;;
  esac
done
case $level in bulldog_var|resolver_tile) ;; *) echo "FLAT FAIL  unknown level '$level'"; exit 1 ;; esac
case $liberty in platform|kit) ;; *) echo "FLAT FAIL  unknown Liberty '$liberty'"; exit 1 ;; esac
# The top with the platform's Liberty keeps the folder it always had.
if [ "$level" != bulldog_var ] || [ "$liberty" != platform ]; then
  FLAT_OUTPUT=$FLAT_OUTPUT/${level}_$liberty
fi
export FLAT_OUTPUT FLAT_LEVEL=$level FLAT_LIBERTY=$liberty

if [ $# -gt 0 ]; then
  sessions=("$@")
else
  sessions=(slow:func fast:func fast:shift)
fi

if ! command -v sta >/dev/null; then
  echo "FLAT FAIL  sta is not on PATH"
  exit 1
fi
mkdir -p "$FLAT_OUTPUT"

# One corner per session, each in its own sta process
status=0
summaries=()
for session in "${sessions[@]}"; do
  corner=${session%%:*}
  mode=${session#*:}
  log=$FLAT_OUTPUT/${corner}_$mode.log
  summary=$FLAT_OUTPUT/${corner}_$mode/summary.txt
  rm -f "$summary"
  start=$(date +%s)
  FLAT_CORNER=$corner FLAT_MODE=$mode timeout "$time_limit" \
    sta -no_init -exit "$repository/scripts/flat_timing.tcl" >"$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  verdict=$(grep -E "^FLAT (PASS|FAIL)" "$log" | tail -n 1)
  if [ $code -eq 124 ]; then
    verdict="FLAT FAIL  timed out after $time_limit s"
  elif [ $code -ne 0 ] && [[ $verdict != "FLAT FAIL"* ]]; then
    verdict="FLAT FAIL  sta exited with $code"
  elif [ $code -eq 0 ] && [[ $verdict != "FLAT PASS"* ]]; then
    verdict="FLAT FAIL  no verdict in $log"
    code=1
  fi
  [ $code -ne 0 ] && status=1
  echo "$corner $mode, $seconds s: $verdict"
  [ -f "$summary" ] && summaries+=("$summary")
done

# Summary of all sessions
if [ ${#summaries[@]} -gt 0 ]; then
  echo
  head -n 1 "${summaries[0]}"
  for summary in "${summaries[@]}"; do
    tail -n +2 "$summary"
  done
fi
exit $status
