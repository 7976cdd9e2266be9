# ============================================================================
# make_layout.py
# Single gate antenna layouts for the strict deck
# ============================================================================

import argparse

import klayout.db as db

# ============================================================================
# Layers
# ============================================================================

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--top", default="antenna_case")
parser.add_argument("--wire", type=float, required=True, help="Metal2 wire length in um")
parser.add_argument("--diode", choices=["none", "metal1", "metal3"], default="none")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(arguments.top)


def draw(layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# ============================================================================
# Gate
# ============================================================================

# The gate is 0.5 um wide and 1.0 um long, so 0.5 um2 of gate area.
draw(ACTIV, 0.0, 0.0, 2.0, 1.0)
draw(GATPOLY, 0.75, -0.3, 1.25, 2.3)
draw(CONT, 0.92, 1.97, 1.08, 2.13)
draw(METAL1, 0.7, 1.85, 1.5, 2.25)
draw(VIA1, 1.2, 1.955, 1.39, 2.145)

# ============================================================================
# Antenna wire
# ============================================================================

draw(METAL2, 1.1, 1.9, 1.3 + arguments.wire, 2.1)

# ============================================================================
# Protection diode
# ============================================================================

# An n+ diffusion of 0.36 um2 with one contact
if arguments.diode == "metal1":
    draw(ACTIV, 3.0, 3.0, 3.6, 3.6)
    draw(CONT, 3.22, 3.22, 3.38, 3.38)
    draw(METAL1, 0.7, 1.85, 3.6, 2.25)
    draw(METAL1, 3.0, 1.85, 3.6, 3.6)

# Here the diode reaches the gate only through Metal3, so the lower metals
# are left unprotected while the wire is etched.
if arguments.diode == "metal3":
    draw(ACTIV, 20.0, 3.0, 20.6, 3.6)
    draw(CONT, 20.22, 3.22, 20.38, 3.38)
    draw(METAL1, 19.9, 2.9, 20.7, 3.7)
    draw(VIA1, 20.2, 3.2, 20.39, 3.39)
    draw(METAL2, 20.1, 3.1, 20.5, 3.5)
    draw(VIA2, 20.2, 3.2, 20.39, 3.39)
    draw(VIA2, 10.0, 1.905, 10.19, 2.095)
    draw(METAL3, 9.9, 1.85, 20.5, 3.5)

layout.write(arguments.output)
