# ============================================================================
# save_eco_image.py
# PNG of the routed ECO top with its added cells marked
# ============================================================================

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# Added cells from the edit's report, each with its lower-left corner in
# database units of the flow (nanometres)
added = []
with open(cells) as handle:
    for line in handle:
        fields = line.split()
        if line.startswith("  ") and len(fields) == 4 and fields[1].startswith("sg13g2_"):
            added.append((int(fields[2]) / 1000.0, int(fields[3]) / 1000.0))
if not added:
    raise SystemExit(f"save_eco_image: no added cell in {cells}")

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = []

# Routing of every level, pale, so that the marks stand out
for number in (10, 30, 50, 67):
    target = picture.layer(number, 0)
    source = layout.find_layer(number, 0)
    if source is not None:
        shapes = top.begin_shapes_rec(source)
        shapes.unselect_cells("RM_IHPSG13*")
        canvas.shapes(target).insert(shapes)
    layers.append((target, 0xd8d8d8, 0xd8d8d8, 0))

outlines = picture.layer(1, 0)
canvas.shapes(outlines).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith(("RM_IHPSG13", "resolver_tile")):
        canvas.shapes(outlines).insert(instance.bbox())
layers.append((outlines, 0xffffff, 0x000000, 1))

# Each added cell as a square of mark microns, large enough to see at the
# picture's scale
size = float(globals().get("mark", "8"))
marks = picture.layer(2, 0)
for x, y in added:
    box = db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)
    canvas.shapes(marks).insert(box.to_itype(dbu))
layers.append((marks, 0xe00000, 0xe00000, 0))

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
