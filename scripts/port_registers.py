# ============================================================================
# port_registers.py
# Distance from each stream pin to its register
# ============================================================================

import os
import re
import statistics
import sys

import odb

# Port groups of the table, in its order
GROUPS = [
    ("s_axis", re.compile(r"^s_axis_(tdata\[\d+\]|tvalid|tlast|tuser|tready)$")),
    ("m_axis", re.compile(r"^m_axis_(tdata\[\d+\]|tvalid|tlast)$")),
]

# Cells that the flow puts between a pin and its register
PASSING = re.compile(r"^sg13g2_(buf|dlygate|dlyb)\w*$")
DIODE = re.compile(r"^sg13g2_antenna\w*$")


def fail(message):
    sys.exit(f"PORT REGISTERS FAIL: {message}")


def signal_terms(instance, output):
    terms = []
    for iterm in instance.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal() if output else iterm.isInputSignal():
            terms.append(iterm)
    return terms


def passes(instance):
    master = instance.getMaster()
    return (PASSING.match(master.getName()) is not None
            and len(signal_terms(instance, False)) == 1
            and len(signal_terms(instance, True)) == 1)


def register_of_input(port, net):
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            instance = iterm.getInst()
            master = instance.getMaster().getName()
            if not iterm.isInputSignal() or DIODE.match(master):
                continue
            if passes(instance):
                following = signal_terms(instance, True)[0].getNet()
                if following is None:
                    fail(f"{port}: {instance.getName()} ({master}) drives no net")
                pending.append(following)
            elif instance.getMaster().isSequential() and iterm.getMTerm().getName() == "D":
                found.append(instance)
            else:
                fail(f"{port}: reaches {instance.getName()}/{iterm.getMTerm().getName()} ({master}), "
                     "not the D pin of a register")
    if len(found) != 1:
        fail(f"{port}: reaches {len(found)} registers")
    return found[0]


def register_of_output(port, net):
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"{port}: net {net.getName()} has {len(drivers)} drivers")
        instance = drivers[0].getInst()
        master = instance.getMaster().getName()
        if passes(instance):
            net = signal_terms(instance, False)[0].getNet()
            if net is None:
                fail(f"{port}: the input of {instance.getName()} ({master}) is open")
            continue
        if instance.getMaster().isSequential() and drivers[0].getMTerm().getName() == "Q":
            return instance
        fail(f"{port}: driven by {instance.getName()}/{drivers[0].getMTerm().getName()} ({master}), "
             "not the Q pin of a register")


def pin_centre(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        fail(f"{bterm.getName()} has {len(boxes)} pin shapes, expected 1")
    box = boxes[0]
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def measure(block):
    scale = block.getDbUnitsPerMicron()
    rows = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        group = next((label for label, pattern in GROUPS if pattern.match(name)), None)
        if group is None:
            continue
        net = bterm.getNet()
        if net is None:
            fail(f"{name} has no net")
        if bterm.getIoType() == "INPUT":
            register = register_of_input(name, net)
        elif bterm.getIoType() == "OUTPUT":
            register = register_of_output(name, net)
        else:
            fail(f"{name} is {bterm.getIoType()}")
        if register.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            fail(f"{name}: {register.getName()} is {register.getPlacementStatus()}")
        x, y = pin_centre(bterm)
        origin_x, origin_y = register.getLocation()
        distance = (abs(x - origin_x) + abs(y - origin_y)) / scale
        kind = "spare flop" if register.getName().startswith("spare_") else "register"
        rows.append((group, kind, name, register.getName(), register.getMaster().getName(), distance))
    for label, pattern in GROUPS:
        if not any(row[0] == label for row in rows):
            fail(f"no {label} port in the database")
    return rows


def table(rows):
    summary = []
    for label, _ in GROUPS:
        for kind in ("register", "spare flop"):
            members = [row for row in rows if row[0] == label and row[1] == kind]
            if not members:
                continue
            farthest = max(members, key=lambda row: row[5])
            median = statistics.median(row[5] for row in members)
            summary.append((label, kind, str(len(members)), f"{median:.1f}", f"{farthest[5]:.1f}", farthest[2]))
    headings = ("Ports", "Cell", "Count", "Median (um)", "Largest (um)", "Farthest port")
    widths = [max(len(line[column]) for line in summary + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for line in summary:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def section(document, title, following):
    try:
        text = open(document).read()
    except OSError as error:
        fail(f"{document}: {error}")
    start = text.find(f"\n{title}\n")
    end = text.find(f"\n{following}\n", start + 1)
    if start < 0 or end < 0:
        fail(f"{document} has no section '{title}' ending at '{following}'")
    return text[start:end]


def main():
    arguments = sys.argv[1:]
    usage = ("usage: openroad -python -exit scripts/port_registers.py FINAL.odb LIST.txt "
             "[--check integration.rst]")
    check = None
    if len(arguments) == 4 and arguments[2] == "--check":
        check = arguments[3]
    elif len(arguments) != 2:
        fail(usage)
    database, listing = arguments[:2]

    if not os.path.isfile(database):
        fail(f"{database}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, database)
    except Exception as error:
        fail(f"{database}: {error}")
    if db.getChip() is None:
        fail(f"{database} holds no design")
    rows = measure(db.getChip().getBlock())

    with open(listing, "w") as handle:
        handle.write(f"# Generated by scripts/port_registers.py from {database}\n")
        handle.write("# distance from the pin centre to the register origin, along x and y (um)\n")
        for group, kind, port, register, master, distance in sorted(rows, key=lambda row: (row[0], -row[5])):
            handle.write(f"{group:<7} {port:<18} {distance:8.1f}  {register} ({master}, {kind})\n")
    lines = table(rows)
    print("\n".join(lines))

    if check is not None:
        if "\n".join(lines) not in section(check, "2.1 Pin map", "2.2 Tile pins"):
            fail(f"the table of section 2.1 in {check} differs from the one above")
        print(f"PORT REGISTERS PASS: section 2.1 of {check} holds the table of {database}")
    print(f"port_registers: {len(rows)} ports, list written to {listing}")


main()
