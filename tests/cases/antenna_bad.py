# Three gates on long Metal1 wires, for the strict antenna deck: one with no diffusion on its net, one with a
# diffusion joined on Metal1, and one whose diffusion joins only through Metal2.
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


# A gate of 0.13 um2 under 40 um2 of Metal1, a ratio of about 300.
def gate_with_wire(x):
    box(ACTIV, x, 0, x + 2, 1)
    box(GATPOLY, x + 0.935, -0.5, x + 1.065, 2.0)
    box(GATPOLY, x + 0.75, 2.0, x + 1.25, 2.5)
    box(CONT, x + 0.92, 2.17, x + 1.08, 2.33)
    box(METAL1, x + 0.75, 2.0, x + 1.25, 82.0)


def diffusion(x, y):
    box(ACTIV, x, y, x + 1, y + 1)
    box(CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)


# UNPROTECTED
gate_with_wire(0)

# DIODE ON METAL1
gate_with_wire(10)
diffusion(10.5, 84)
box(METAL1, 10.75, 82, 11.25, 85)

# DIODE THROUGH METAL2 ONLY
gate_with_wire(20)
diffusion(20.5, 90)
box(METAL1, 20.75, 89, 21.25, 91)
box(VIA1, 20.905, 81.5, 21.095, 81.69)
box(VIA1, 20.905, 89.2, 21.095, 89.39)
box(METAL2, 20.75, 81.3, 21.25, 89.6)

layout.write(sys.argv[1])
