#!/usr/bin/env python3
"""Write the small layouts on which scripts/check_antenna_gds.py is tried.

Each layout holds one NMOS gate of 0.2 x 1.0 um (0.2 um2), contacted on its poly and joined up through Metal1,
Via1, Metal2 and Via2 to a Metal3 strip of 0.2 x 250 um (50 um2), a Metal3 ratio of 250 against the limit of 200.
A protection diode of 1 x 1 um (N+ active with the diode recognition layer) sits beside it and is joined:

  early  on Metal1 to the gate's Metal1: covered on every layer; the check must pass
  late   only through Metal4, the way a net reaches a gate inside a hardened block: Metal3 is not covered; the
         check must fail with Ant.b_Metal3, where the kit's own deck passes it
  none   not at all; the check must fail with Ant.b_Metal3

Usage: antenna_gds.py OUT_DIR. The GDS files are written there at test time and not kept in the repository.
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Via1": (19, 0),
    "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "RecogDiode": (99, 31),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write(path, join):
    layout = db.Layout()
    layout.dbu = 0.005
    top = layout.create_cell("antenna_case")
    # Gate: poly across active, with a poly pad on the field above it
    box(top, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(top, layout, "GatPoly", 0.9, -0.3, 1.1, 1.6)
    box(top, layout, "GatPoly", 0.7, 1.6, 1.3, 2.2)
    box(top, layout, "Cont", 0.92, 1.82, 1.08, 1.98)
    box(top, layout, "Metal1", 0.7, 1.6, 1.3, 2.2)
    box(top, layout, "Via1", 0.9, 1.8, 1.1, 2.0)
    box(top, layout, "Metal2", 0.7, 1.6, 1.3, 2.2)
    box(top, layout, "Via2", 0.9, 1.8, 1.1, 2.0)
    box(top, layout, "Metal3", 0.7, 1.8, 250.7, 2.0)
    # Diode: N+ active with the recognition layer, contacted to its own Metal1
    box(top, layout, "Activ", 4.0, 0.0, 5.0, 1.0)
    box(top, layout, "RecogDiode", 3.9, -0.1, 5.1, 1.1)
    box(top, layout, "Cont", 4.42, 0.42, 4.58, 0.58)
    box(top, layout, "Metal1", 4.2, 0.2, 4.8, 0.8)
    if join == "early":
        box(top, layout, "Metal1", 1.0, 0.2, 4.8, 0.8)
        box(top, layout, "Metal1", 1.0, 0.2, 1.3, 2.2)
    elif join == "late":
        # Up from the diode's Metal1 to Metal4, across, and down to the gate's Metal3
        for layer in ("Via1", "Via2", "Via3"):
            box(top, layout, layer, 4.4, 0.4, 4.6, 0.6)
        box(top, layout, "Metal2", 4.2, 0.2, 4.8, 0.8)
        box(top, layout, "Metal3", 4.2, 0.2, 4.8, 0.8)
        box(top, layout, "Metal4", 1.5, 0.2, 4.8, 2.2)
        box(top, layout, "Via3", 1.6, 1.8, 1.8, 2.0)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_gds.py OUT_DIR")
    os.makedirs(sys.argv[1], exist_ok=True)
    for join in ("early", "late", "none"):
        write(os.path.join(sys.argv[1], f"antenna_{join}.gds"), join)


if __name__ == "__main__":
    main()
