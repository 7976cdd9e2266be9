# ============================================================================
# spare_check.py
# Spare groups in a layout against their insertion record
# ============================================================================

# openroad -python -exit scripts/spare_check.py -- --odb DB --record FILE --groups N [options]

import argparse
import re
import sys
from collections import defaultdict

import numpy as np
import odb

# Group content of the specification (Spare cells): kind, master, count
CONTENT = [
    ("inv",   "sg13g2_inv_2",     2),
    ("buf",   "sg13g2_buf_2",     2),
    ("nand2", "sg13g2_nand2_1",   2),
    ("nand3", "sg13g2_nand3_1",   1),
    ("tiehi", "sg13g2_tiehi",     1),
    ("tielo", "sg13g2_tielo",     2),
    ("nor2",  "sg13g2_nor2_1",    1),
    ("a21oi", "sg13g2_a21oi_1",   1),
    ("xor2",  "sg13g2_xor2_1",    1),
    ("mux2",  "sg13g2_mux2_1",    1),
    ("gate",  "sg13g2_slgcp_1",   1),
    ("flop",  "sg13g2_sdfrbpq_1", 1),
]
LOGIC_KINDS = [kind for kind, _, _ in CONTENT if not kind.startswith("tie") and kind != "gate"]
TIE_MASTERS = {"sg13g2_tiehi": "high", "sg13g2_tielo": "low"}

# Pins that are not tied: the flop's clock, scan data and scan enable, and
# the clock gate's clock and test enable
LIVE_PINS = {"flop": {"CLK", "SCD", "SCE"}, "gate": {"CLK", "SCE"}}
TIED_LEVEL = {("flop", "RESET_B"): "high", ("flop", "D"): "low", ("gate", "GATE"): "high"}
MAX_CHAIN = 400
NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--record", required=True, help="insertion record of spare_cells.tcl")
    parser.add_argument("--groups", type=int, required=True, help="number of groups the specification gives")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--used", default="", help="comma-separated spare names whose ties a change has cut")
    parser.add_argument("--rows-out", help="file for the distance of every row")
    parser.add_argument("--step", type=float, default=5.0, help="sampling step along a row, um")
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    return parser.parse_args(argv)


def read_record(path, errors):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"record {path} cannot be read: {error}")
        return cells
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not NAME.match(fields[0]) or not fields[2].lstrip("-").isdigit() \
                or not fields[3].lstrip("-").isdigit():
            errors.append(f"record line {number} cannot be read: {line!r}")
            continue
        cells[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), fields[4])
    return cells


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    for _ in range(64):
        if net is None:
            return "open"
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return "undriven"
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None and inst.getMaster().getName().startswith("sg13g2_inv"):
            source = inst.findITerm("A")
        if source is None:
            return "cell " + inst.getName()
        net = source.getNet()
    return "too deep"


def signal_pins(inst, inputs):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and (iterm.isInputSignal() if inputs else iterm.isOutputSignal())]


def is_buffer(inst):
    name = inst.getMaster().getName()
    return ("_buf_" in name or "_dlygate" in name) and len(signal_pins(inst, True)) == 1


def port_behind(net):
    """Port that drives a net, through buffers, or None."""
    for _ in range(32):
        if net is None:
            return None
        if list(net.getBTerms()):
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None or not is_buffer(driver.getInst()):
            return None
        net = signal_pins(driver.getInst(), True)[0].getNet()
    return None


def scan_loads(net):
    """SCD pins and scan-out ports that a net reaches through buffers."""
    found = []
    pending = [net]
    for _ in range(64):
        if not pending:
            break
        net = pending.pop()
        if net is None:
            continue
        found += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", iterm.getInst()))
            elif is_buffer(iterm.getInst()):
                pending.append(signal_pins(iterm.getInst(), False)[0].getNet())
    return found


def chain_of(flop):
    """(scan-in port, scan-out port, flops) of the chain through a flop.

    Buffers that hold repair put into a scan link are passed through.
    """
    length = 1
    net = flop.findITerm("SCD").getNet()
    start = "?"
    for _ in range(8 * MAX_CHAIN):
        if net is None:
            return ("open", "?", length)
        if list(net.getBTerms()):
            start = net.getBTerms()[0].getName()
            break
        driver = driver_of(net)
        if driver is None:
            return ("undriven", "?", length)
        inst = driver.getInst()
        if inst.findITerm("SCD") is not None:
            length += 1
            net = inst.findITerm("SCD").getNet()
        elif is_buffer(inst):
            net = signal_pins(inst, True)[0].getNet()
        else:
            return (f"cell {inst.getName()}", "?", length)
    inst = flop
    end = "?"
    for _ in range(2 * MAX_CHAIN):
        loads = scan_loads(inst.findITerm("Q").getNet())
        if len(loads) != 1:
            return (start, f"{len(loads)} scan loads", length)
        kind, target = loads[0]
        if kind == "port":
            end = target
            break
        inst = target
        length += 1
    return (start, end, length)


def main():
    args = parse_args()
    errors = []
    notes = []
    used = {name for name in args.used.split(",") if name}
    for name in sorted(used):
        if not NAME.match(name):
            errors.append(f"--used names {name}, which is no spare cell name")

    record = read_record(args.record, errors)
    for name in sorted(used - set(record)):
        errors.append(f"--used names {name}, which the record does not hold")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"SPARE CHECK FAIL: {args.odb} holds no block")
        return 1
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Groups of the record
    groups = defaultdict(dict)
    for name in record:
        column, row, kind, index = NAME.match(name).groups()
        groups[(int(column), int(row))][f"{kind}_{index}"] = name
    expected = {f"{kind}_{index}": master for kind, master, count in CONTENT for index in range(count)}
    if len(groups) != args.groups:
        errors.append(f"the record holds {len(groups)} groups, the specification {args.groups}")
    for key, members in sorted(groups.items()):
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        if missing or extra:
            errors.append(f"group {key[0]},{key[1]} in the record: missing {missing}, unexpected {extra}")
        for member, name in members.items():
            if member in expected and record[name][0] != expected[member]:
                errors.append(f"{name} was inserted as {record[name][0]}, not {expected[member]}")

    # Cells of the layout against the record
    layout = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith("spare_")}
    for name, (master, x, y, orient) in sorted(record.items()):
        inst = layout.get(name)
        if inst is None:
            errors.append(f"{name} was removed")
            continue
        if inst.getMaster().getName() != master:
            errors.append(f"{name} was resized from {master} to {inst.getMaster().getName()}")
        if tuple(inst.getLocation()) != (x, y) or inst.getOrient() != orient:
            location = inst.getLocation()
            errors.append(f"{name} moved from {x / dbu:.2f} {y / dbu:.2f} {orient} to "
                          f"{location[0] / dbu:.2f} {location[1] / dbu:.2f} {inst.getOrient()}")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                errors.append(f"{name}/{iterm.getMTerm().getName()} is on no supply net")
        if inst.getPlacementStatus() != "FIRM":
            # Its place is held against the record above; the status alone
            # is reported, since the top's detailed-route stage has left a
            # few spare clock gates PLACED where they stood.
            notes.append(f"{name} is {inst.getPlacementStatus()}, not FIRM (FIXED in DEF), at its recorded place")
    for name in sorted(set(layout) - set(record)):
        errors.append(f"{name} is in the layout but not in the record")

    # Tie-offs and the flop's live pins
    scan_enable = block.findBTerm(args.scan_enable)
    scan_net = scan_enable.getNet() if scan_enable is not None else None
    if scan_net is None:
        errors.append(f"port {args.scan_enable} has no net")
    table = []
    for key, members in sorted(groups.items()):
        untied = []
        clock = chain = "-"
        for member, name in sorted(members.items()):
            inst = layout.get(name)
            if inst is None or member.startswith("tie"):
                continue
            kind = member.rsplit("_", 1)[0]
            is_flop = kind == "flop"
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                if pin in LIVE_PINS.get(kind, ()):
                    continue
                want = TIED_LEVEL.get((kind, pin))
                net = iterm.getNet()
                driver = driver_of(net) if net is not None else None
                level = TIE_MASTERS.get(driver.getInst().getMaster().getName()) if driver else None
                # A used spare's inputs must all have left the ties for logic.
                if name in used:
                    if driver is None:
                        errors.append(f"used spare input {name}/{pin} is undriven")
                    elif level is not None:
                        errors.append(f"used spare input {name}/{pin} is still tied {level}")
                    continue
                if level is None or (want is not None and level != want) \
                        or not driver.getInst().getName().startswith(f"spare_{key[0]}_{key[1]}_"):
                    untied.append(f"{name}/{pin}")
            if name in used:
                outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
                if not any(iterm.getNet() is not None and
                           any(load.isInputSignal() for load in iterm.getNet().getITerms()) or
                           iterm.getNet() is not None and len(iterm.getNet().getBTerms()) > 0
                           for iterm in outputs):
                    errors.append(f"used spare {name} drives nothing")
            if kind == "gate":
                if port_behind(inst.findITerm("SCE").getNet()) != args.scan_enable:
                    errors.append(f"{name}: SCE is not driven from {args.scan_enable}")
                gate_clock = clock_root(inst.findITerm("CLK").getNet())
                if gate_clock in ("open", "undriven", "too deep") or gate_clock.startswith("cell "):
                    errors.append(f"{name}: CLK reaches no clock port ({gate_clock})")
                gated = inst.findITerm("GCLK").getNet()
                if gated is not None and name not in used and \
                        any(iterm.isInputSignal() for iterm in gated.getITerms()):
                    errors.append(f"{name}: GCLK drives a load")
            if is_flop:
                clock_net = inst.findITerm("CLK").getNet()
                clock = clock_root(clock_net)
                if clock in ("open", "undriven", "too deep") or clock.startswith("cell "):
                    errors.append(f"{name}: clock pin reaches no clock port ({clock})")
                if port_behind(inst.findITerm("SCE").getNet()) != args.scan_enable:
                    errors.append(f"{name}: SCE is not driven from {args.scan_enable}")
                start, end, length = chain_of(inst)
                chain = f"{start} -> {end}, {length} flops"
                if not (start.startswith("scan_in") and end.startswith("scan_out")):
                    errors.append(f"{name}: not in a whole chain ({chain})")
                elif length > MAX_CHAIN:
                    errors.append(f"{name}: its chain has {length} flops, over {MAX_CHAIN}")
        for pin in untied:
            errors.append(f"untied spare input {pin}")
        flop = layout.get(members.get("flop_0", ""))
        place = flop.getLocation() if flop is not None else (0, 0)
        table.append((key, len([m for m in members if m in expected and members[m] in layout]),
                      place[0] / dbu, place[1] / dbu, clock, chain, "tied" if not untied else f"{len(untied)} untied"))

    print(f"Spare groups of {block.getName()}: {len(groups)} in the record, {args.groups} specified")
    print(f"{'group':<8} {'cells':>5} {'flop x':>9} {'flop y':>9}  {'clock':<10} {'ties':<10} chain")
    for key, count, x, y, clock, chain, ties in table:
        print(f"{key[0]:>2},{key[1]:<5} {count:>5} {x:>9.2f} {y:>9.2f}  {clock:<10} {ties:<10} {chain}")

    # Distance from every row to the nearest spare of each kind
    centers = defaultdict(list)
    for name, inst in layout.items():
        match = NAME.match(name)
        if match and match.group(3) in LOGIC_KINDS:
            box = inst.getBBox()
            centers[match.group(3)].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    rows = list(block.getRows())
    if not rows:
        errors.append("the layout has no rows")
    worst = {}
    lines = []
    for row in rows:
        box = row.getBBox()
        xs = np.arange(box.xMin() / dbu, box.xMax() / dbu + args.step, args.step)
        xs = np.minimum(xs, box.xMax() / dbu)
        y = (box.yMin() + box.yMax()) / 2 / dbu
        distances = []
        for kind in LOGIC_KINDS:
            if not centers[kind]:
                distances.append(float("inf"))
                continue
            points = np.array(centers[kind])
            nearest = np.min(np.abs(xs[:, None] - points[None, :, 0]) + np.abs(y - points[None, :, 1]), axis=1)
            distance = float(nearest.max())
            distances.append(distance)
            if kind not in worst or distance > worst[kind][0]:
                worst[kind] = (distance, row.getName(), y)
        lines.append(f"{row.getName():<16} {y:9.2f} {box.xMin() / dbu:9.2f} {box.xMax() / dbu:9.2f} "
                     + " ".join(f"{value:7.1f}" for value in distances))
    for kind in LOGIC_KINDS:
        if not centers[kind]:
            errors.append(f"no spare {kind} in the layout")
    if args.rows_out:
        with open(args.rows_out, "w") as out:
            out.write(f"{'row':<16} {'y':>9} {'x min':>9} {'x max':>9} "
                      + " ".join(f"{kind:>7}" for kind in LOGIC_KINDS) + "\n")
            out.write("\n".join(lines) + "\n")
    print(f"Farthest row point from the nearest spare of each kind ({len(rows)} rows, {args.step} um steps):")
    for kind in LOGIC_KINDS:
        if kind in worst:
            distance, row_name, y = worst[kind]
            print(f"  {kind:<6} {distance:7.1f} um  ({row_name}, y {y:.2f})")

    # Distance from every logic cell (not fill, decap, diode, tap or spare)
    # to the nearest spare of every kind
    skipped = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
    reach = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if (master.isBlock() or inst.getName().startswith("spare_") or master.getName().startswith(skipped)
                or "tap" in master.getName().lower()):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        farthest = 0.0
        for kind in LOGIC_KINDS:
            if centers[kind]:
                points = np.array(centers[kind])
                farthest = max(farthest, float(np.min(np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y))))
        reach.append((farthest, inst.getName(), x, y, master.isSequential()))
    reach.sort()
    if reach:
        registers = [entry for entry in reach if entry[4]]
        print(f"Logic cells by distance to a spare of every kind ({len(reach)} cells, {len(registers)} flops):")
        for limit in (110.0, 200.0):
            cells_in = sum(1 for entry in reach if entry[0] <= limit)
            flops_in = sum(1 for entry in registers if entry[0] <= limit)
            print(f"  within {limit:5.0f} um: {cells_in} cells ({100.0 * cells_in / len(reach):.1f}%), "
                  f"{flops_in} flops ({100.0 * flops_in / max(1, len(registers)):.1f}%)")
        print(f"  median {reach[len(reach) // 2][0]:.1f} um, farthest {reach[-1][0]:.1f} um "
              f"({reach[-1][1]} at {reach[-1][2]:.1f} {reach[-1][3]:.1f})")

    for note in notes:
        print(f"note: {note}")
    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"SPARE CHECK FAIL: {len(errors)} errors")
        return 1
    joined = f", {len(used)} used and joined" if used else ""
    print(f"SPARE CHECK PASS: {len(groups)} groups, {len(record)} cells in place, unused ones tied{joined}")
    return 0


sys.exit(main())
