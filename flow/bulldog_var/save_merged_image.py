# ============================================================================
# save_merged_image.py
# PNG of the top's merged GDS, tile contents included
# ============================================================================

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Signal metals of every level of the hierarchy, so that the tiles' own
# routing shows beside the top's. The SRAMs are drawn as outlines only,
# since their bit arrays would cover everything else.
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
        shapes = top.begin_shapes_rec(source)
        shapes.unselect_cells("RM_IHPSG13*")
        canvas.shapes(target).insert(shapes)
    layers.append((target, color, color, 0))

outlines = picture.layer(1, 0)
canvas.shapes(outlines).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith(("RM_IHPSG13", "resolver_tile")):
        canvas.shapes(outlines).insert(instance.bbox())
layers.append((outlines, 0xffffff, 0x000000, 1))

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
