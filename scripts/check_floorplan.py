# ============================================================================
# check_floorplan.py
# Floorplan, pins, layers and scan chains against the targets
# ============================================================================

import fnmatch
import os
import subprocess
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

# Pin bands are fractions of the edge, from south to north or west to east.
TARGETS = {
    "resolver_tile": {
        "utilization_pct": (58.0, 2.0),
        "aspect":          (1.6, 0.05),
        "max_signal_layer": "Metal4",
        "supply_layer":     "Metal5",
        "pin_layer":        "Metal3",
        "pin_groups": [
            ("right", 0.50, 1.00, ["lane_sum*"]),
            ("right", 0.40, 0.60, ["clk_core"]),
            ("right", 0.00, 0.35, ["ctl_*", "rst_core_n", "scan_*", "test_mode"]),
        ],
        "scan_max_length": 400,
        "macros": {},
    },
}

SETTINGS = ["MAX_ROUTING_LAYER", "IO_PLACER_H", "PDN_SUPPLY_LAYER", "SCAN_MAX_LENGTH",
            "SCAN_NO_END_PATTERNS", "SCAN_IN_PORT", "SCAN_OUT_PORT", "SCAN_DATA_PIN",
            "DESIGN_NAME"]

failures = []


def item(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    printer = "print:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in SETTINGS)
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", path, "-f", "-", "print"],
                            input=printer, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = " ".join(value.split())
    return settings


def layer_level(tech, name):
    layer = tech.findLayer(name) if name else None
    return layer.getRoutingLevel() if layer else None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ============================================================================
# Floorplan
# ============================================================================

def check_outline(block, floorplan_block, target):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    aspect = height / width
    wanted, tolerance = target["aspect"]
    item("aspect", abs(aspect - wanted) <= tolerance,
         f"die {width:.2f} x {height:.2f} um, height/width {aspect:.3f} (target {wanted} +- {tolerance})")

    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if master.isCore():
            cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    wanted, tolerance = target["utilization_pct"]
    item("utilization at floorplan", abs(utilization - wanted) <= tolerance,
         f"{cell_area:.0f} um2 of cells in {core_area:.0f} um2 of core, {utilization:.1f}% "
         f"(target {wanted} +- {tolerance})")


# ============================================================================
# Layers
# ============================================================================

def check_layers(block, tech, settings, target):
    limit = layer_level(tech, target["max_signal_layer"])
    setting = layer_level(tech, settings.get("MAX_ROUTING_LAYER"))
    item("routing layers in settings", setting is not None and setting <= limit,
         f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')} (at most {target['max_signal_layer']})")
    level = block.getMaxRoutingLayer()
    item("routing layers in database", 0 < level <= limit,
         f"top signal layer level {level} (at most {limit})")

    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
    item("supply pins", supply_layers == {target["supply_layer"]},
         f"on {', '.join(sorted(supply_layers)) or 'no layer'} (target {target['supply_layer']})")


# ============================================================================
# Pins
# ============================================================================

def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes


def check_pins(block, settings, target):
    die = block.getDieArea()
    edge_of = {"left": die.xMin(), "right": die.xMax(), "bottom": die.yMin(), "top": die.yMax()}
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]

    setting = settings.get("IO_PLACER_H")
    item("pin layer in settings", setting == target["pin_layer"],
         f"IO_PLACER_H = {setting} (target {target['pin_layer']})")

    wrong_layer = []
    unplaced = []
    misplaced = []
    ungrouped = []
    for bterm in signals:
        name = bterm.getName()
        boxes = pin_box(bterm)
        if not boxes:
            unplaced.append(name)
            continue
        if any(box.getTechLayer().getName() != target["pin_layer"] for box in boxes):
            wrong_layer.append(name)
        group = next((entry for entry in target["pin_groups"]
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry[3])), None)
        if group is None:
            ungrouped.append(name)
            continue
        edge, low, high, _ = group
        box = boxes[0]
        if edge in ("left", "right"):
            on_edge = (box.xMin() if edge == "left" else box.xMax()) == edge_of[edge]
            position = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / die.dy()
        else:
            on_edge = (box.yMin() if edge == "bottom" else box.yMax()) == edge_of[edge]
            position = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / die.dx()
        if not on_edge or not low <= position <= high:
            misplaced.append(f"{name} ({position:.2f})")

    item("pins placed", not unplaced, f"{len(signals) - len(unplaced)} of {len(signals)}"
         + (f", unplaced {', '.join(unplaced[:5])}" if unplaced else ""))
    item("pin layer in database", not wrong_layer, f"{len(wrong_layer)} off {target['pin_layer']}"
         + (f": {', '.join(wrong_layer[:5])}" if wrong_layer else ""))
    item("pins in no group", not ungrouped, ", ".join(ungrouped[:5]) or "none")
    bands = "; ".join(f"{'/'.join(patterns)} on {edge} {low:.2f}-{high:.2f}"
                      for edge, low, high, patterns in target["pin_groups"])
    item("pin groups", not misplaced, (f"outside their band: {', '.join(misplaced[:5])}" if misplaced
                                       else bands))


# ============================================================================
# Scan chains
# ============================================================================

def signal_iterms(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def clock_domain(net):
    for _ in range(64):
        if net is None:
            return "open"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return f"net:{net.getName()}"
        inst = drivers[0].getInst()
        clock = inst.findITerm("CLK")
        inputs = signal_iterms(inst, False)
        if clock is not None and len(signal_iterms(inst, True)) == 1:
            net = clock.getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return f"cell:{inst.getName()}"
    return "deep"


def scan_loads(net, data_pin):
    """Scan data pins on a net, looking through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == data_pin:
                found.append(inst)
            elif len(signal_iterms(inst, False)) == 1 and len(signal_iterms(inst, True)) == 1:
                pending.append(signal_iterms(inst, True)[0].getNet())
    return found


def reaches_port(net, port):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getName() == port for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and len(signal_iterms(inst, False)) == 1 \
                    and len(signal_iterms(inst, True)) == 1:
                pending.append(signal_iterms(inst, True)[0].getNet())
    return False


def check_scan(block, settings, target):
    data_pin = settings.get("SCAN_DATA_PIN") or "SCD"
    in_port = settings.get("SCAN_IN_PORT") or "scan_in"
    out_port = settings.get("SCAN_OUT_PORT") or "scan_out"
    no_end = (settings.get("SCAN_NO_END_PATTERNS") or "").split()
    limit = target["scan_max_length"]
    setting = settings.get("SCAN_MAX_LENGTH")
    item("scan length in settings", setting is not None and setting.isdigit() and int(setting) <= limit,
         f"SCAN_MAX_LENGTH = {setting} (at most {limit})")

    outputs = [bterm for bterm in block.getBTerms()
               if bterm.getName().startswith(out_port + "[") or bterm.getName() == out_port]
    chains = []
    problems = []
    for out_bterm in sorted(outputs, key=lambda bterm: bterm.getName()):
        index = out_bterm.getName()[len(out_port):]
        in_bterm = block.findBTerm(in_port + index)
        out_name = out_bterm.getName()
        if in_bterm is None or in_bterm.getNet() is None:
            problems.append(f"{out_name} has no {in_port}{index}")
            continue
        flops = []
        net = in_bterm.getNet()
        while True:
            loads = scan_loads(net, data_pin)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in flops:
                problems.append(f"chain {index} loops")
                break
            flops.append(flop)
            net = flop.findITerm("Q").getNet()
        if not flops or not reaches_port(net, out_name):
            problems.append(f"chain {index} does not reach {out_name} ({len(flops)} flops traced)")
            continue
        domains = {clock_domain(flop.findITerm("CLK").getNet()) for flop in flops}
        chains.append((index, len(flops), domains, flops[-1].getName()))

    for index, length, domains, last in chains:
        if length > limit:
            problems.append(f"chain {index} has {length} flops")
        if len(domains) != 1:
            problems.append(f"chain {index} spans {', '.join(sorted(domains))}")
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in no_end):
            problems.append(f"chain {index} ends on {last}")

    scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm(data_pin) is not None
                     and inst.findITerm("SCE") is not None)
    stitched = sum(length for _, length, _, _ in chains)
    lengths = ", ".join(str(length) for _, length, _, _ in chains)
    item("scan chains", bool(chains) and not problems,
         "; ".join(problems[:4]) if problems else
         f"{len(chains)} chains of {lengths} flops, one domain each, at most {limit}")
    item("scan coverage", stitched == scan_flops and scan_flops > 0,
         f"{stitched} of {scan_flops} scan flops on a chain")


# ============================================================================
# Macros
# ============================================================================

def check_macros(block, target):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    expected = target["macros"]
    wrong = []
    for inst in macros:
        wanted = expected.get(inst.getName())
        if wanted is None:
            wrong.append(f"{inst.getName()} not expected")
            continue
        if inst.getOrient() != wanted.get("orient", inst.getOrient()):
            wrong.append(f"{inst.getName()} in {inst.getOrient()}")
        halo = inst.getHalo()
        if "halo_um" in wanted and (halo is None or microns(block, halo.dx()) < wanted["halo_um"]):
            wrong.append(f"{inst.getName()} without its keep-out")
    missing = set(expected) - {inst.getName() for inst in macros}
    wrong.extend(f"{name} missing" for name in sorted(missing))
    item("macros", not wrong, "; ".join(wrong[:4]) or f"{len(macros)} placed as planned")


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb SETTINGS.mk")
    placed_path, settings_path = sys.argv[1:]
    floorplan_path = os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
    for path in (placed_path, floorplan_path, settings_path):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} not found")

    settings = read_settings(settings_path)
    design = settings.get("DESIGN_NAME")
    if design not in TARGETS:
        sys.exit(f"check_floorplan: no targets for design {design}")
    target = TARGETS[design]

    placed_db = odb.dbDatabase.create()
    odb.read_db(placed_db, placed_path)
    floorplan_db = odb.dbDatabase.create()
    odb.read_db(floorplan_db, floorplan_path)
    block = placed_db.getChip().getBlock()
    tech = placed_db.getTech()

    print(f"check_floorplan: {design}, {placed_path}, settings {settings_path}")
    check_outline(block, floorplan_db.getChip().getBlock(), target)
    check_layers(block, tech, settings, target)
    check_pins(block, settings, target)
    check_scan(block, settings, target)
    check_macros(block, target)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} items ({', '.join(failures)})")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
