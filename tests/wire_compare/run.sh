#!/usr/bin/env bash
# ============================================================================
# run.sh
# Wire comparison on release 1.3's top and altered copies
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
reference=${WIRE_REFERENCE:-$root/build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco/6_final.def}
work=$root/build/wire_compare
compare=(taskset -c "${TEST_CPUS:-13-14}" python3 "$root/scripts/wire_compare.py")
small=$root/tests/wire_compare/small.def
misses=0

if [ ! -f "$reference" ]; then
  echo "missing $reference"
  echo "wire compare test: FAIL"
  exit 1
fi
mkdir -p "$work"
rm -f "$work"/*.def "$work"/*.txt "$work"/*.log

# ============================================================================
# Copies
# ============================================================================

# Each copy alters one thing of the reference. The nets that were altered
# are written beside the copies for the expectations below.
python3 - "$reference" "$work" <<'PYTHON' || { echo "copies not made"; echo "wire compare test: FAIL"; exit 1; }
import re
import sys

reference, work = sys.argv[1], sys.argv[2]
lines = open(reference).read().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
vertical = re.compile(r"^(\s+NEW (Metal\d) \( )(\d+)( \d+ \) \( \* \d+ \)\s*)$")


def nets():
    """Net name and line range of every net in NETS."""
    name, first = None, None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("    - ") or line.startswith("END NETS"):
            if name is not None:
                yield name, first, index
            if line.startswith("END NETS"):
                return
            name, first = line.split()[1], index


def head(first, end):
    """Connections and options of a net, up to its wiring."""
    text = []
    for index in range(first, end):
        if lines[index].lstrip().startswith(("+ ROUTED", "+ FIXED", "+ COVER")):
            break
        text.append(lines[index])
    return "".join(text)


def wires(first, end):
    """NEW lines of a net that do not end its statement."""
    return [index for index in range(first, end)
            if lines[index].lstrip().startswith("NEW ") and not lines[index].rstrip().endswith(";")]


def first_vertical(predicate):
    for name, first, end in nets():
        if not predicate(name, head(first, end)):
            continue
        for index in range(first + 1, end):
            if vertical.match(lines[index]):
                return name, index
    raise SystemExit("no vertical wire found")


def shifted(index):
    found = vertical.match(lines[index])
    return found.group(1) + str(int(found.group(3)) + 480) + found.group(4)


def write(name, changes, inserted=None):
    copy = list(lines)
    for index, text in changes.items():
        copy[index] = text
    if inserted is not None:
        copy.insert(inserted[0], inserted[1])
    open(f"{work}/{name}.def", "w").writelines(copy)


def note(name, text):
    open(f"{work}/{name}.txt", "w").write(text + "\n")


# Unchanged copy
write("same", {})

# A clock wire moved by one vertical track pitch (480 nm)
clock_net, index = first_vertical(lambda name, head: name.startswith("clknet_"))
write("clock_moved", {index: shifted(index)})
note("clock_net", clock_net)
print(f"clock_moved: net {clock_net}, line {index + 1}:")
print(f"  before {lines[index].strip()}")
print(f"  after  {shifted(index).strip()}")

# A signal wire moved, for the copy with a listed net
signal_net, index = first_vertical(lambda name, head: "+ USE SIGNAL" in head and not name.startswith("clk"))
write("signal_moved", {index: shifted(index)})
note("signal_net", signal_net)
print(f"signal_moved: net {signal_net}, line {index + 1}")

# Two wires of a net written in the other order
for name, first, end in nets():
    body = wires(first, end)
    if name.startswith("clknet_") and len(body) >= 2:
        write("reordered", {body[0]: lines[body[1]], body[1]: lines[body[0]]})
        print(f"reordered: net {name}, lines {body[0] + 1} and {body[1] + 1}")
        break

# A component moved by one site
for index in range(len(lines)):
    found = re.match(r"^(\s+- (\S+) \S+ .*\+ PLACED \( )(\d+)( \d+ \) \S+ ;\s*)$", lines[index])
    if found:
        write("component_moved", {index: found.group(1) + str(int(found.group(3)) + 480) + found.group(4)})
        note("component", found.group(2))
        print(f"component_moved: {found.group(2)}, line {index + 1}")
        break

# A stray line between two nets, and a point that lost its y
name, first, end = next(nets())
point = next(index for index in wires(first, end) if re.search(r"\( \d+ \d+ \)", lines[index]))
write("stray_line", {}, (end, "    stray text between nets\n"))
write("broken_point", {point: re.sub(r"\( (\d+) \d+ \)", r"( \1 )", lines[point], count=1)})
print(f"stray_line: before line {end + 1}; broken_point: line {point + 1}")
PYTHON

clock_net=$(cat "$work/clock_net.txt")
signal_net=$(cat "$work/signal_net.txt")
component=$(cat "$work/component.txt")
: > "$work/nothing.txt"
echo "no_such_net" > "$work/unknown.txt"

# ============================================================================
# Expectations
# ============================================================================

# expect LABEL EXIT PATTERN COPY CHANGED [BEFORE]
expect() {
  local label=$1 wanted=$2 pattern=$3 copy=$4 changed=$5 before=${6:-$reference} code
  local log=$work/$label.log
  "${compare[@]}" --before "$before" --after "$work/$copy.def" --changed "$changed" \
    --report "$work/$label.rpt" > "$log" 2>&1
  code=$?
  tail -n 1 "$log" | sed 's/^/  /'
  if [ "$code" -ne "$wanted" ]; then
    echo "MISS  $label: exit $code, expected $wanted"
    misses=$((misses + 1))
  elif [ -n "$pattern" ] && ! grep -qF -- "$pattern" "$log"; then
    echo "MISS  $label: exit $code without '$pattern'"
    misses=$((misses + 1))
  else
    echo "ok    $label: exit $code"
  fi
}

expect unchanged       0 "WIRE COMPARE PASS"              same            "$work/nothing.txt"
expect clock_moved     1 "net $clock_net:"                clock_moved     "$work/nothing.txt"
expect listed_change   0 "WIRE COMPARE PASS"              signal_moved    "$work/signal_net.txt"
expect unlisted_change 1 "net $signal_net:"               signal_moved    "$work/nothing.txt"
expect reordered       0 "WIRE COMPARE PASS"              reordered       "$work/nothing.txt"
expect component_moved 1 "component $component:"          component_moved "$work/nothing.txt"
expect unknown_name    1 "no_such_net is in neither DEF"  same            "$work/unknown.txt"
expect stray_line      2 "line not parsed"                stray_line      "$work/nothing.txt"
expect broken_point    2 "a point needs x and y"          broken_point    "$work/nothing.txt"

# The small DEF holds the forms that the top's DEF lacks: masks, virtual
# joins, patches, taper rules, via arrays and the shapes of special nets.
cp "$small" "$work/small_same.def"
sed 's/MASK 031 Via3_XY/MASK 032 Via3_XY/' "$small" > "$work/small_mask.def"
sed 's/via2_big DO 4 BY 1/via2_big DO 3 BY 1/' "$small" > "$work/small_array.def"
sed 's/^NETS 2 ;/NETS 3 ;/' "$small" > "$work/small_count.def"
expect small_unchanged 0 "WIRE COMPARE PASS"   small_same  "$work/nothing.txt" "$small"
expect small_mask      1 "net a:"              small_mask  "$work/nothing.txt" "$small"
expect small_array     1 "special net VDD:"    small_array "$work/nothing.txt" "$small"
expect small_count     2 "NETS declares 3"     small_count "$work/nothing.txt" "$small"

# The moved clock wire must be the only difference.
if ! grep -q "compared, 1 differing" "$work/clock_moved.log"; then
  echo "MISS  clock_moved: more than the moved net differs"
  misses=$((misses + 1))
fi

if [ "$misses" -ne 0 ]; then
  echo "wire compare test: FAIL, $misses miss(es)"
  exit 1
fi
echo "wire compare test: PASS"
