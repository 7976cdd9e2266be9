# ============================================================================
# move_pin.py
# Copy a placed tile with clk_core at the east edge's north end
# ============================================================================

import sys

import odb

source, target = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()

pin = block.findBTerm("clk_core").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, die.xMax() - width, die.yMax() - 2 * height, die.xMax(), die.yMax() - height)

odb.write_db(db, target)
