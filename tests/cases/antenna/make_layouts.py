"""Small layouts for the strict antenna check, written by this script.

Each layout holds one transistor gate (1.0 um2 of GatPoly over Activ) whose
net carries a Metal2 strip of 300 um2, a ratio of 300 against the limit of
200 for a gate without a protection diode (SG13G2 Layout Rules, section
7.1, rule Ant.b):

  bad_no_diode.gds      no diode on the net: the check must fail.
  bad_upper_diode.gds   a diode that joins the net only through Metal3, so
                        that while Metal2 is etched the gate has no
                        protection: the check must fail.
  good_diode.gds        the same diode joined on Metal1: the check must pass.

Usage: python3 make_layouts.py OUT_DIR  (needs the klayout module)
"""
import os
import sys

import klayout.db as db

LAYERS = {  # layer, datatype of the kit's drawing layers
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Metal2": (10, 0), "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


def box(cell, layout, name, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[name])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_with_strip(cell, layout):
    # Transistor: Activ 1.0 x 2.0, GatPoly 0.5 wide across it (gate 1.0 um2)
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 2.0)
    box(cell, layout, "GatPoly", 0.25, -0.3, 0.75, 3.0)
    # Poly pad, contact, Metal1 pad and Via1 up to the Metal2 strip
    box(cell, layout, "GatPoly", 0.1, 2.6, 0.9, 3.4)
    box(cell, layout, "Cont", 0.42, 2.92, 0.58, 3.08)
    box(cell, layout, "Metal1", 0.2, 2.7, 0.8, 3.3)
    box(cell, layout, "Via1", 0.405, 2.905, 0.595, 3.095)
    box(cell, layout, "Metal2", 0.0, 2.5, 300.0, 3.5)


def diode(cell, layout, x, y):
    # Diffusion of 1.0 um2 (above the 0.16 um2 of rule Ant.g), contacted
    box(cell, layout, "Activ", x, y, x + 1.0, y + 1.0)
    box(cell, layout, "Cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, "Metal1", x + 0.2, y + 0.2, x + 0.8, y + 0.8)


def write(path, kind):
    layout = db.Layout()
    layout.dbu = 0.005
    cell = layout.create_cell("antenna_case")
    gate_with_strip(cell, layout)
    if kind == "good_diode":
        # Diode below the gate, joined by Metal1 to the gate's Metal1 pad
        diode(cell, layout, 0.0, -5.0)
        box(cell, layout, "Metal1", 0.2, -4.2, 0.8, 3.3)
    elif kind == "bad_upper_diode":
        # Diode beside the strip's far end, up through Metal2 and Via2 to a
        # Metal3 bridge that comes down onto the strip
        diode(cell, layout, 290.0, 6.0)
        box(cell, layout, "Via1", 290.405, 6.405, 290.595, 6.595)
        box(cell, layout, "Metal2", 290.2, 6.2, 290.8, 6.8)
        box(cell, layout, "Via2", 290.405, 6.405, 290.595, 6.595)
        box(cell, layout, "Metal3", 290.2, 2.7, 290.8, 6.8)
        box(cell, layout, "Via2", 290.405, 2.905, 290.595, 3.095)
    elif kind != "bad_no_diode":
        raise ValueError(kind)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for kind in ("bad_no_diode", "bad_upper_diode", "good_diode"):
        write(os.path.join(out, kind + ".gds"), kind)


if __name__ == "__main__":
    main()
