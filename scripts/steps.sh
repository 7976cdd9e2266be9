# ============================================================================
# steps.sh
# Step runner shared by the release and CI scripts
# ============================================================================

STEP_LOGS=${STEP_LOGS:-build/signoff_logs}
mkdir -p "$STEP_LOGS"

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started
  started=$(date +%s)
  echo "=== $name ($(date -u +%H:%M))"
  if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - started )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -20 "$STEP_LOGS/$name.log"
    echo "FAIL $name ($(( $(date +%s) - started )) s)"
  fi
}

# A check that the design misses today, with its row in signoff/pending.
# Only the check's own verdict of a miss (exit 1) counts as the listed miss.
# A run that cannot judge (any other failing code) fails, and so does a pass
# while the row still stands, since the row must then go.
misses=0
missed=""
listed_miss() {
  local name=$1
  local key=$2
  shift 2
  local started code
  started=$(date +%s)
  echo "=== $name, listed as $key ($(date -u +%H:%M))"
  "$@" > "$STEP_LOGS/$name.log" 2>&1
  code=$?
  if ! grep -q "^$key " signoff/pending; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name: no row $key in signoff/pending"
  elif [ $code -eq 1 ]; then
    misses=$((misses + 1))
    missed="$missed $name"
    grep -m 2 'FIGURE' "$STEP_LOGS/$name.log"
    echo "MISS $name, listed as $key in signoff/pending ($(( $(date +%s) - started )) s)"
  elif [ $code -eq 0 ]; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name: it passes while $key stands in signoff/pending"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -20 "$STEP_LOGS/$name.log"
    echo "FAIL $name: no verdict (exit $code)"
  fi
}

# A stage that later stages build on stops the run when it fails.
required() {
  step "$@"
  if [[ " $failures " == *" $1 "* ]]; then
    echo "stopped after $1"
    echo "$passed passed, $failed failed:$failures"
    exit 1
  fi
}

# Runs a step in the background, so that a long check goes on beside the
# others; finish_background collects its verdict.
background_steps=()
background() {
  local name=$1
  shift
  echo "=== $name, in the background ($(date -u +%H:%M))"
  ( started=$(date +%s)
    if "$@" > "$STEP_LOGS/$name.log" 2>&1; then code=0; else code=1; fi
    echo "$code $(( $(date +%s) - started ))" > "$STEP_LOGS/$name.status" ) &
  background_steps+=("$name:$!")
}

finish_background() {
  local entry name process code seconds
  for entry in "${background_steps[@]}"; do
    name=${entry%%:*}
    process=${entry#*:}
    wait "$process"
    read -r code seconds < "$STEP_LOGS/$name.status" || code=1
    if [ "${code:-1}" = 0 ]; then
      passed=$((passed + 1))
      echo "PASS $name ($seconds s)"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      tail -20 "$STEP_LOGS/$name.log"
      echo "FAIL $name (${seconds:-?} s)"
    fi
  done
  background_steps=()
}
