# ============================================================================
# save_routed_image.py
# PNG of the routed top's GDS, drawn by KLayout
# ============================================================================

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Signal metals of the top cell, the top grid, and the macros as outlines.
# Cell contents stay hidden, so that the routing shows.
metals = [
    ("Metal2",    10, 0xb8b8b8),
    ("Metal3",    30, 0x4f8fd0),
    ("Metal4",    50, 0xc03030),
    ("Metal5",    67, 0x2a9a3a),
    ("TopMetal1", 126, 0xe0902a),
]

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, number, color in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()

pixels = int(globals().get("width", "600"))
box = top.bbox()
view.save_image(png, pixels, int(pixels * box.height() / max(1, box.width())))
