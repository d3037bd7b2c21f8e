#!/usr/bin/env python3
"""Three small layouts for the self-test of flow/checks/antenna_strict.py,
written into the folder given (GDS layer numbers of the kit's antenna deck).

    bad   a gate (0.13 um2) under a 100 um2 Metal1 plate, no diode: ratio 769
    late  the same gate under a 100 um2 Metal2 plate; a diode joins the net
          only through Metal3, above the plate
    good  the gate of 'bad' with a diode on its Metal1 plate
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = 1, 5, 6, 8, 19, 10, 29, 30


def write(folder, case):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"ant_{case}")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    # the gate: GatPoly across Activ, contacted on the field above it
    box(ACTIV, 0, 0, 1, 1)
    box(GATPOLY, 0.4, -0.3, 0.53, 1.3)
    box(GATPOLY, 0.2, 1.3, 0.8, 1.8)
    box(CONT, 0.43, 1.43, 0.59, 1.59)

    def diode(x):
        box(ACTIV, x, 0, x + 1, 1)
        box(CONT, x + 0.42, 0.42, x + 0.58, 0.58)

    if case in ("bad", "good"):
        box(METAL1, 0.2, 1.3, 10.2, 11.3)
    if case == "good":
        diode(5)
        box(METAL1, 5, 0, 6, 1.3)
    if case == "late":
        box(METAL1, 0.2, 1.3, 0.8, 1.8)
        box(VIA1, 0.42, 1.42, 0.61, 1.61)
        box(METAL2, 0.2, 1.3, 10.2, 11.3)
        box(VIA2, 9.5, 10.5, 9.69, 10.69)
        box(METAL3, 9.3, 10.3, 16.0, 10.9)
        # the diode's own island on Metal1 and Metal2, apart from the plate
        diode(15)
        box(METAL1, 15, 0, 16, 1)
        box(VIA1, 15.4, 0.4, 15.59, 0.59)
        box(METAL2, 15, 0, 16, 10.9)
        box(VIA2, 15.4, 10.5, 15.59, 10.69)
    layout.write(os.path.join(folder, f"{case}.gds"))


if __name__ == "__main__":
    os.makedirs(sys.argv[1], exist_ok=True)
    for name in ("bad", "late", "good"):
        write(sys.argv[1], name)
