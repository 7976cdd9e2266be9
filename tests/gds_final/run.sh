#!/usr/bin/env bash
# ============================================================================
# run.sh
# Final GDS and XOR scripts on test layouts and bad inputs
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
scripts=$here/../../scripts
python=${PYTHON_EXE:-python3}
work=${1:-$(mktemp -d)}
mkdir -p "$work"
work=$(cd "$work" && pwd)
passed=0
failed=0

"$python" "$here/make_layout.py" "$work" || {
  echo "cannot build the test layouts"
  exit 1
}

# expect NAME CODE PATTERN COMMAND...
expect() {
  local name=$1 wanted=$2 pattern=$3 code
  shift 3
  "$@" >"$work/$name.out" 2>&1
  code=$?
  if [ "$code" -eq "$wanted" ] && grep -q -- "$pattern" "$work/$name.out"; then
    passed=$((passed + 1))
    echo "ok    $name: exit $code"
  else
    failed=$((failed + 1))
    echo "WRONG $name: exit $code (expected $wanted and '$pattern')"
    tail -3 "$work/$name.out"
  fi
}

# ============================================================================
# Final GDS
# ============================================================================

# test_inv: 3 kit shapes and a label read twice, and the kit's own copy
expect final 0 'removed 5 repeated shapes from 1 cells' \
  "$python" "$scripts/gds_final.py" "$work/merged.gds" "$work/final.gds"
expect final_again 0 'dates zero' \
  "$python" "$scripts/gds_final.py" "$work/merged.gds" "$work/final_again.gds"
if cmp -s "$work/final.gds" "$work/final_again.gds"; then
  passed=$((passed + 1))
  echo "ok    repeat: two writes equal ($(sha256sum "$work/final.gds" | cut -c1-16))"
else
  failed=$((failed + 1))
  echo "WRONG repeat: two writes of the same layout differ"
fi
expect final_clean 0 'removed 0 repeated shapes from 0 cells' \
  "$python" "$scripts/gds_final.py" "$work/final.gds" "$work/final_clean.gds"
expect dates_zero 0 'none (BGNLIB and 3 BGNSTR dates zero)' \
  "$python" "$scripts/handoff_dates.py" "$work" final.gds
expect dates_merged 0 'BGNLIB and BGNSTR records of 3 structures' \
  "$python" "$scripts/handoff_dates.py" "$work" merged.gds

# ============================================================================
# Comparison
# ============================================================================

expect compare_equal 0 'equal: 3 layers, no XOR polygon and no label difference' \
  "$python" "$scripts/gds_compare.py" "$work/merged.gds" "$work/final.gds"

# Bad copies of the final layout
"$python" - "$work" <<'EOF'
import sys

import klayout.db as db

folder = sys.argv[1]


def changed(name, edit):
    layout = db.Layout()
    layout.read(f"{folder}/final.gds")
    edit(layout)
    layout.write(f"{folder}/{name}.gds")


def move(layout):
    shapes = layout.cell("test_top").shapes(layout.find_layer(10, 0))
    shape = next(iter(shapes.each()))
    shape.box = shape.box.moved(10, 0)


def remove(layout):
    shapes = layout.cell("test_inv").shapes(layout.find_layer(8, 0))
    shapes.erase(next(iter(shapes.each())))


def relabel(layout):
    shape = next(iter(layout.cell("test_inv").shapes(layout.find_layer(8, 25)).each()))
    shape.text_string = "B"


def spare(layout):
    layout.create_cell("test_inx").shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10, 10))


changed("moved", move)
changed("removed", remove)
changed("relabelled", relabel)
changed("spare", spare)

# A second structure of the same name, as a stream edit, since KLayout
# writes each cell once
with open(f"{folder}/spare.gds", "rb") as stream:
    data = stream.read()
with open(f"{folder}/twice.gds", "wb") as stream:
    stream.write(data.replace(b"test_inx", b"test_inv"))
EOF

expect compare_moved 1 'gds_compare.py: 1 layers differ: 10/0' \
  "$python" "$scripts/gds_compare.py" "$work/final.gds" "$work/moved.gds"
expect compare_removed 1 'gds_compare.py: 1 layers differ: 8/0' \
  "$python" "$scripts/gds_compare.py" "$work/final.gds" "$work/removed.gds"
expect compare_relabelled 1 'gds_compare.py: 1 layers differ: 8/25' \
  "$python" "$scripts/gds_compare.py" "$work/final.gds" "$work/relabelled.gds"
expect compare_twice 1 'defines 1 structures more than once, first test_inv' \
  "$python" "$scripts/gds_compare.py" "$work/final.gds" "$work/twice.gds"
expect compare_missing 1 'no_such.gds not found' \
  "$python" "$scripts/gds_compare.py" "$work/final.gds" "$work/no_such.gds"

echo "gds_final: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
