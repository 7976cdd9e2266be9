# ============================================================================
# eco2_join.py
# Changed nets' wiring joined to the edited top
# ============================================================================

# openroad -python -exit eco2_join.py, with the flow's environment

import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]


def fail(message):
    print(f"[ERROR FLW-9403] eco2_join: {message}")
    sys.exit(1)


def net_blocks(def_file, names):
    """Lines of each named net in a DEF's NETS section"""
    blocks = {}
    current = None
    in_nets = False
    with open(def_file) as handle:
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
                current = stripped.split()[1]
                if current in names:
                    blocks[current] = []
            if current in blocks:
                blocks[current].append(stripped)
    return blocks


with open(f"{results}/eco2_changed_nets.txt") as handle:
    changed = [line.strip() for line in handle if line.strip()]
routed = net_blocks(f"{results}/6_0_eco2_scratch.def", set(changed))
missing = [name for name in changed if name not in routed]
if missing:
    fail(f"nets missing from the scratch DEF: {' '.join(missing)}")

# ============================================================================
# Wiring of each changed net, encoded as the DEF reader would
# ============================================================================

tech = Tech()
design = Design(tech)
design.readDb(f"{results}/6_0_eco2_edit.odb")
block = design.getBlock()
layers = block.getTech()

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")

for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the edited database")
    if net.getWire() is not None:
        fail(f"{name} still has wiring in the edited database")
    text = " ".join(routed[name])
    if "+ ROUTED" not in text:
        fail(f"{name} has no routing in the scratch DEF")
    routing = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip(" ;")
    if "+" in routing:
        fail(f"{name}: unexpected attribute after the routing: {routing}")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for statement in routing.split(" NEW "):
        tokens = statement.split()
        layer = layers.findLayer(tokens[0])
        if layer is None:
            fail(f"{name}: unknown layer {tokens[0]}")
        rest = " ".join(tokens[1:])
        if rest.startswith("TAPER "):
            rest = rest[len("TAPER "):]
        encoder.newPath(layer, "ROUTED")
        x = y = None
        position = 0
        while position < len(rest):
            if rest[position] == " ":
                position += 1
                continue
            point = POINT.match(rest, position)
            rect = RECT.match(rest, position)
            if point:
                x = x if point.group(1) == "*" else int(point.group(1))
                y = y if point.group(2) == "*" else int(point.group(2))
                if point.group(3) is not None:
                    encoder.addPoint(x, y, int(point.group(3)))
                else:
                    encoder.addPoint(x, y)
                position = point.end()
            elif rect:
                encoder.addRect(*[int(value) for value in rect.groups()])
                position = rect.end()
            else:
                via_name = rest[position:].split()[0]
                via = layers.findVia(via_name)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(via_name)
                    if block_via is None:
                        fail(f"{name}: unparsed routing at '{rest[position:]}'")
                    encoder.addVia(block_via)
                position += len(via_name)
    encoder.end()

# ============================================================================
# Check against the scratch DEF and output
# ============================================================================

# Each joined net must read back exactly as the router wrote it.
check_def = f"{results}/6_0_eco2_join_check.def"
design.writeDef(check_def)
joined = net_blocks(check_def, set(changed))
for name in changed:
    if joined.get(name) != routed[name]:
        fail(f"{name} reads back differently from the scratch DEF")
os.remove(check_def)

design.writeDb(f"{results}/6_1_fill.odb")
print(f"eco2_join: {len(changed)} nets joined, each equal to the router's wiring")
