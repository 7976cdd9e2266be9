# ============================================================================
# handoff_gds.py
# Top GDS checked to hold the tile's layout
# ============================================================================

# handoff_gds.py TOP_GDS TILE_GDS OUTPUT_GDS
# Every cell of the tile's hierarchy must appear in the top's GDS with the
# same shapes and instances, and each shape once in both files. A tile cell
# left empty in the top (the flow wrote the abstract alone) is filled from
# the tile's GDS; any other difference fails, since a merge would then
# change cells that the top's own layout uses.

import collections
import shutil
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds.py: {message}", file=sys.stderr)
    sys.exit(1)


def shapes(layout, cell):
    found = set()
    count = 0
    for index in layout.layer_indexes():
        layer = str(layout.get_info(index))
        for shape in cell.shapes(index).each():
            found.add((layer, str(shape)))
            count += 1
    return found, count


def instances(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        found[(layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array)] += 1
    return found


def differences(top, tile, tile_top):
    """Cells of the tile's hierarchy that the top holds otherwise."""
    differing = []
    for index in [tile_top.cell_index()] + list(tile_top.each_child_cell()):
        cell = tile.cell(index)
        other = top.cell(cell.name)
        if other is None:
            differing.append(f"{cell.name} (absent)")
            continue
        tile_shapes, _ = shapes(tile, cell)
        top_shapes, _ = shapes(top, other)
        if tile_shapes != top_shapes or instances(tile, cell) != instances(top, other):
            differing.append(cell.name)
    return differing


def repeating(layout):
    """Cells that hold a shape more than once."""
    found = []
    for cell in layout.each_cell():
        unique, count = shapes(layout, cell)
        if len(unique) != count:
            found.append(cell.name)
    return found


if len(sys.argv) != 4:
    fail("expected TOP_GDS TILE_GDS OUTPUT_GDS")
top_path, tile_path, output_path = sys.argv[1:]

top = db.Layout()
top.read(top_path)
tile = db.Layout()
tile.read(tile_path)

if len(tile.top_cells()) != 1:
    fail(f"{tile_path} has {len(tile.top_cells())} top cells, expected one")
tile_top = tile.top_cell()
name = tile_top.name
placed = top.cell(name)
if placed is None:
    fail(f"{top_path} has no cell {name}")
if placed.parent_cells() == 0:
    fail(f"{top_path} holds {name} but places it nowhere")

# Empty tile cell
# The tile's GDS is read over the top's, and every cell it shares must then
# be unchanged apart from the tile's own.
merged = placed.is_empty()
if merged:
    print(f"{name} is empty in {top_path}, merging {tile_path}")
    shared = [cell.name for cell in tile.each_cell() if cell.name != name and top.cell(cell.name) is not None]
    before = {cell: shapes(top, top.cell(cell))[0] for cell in shared}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(tile_path, options)
    changed = [cell for cell in shared if shapes(top, top.cell(cell))[0] != before[cell]]
    if changed:
        fail(f"the tile's GDS would change {len(changed)} cells of the top, first {changed[0]}")

# Tile contents
differing = differences(top, tile, tile_top)
if differing:
    fail(f"{len(differing)} cells of {name} differ from {tile_path}: {' '.join(differing[:5])}")
print(f"{name}: {len(list(tile_top.each_child_cell())) + 1} cells equal to {tile_path}")

# Repeated shapes
# The stock merge reads the tile's copies of the shared cells onto the
# kit's. The flow's final GDS step drops the copies, so any left here come
# from a GDS that it did not write.
for layout, path, target in ((top, top_path, "flow/bulldog_var eco_gds"),
                             (tile, tile_path, "flow/resolver_tile final_gds")):
    repeated = repeating(layout)
    if repeated:
        fail(f"{len(repeated)} cells hold some shapes twice in {path}, first {repeated[0]}; run make -C {target}")
print(f"each shape once in {top_path} and {tile_path}")

if merged:
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    top.write(output_path, options)
else:
    shutil.copyfile(top_path, output_path)
print(f"wrote {output_path}{' (merged)' if merged else ''}")
