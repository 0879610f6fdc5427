"""Write a small layout on which the strict antenna check must flag two gates.

Three transistor gates, each 0.13 by 0.50 um (0.065 um2), have their poly
joined through a contact to a Metal1 plate of 20 um2, a ratio of about 308
against the limit of 200:

  bare       no diode on the net: must be flagged
  high       a 2 um2 diffusion joins the net only through Metal2: must be
             flagged, since on Metal1 the diode is not yet joined (the kit's
             own deck passes it)
  protected  the same diffusion joins the plate on Metal1: must pass

usage: python3 scripts/antenna_test_layout.py OUT.gds OUT.txt
OUT.txt lists each structure's name, its expectation and its box in um.
"""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_with_plate(cell, layout, x0):
    """A transistor and its 20 um2 Metal1 plate, at x offset x0."""
    box(cell, layout, ACTIV, x0, 0.0, x0 + 1.0, 0.5)
    box(cell, layout, GATPOLY, x0 + 0.435, -0.3, x0 + 0.565, 1.4)
    box(cell, layout, GATPOLY, x0 + 0.3, 1.0, x0 + 0.7, 1.4)
    box(cell, layout, CONT, x0 + 0.42, 1.12, x0 + 0.58, 1.28)
    box(cell, layout, METAL1, x0 + 0.3, 1.05, x0 + 0.7, 1.35)
    box(cell, layout, METAL1, x0, 1.35, x0 + 10.0, 3.35)


def diode(cell, layout, x0):
    """A 2 um2 n diffusion below the plate, with a contact and a Metal1 pad."""
    box(cell, layout, ACTIV, x0 + 2.0, -3.0, x0 + 4.0, -2.0)
    box(cell, layout, CONT, x0 + 2.92, -2.58, x0 + 3.08, -2.42)
    box(cell, layout, METAL1, x0 + 2.8, -2.7, x0 + 3.2, -2.3)


def main():
    gds, listing = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_test")

    structures = []

    # bare
    x0 = 0.0
    gate_with_plate(top, layout, x0)
    structures.append(("bare", "flagged", x0, -0.3, x0 + 10.0, 3.35))

    # high: the diode's pad rises to Metal2, which runs up to a via on the plate
    x0 = 30.0
    gate_with_plate(top, layout, x0)
    diode(top, layout, x0)
    box(top, layout, VIA1, x0 + 2.905, -2.595, x0 + 3.095, -2.405)
    box(top, layout, METAL2, x0 + 2.8, -2.7, x0 + 3.2, 3.2)
    box(top, layout, VIA1, x0 + 2.905, 2.905, x0 + 3.095, 3.095)
    structures.append(("high", "flagged", x0, -3.0, x0 + 10.0, 3.35))

    # protected: the diode's pad runs up to the plate on Metal1
    x0 = 60.0
    gate_with_plate(top, layout, x0)
    diode(top, layout, x0)
    box(top, layout, METAL1, x0 + 2.8, -2.7, x0 + 3.2, 1.35)
    structures.append(("protected", "clean", x0, -3.0, x0 + 10.0, 3.35))

    layout.write(gds)
    with open(listing, "w") as out:
        for name, expect, x1, y1, x2, y2 in structures:
            out.write(f"{name}\t{expect}\t{x1}\t{y1}\t{x2}\t{y2}\n")


if __name__ == "__main__":
    main()
