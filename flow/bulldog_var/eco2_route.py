# ============================================================================
# eco2_route.py
# Changed nets routed around fixed wiring
# ============================================================================

# openroad -python -exit eco2_route.py, with the flow's environment

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
threads = os.environ.get("NUM_CORES", "8")


def fail(message):
    print(f"[ERROR FLW-9402] eco2_route: {message}")
    sys.exit(1)


# The router moves wires of nets that it was not asked to route, fixed or
# not, so this session is a scratch copy read from the DEF. Every net
# outside the change becomes a special net whose shapes are special wires,
# which the router neither moves nor routes; the changed nets' wiring is
# written out and joined to the real database afterwards.
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/6_0_eco2_edit.def")
block = design.getBlock()

with open(f"{results}/eco2_changed_nets.txt") as handle:
    changed = [line.strip() for line in handle if line.strip()]
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the DEF")
    if net.getWire() is not None:
        fail(f"changed net {name} still has wiring")

# ============================================================================
# Held nets as special wiring
# ============================================================================

# A patch is written after a point of the net's routing, relative to it,
# on that point's layer.
PATCH = re.compile(r"^\s*(?:NEW|\+ ROUTED) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT "
                   r"\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$")
patches = {}
patch_count = 0
with open(f"{results}/6_0_eco2_edit.def") as handle:
    in_nets = False
    net_name = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            net_name = stripped.split()[1]
        if "RECT" not in line:
            continue
        match = PATCH.match(line)
        if match is None:
            fail(f"unparsed patch: {stripped}")
        layer_name = match.group(1)
        numbers = [int(value) for value in match.groups()[1:]]
        patches.setdefault(net_name, []).append((layer_name, *numbers))
        patch_count += 1
tech_db = block.getTech()

def outside(rect, windows):
    """Pieces of a rectangle that lie outside every window"""
    pieces = [rect]
    for wx1, wy1, wx2, wy2 in windows:
        kept = []
        for x1, y1, x2, y2 in pieces:
            if wx1 >= x2 or wx2 <= x1 or wy1 >= y2 or wy2 <= y1:
                kept.append((x1, y1, x2, y2))
                continue
            if x1 < wx1:
                kept.append((x1, y1, wx1, y2))
            if wx2 < x2:
                kept.append((wx2, y1, x2, y2))
            if y1 < wy1:
                kept.append((max(x1, wx1), y1, min(x2, wx2), wy1))
            if wy2 < y2:
                kept.append((max(x1, wx1), wy2, min(x2, wx2), y2))
        pieces = kept
    return pieces


window = int(3.0 * block.getDbUnitsPerMicron())
pin_windows = []
for name in changed:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getBBox()
        pin_windows.append((box.xMin() - window, box.yMin() - window, box.xMax() + window, box.yMax() + window))

start = time.time()
patches_used = 0
# Clock wires given a margin by earlier passes
margin_file = f"{results}/eco2_route_margins.txt"
margins = set()
if os.path.exists(margin_file):
    with open(margin_file) as handle:
        for line in handle:
            name, layer_name, *numbers = line.split()
            margins.add((name, layer_name, *[int(value) for value in numbers]))
margins_applied = 0
clock_rects = []
held_nets = 0
held_shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    boxes = []

    # Segments and vias, each with its exact shape
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes.append(("via", via, path_shape.point.getX(), path_shape.point.getY()))
            else:
                box = shape.getBox()
                boxes.append(("rect", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Patches, which the path iterator leaves out, come from the DEF.
    for layer_name, x, y, x1, y1, x2, y2 in patches.get(net.getName(), []):
        patches_used += 1
        layer = tech_db.findLayer(layer_name)
        boxes.append(("rect", layer, x + x1, y + y1, x + x2, y + y2))

    if net.getSigType() == "CLOCK":
        for box in list(boxes):
            if box[0] == "rect" and box[1].getRoutingLevel() >= 2:
                clock_rects.append((net, *box[1:]))
                key = (net.getName(), box[1].getName(), *box[2:])
                if key in margins:
                    pitch = box[1].getPitch()
                    margin = (box[2] - 2 * pitch, box[3] - 2 * pitch, box[4] + 2 * pitch, box[5] + 2 * pitch)
                    for piece in outside(margin, pin_windows):
                        boxes.append(("rect", box[1], *piece))
                    margins_applied += 1

    special = odb.dbSWire_create(net, "FIXED")
    for box in boxes:
        if box[0] == "via":
            odb.dbSBox_create(special, box[1], box[2], box[3], "NONE")
        else:
            odb.dbSBox_create(special, box[1], box[2], box[3], box[4], box[5], "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held_nets += 1
    held_shapes += len(boxes)
if patches_used != patch_count:
    fail(f"{patch_count} patches in the DEF, {patches_used} found on held nets")
print(f"eco2_route: {held_nets} nets held as {held_shapes} special shapes ({patch_count} patches, {margins_applied} clock margins) in {time.time() - start:.0f} s")

# ============================================================================
# Routing of the changed nets
# ============================================================================

layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
adjustments = os.environ.get("ROUTING_LAYER_ADJUSTMENTS", "").split()
setup = [f"set_thread_count {threads}", f"set_routing_layers -signal {layers}"]
for layer, value in zip(adjustments[0::2], adjustments[1::2]):
    setup.append(f"set_global_routing_layer_adjustment {layer} {value}")
drc_report = f"{os.environ['REPORTS_DIR']}/eco2_route_drc.rpt"
routing = [
    f"global_route -guide_file {results}/6_0_eco2_route.guide -verbose",
    f"detailed_route -output_drc {drc_report}"
    f" -droute_end_iter {os.environ.get('ECO2_ROUTE_ITERATIONS', '64')} -verbose 1",
]


def run(command):
    print(f"eco2_route: {command}")
    status = design.evalTclString(f"catch {{{command}}} eco2_message")
    if status != "0":
        fail(f"{command}: {design.evalTclString('set eco2_message')}")


def wire_rects(net):
    rects = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                box = shape.getBox()
                rects.append((shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rects


# A changed wire within two tracks of a clock wire adds coupling that moves
# the clock arrivals release 1.3 signed off. Each pass that finds one asks
# for another, in which every such clock wire keeps two free tracks on each
# side in this session; near a changed net's pins the margin is left out,
# so that the pins stay reachable.
def beside(clock, wire):
    layer, x1, y1, x2, y2 = clock
    other, a1, b1, a2, b2 = wire
    if layer.getName() != other.getName():
        return False
    pitch = layer.getPitch()
    gap_x = max(a1 - x2, x1 - a2)
    gap_y = max(b1 - y2, y1 - b2)
    if gap_y >= 0 and gap_x < 0:
        return gap_y < 2 * pitch and min(x2, a2) - max(x1, a1) > block.getDbUnitsPerMicron()
    if gap_x >= 0 and gap_y < 0:
        return gap_x < 2 * pitch and min(y2, b2) - max(y1, b1) > block.getDbUnitsPerMicron()
    return False


def inside_window(box):
    x1, y1, x2, y2 = box
    return any(wx1 <= x1 and x2 <= wx2 and wy1 <= y1 and y2 <= wy2 for wx1, wy1, wx2, wy2 in pin_windows)


for command in setup + routing:
    run(command)
with open(drc_report) as handle:
    violations = handle.read().count("violation type")
if violations:
    fail(f"{violations} routing violations left, see eco2_route_drc.rpt")
unrouted = [name for name in changed if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"nets without wiring after the route: {' '.join(unrouted)}")

# Runs beside a clock wire outside the pin windows
changed_rects = [(name, rect) for name in changed for rect in wire_rects(block.findNet(name))]
close = []
for net, *clock in clock_rects:
    for name, rect in changed_rects:
        if beside(clock, rect):
            layer, x1, y1, x2, y2 = clock
            pitch = layer.getPitch()
            common = (max(x1 - 2 * pitch, rect[1]), max(y1 - 2 * pitch, rect[2]),
                      min(x2 + 2 * pitch, rect[3]), min(y2 + 2 * pitch, rect[4]))
            if not inside_window(common):
                close.append((net.getName(), layer.getName(), x1, y1, x2, y2, name))
print(f"eco2_route: {len(margins)} clock wires held at a margin, {len(close)} changed wires beside clock wires")
for clock_name, layer_name, x1, y1, x2, y2, name in close:
    print(f"eco2_route:   {name} beside {clock_name} on {layer_name} at {x1 / 1000:.2f} {y1 / 1000:.2f}")
new_margins = {entry[:6] for entry in close} - margins
# A run that stays beside a clock wire with a margin lies partly within a
# pin window; it is left to the clock insertion comparison that follows.
last_pass = os.environ.get("ECO2_ROUTE_PASS") == "3"
if new_margins and last_pass:
    print(f"eco2_route: {len(new_margins)} clock wires would need a margin after the last pass")
if new_margins and not last_pass:
    with open(margin_file, "a") as handle:
        for entry in sorted(new_margins):
            handle.write(" ".join(str(value) for value in entry) + "\n")
    with open(f"{results}/eco2_route_again", "w") as handle:
        handle.write(f"{len(new_margins)} clock wires to hold at a margin\n")
    print(f"eco2_route: another pass, {len(new_margins)} more clock wires to hold at a margin")
    sys.exit(0)

design.writeDef(f"{results}/6_0_eco2_scratch.def")
print(f"eco2_route: {len(changed)} nets routed, {len(margins)} clock wires held at a margin")
