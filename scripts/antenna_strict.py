# ============================================================================
# antenna_strict.py
# Strict antenna report summary and waiver verdict
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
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


def summarize(arguments):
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
        return 1, categories
    waived = f"{len(violations)} waived markers" if violations else "no violation"
    print(f"ANTENNA PASS {arguments.top}: {waived}, {worst_text}")
    return 0, categories


# ============================================================================
# Gate table
# ============================================================================

# Layers that tie a standard cell's gates to its pins, and its outline
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
CELL_BOUNDARY = (189, 4)

# The derived deck writes the ratios of the gates that hold each probe point.
# It is inserted where the strict deck lets go of the gate ratios.
PROBE_BLOCK = r"""
# ============================================================================
# Gate probes (added by antenna_strict.py)
# ============================================================================

logger.info('antenna_strict.py: probing gates')
bin_size = 10_000
bins = {}
probe_count = 0
File.foreach($gate_probes) do |line|
  fields = line.split
  next if fields.empty?
  raise "gate probe line '#{line.strip}' unparsed" unless fields.size == 3
  point = RBA::Point.new(Integer(fields[1]), Integer(fields[2]))
  (bins[[point.x.div(bin_size), point.y.div(bin_size)]] ||= []) << [fields[0], point]
  probe_count += 1
end

probe_hits = 0
File.open($gate_ratios, 'w') do |file|
  ar_all_layers.data.each do |gate_shape|
    box = gate_shape.bbox
    (box.left.div(bin_size)..box.right.div(bin_size)).each do |bin_x|
      (box.bottom.div(bin_size)..box.top.div(bin_size)).each do |bin_y|
        (bins[[bin_x, bin_y]] || []).each do |name, point|
          next unless gate_shape.inside?(point)
          probe_hits += 1
          values = gate_shape.properties.map { |key, value| "#{key}=#{value}" }
          file.puts([name, *values].join("\t"))
        end
      end
    end
  end
end
logger.info("antenna_strict.py: #{probe_count} probes, #{probe_hits} gates hit")
"""
STRICT_MARKER = "Largest cumulative ratios (added by antenna_strict.sh)"
RATIO_TOLERANCE_RELATIVE = 1e-9


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_net_list(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"net list {path} unreadable ({error})")
    nets = [line.strip() for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not nets:
        raise ReportError(f"net list {path} names no net")
    if len(set(map(unescape, nets))) != len(nets):
        raise ReportError(f"net list {path} names a net twice")
    return nets


def def_section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise ReportError(f"DEF {path} has no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, nets):
    """DEF units, placement of every component and pins of the listed nets."""
    try:
        text = open(path, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"DEF {path} unreadable ({error})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ReportError(f"DEF {path} gives no distance units")

    components = {}
    for tokens in def_section(text, "COMPONENTS", path):
        if len(tokens) < 3 or tokens[0] != "-":
            raise ReportError(f"DEF component unparsed: {' '.join(tokens[:8])}")
        location = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and len(tokens) > index + 5 and tokens[index + 1] == "(":
                location = (int(tokens[index + 2]), int(tokens[index + 3]))
        components[unescape(tokens[1])] = (tokens[1], tokens[2], location)

    wanted = {unescape(net): net for net in nets}
    pins = {}
    for tokens in def_section(text, "NETS", path):
        if len(tokens) < 2 or tokens[0] != "-":
            raise ReportError(f"DEF net unparsed: {' '.join(tokens[:8])}")
        name = unescape(tokens[1])
        if name not in wanted:
            continue
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise ReportError(f"DEF net {tokens[1]}: unparsed connection near token {index}")
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        pins[name] = (tokens[1], connections)
    missing = [net for net in nets if unescape(net) not in pins]
    if missing:
        raise ReportError(f"DEF {path} lacks the nets {', '.join(missing)}")
    return int(units.group(1)), components, [pins[unescape(net)] for net in nets]


def probe_point(polygon):
    """A point inside a gate polygon, in the middle for a rectangle."""
    if polygon.is_box():
        return polygon.bbox().center()
    parts = sorted(polygon.decompose_trapezoids(), key=lambda part: part.area(), reverse=True)
    point = parts[0].bbox().center()
    if not polygon.inside(point):
        raise ReportError(f"no probe point found inside gate {polygon}")
    return point


def cell_gate_pins(layout, cell):
    """Gate polygons of every input pin of a cell, found from its Metal1 labels.

    A pin whose conductors reach diffusion (an output or a supply) is left
    out, since its gates sit behind a junction from the start.
    """
    def region(layer):
        return db.Region(cell.begin_shapes_rec(layout.layer(*layer)))

    activ = region(ACTIV)
    poly = region(GATPOLY).merged()
    contacts = region(CONT)
    metal1 = region(METAL1).merged()
    via1 = region(VIA1)
    metal2 = region(METAL2).merged()
    labels = db.Texts(cell.begin_shapes_rec(layout.layer(*METAL1_LABEL)))
    gates = poly & activ
    diffusion_contacts = contacts.interacting(activ - poly)

    pins = {}
    for name in sorted({text.string for text in labels.each()}):
        # Conductors of the pin, grown until no shape joins
        pin_metal1 = metal1.interacting(labels.with_text(name, False))
        pin_poly = db.Region()
        pin_metal2 = db.Region()
        extent = -1
        while extent != pin_metal1.area() + pin_poly.area() + pin_metal2.area():
            extent = pin_metal1.area() + pin_poly.area() + pin_metal2.area()
            pin_contacts = contacts.interacting(pin_metal1)
            pin_poly = poly.interacting(pin_contacts)
            pin_metal2 = metal2.interacting(via1.interacting(pin_metal1))
            pin_metal1 = metal1.interacting(contacts.interacting(pin_poly)) + \
                metal1.interacting(via1.interacting(pin_metal2)) + pin_metal1
            pin_metal1 = pin_metal1.merged()
        if not pin_metal1.interacting(diffusion_contacts).is_empty():
            continue
        pin_gates = gates & pin_poly
        if not pin_gates.is_empty():
            pins[name] = list(pin_gates.each())
    return pins


def make_probes(arguments, layout, units, components, nets):
    """One row per pin of the listed nets that carries gates."""
    top = layout.cell(arguments.top)
    if top is None:
        raise ReportError(f"GDS {arguments.gds} has no cell {arguments.top}")
    wanted = {unescape(instance) for _, connections in nets for instance, _ in connections if instance != "PIN"}
    instances = {}
    for instance in top.each_inst():
        name = instance.property(1)
        if name in wanted:
            instances[name] = instance
    boundary = layout.layer(*CELL_BOUNDARY)
    scale = 1.0 / (units * layout.dbu)

    cell_pins = {}
    pins = []
    for net, connections in nets:
        for instance_name, pin in connections:
            if instance_name == "PIN":
                continue
            key = unescape(instance_name)
            if key not in components:
                raise ReportError(f"net {net}: instance {instance_name} is not among the DEF components")
            _, master, location = components[key]
            instance = instances.get(key)
            if instance is None:
                raise ReportError(f"instance {instance_name} is not in GDS {arguments.gds}")
            if instance.cell.name != master:
                raise ReportError(f"instance {instance_name} is {master} in the DEF, {instance.cell.name} in the GDS")
            outline = instance.cell.bbox_per_layer(boundary)
            if location is not None and not outline.empty():
                corner = outline.transformed(instance.trans).p1
                expected = db.Point(round(location[0] * scale), round(location[1] * scale))
                if corner != expected:
                    raise ReportError(f"instance {instance_name} stands at {corner} in the GDS, "
                                      f"{expected} in the DEF")
            if instance.cell.name not in cell_pins:
                cell_pins[instance.cell.name] = cell_gate_pins(layout, instance.cell)
            gates = cell_pins[instance.cell.name].get(pin)
            if gates is None:
                labelled = db.Texts(instance.cell.begin_shapes_rec(layout.layer(*METAL1_LABEL)))
                if any(text.string == pin for text in labelled.each()):
                    continue
                pins.append({"net": net, "instance": instance_name, "pin": pin, "master": master,
                             "gates": None, "area": 0.0, "points": []})
                continue
            placed = [gate.transformed(instance.trans) for gate in gates]
            pins.append({"net": net, "instance": instance_name, "pin": pin, "master": master,
                         "gates": len(placed), "area": sum(gate.area() for gate in placed) * layout.dbu ** 2,
                         "points": [probe_point(gate) for gate in placed]})
    return pins


def derived_deck(path):
    try:
        text = open(path, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"strict deck {path} unreadable ({error})")
    lines = text.split("\n")
    anchors = [index for index, line in enumerate(lines) if line == "ar_all_layers.forget"]
    if text.count(STRICT_MARKER) != 1 or "put('has_diode', 0)" not in text:
        raise ReportError(f"{path} is not a strict deck written by antenna_strict.sh")
    if len(anchors) != 1:
        raise ReportError(f"strict deck {path}: ar_all_layers.forget found {len(anchors)} times, expected 1")
    lines[anchors[0]:anchors[0]] = PROBE_BLOCK.split("\n")
    return "\n".join(lines)


def probe_gates(arguments):
    """Runs the strict deck with the gate probes and returns pins and hits."""
    for option, path in (("--deck", arguments.deck), ("--gds", arguments.gds), ("--def", arguments.def_file),
                         ("--nets", arguments.nets)):
        if path is None:
            raise ReportError(f"--gate-table needs {option}")
        if not os.path.isfile(path):
            raise ReportError(f"{option} {path} not found")
    nets = read_net_list(arguments.nets)
    units, components, net_pins = read_def(arguments.def_file, nets)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise ReportError(f"GDS {arguments.gds} unreadable ({error})")
    pins = make_probes(arguments, layout, units, components, net_pins)

    base = os.path.splitext(os.path.abspath(arguments.gate_table))[0]
    paths = {kind: f"{base}.{kind}" for kind in ("probes", "drc", "ratios")}
    paths["log"] = f"{base}.drc.log"
    paths["out"] = f"{base}.klayout.out"
    with open(paths["probes"], "w") as file:
        for index, pin in enumerate(pins):
            for number, point in enumerate(pin["points"]):
                file.write(f"{index}.{number} {point.x} {point.y}\n")
    with open(paths["drc"], "w") as file:
        file.write(derived_deck(arguments.deck))
    for stale in (paths["ratios"], arguments.report):
        if os.path.exists(stale):
            os.remove(stale)

    command = ["klayout", "-b", "-r", paths["drc"], "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(arguments.report)}",
               "-rd", f"log={paths['log']}", "-rd", f"threads={arguments.threads}",
               "-rd", f"gate_probes={paths['probes']}", "-rd", f"gate_ratios={paths['ratios']}"]
    print(f"Gate probes of {len(pins)} pins on {len(nets)} nets, deck {paths['drc']}")
    try:
        with open(paths["out"], "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except FileNotFoundError:
        raise ReportError("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        raise ReportError(f"klayout timed out after {arguments.timeout} s")
    with open(paths["out"], errors="replace") as output:
        log = output.read()
    if status != 0:
        raise ReportError(f"klayout exited with status {status}, see {paths['out']}")
    if "Executing rule Ant.i" not in log or "antenna_strict.py: " not in log:
        raise ReportError(f"klayout log {paths['out']} ends before the last rule")
    if not os.path.isfile(paths["ratios"]):
        raise ReportError(f"klayout wrote no gate ratios {paths['ratios']}")

    hits = {}
    with open(paths["ratios"]) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            values = {}
            for field in fields[1:]:
                key, _, value = field.partition("=")
                try:
                    values[key] = float(value)
                except ValueError:
                    raise ReportError(f"gate ratios line {number}: unparsed value '{field}'")
            hits.setdefault(fields[0], []).append(values)
    return pins, hits


def same_values(first, second):
    return first.keys() == second.keys() and all(
        abs(first[key] - second[key]) <= RATIO_TOLERANCE_RELATIVE * max(1.0, abs(first[key])) for key in first)


def write_gate_table(arguments, pins, hits, categories):
    metal_limit = rule_limit(categories, f"Ant.b_{METAL_STEPS[0][0]}")
    via_limit = rule_limit(categories, f"Ant.d_{VIA_STEPS[0][0]}")
    keys = [key for _, key in METAL_STEPS + VIA_STEPS]
    rows = []
    for index, pin in enumerate(pins):
        name = f"{pin['instance']}/{pin['pin']}"
        if pin["gates"] is None:
            rows.append([pin["net"], pin["instance"], pin["pin"], pin["master"], "unmapped", "-"]
                        + ["-"] * len(keys) + [f"{metal_limit:g}", f"{via_limit:g}"])
            continue
        values = None
        for number, point in enumerate(pin["points"]):
            found = hits.get(f"{index}.{number}", [])
            if not found:
                raise ReportError(f"gate of {name} on {pin['net']} at {point} is not among the deck's gates")
            for value in found:
                missing = [key for key in keys if key not in value]
                if missing:
                    raise ReportError(f"gate of {name} carries no {', '.join(missing)}")
                if values is None:
                    values = value
                elif not same_values(values, value):
                    raise ReportError(f"gates of {name} on {pin['net']} carry different ratios")
        rows.append([pin["net"], pin["instance"], pin["pin"], pin["master"], str(pin["gates"]),
                     f"{pin['area']:.4f}"] + [f"{values[key]:.4f}" for key in keys]
                    + [f"{metal_limit:g}", f"{via_limit:g}"])
    with open(arguments.gate_table, "w") as file:
        file.write("\t".join(["net", "instance", "pin", "master", "gates", "gate_area"] + keys
                             + ["metal_limit", "via_limit"]) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
        file.write(f"# end of table, {len(rows)} rows\n")
    print(f"Gate table {arguments.gate_table}: {len(rows)} pins")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--waivers")
    parser.add_argument("--gate-table", help="runs --deck again and writes the ratios of the gates on --nets")
    parser.add_argument("--deck", help="strict_antenna.drc that antenna_strict.sh wrote")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--nets", help="one net a line")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    probes = probe_gates(arguments) if arguments.gate_table else None
    code, categories = summarize(arguments)
    if probes:
        write_gate_table(arguments, *probes, categories)
    return code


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
