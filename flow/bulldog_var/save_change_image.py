# ============================================================================
# save_change_image.py
# PNG of the frame-parity change with its cells and wires marked
# ============================================================================

# klayout -zz -rd gds=GDS -rd def_file=DEF -rd nets=LIST -rd cells=REPORT -rd png=PNG -r save_change_image.py

import re

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# Used cells from the edit's report: name, master, x, y in microns
used = []
with open(cells) as handle:
    in_cells = False
    for line in handle:
        if line.startswith("# cells used"):
            in_cells = True
            continue
        fields = line.split()
        if in_cells and len(fields) >= 4 and fields[1].startswith("sg13g2_"):
            used.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
        elif in_cells and not fields:
            break
if not used:
    raise SystemExit(f"save_change_image: no used cell in {cells}")

# Changed nets' wire segments from the DEF, in DEF units (nanometres)
with open(nets) as handle:
    changed = {line.strip() for line in handle if line.strip()}
segments = []
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
with open(def_file) as handle:
    in_nets = False
    current = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
        if current not in changed or not re.match(r"(\+ ROUTED|NEW) Metal", stripped):
            continue
        points = []
        x = y = None
        for match in POINT.finditer(stripped):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            segments.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
if not segments:
    raise SystemExit(f"save_change_image: no wire of the changed nets in {def_file}")

# Window around the change
xs = [x for x1, y1, x2, y2 in segments for x in (x1, x2)] + [x * 1000 for _, _, x, _ in used]
ys = [y for x1, y1, x2, y2 in segments for y in (y1, y2)] + [y * 1000 for _, _, _, y in used]
margin = 15000
window = db.DBox((min(xs) - margin) / 1000, (min(ys) - margin) / 1000, (max(xs) + margin) / 1000, (max(ys) + margin) / 1000)

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = []
clip = window.to_itype(dbu)

# Cell outlines and routing of the window, pale
for number in (8, 10, 30, 50, 67):
    target = picture.layer(number, 0)
    source = layout.find_layer(number, 0)
    if source is not None:
        shapes = top.begin_shapes_rec_touching(source, window)
        for item in shapes.each():
            box = item.shape().bbox().transformed(item.trans())
            if box.touches(clip):
                canvas.shapes(target).insert(box & clip)
    layers.append((target, 0xe0e0e0, 0xd0d0d0, 0))

# Used cells in red, changed wires in blue
marks = picture.layer(2, 0)
master_widths = {}
for instance in top.each_inst():
    master_widths.setdefault(instance.cell.name, instance.cell.bbox().width() * dbu)
for name, master, x, y in used:
    cell_width = master_widths.get(master, 2.0)
    canvas.shapes(marks).insert(db.DBox(x, y, x + cell_width, y + 3.78).to_itype(dbu))
layers.append((marks, 0xe00000, 0xe00000, 0))
wires = picture.layer(3, 0)
half = 300
for x1, y1, x2, y2 in segments:
    box = db.Box(x1 - half, y1 - half, x2 + half, y2 + half)
    canvas.shapes(wires).insert(db.DBox(box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000).to_itype(dbu))
layers.append((wires, 0x0050e0, 0x0050e0, 0))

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
view.zoom_box(window)

pixels = int(globals().get("width", "700"))
view.save_image(png, pixels, int(pixels * window.height() / max(1e-9, window.width())))
print(f"save_change_image: {len(used)} cells and {len(segments)} wire segments in {png}")
