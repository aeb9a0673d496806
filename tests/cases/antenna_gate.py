"""Antenna case: a gate under a Metal1 plate"""

# The strict antenna check must fail on this layout, whose plate is about
# 50,000 times the gate's area, with no diode. Run it with the Python that
# has the klayout module: antenna_gate.py OUT.gds

import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}
SHAPES = [
    ("Activ", (0.0, 0.0, 2.0, 1.0)),      # the transistor's diffusion
    ("GatPoly", (0.9, -0.5, 1.1, 3.0)),   # a 0.2 x 1.0 um gate, poly on to the field
    ("Cont", (0.92, 2.5, 1.08, 2.66)),    # the poly contact, away from the diffusion
    ("Metal1", (0.0, 2.0, 100.0, 102.0)), # the plate on the contact
]

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_case")
for name, box in SHAPES:
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(*box))
layout.write(sys.argv[1])
print(f"antenna_gate.py: wrote {sys.argv[1]}")
