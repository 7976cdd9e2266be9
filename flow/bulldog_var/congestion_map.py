# ============================================================================
# congestion_map.py
# Global-route demand of the central column, drawn by KLayout
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# Tracks per 7.2 um global-route cell and the capacity that the flow's
# layer adjustments leave on each layer.
GCELL = 7200
LAYERS = {
    "Metal2": ("vertical",   7.2 / 0.48 * (1 - 0.65)),
    "Metal3": ("horizontal", 7.2 / 0.42 * (1 - 0.50)),
    "Metal4": ("vertical",   7.2 / 0.48 * (1 - 0.15)),
    "Metal5": ("horizontal", 7.2 / 0.42 * (1 - 0.15)),
}

# Demand over capacity, lower bound of each band, and its colour
BANDS = [
    (0.00, 0xdce9f5),
    (0.50, 0x8fbfe0),
    (0.70, 0xf2d15c),
    (0.85, 0xee8a2a),
    (1.00, 0xc81e1e),
]


def read_guides(path):
    """Nets per global-route cell, by direction, from the route guides."""
    demand = {"horizontal": {}, "vertical": {}}
    with open(path) as guides:
        net_cells = None
        for line in guides:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                net_cells = {"horizontal": set(), "vertical": set()}
            elif words[0] == ")":
                for direction, cells in net_cells.items():
                    for cell in cells:
                        demand[direction][cell] = demand[direction].get(cell, 0) + 1
                net_cells = None
            elif net_cells is not None and len(words) == 5 and words[4] in LAYERS:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
                direction = LAYERS[words[4]][0]
                # A guide of one cell is a via or a pin's access, which takes
                # no track along the layer.
                length = x1 - x0 if direction == "horizontal" else y1 - y0
                if length <= GCELL:
                    continue
                for gx in range(x0 // GCELL, (x1 - 1) // GCELL + 1):
                    for gy in range(y0 // GCELL, (y1 - 1) // GCELL + 1):
                        net_cells[direction].add((gx, gy, words[4]))
    return demand


def usage(demand):
    """Worse direction's demand over capacity, per global-route cell."""
    capacity = {"horizontal": 0.0, "vertical": 0.0}
    for direction, tracks in LAYERS.values():
        capacity[direction] += tracks
    ratio = {}
    for direction, cells in demand.items():
        per_cell = {}
        for (gx, gy, _), count in cells.items():
            per_cell[(gx, gy)] = per_cell.get((gx, gy), 0) + count
        for cell, count in per_cell.items():
            ratio[cell] = max(ratio.get(cell, 0.0), count / capacity[direction])
    return ratio


def main():
    guides, macros, column, png = sys.argv[1:5]
    x0, y0, x1, y1 = (int(value) for value in column.split())
    ratio = usage(read_guides(guides))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
    macro_layer = layout.layer(20, 0)
    frame_layer = layout.layer(21, 0)

    counts = [0] * len(BANDS)
    for (gx, gy), value in ratio.items():
        box = db.Box(gx * GCELL, gy * GCELL, (gx + 1) * GCELL, (gy + 1) * GCELL)
        if box.left < x0 or box.right > x1 or box.bottom < y0 or box.top > y1:
            continue
        band = max(index for index, (low, _) in enumerate(BANDS) if value >= low)
        counts[band] += 1
        top.shapes(band_layers[band]).insert(box)
    with open(macros) as handle:
        for line in handle:
            words = line.split()
            box = db.Box(*(int(word) for word in words[1:5])) & db.Box(x0, y0, x1, y1)
            if not box.empty():
                top.shapes(macro_layer).insert(box)
    top.shapes(frame_layer).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    styles = [(layer, color, color, 0) for layer, (_, color) in zip(band_layers, BANDS)]
    styles += [(macro_layer, 0x9a9a9a, 0x505050, 1), (frame_layer, 0xffffff, 0x000000, 1)]
    for layer, fill, frame, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0 * 0.001, y0 * 0.001, x1 * 0.001, y1 * 0.001))
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 360
    view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))

    total = sum(counts)
    for (low, _), count in zip(BANDS, counts):
        print(f"congestion_map: demand from {low:.0%}: {count} of {total} cells")


if __name__ == "__main__":
    main()
