"""Writes a gate whose long Metal1 line reaches a diffusion only through Metal2 (bad), or
directly on Metal1 (good), as a GDS for the antenna check's own test."""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def main(kind, out):
    layout = db.Layout()
    layout.dbu = 0.005
    cell = layout.create_cell("antenna_case")

    # gate: 0.13 x 0.5 um of GatPoly over Activ, contacted off the active area
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, GATPOLY, 0.435, -0.2, 0.565, 1.2)
    box(cell, layout, GATPOLY, 0.35, 0.9, 0.65, 1.2)
    box(cell, layout, CONT, 0.41, 0.96, 0.57, 1.12)

    # 400 um of Metal1 from the gate contact
    box(cell, layout, METAL1, 0.3, 0.85, 400.0, 1.25)

    # diffusion at the far end, joined on Metal1 (good) or through Metal2 alone (bad)
    box(cell, layout, ACTIV, 405.0, 0.0, 406.0, 1.0)
    box(cell, layout, CONT, 405.42, 0.42, 405.58, 0.58)
    box(cell, layout, METAL1, 405.3, 0.3, 405.7, 0.7)
    if kind == "good":
        box(cell, layout, METAL1, 399.0, 0.5, 405.7, 1.25)
    else:
        box(cell, layout, VIA1, 399.5, 0.95, 399.69, 1.14)
        box(cell, layout, VIA1, 405.41, 0.41, 405.6, 0.6)
        box(cell, layout, METAL2, 399.3, 0.3, 405.8, 1.2)
    layout.write(out)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
