"""Planted inputs for flow/antenna_strict.sh: a small GDS with three top cells.

  bad_plate    one gate whose Metal1 plate is 400 times its area, no diode
  good_diode   the same gate with a diode joined to the plate on Metal1
  late_diode   the same gate with a diode joined to the plate only on Metal2
  near_limit   the gate with a plate of 210 times its area, no diode

The strict check must fail bad_plate and late_diode (at Metal1 the plate has
no diode), and pass good_diode and near_limit, the latter listing the gate as
standing (a metal ratio up to 220 may stand). The kit's own deck passes late_diode, since it
counts a diode joined on any layer.

    python flow/antenna_planted.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate_with_plate(cell, layout, plate_east=26.3):
    # Transistor: active 1.0 x 0.5 um, poly 0.13 um wide, gate area 0.065 um2
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, GATPOLY, 0.435, -0.3, 0.565, 1.0)
    # Poly pad on field oxide with its contact, and the Metal1 plate of 26 um2
    box(cell, layout, GATPOLY, 0.3, 0.7, 0.7, 1.1)
    box(cell, layout, CONT, 0.42, 0.82, 0.58, 0.98)
    box(cell, layout, METAL1, 0.3, 0.7, plate_east, 1.7)


def diode(cell, layout, y):
    # n+ diffusion of 1 um2 with a contact and a Metal1 island over it
    box(cell, layout, ACTIV, 20.0, y, 21.0, y + 1.0)
    box(cell, layout, CONT, 20.42, y + 0.42, 20.58, y + 0.58)
    box(cell, layout, METAL1, 20.0, y, 21.0, y + 1.0)


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001

    bad = layout.create_cell("bad_plate")
    gate_with_plate(bad, layout)

    good = layout.create_cell("good_diode")
    gate_with_plate(good, layout)
    diode(good, layout, 3.0)
    box(good, layout, METAL1, 20.0, 1.7, 21.0, 3.0)

    late = layout.create_cell("late_diode")
    gate_with_plate(late, layout)
    diode(late, layout, 6.0)
    box(late, layout, VIA1, 20.405, 1.005, 20.595, 1.195)
    box(late, layout, VIA1, 20.405, 6.405, 20.595, 6.595)
    box(late, layout, METAL2, 20.3, 0.9, 20.7, 6.7)

    near = layout.create_cell("near_limit")
    gate_with_plate(near, layout, 13.95)

    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_planted.py OUT.gds")
    main(sys.argv[1])
