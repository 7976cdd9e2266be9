# ============================================================================
# save_placed_image.py
# PNG of a placed block's DEF, drawn by KLayout
# ============================================================================

import klayout.db as db
import klayout.lay as lay

# Cell sizes from the LEFs: the reader leaves standard cells empty here.
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells' own shapes and names would hide the placement: draw one box a
# cell instead, flops apart, with the grid's straps and the pins on top.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {
    "die":    (picture.layer(1, 0), 0xffffff, 0x000000),
    "cells":  (picture.layer(2, 0), 0x4f8fd0, 0x4f8fd0),
    "flops":  (picture.layer(3, 0), 0xe0902a, 0xe0902a),
    "Metal4": (picture.layer(4, 0), 0xc03030, 0xc03030),
    "Metal5": (picture.layer(5, 0), 0x2a9a3a, 0x2a9a3a),
    "pins":   (picture.layer(6, 0), 0x000000, 0x000000),
}

canvas.shapes(layers["die"][0]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or "fill" in name or "tap" in name:
        continue
    if name not in sizes:
        continue
    cell_width, cell_height = sizes[name]
    outline = db.Box(0, 0, int(cell_width / layout.dbu), int(cell_height / layout.dbu))
    kind = "flops" if "_sdf" in name or "_df" in name else "cells"
    canvas.shapes(layers[kind][0]).insert(outline.transformed(instance.trans))

for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    for metal in ("Metal4", "Metal5"):
        if name.startswith(metal) and "PIN" not in name:
            canvas.shapes(layers[metal][0]).insert(top.shapes(index))
    if name.startswith("Metal3") and "PIN" in name:
        for shape in top.shapes(index).each():
            grown = shape.bbox().enlarged(int(2.0 / layout.dbu), int(0.3 / layout.dbu))
            canvas.shapes(layers["pins"][0]).insert(grown)

view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for key, (index, fill, frame) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if key == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

pixels = int(globals().get("width", "800"))
box = canvas.bbox()
view.save_image(png, pixels, int(pixels * box.height() / max(1, box.width())))
