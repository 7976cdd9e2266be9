# ============================================================================
# make_layout.py
# Merged test layouts for the final GDS scripts
# ============================================================================

# make_layout.py FOLDER
# kit.gds holds a cell with one shape drawn twice, as some kit cells are.
# block.gds places that cell and carries its own copy of it, as the tile's
# GDS does. merged.gds reads both into one layout in KLayout's default
# conflict mode, as the stock merge does, and is written with dates.

import sys

import klayout.db as db

folder = sys.argv[1]
METAL1 = (8, 0)
METAL2 = (10, 0)
LABEL = (8, 25)


def kit_cell(layout):
    cell = layout.create_cell("test_inv")
    metal1 = layout.layer(*METAL1)
    cell.shapes(metal1).insert(db.Box(0, 0, 480, 3780))
    cell.shapes(metal1).insert(db.Box(160, 3700, 320, 3860))
    cell.shapes(metal1).insert(db.Box(160, 3700, 320, 3860))
    cell.shapes(layout.layer(*LABEL)).insert(db.Text("A", db.Trans(240, 1000)))
    return cell


# Kit
kit = db.Layout()
kit.dbu = 0.001
kit_cell(kit)
kit.write(f"{folder}/kit.gds")

# Block with its own copy of the kit cell
block = db.Layout()
block.dbu = 0.001
inverter = kit_cell(block)
top = block.create_cell("test_block")
for column in range(3):
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(column * 480, 0)))
wire = top.shapes(block.layer(*METAL2))
wire.insert(db.Box(0, 1000, 1440, 1200), block.properties_id([[1, "net1"]]))
block.write(f"{folder}/block.gds")

# Merge
merged = db.Layout()
merged.dbu = 0.001
design = merged.create_cell("test_top")
merged.read(f"{folder}/kit.gds")
merged.read(f"{folder}/block.gds")
design.insert(db.CellInstArray(merged.cell("test_block").cell_index(), db.Trans(0, 0)))
design.insert(db.CellInstArray(merged.cell("test_inv").cell_index(), db.Trans(db.Trans.M0, 2000, 0)))
design.shapes(merged.layer(*METAL2)).insert(db.Box(1440, 1000, 2480, 1200))
merged.write(f"{folder}/merged.gds")
