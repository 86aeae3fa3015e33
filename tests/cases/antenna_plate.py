#!/usr/bin/env python3
"""Writes antenna_plate.gds: one transistor gate of 0.065 um2 whose contact
carries a 19.5 um2 Metal1 plate (ratio 300, rule 200). A diffusion diode of
0.25 um2 joins the net only through Via1 and Metal2. The kit's deck credits the
diode on every layer and passes the gate; the strict antenna check must fail it
on Metal1.

Run with the kit's Python ($PYTHON_EXE), which has the klayout module:
    $PYTHON_EXE tests/cases/antenna_plate.py build/own/antenna_case/antenna_plate.gds
    python3 scripts/antenna_strict.py --gds build/own/antenna_case/antenna_plate.gds --top antenna_plate
"""
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0)}


def main():
    out = Path(sys.argv[1])
    out.parent.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_plate")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # transistor: gate 0.13 x 0.5 um on Activ, poly led out to a contacted pad
    box("Activ", 0.0, 0.0, 2.0, 0.5)
    box("GatPoly", 0.935, -0.2, 1.065, 0.7)
    box("GatPoly", 0.8, 0.7, 1.2, 1.1)
    box("Cont", 0.92, 0.82, 1.08, 0.98)
    # plate on the gate's net: 19.5 um2, 300 times the gate area
    box("Metal1", 0.0, 0.75, 13.0, 2.25)
    # diode: n diffusion joined by Metal1, Via1 and Metal2 to the plate
    box("Activ", 20.0, 0.0, 20.5, 0.5)
    box("Cont", 20.17, 0.17, 20.33, 0.33)
    box("Metal1", 20.0, 0.0, 20.5, 0.5)
    box("Via1", 20.16, 0.16, 20.35, 0.35)
    box("Via1", 12.5, 1.4, 12.69, 1.59)
    box("Metal2", 12.4, 0.1, 20.5, 1.7)
    layout.write(str(out))
    print(f"wrote {out}")


if __name__ == "__main__":
    main()
