# ============================================================================
# antenna_strict.py
# Strict antenna report summary and waiver verdict
# ============================================================================

import argparse
import fnmatch
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ============================================================================
# Rules and cumulative steps of the deck
# ============================================================================

METAL_STEPS = [
    ("Metal1", "m1_ratio"),
    ("Metal2", "sum_m1_m2"),
    ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"),
    ("Metal5", "sum_m1_m5"),
    ("TopMetal1", "sum_m1_tm1"),
    ("TopMetal2", "sum_m1_tm2"),
]
VIA_STEPS = [
    ("Via1", "sum_v1"),
    ("Via2", "sum_v1_v2"),
    ("Via3", "sum_v1_v3"),
    ("Via4", "sum_v1_v4"),
    ("TopVia1", "sum_v1_tv1"),
    ("TopVia2", "sum_v1_tv2"),
]
LAYER_RATIOS = {
    "metal": [
        ("Metal1", "m1_ratio"),
        ("Metal2", "m2_ratio"),
        ("Metal3", "m3_ratio"),
        ("Metal4", "m4_ratio"),
        ("Metal5", "m5_ratio"),
        ("TopMetal1", "tm1_ratio"),
        ("TopMetal2", "tm2_ratio"),
    ],
    "via": [
        ("Via1", "v1_ratio"),
        ("Via2", "v2_ratio"),
        ("Via3", "v3_ratio"),
        ("Via4", "v4_ratio"),
        ("TopVia1", "tv1_ratio"),
        ("TopVia2", "tv2_ratio"),
    ],
}

RATIO_KEYS = {}
for step, key in METAL_STEPS:
    RATIO_KEYS[f"Ant.b_{step}"] = key
    RATIO_KEYS[f"Ant.e_{step}"] = key
for step, key in VIA_STEPS:
    RATIO_KEYS[f"Ant.d_{step}"] = key
    RATIO_KEYS[f"Ant.f_{step}"] = key

RULES = ["Ant.a", "Ant.c"]
RULES += [f"Ant.{rule}_{step}" for step, _ in METAL_STEPS for rule in "be"]
RULES += [f"Ant.{rule}_{step}" for step, _ in VIA_STEPS for rule in "df"]
RULES += ["Ant.g", "Ant.h", "Ant.i"]

# Categories added by antenna_strict.sh, one gate each, no rule
WORST_PREFIX = "Worst."

# Coordinates are printed to the 1 nm grid and ratios to 0.01.
LOCATION_TOLERANCE = 0.0015
RATIO_TOLERANCE = 0.005
LISTED_VIOLATIONS = 100


class ReportError(Exception):
    pass


# ============================================================================
# Report database
# ============================================================================

VALUE_PATTERN = re.compile(r"^(?:\[(#?)([^\]]*)\]\s*)?([\w-]+):\s*(.*)$", re.S)
NUMBER_PATTERN = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def text_of(element, tag):
    child = element.find(tag)
    return "" if child is None or child.text is None else child.text.strip()


def unquote(name):
    if len(name) >= 2 and name[0] == name[-1] == "'":
        return name[1:-1]
    return name


def read_categories(parent, prefix, categories):
    for category in parent.findall("category"):
        name = prefix + unquote(text_of(category, "name"))
        if not name:
            raise ReportError("category without a name")
        categories[name] = text_of(category, "description")
        children = category.find("categories")
        if children is not None:
            read_categories(children, name + ".", categories)


def read_item(item, number):
    category = unquote(text_of(item, "category"))
    cell = text_of(item, "cell")
    if not category or not cell:
        raise ReportError(f"item {number} has no category or cell")
    values = item.find("values")
    properties = {}
    box = None
    for value in [] if values is None else values.findall("value"):
        match = VALUE_PATTERN.match((value.text or "").strip())
        if not match:
            raise ReportError(f"item {number} ({category}): unparsed value '{value.text}'")
        _, tag, kind, body = match.groups()
        if tag:
            if kind != "float":
                raise ReportError(f"item {number} ({category}): property {tag} is {kind}, not float")
            properties[tag] = float(body)
        elif kind in ("polygon", "box", "edge", "edge-pair", "path"):
            numbers = [float(text) for text in NUMBER_PATTERN.findall(body)]
            if kind == "path":
                numbers = numbers[: len(numbers) - len(numbers) % 2]
            if len(numbers) < 2 or len(numbers) % 2:
                raise ReportError(f"item {number} ({category}): unparsed {kind} '{body}'")
            xs, ys = numbers[0::2], numbers[1::2]
            extent = db.DBox(min(xs), min(ys), max(xs), max(ys))
            box = extent if box is None else box + extent
        else:
            raise ReportError(f"item {number} ({category}): unexpected value type {kind}")
    if box is None:
        raise ReportError(f"item {number} ({category}) has no marker shape")
    return {"category": category, "cell": cell, "centre": box.center(), "properties": properties}


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"report {path} unreadable ({error})")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a KLayout report database")
    report_top = text_of(root, "top-cell")
    if report_top != top:
        raise ReportError(f"report top cell is '{report_top}', expected '{top}'")

    categories = {}
    section = root.find("categories")
    if section is None:
        raise ReportError("report has no categories section")
    read_categories(section, "", categories)

    # A marker in a cell placed more than once is listed once, and its top
    # cell location is taken from the first placement the report gives.
    cells = {}
    section = root.find("cells")
    if section is None:
        raise ReportError("report has no cells section")
    for cell in section.findall("cell"):
        name = text_of(cell, "name")
        variant = text_of(cell, "variant")
        qualified = f"{name}:{variant}" if variant else name
        references = []
        for reference in cell.iterfind("references/ref"):
            try:
                trans = db.DCplxTrans.from_s(text_of(reference, "trans"))
            except Exception:
                raise ReportError(f"cell {qualified}: unparsed placement '{text_of(reference, 'trans')}'")
            references.append((text_of(reference, "parent"), trans))
        cells[qualified] = references

    section = root.find("items")
    if section is None:
        raise ReportError("report has no items section")
    items = [read_item(item, number) for number, item in enumerate(section.findall("item"), 1)]
    for item in items:
        if item["category"] not in categories:
            raise ReportError(f"item in unknown category {item['category']}")
        if item["cell"] not in cells:
            raise ReportError(f"item in unknown cell {item['cell']}")
        item["top_centre"] = to_top(item["cell"], item["centre"], cells, top)
    return categories, items


def to_top(cell, point, cells, top):
    seen = set()
    while cell != top:
        if cell in seen or not cells.get(cell):
            return None
        seen.add(cell)
        parent, trans = cells[cell][0]
        point = trans * point
        cell = parent
    return point


# ============================================================================
# Waivers
# ============================================================================

# One waiver a line: rule (a glob), cell, x and y of the marker centre in that
# cell in um, the largest ratio waived (- for a rule without a ratio) and the
# reason. A marker whose ratio grows past the waived one fails again.
def read_waivers(path):
    waivers = []
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"waiver list {path} unreadable ({error})")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) < 6:
            raise ReportError(f"waiver list line {number}: expected rule, cell, x, y, ratio and reason")
        rule, cell, x, y, ratio, reason = fields
        try:
            location = db.DPoint(float(x), float(y))
            ratio = None if ratio == "-" else float(ratio)
        except ValueError:
            raise ReportError(f"waiver list line {number}: unparsed number in '{line.strip()}'")
        waivers.append({"line": number, "rule": rule, "cell": cell, "location": location,
                        "ratio": ratio, "reason": reason.strip(), "used": 0})
    return waivers


def find_waiver(violation, waivers):
    note = ""
    for waiver in waivers:
        if not fnmatch.fnmatchcase(violation["category"], waiver["rule"]):
            continue
        if waiver["cell"] != violation["cell"]:
            continue
        offset = waiver["location"] - violation["centre"]
        if abs(offset.x) > LOCATION_TOLERANCE or abs(offset.y) > LOCATION_TOLERANCE:
            continue
        if (waiver["ratio"] is None) != (violation["ratio"] is None):
            note = f"the ratio field of waiver line {waiver['line']} does not fit the rule"
            continue
        if waiver["ratio"] is not None and violation["ratio"] > waiver["ratio"] + RATIO_TOLERANCE:
            note = f"above {waiver['ratio']:.2f} waived on line {waiver['line']}"
            continue
        waiver["used"] += 1
        return waiver, ""
    return None, note


# ============================================================================
# Summary
# ============================================================================

def point_text(point):
    return "-" if point is None else f"{point.x:.3f} {point.y:.3f}"


def ratio_text(ratio):
    return "-" if ratio is None else f"{ratio:.2f}"


def rule_limit(categories, rule):
    match = re.search(r"=\s*(\d+(?:\.\d+)?)\.?\s*$", categories.get(rule, ""))
    if not match:
        raise ReportError(f"no limit in the description of {rule}")
    return float(match.group(1))


def largest_layer(properties, kind, count):
    name, key = max(LAYER_RATIOS[kind][:count], key=lambda layer: properties.get(layer[1], 0.0))
    return f"{name} {properties.get(key, 0.0):.2f}"


def reached_at(properties, steps):
    final = properties[steps[-1][1]]
    for step, key in steps:
        if properties[key] >= final - 1e-9 * max(1.0, final):
            return step
    return steps[-1][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--waivers")
    arguments = parser.parse_args()

    categories, items = read_report(arguments.report, arguments.top)
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise ReportError(f"report lacks rule categories {', '.join(missing)}")
    waivers = read_waivers(arguments.waivers) if arguments.waivers else []

    # Violations
    violations = [item for item in items if not item["category"].startswith(WORST_PREFIX)]
    for violation in violations:
        key = RATIO_KEYS.get(violation["category"])
        if key is not None and key not in violation["properties"]:
            raise ReportError(f"{violation['category']} marker carries no {key}")
        violation["ratio"] = None if key is None else violation["properties"][key]
        violation["waiver"], violation["note"] = find_waiver(violation, waivers)

    rules = RULES + sorted(name for name in categories
                           if name not in RULES and not name.startswith(WORST_PREFIX))
    print("Markers per rule")
    print(f"  {'rule':<18} {'markers':>8} {'waived':>8}")
    for rule in rules:
        markers = [violation for violation in violations if violation["category"] == rule]
        waived = sum(1 for violation in markers if violation["waiver"])
        print(f"  {rule:<18} {len(markers):>8} {waived:>8}")
    print()

    open_violations = [violation for violation in violations if not violation["waiver"]]
    if violations:
        print("Markers (rule, cell, x, y, ratio as in the waiver list, then top cell x y)")
        for violation in violations[:LISTED_VIOLATIONS]:
            if violation["waiver"]:
                status = f"waived on line {violation['waiver']['line']}: {violation['waiver']['reason']}"
            else:
                status = "NOT WAIVED" + (f", {violation['note']}" if violation["note"] else "")
            print(f"  {violation['category']:<16} {violation['cell']} {point_text(violation['centre'])} "
                  f"{ratio_text(violation['ratio']):>8}   top {point_text(violation['top_centre'])}   {status}")
        if len(violations) > LISTED_VIOLATIONS:
            print(f"  ... {len(violations) - LISTED_VIOLATIONS} more in {arguments.report}")
        print()
    for waiver in waivers:
        if not waiver["used"]:
            print(f"note: waiver line {waiver['line']} ({waiver['rule']} {waiver['cell']}) matches no marker")

    # Largest ratios, recorded whether or not a net violates
    worst = {}
    for item in items:
        if item["category"].startswith(WORST_PREFIX):
            step = item["category"][len(WORST_PREFIX):]
            if step in worst:
                raise ReportError(f"{item['category']} holds more than one gate")
            worst[step] = item
    print("Largest cumulative ratio per step, no diode credit below the layer that joins it")
    print(f"  {'step':<10} {'ratio':>9} {'limit':>7}   {'gate centre in ' + arguments.top:<30} largest layer")
    for kind, steps, rule in (("metal", METAL_STEPS, "Ant.b"), ("via", VIA_STEPS, "Ant.d")):
        for index, (step, key) in enumerate(steps, 1):
            item = worst.get(step)
            if item is None or key not in item["properties"]:
                raise ReportError(f"report lacks the largest {key} (category {WORST_PREFIX}{step})")
            limit = rule_limit(categories, f"{rule}_{step}")
            print(f"  {step:<10} {item['properties'][key]:>9.2f} {limit:>7.0f}   "
                  f"{point_text(item['top_centre']):<30} {largest_layer(item['properties'], kind, index)}")
    print()

    summaries = []
    for kind, steps, rule in (("metal", METAL_STEPS, "Ant.b"), ("via", VIA_STEPS, "Ant.d")):
        step, key = steps[-1]
        item = worst[step]
        ratio = item["properties"][key]
        limit = rule_limit(categories, f"{rule}_{step}")
        summaries.append(f"largest {kind} ratio {ratio:.2f} of {limit:.0f} reached at "
                         f"{reached_at(item['properties'], steps)} on the gate at "
                         f"{point_text(item['top_centre'])}")
    worst_text = ", ".join(summaries)

    if open_violations:
        counts = {}
        for violation in open_violations:
            counts[violation["category"]] = counts.get(violation["category"], 0) + 1
        listed = ", ".join(f"{rule} {count}" for rule, count in counts.items())
        gates = len({(violation["cell"], round(violation["centre"].x, 3), round(violation["centre"].y, 3))
                     for violation in open_violations})
        plural = "gate" if gates == 1 else "gates"
        print(f"ANTENNA FAIL {arguments.top}: {len(open_violations)} markers not waived on {gates} {plural} "
              f"({listed}), {worst_text}")
        return 1
    waived = f"{len(violations)} waived markers" if violations else "no violation"
    print(f"ANTENNA PASS {arguments.top}: {waived}, {worst_text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"ANTENNA FAIL {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("ANTENNA FAIL report summary stopped on an internal error")
        sys.exit(2)
