# ============================================================================
# make_case.py
# Routed test block in DEF and GDS for antenna ratios
# ============================================================================

import argparse
import os

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

parser = argparse.ArgumentParser()
parser.add_argument("output", help="path without extension, .def and .gds are written")
parser.add_argument("--top", default="ratio_case")
parser.add_argument("--wire", type=float, required=True, help="Metal3 trunk length of n_wire in um")
parser.add_argument("--tap", action="store_true", help="u_load_c joins n_wire")
arguments = parser.parse_args()

# ============================================================================
# Placement and routes
# ============================================================================

# Pin points are the centres of the cells' Metal1 pin shapes, u_load_b
# stands flipped in the second row.
components = [
    ("u_driver", "sg13g2_buf_1", 0, 0, "N"),
    ("u_load_a", "sg13g2_buf_1", 4800, 0, "N"),
    ("u_load_b", "sg13g2_nand2_1", 9600, 3780, "FS"),
    ("u_load_c", "sg13g2_buf_1", 14400, 0, "N"),
]
wire_pins = [("u_load_a", "A", 5280, 2100), ("u_load_b", "A", 11040, 5880)]
if arguments.tap:
    wire_pins.append(("u_load_c", "A", 14880, 2100))
trunk_y = 9000
trunk_end = max(5280 + round(arguments.wire * 1000), 14880)

wire_route = []
for _, _, x, y in wire_pins:
    wire_route.append(f"Metal1 ( {x} {y} ) Via1_YY")
    wire_route.append(f"Metal2 ( {x} {y} ) ( * {trunk_y} ) Via2_XY")
wire_route.append(f"Metal3 ( 5280 {trunk_y} ) ( {trunk_end} * )")

side_route = [
    "Metal1 ( 1500 1900 ) Via1_YY",
    "Metal2 ( 1500 1900 ) ( * 8000 ) Via2_XY",
    "Metal1 ( 10080 5880 ) Via1_YY",
    "Metal2 ( 10080 5880 ) ( * 8000 ) Via2_XY",
    "Metal3 ( 1500 8000 ) ( 10080 * )",
]
nets = [
    ("n_wire", [(instance, pin) for instance, pin, _, _ in wire_pins], wire_route),
    ("n_side", [("u_driver", "X"), ("u_load_b", "B")], side_route),
]

# ============================================================================
# DEF
# ============================================================================

lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    f"DESIGN {arguments.top} ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {trunk_end + 2000} 12000 ) ;",
    f"COMPONENTS {len(components)} ;",
]
for name, master, x, y, orient in components:
    lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
for name, pins, route in nets:
    lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL")
    lines.append("      + ROUTED " + "\n      NEW ".join(route) + " ;")
lines += ["END NETS", "END DESIGN", ""]
with open(arguments.output + ".def", "w") as file:
    file.write("\n".join(lines))

# ============================================================================
# GDS
# ============================================================================

# Same steps as the flow's DEF to GDS merge: the DEF with the kit's layer
# map, then the cell layouts in place of the LEF abstracts.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
merged = db.Layout()
merged.read(arguments.output + ".def", options)
top_index = merged.cell(arguments.top).cell_index()
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
merged.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))

layout = db.Layout()
layout.dbu = merged.dbu
layout.create_cell(arguments.top).copy_tree(merged.cell(arguments.top))
layout.write(arguments.output + ".gds")
