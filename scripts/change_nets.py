# ============================================================================
# change_nets.py
# Wire length and layers of each changed net
# ============================================================================

# openroad -python -exit scripts/change_nets.py -- DB NETS [BEFORE_DB]
# Prints one row for each net of NETS: its pins, its routed length and the
# length on each layer, in um, and with BEFORE_DB the same figures of the
# net there. A net without wiring fails.

import sys

import odb


def fail(message):
    print(f"CHANGE NETS FAIL  {message}")
    sys.exit(1)


def lengths(block, name):
    net = block.findNet(name)
    if net is None:
        return None
    wire = net.getWire()
    if wire is None:
        fail(f"{name} has no wiring")
    per_layer = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            box = shape.getBox()
            width = min(box.dx(), box.dy())
            run = max(box.dx(), box.dy()) - width
            layer = shape.getTechLayer().getName()
            per_layer[layer] = per_layer.get(layer, 0) + run
    units = block.getDbUnitsPerMicron()
    return len(net.getITerms()) + len(net.getBTerms()), {layer: value / units for layer, value in per_layer.items()}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        fail(f"{path} holds no block")
    return db.getChip().getBlock()


arguments = [value for value in sys.argv[1:] if value != "--"]
if len(arguments) not in (2, 3):
    fail("usage: change_nets.py -- DB NETS [BEFORE_DB]")
block = load(arguments[0])
before = load(arguments[2]) if len(arguments) == 3 else None
with open(arguments[1]) as handle:
    names = [line.strip() for line in handle if line.strip()]
if not names:
    fail(f"{arguments[1]} names no net")

print(f"{'net':<28} {'pins':>4} {'um':>7}  layers (um){'':<30} {'before: pins, um':>18}")
for name in names:
    result = lengths(block, name)
    if result is None:
        fail(f"no net {name}")
    pins, per_layer = result
    layers = ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(per_layer.items()))
    old = ""
    if before is not None:
        previous = lengths(before, name)
        old = "new" if previous is None else f"{previous[0]}, {sum(previous[1].values()):.1f}"
    print(f"{name:<28} {pins:>4} {sum(per_layer.values()):>7.1f}  {layers:<41} {old:>18}")
