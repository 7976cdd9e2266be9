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

start = time.time()
patches_used = 0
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
print(f"eco2_route: {held_nets} nets held as {held_shapes} special shapes ({patch_count} patches) in {time.time() - start:.0f} s")

# ============================================================================
# Routing of the changed nets
# ============================================================================

layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
adjustments = os.environ.get("ROUTING_LAYER_ADJUSTMENTS", "").split()
commands = [f"set_thread_count {threads}", f"set_routing_layers -signal {layers}"]
for layer, value in zip(adjustments[0::2], adjustments[1::2]):
    commands.append(f"set_global_routing_layer_adjustment {layer} {value}")
commands += [
    f"global_route -guide_file {results}/6_0_eco2_route.guide -verbose",
    f"detailed_route -output_drc {os.environ['REPORTS_DIR']}/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1",
]
for command in commands:
    print(f"eco2_route: {command}")
    status = design.evalTclString(f"catch {{{command}}} eco2_message")
    if status != "0":
        fail(f"{command}: {design.evalTclString('set eco2_message')}")

unrouted = [name for name in changed if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"nets without wiring after the route: {' '.join(unrouted)}")
design.writeDef(f"{results}/6_0_eco2_scratch.def")
print(f"eco2_route: {len(changed)} nets routed")
