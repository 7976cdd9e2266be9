# ============================================================================
# save_routed_image.py
# PNG of a routed level's GDS, spare groups marked
# ============================================================================

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# The top cell's signal metals and the macro outlines, copied into a
# picture of their own, so that no cell content or frame hides the routing.
metals = [
    ("Metal2", 10, 0xb8b8b8),
    ("Metal3", 30, 0x4f8fd0),
    ("Metal4", 50, 0xc03030),
    ("Metal5", 67, 0x2a9a3a),
]

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = []
for name, number, color in metals:
    target = picture.layer(number, 0)
    source = layout.find_layer(number, 0)
    if source is not None:
        canvas.shapes(target).insert(top.shapes(source))
    layers.append((target, color, color, 0))

outlines = picture.layer(1, 0)
canvas.shapes(outlines).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith(("RM_IHPSG13", "resolver_tile")):
        canvas.shapes(outlines).insert(instance.bbox())
layers.append((outlines, 0xffffff, 0x000000, 1))

# Spare groups from their insertion record, drawn at least 24 um tall so
# that a group in one row stays visible at the picture's scale
if globals().get("spares"):
    groups = {}
    for line in open(spares):
        fields = line.split()
        if line.startswith("#") or len(fields) != 5:
            continue
        name, master, x, y = fields[0], fields[1], int(fields[2]), int(fields[3])
        group = name.rsplit("_", 2)[0]
        cell = layout.cell(master)
        cell_width = cell.bbox().width() if cell is not None else 0
        cell_height = cell.bbox().height() if cell is not None else 0
        box = groups.get(group, db.Box())
        groups[group] = box + db.Box(x, y, x + cell_width, y + cell_height)
    marks = picture.layer(2, 0)
    least = int(24 / layout.dbu)
    for box in groups.values():
        grow = max(0, (least - box.height()) // 2)
        canvas.shapes(marks).insert(box.enlarged(grow, grow))
    layers.append((marks, 0xff00cc, 0x800066, 0))

view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, fill, frame, dither in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

pixels = int(globals().get("width", "600"))
box = canvas.bbox()
view.save_image(png, pixels, int(pixels * box.height() / max(1, box.width())))
