# ============================================================================
# antenna_ratio_list.py
# Antenna ratios of changed nets before and after
# ============================================================================

import argparse
import math
import re
import sys

STRICT_COLUMNS = ["net", "instance", "pin", "master", "gates", "gate_area",
                  "m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2",
                  "sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2",
                  "metal_limit", "via_limit"]
CHECK_COLUMNS = ["net", "instance", "pin", "master", "layer", "par", "par_limit", "car", "car_limit",
                 "psr", "psr_limit", "csr", "csr_limit", "violated"]
END_LINE = re.compile(r"^# end of table, (\d+) rows$")

# Both checks hold a gate without a diode to 200 on the cumulative metal
# ratio, which is the figure the list flags.
FLAG_RATIO = 200.0


class TableError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_table(path, columns):
    try:
        lines = open(path, encoding="utf-8").read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"{path} unreadable ({error})")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != columns:
        raise TableError(f"{path}: header is not the expected one")
    match = END_LINE.match(lines[-1]) if len(lines) > 1 else None
    if not match:
        raise TableError(f"{path} ends without its end line, so it is cut short")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise TableError(f"{path} line {number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if int(match.group(1)) != len(rows):
        raise TableError(f"{path}: {len(rows)} rows, the end line gives {match.group(1)}")
    return rows


def number(row, column, path):
    try:
        value = float(row[column])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise TableError(f"{path}: unparsed {column} '{row[column]}' for {row['instance']}/{row['pin']}")
    return value


def gate_key(row):
    return unescape(row["net"]), unescape(row["instance"]), row["pin"]


# ============================================================================
# Figures per gate
# ============================================================================

def strict_gates(path):
    gates = {}
    for row in read_table(path, STRICT_COLUMNS):
        key = gate_key(row)
        if key in gates:
            raise TableError(f"{path}: {row['instance']}/{row['pin']} listed twice on {row['net']}")
        if row["gates"] == "unmapped":
            gates[key] = {"row": row, "ratio": None, "over": False}
            continue
        metal = number(row, "sum_m1_tm2", path)
        via = number(row, "sum_v1_tv2", path)
        over = metal >= number(row, "metal_limit", path) or via >= number(row, "via_limit", path)
        gates[key] = {"row": row, "ratio": metal, "layer": None, "over": over}
    return gates


def check_gates(path):
    gates = {}
    for row in read_table(path, CHECK_COLUMNS):
        key = gate_key(row)
        gate = gates.setdefault(key, {"row": row, "ratio": None, "layer": None, "over": False, "unchecked": False})
        if row["layer"] in ("unchecked", "-"):
            gate["unchecked"] = True
            continue
        if row["violated"] not in ("yes", "no"):
            raise TableError(f"{path}: unparsed violated '{row['violated']}' for {row['instance']}/{row['pin']}")
        for ratio, limit in (("par", "par_limit"), ("car", "car_limit"), ("psr", "psr_limit"), ("csr", "csr_limit")):
            if row[ratio] == "-" and ratio in ("psr", "csr"):
                continue
            value, bound = number(row, ratio, path), number(row, limit, path)
            if bound > 0 and value > bound:
                gate["over"] = True
        if row["violated"] == "yes":
            gate["over"] = True
        if "Via" not in row["layer"]:
            car = number(row, "car", path)
            if gate["ratio"] is None or car > gate["ratio"]:
                gate["ratio"], gate["layer"] = car, row["layer"]
    for gate in gates.values():
        if gate["ratio"] is None:
            gate["unchecked"] = True
    return gates


# ============================================================================
# Table
# ============================================================================

def figure(gate, check):
    if gate is None:
        return None
    if gate["ratio"] is None:
        return "unchecked" if check else "unmapped"
    text = f"{gate['ratio']:.2f}"
    return f"{text} ({gate['layer']})" if gate.get("layer") else text


def literal(text):
    return f"``{text}``"


def rst_table(header, rows, caption):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    body = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        body.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    body.append(rule)
    return "\n".join(lines + ["   " + line for line in body]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--strict-before", required=True)
    parser.add_argument("--strict-after", required=True)
    parser.add_argument("--check-before", required=True, help="antenna_ratios.tcl table")
    parser.add_argument("--check-after", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        lines = open(arguments.nets, encoding="utf-8").read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"net list {arguments.nets} unreadable ({error})")
    nets = [line.strip() for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not nets:
        raise TableError(f"net list {arguments.nets} names no net")

    tables = {
        "strict before": strict_gates(arguments.strict_before),
        "strict after": strict_gates(arguments.strict_after),
        "check before": check_gates(arguments.check_before),
        "check after": check_gates(arguments.check_after),
    }
    listed = {unescape(net) for net in nets}
    for name, gates in tables.items():
        strays = sorted({key[0] for key in gates} - listed)
        if strays:
            raise TableError(f"{name} table holds nets not in the list: {', '.join(strays)}")

    rows = []
    failures = []
    flagged = 0
    for net in nets:
        keys = sorted({key for gates in tables.values() for key in gates if key[0] == unescape(net)})
        if not keys:
            rows.append([literal(net), "no gate", "-", "-", "-", "-", ""])
            continue
        for key in keys:
            found = {name: gates.get(key) for name, gates in tables.items()}
            before_known = found["strict before"] or found["check before"]
            after_known = found["strict after"] or found["check after"]
            display = next(gate["row"] for gate in found.values() if gate)
            flags = []
            cells = []
            for name in ("strict before", "strict after", "check before", "check after"):
                gate = found[name]
                text = figure(gate, name.startswith("check"))
                if text is None:
                    text = "new" if name.endswith("before") and not before_known else \
                        "removed" if name.endswith("after") and not after_known else "missing"
                cells.append(text)
                after = name.endswith("after")
                if text == "missing":
                    flags.append(f"missing from {name}")
                    if after:
                        failures.append(f"{display['instance']}/{key[2]} on {net} is missing from {name}")
                elif text in ("unmapped", "unchecked"):
                    flags.append(f"{text} in {name}")
                    if after:
                        failures.append(f"{display['instance']}/{key[2]} on {net} is {text} in {name}")
                if gate and not gate["over"] and gate["ratio"] is not None and gate["ratio"] > FLAG_RATIO:
                    flags.append(f"over {FLAG_RATIO:.0f} in {name}")
                if gate and gate["over"]:
                    flags.append(f"over the limit in {name}")
                    if after:
                        failures.append(f"{display['instance']}/{key[2]} on {net} is over the limit in {name}")
            if flags:
                flagged += 1
            rows.append([literal(display["net"]), literal(f"{display['instance']}/{display['pin']}")]
                        + cells + [", ".join(dict.fromkeys(flags))])

    header = ["Net", "Gate", "Strict before", "Strict after", "check_antennas before", "check_antennas after",
              "Flags"]
    caption = "Antenna ratios of the gates on the changed nets"
    with open(arguments.output, "w") as file:
        file.write(rst_table(header, rows, caption))

    gates = sum(1 for row in rows if row[1] != "no gate")
    print(f"{gates} gates on {len(nets)} nets, {flagged} flagged, table in {arguments.output}")
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        print(f"ANTENNA RATIO LIST FAIL: {len(failures)} errors after the change")
        return 1
    print("ANTENNA RATIO LIST PASS: every gate on the changed nets is checked after the change and within its limits")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"ANTENNA RATIO LIST FAIL: {error}")
        sys.exit(1)
