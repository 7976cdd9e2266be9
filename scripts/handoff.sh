#!/usr/bin/env bash
# ============================================================================
# handoff.sh
# Hand-off package of both levels from a signed-off build
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

TOP_VARIANT=${TOP_VARIANT:-eco}
TILE_VARIANT=${TILE_VARIANT:-base}
TOP_SIGNOFF=${TOP_SIGNOFF:-build/signoff/bulldog_var}
TILE_SIGNOFF=${TILE_SIGNOFF:-build/signoff/resolver_tile}
HANDOFF=${HANDOFF:-build/handoff}
CORE_LIST=${CORE_LIST:-0-7}
PYTHON_EXE=${PYTHON_EXE:-python3}

TOP_RESULTS=build/bulldog_var/results/ihp-sg13g2/bulldog_var/$TOP_VARIANT
TILE_RESULTS=build/resolver_tile/results/ihp-sg13g2/resolver_tile/$TILE_VARIANT
VIEWS=$HANDOFF/views
LOGS=$HANDOFF/logs

fail() {
  echo "handoff: $*" >&2
  exit 1
}

step() {
  local name=$1
  shift
  local started
  started=$(date +%s)
  if ! "$@" > "$LOGS/$name.log" 2>&1; then
    tail -5 "$LOGS/$name.log" >&2
    fail "$name failed, see $LOGS/$name.log"
  fi
  echo "$name ($(( $(date +%s) - started )) s)"
}

# ============================================================================
# Inputs
# ============================================================================

missing=0
need() {
  if [ ! -s "$1" ]; then
    echo "handoff: missing $1 (written by $2)" >&2
    missing=$((missing + 1))
  fi
}

need_spef() {
  local level=$1 folder=$2 role
  for role in slow typ fast; do
    if ! compgen -G "$folder/parasitics/${role}_*.spef" > /dev/null; then
      echo "handoff: missing $folder/parasitics/${role}_*.spef (written by signoff run signoff/$level.toml)" >&2
      missing=$((missing + 1))
    fi
  done
}

need "$TOP_RESULTS/6_final.odb" "make -C flow/bulldog_var eco"
need "$TOP_RESULTS/6_final.gds" "make -C flow/bulldog_var eco"
need "$TILE_RESULTS/6_final.odb" "make -C flow/resolver_tile finish"
need "$TILE_RESULTS/6_final.gds" "make -C flow/resolver_tile finish"

for level in resolver_tile bulldog_var; do
  if [ $level = bulldog_var ]; then
    folder=$TOP_SIGNOFF target=top_views
  else
    folder=$TILE_SIGNOFF target=tile_handoff_views
  fi
  need "$folder/report.json" "signoff run signoff/$level.toml"
  need "$folder/layout/final.odb" "signoff run signoff/$level.toml"
  need_spef $level "$folder"
  for view in .lef _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc; do
    need "$VIEWS/$level$view" "make -C flow/bulldog_var $target"
  done
done

if [ $missing -gt 0 ]; then
  fail "stopped, inputs missing: $missing"
fi

# ============================================================================
# Sign-off of the same layouts
# ============================================================================

# Each sign-off report lists the files it read with their SHA-256. The
# layouts handed off must be among them, so that a sign-off folder left
# from an earlier layout is never shipped beside a newer GDS.
judged() {
  local report=$1
  shift
  "$PYTHON_EXE" - "$report" "$@" <<'EOF'
import hashlib, json, sys
report, files = sys.argv[1], sys.argv[2:]
inputs = json.load(open(report)).get("inputs", {})
for path in files:
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if path not in inputs:
        sys.exit(f"handoff: {report} did not read {path}")
    if inputs[path] != digest:
        sys.exit(f"handoff: {report} read another {path} than the one built now")
EOF
}

verdict() {
  "$PYTHON_EXE" -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1"
}

judged "$TILE_SIGNOFF/report.json" "$TILE_RESULTS/6_final.odb" "$TILE_RESULTS/6_final.gds" || exit 1
judged "$TOP_SIGNOFF/report.json" "$TOP_RESULTS/6_final.odb" "$TOP_RESULTS/6_final.gds" \
  "$TILE_RESULTS/6_final.gds" || exit 1
tile_verdict=$(verdict "$TILE_SIGNOFF/report.json")
top_verdict=$(verdict "$TOP_SIGNOFF/report.json")
echo "sign-off verdicts: resolver_tile $tile_verdict, bulldog_var $top_verdict"

# The views are written from the routed layout before each sign-off run.
for view in "$VIEWS"/resolver_tile[._]*; do
  [ "$view" -nt "$TILE_RESULTS/6_final.odb" ] \
    || fail "$view is older than $TILE_RESULTS/6_final.odb, run make -C flow/bulldog_var tile_handoff_views"
done
for view in "$VIEWS"/bulldog_var[._]*; do
  [ "$view" -nt "$TOP_RESULTS/6_final.odb" ] \
    || fail "$view is older than $TOP_RESULTS/6_final.odb, run make -C flow/bulldog_var top_views"
done

# ============================================================================
# Package
# ============================================================================

rm -rf "$HANDOFF/gds" "$HANDOFF/netlist" "$HANDOFF/spef" "$LOGS" "$HANDOFF/MANIFEST.txt"
mkdir -p "$HANDOFF/gds" "$HANDOFF/netlist" "$HANDOFF/spef" "$LOGS"

# GDS
cp "$TILE_RESULTS/6_final.gds" "$HANDOFF/gds/resolver_tile.gds"
step gds taskset -c "$CORE_LIST" "$PYTHON_EXE" scripts/handoff_gds.py "$TOP_RESULTS/6_final.gds" \
  "$TILE_RESULTS/6_final.gds" "$HANDOFF/gds/bulldog_var.gds"
if grep -q '(merged)' "$LOGS/gds.log"; then
  top_gds="merged with the tile's GDS by scripts/handoff_gds.py"
else
  top_gds="as the flow wrote it, holding the tile's layout"
fi

# Netlists and parasitics
# Both come from the sign-off's own copy of the layout, whose object names
# are those of its SPEF.
for level in resolver_tile bulldog_var; do
  folder=$TILE_SIGNOFF
  [ $level = bulldog_var ] && folder=$TOP_SIGNOFF
  step "netlist_$level" env NETLIST_ODB="$folder/layout/final.odb" \
    NETLIST_LAYOUT="$HANDOFF/netlist/$level.lvs.v" NETLIST_SIMULATION="$HANDOFF/netlist/$level.v" \
    taskset -c "$CORE_LIST" openroad -no_init -threads 1 -exit scripts/handoff_netlists.tcl
  for spef in "$folder"/parasitics/*.spef; do
    design=$(grep -m1 '^\*DESIGN ' "$spef" | tr -d '"' | awk '{print $2}')
    [ "$design" = $level ] || fail "$spef is of design '$design', expected $level"
    cp "$spef" "$HANDOFF/spef/${level}_$(basename "$spef")"
  done
done

# ============================================================================
# Manifest
# ============================================================================

# Dates
# Both GDS files are written with zero dates. The SPEF files keep the date
# that the sign-off's extraction wrote in their header, since they are the
# parasitics that it timed, so the manifest gives where each date stands.
packaged=$(cd "$HANDOFF" && find gds netlist spef views -type f | sort)
# shellcheck disable=SC2086
step dates "$PYTHON_EXE" scripts/handoff_dates.py "$HANDOFF" $packaged

manifest=$HANDOFF/MANIFEST.txt
changes=$(git status --porcelain)
if [ -z "$changes" ]; then
  tree="clean"
else
  tree="local changes in $(echo "$changes" | wc -l) paths, listed at the end"
fi

{
  echo "# MANIFEST.txt"
  echo "# Bulldog-VAR hand-off, written by make handoff"
  echo
  printf '%-14s %s\n' commit "$(git rev-parse HEAD)"
  printf '%-14s %s\n' tree "$tree"
  printf '%-14s %s\n' written "$(date -u '+%Y-%m-%d %H:%M UTC')"
  printf '%-14s %s\n' "top layout" "$TOP_RESULTS"
  printf '%-14s %s\n' "tile layout" "$TILE_RESULTS"
  printf '%-14s %s\n' "top sign-off" "$TOP_SIGNOFF, verdict $top_verdict"
  printf '%-14s %s\n' "tile sign-off" "$TILE_SIGNOFF, verdict $tile_verdict"
  printf '%-14s %s\n' "top GDS" "$top_gds"
  echo
  printf '%12s  %-64s  %s\n' bytes sha256 file
  for file in $packaged; do
    printf '%12s  %s  %s\n' "$(stat -c %s "$HANDOFF/$file")" \
      "$(sha256sum "$HANDOFF/$file" | awk '{print $1}')" "$file"
  done
  echo
  printf '%-44s %s\n' file "date fields"
  cat "$LOGS/dates.log"
  if [ -n "$changes" ]; then
    echo
    echo "local changes"
    echo "$changes"
  fi
} > "$manifest.partial"
mv "$manifest.partial" "$manifest"

echo "wrote $HANDOFF ($(grep -c '^ *[0-9]\+  [0-9a-f]\{64\}  ' "$manifest") files, tree $tree)"
