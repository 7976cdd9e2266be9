# ============================================================================
# clock_insertion_compare.py
# Clock arrivals of two layouts, sink by sink
# ============================================================================

# python3 scripts/clock_insertion_compare.py BEFORE.tsv AFTER.tsv
#     [--tolerance-ns 0.0005] [--allow-new SINK ...]
# Both tables come from clock_insertion.tcl at the same corner. Exit 0 when
# every sink matches, 1 on a difference, 2 when a table cannot be read.

import argparse
import sys

COLUMNS = ["sink", "clock", "kind", "late_ns", "early_ns"]
SHOWN = 20


class TableError(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error}")
    header = None
    sinks = {}
    corner = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            if "corner" in line and corner is None:
                corner = line.split("corner", 1)[1].split(",")[0].strip()
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise TableError(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        sink, clock, kind = fields[:3]
        try:
            late, early = float(fields[3]), float(fields[4])
        except ValueError:
            raise TableError(f"{path}:{number}: arrival is not a number")
        if sink in sinks:
            raise TableError(f"{path}:{number}: sink {sink} appears twice")
        sinks[sink] = (clock, kind, late, early)
    if header is None:
        raise TableError(f"{path}: no header line")
    if not sinks:
        raise TableError(f"{path}: no sink")
    return corner, sinks


def main():
    parser = argparse.ArgumentParser(description="Compare clock arrivals of two layouts.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance-ns", type=float, default=0.0005)
    parser.add_argument("--allow-new", nargs="+", action="extend", default=[], metavar="SINK")
    arguments = parser.parse_args()

    try:
        before_corner, before = read_table(arguments.before)
        after_corner, after = read_table(arguments.after)
    except TableError as error:
        print(f"CLOCK COMPARE ERROR  {error}")
        return 2
    if before_corner != after_corner:
        print(f"CLOCK COMPARE ERROR  corner {after_corner} against {before_corner}")
        return 2

    # The tables hold four decimals, so a step of exactly the tolerance
    # must not fail on rounding.
    limit = arguments.tolerance_ns + 1e-9
    allowed = set(arguments.allow_new)
    problems = []
    deltas = []
    for sink, (clock, kind, late, early) in before.items():
        if sink not in after:
            problems.append((float("inf"), f"{sink}: missing after"))
            continue
        new_clock, new_kind, new_late, new_early = after[sink]
        if (new_clock, new_kind) != (clock, kind):
            problems.append((float("inf"), f"{sink}: {new_clock} {new_kind} against {clock} {kind}"))
            continue
        delta = max(abs(new_late - late), abs(new_early - early))
        deltas.append((delta, sink))
        if delta > limit:
            problems.append((delta, f"{sink}: late {new_late:.4f} against {late:.4f}, "
                                    f"early {new_early:.4f} against {early:.4f} ns"))
    for sink in sorted(set(after) - set(before)):
        if sink not in allowed:
            problems.append((float("inf"), f"{sink}: new sink"))
    for sink in sorted(allowed - set(after)):
        problems.append((float("inf"), f"{sink}: allowed as new, but absent after"))
    for sink in sorted(allowed & set(before)):
        problems.append((float("inf"), f"{sink}: allowed as new, but present before"))

    largest, where = max(deltas) if deltas else (0.0, "")
    where = f" at {where}" if largest > 0 else ""
    problems.sort(key=lambda item: (-item[0], item[1]))
    for _, text in problems[:SHOWN]:
        print(f"  {text}")
    if len(problems) > SHOWN:
        print(f"  ... {len(problems) - SHOWN} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"CLOCK COMPARE {verdict}  corner {before_corner}: {len(deltas)} sinks compared, "
          f"largest difference {largest * 1000:.1f} ps{where}, "
          f"{len(problems)} over {arguments.tolerance_ns * 1000:.1f} ps or unmatched")
    return 1 if problems else 0


sys.exit(main())
