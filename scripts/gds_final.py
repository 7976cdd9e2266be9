# ============================================================================
# gds_final.py
# Final GDS with each shape once and no dates
# ============================================================================

# gds_final.py MERGED_GDS FINAL_GDS
# The stock merge reads the kit's cell GDS and then every ADDITIONAL_GDS
# into one layout in KLayout's default conflict mode, which adds the shapes
# of a cell read again to the cell already there. The tile's GDS carries the
# standard cells and vias it uses, so each of them ends up with every shape
# twice. Exact copies (same layer, geometry and properties) are dropped
# here. The GDS date fields are written as zero, so that a layout written
# twice gives the same file.

import collections
import os
import struct
import sys

import klayout.db as db


def fail(message):
    print(f"gds_final.py: {message}", file=sys.stderr)
    sys.exit(1)


def key(shape):
    if shape.is_text():
        text = shape.text
        return ("text", str(text), text.size, text.font, int(text.halign), int(text.valign), shape.prop_id)
    return (shape.type(), str(shape), shape.prop_id)


def structures(path):
    """Structure names and date fields of a GDS stream, read record by record."""
    names = collections.Counter()
    dates = set()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        body = data[position + 4:position + length]
        if record in (0x01, 0x05):
            dates.add(struct.unpack(">12h", body[:24]))
        elif record == 0x06:
            names[body.rstrip(b"\0").decode()] += 1
        elif record == 0x04:
            break
        position += length
    return names, dates


if len(sys.argv) != 3:
    fail("expected MERGED_GDS FINAL_GDS")
merged_path, final_path = sys.argv[1:]

layout = db.Layout(True)
layout.read(merged_path)
if len(layout.top_cells()) != 1:
    fail(f"{merged_path} has {len(layout.top_cells())} top cells, expected one")

# Repeated shapes
removed = {}
for cell in layout.each_cell():
    count = 0
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        seen = set()
        copies = []
        for shape in shapes.each():
            shape_key = key(shape)
            if shape_key in seen:
                copies.append(shape)
            else:
                seen.add(shape_key)
        for shape in copies:
            shapes.erase(shape)
        count += len(copies)
    if count:
        removed[cell.name] = count

# Write without dates
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
partial = final_path + ".partial"
layout.write(partial, options)

names, dates = structures(partial)
repeated = sorted(name for name, count in names.items() if count > 1)
if repeated:
    fail(f"{partial} defines {len(repeated)} structures more than once, first {repeated[0]}")
if dates != {(0,) * 12}:
    fail(f"{partial} carries dates {sorted(dates)[0]}")
os.replace(partial, final_path)

print(f"{layout.top_cell().name}: {len(names)} structures, each defined once")
print(f"removed {sum(removed.values())} repeated shapes from {len(removed)} cells")
for name in sorted(removed):
    print(f"  {name:40s} {removed[name]:6d}")
print(f"wrote {final_path} (dates zero)")
