# ============================================================================
# pin_map.py
# Pin position appendix of the integration notes
# ============================================================================

import os
import re
import sys
import textwrap

import odb

EDGES = [
    ("A.1", "South edge", "bottom"),
    ("A.2", "North edge", "top"),
    ("A.3", "West edge", "left"),
]
COLUMNS = 3


def pin_centres(block):
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    found = {edge: [] for _, _, edge in EDGES}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sys.exit(f"pin_map: {bterm.getName()} is not placed")
        box = boxes[0]
        if box.yMin() == die.yMin():
            edge, position = "bottom", (box.xMin() + box.xMax()) / 2
        elif box.yMax() == die.yMax():
            edge, position = "top", (box.xMin() + box.xMax()) / 2
        elif box.xMin() == die.xMin():
            edge, position = "left", (box.yMin() + box.yMax()) / 2
        else:
            sys.exit(f"pin_map: {bterm.getName()} is on the east edge or off the die edge")
        found[edge].append((position / scale, bterm.getName()))
    return {edge: sorted(pins) for edge, pins in found.items()}


def table(pins):
    width = max(len(name) for _, name in pins)
    rows = (len(pins) + COLUMNS - 1) // COLUMNS
    columns = [pins[index * rows:(index + 1) * rows] for index in range(COLUMNS)]
    rule = "  ".join(["========  " + "=" * width] * COLUMNS)
    head = "  ".join([f"{'Position':<8}  {'Port':<{width}}"] * COLUMNS)
    lines = [rule, head.rstrip(), rule]
    for row in range(rows):
        cells = []
        for column in columns:
            if row < len(column):
                position, name = column[row]
                cells.append(f"{position:<8.2f}  {name:<{width}}")
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


# Signal pin centres of a LEF abstract, by edge
def lef_centres(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pin_map: {path}: {error}")
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    size = macro and re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2), re.M)
    if size is None:
        sys.exit(f"pin_map: {path} holds no macro with a SIZE")
    height = round(float(size.group(2)), 3)
    found = {edge: [] for _, _, edge in EDGES}
    for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", macro.group(2), re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        rects = []
        for line in body.splitlines():
            if line.strip().startswith("RECT"):
                rect = re.fullmatch(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*", line)
                if rect is None:
                    sys.exit(f"pin_map: {path}: pin {name}: line not parsed: {line.strip()}")
                rects.append(tuple(round(float(value), 3) for value in rect.groups()))
        if len(rects) != 1:
            sys.exit(f"pin_map: {path}: pin {name} has {len(rects)} rectangles, expected 1")
        x0, y0, x1, y1 = rects[0]
        if y0 == 0:
            edge, position = "bottom", (x0 + x1) / 2
        elif y1 == height:
            edge, position = "top", (x0 + x1) / 2
        elif x0 == 0:
            edge, position = "left", (y0 + y1) / 2
        else:
            sys.exit(f"pin_map: {path}: pin {name} is on the east edge or off the die edge")
        found[edge].append((position, name))
    return {edge: sorted(pins) for edge, pins in found.items()}


# Pins moved, added or removed since a LEF abstract
def comparison(pins, previous, label):
    now = {name: (edge, round(position, 3)) for edge, members in pins.items() for position, name in members}
    before = {name: (edge, round(position, 3)) for edge, members in lef_centres(previous).items()
              for position, name in members}
    changes = []
    for name in sorted(set(now) | set(before)):
        if name not in before:
            changes.append(f"{name} (added)")
        elif name not in now:
            changes.append(f"{name} (removed)")
        elif now[name] != before[name]:
            changes.append(f"{name} ({before[name][1]:.2f} to {now[name][1]:.2f} on the {now[name][0]} edge)")
    if not changes:
        return f"Every pin stands where {label} has it in its LEF abstract."
    count = "1 pin differs" if len(changes) == 1 else f"{len(changes)} pins differ"
    return f"Against the LEF abstract of {label}, {count}: {', '.join(changes)}."


def appendix(block, run, release=None, previous=None):
    pins = pin_centres(block)
    lines = [
        "Appendix A Pin positions",
        "========================",
        "",
    ]
    if release is None:
        lines += [
            f"The following tables give every signal pin of run {run} in order along",
            "its edge, by the position of its centre in um from the die origin (x on",
            "the south and north edges, y on the west edge). They are generated by",
            "``scripts/pin_map.py`` from the run's placed database.",
        ]
    else:
        lead = (f"The following tables give every signal pin of the release {release} top of "
                f"development run {run} in order along its edge, by the position of its centre in um "
                "from the die origin (x on the south and north edges, y on the west edge). They are "
                "generated by ``scripts/pin_map.py`` from the run's final database.")
        if previous is not None:
            lead += " " + comparison(pins, *previous)
        lines += textwrap.wrap(lead, 74, break_on_hyphens=False)
    for number, title, edge in EDGES:
        heading = f"{number} {title}"
        lines += ["", heading, "-" * len(heading), ""] + table(pins[edge])
    return lines


def main():
    usage = ("usage: openroad -python -exit scripts/pin_map.py PLACED.odb RUN integration.rst "
             "[--release RELEASE [--previous PREVIOUS.lef LABEL]] [--check]")
    arguments = sys.argv[1:]
    check = "--check" in arguments
    if check:
        arguments.remove("--check")
    release = previous = None
    if arguments[3:5] and arguments[3] == "--release":
        release = arguments[4]
        if arguments[5:6] == ["--previous"] and len(arguments) == 8:
            previous = arguments[6:8]
        elif len(arguments) != 5:
            sys.exit(usage)
    elif len(arguments) != 3:
        sys.exit(usage)
    database, run, document = arguments[:3]
    for path in (database, document):
        if not os.path.isfile(path):
            sys.exit(f"pin_map: {path}: no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    generated = appendix(db.getChip().getBlock(), run, release, previous)

    # The appendix runs from its title to the next part title or the end.
    with open(document) as handle:
        text = handle.read().split("\n")
    start = text.index("Appendix A Pin positions")
    end = len(text)
    for index in range(start + 2, len(text) - 1):
        if re.match(r"^(Appendix [B-Z]|\d+ )", text[index]) and re.match(r"^=+$", text[index + 1]):
            end = index
            break
    if check:
        if text[start:end] != generated + [""]:
            sys.exit(f"pin_map: appendix A of {document} differs from the one of {database} ({run})")
        print(f"pin_map: appendix A of {document} equals the one of {database} ({run})")
        return
    with open(document, "w") as handle:
        handle.write("\n".join(text[:start] + generated + [""] + text[end:]))
    print(f"pin_map: appendix A of {document} written from {database} ({run})")


main()
