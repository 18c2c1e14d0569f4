#!/usr/bin/env python3
"""Writes a small test layout for the antenna probe's self-test.

One sg13g2_inv_1 from the kit's cell layout, with a Metal1 strip of the given length joined to
its input A at the pin's height (0.33 um). The input's gate area is 0.2418 um2, so a 700 um strip
gives a Metal1 ratio of about 950 against the kit's 200, and a 10 um strip one of about 14.

With --diode-above, an sg13g2_antennanp 20 um to the right is joined to the strip by Metal2 only,
through one Via1 on the strip and one on the diode's pin. While Metal1 is etched the gate has no
diode, so the probe must still mark the strip; the kit's own deck counts the diode for the whole
net.
"""
import argparse
import os
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
DIODE = "sg13g2_antennanp"
DIODE_X = 20.0
CELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA_SIZE = 0.19
DIODE_VIA = (0.41, 1.60)  # lower left corner, on the pin's Metal1 bar from 0.38 to 0.63 in x
PIN_A = (0.31, 1.52, 0.625, 1.85)  # the input's Metal1 port in the cell's LEF view


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--strip-um", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="antenna_test")
    parser.add_argument("--diode-above", action="store_true")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("test layout: PDK_ROOT is not set")
    library = db.Layout()
    library.read(os.path.join(pdk_root, CELL_GDS))
    for name in (CELL, DIODE):
        if not library.has_cell(name):
            sys.exit(f"test layout: no {name} in the kit's cell layout")

    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(args.top)
    inverter = layout.create_cell(CELL)
    inverter.copy_tree(library.cell(CELL))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

    left, bottom, right, upper = PIN_A
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(db.DBox(left - args.strip_um, bottom, right, upper))

    if args.diode_above:
        diode = layout.create_cell(DIODE)
        diode.copy_tree(library.cell(DIODE))
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(db.DVector(DIODE_X, 0))))
        via1 = layout.layer(*VIA1)
        metal2 = layout.layer(*METAL2)
        strip_via = db.DBox(left - 5.0, 1.60, left - 5.0 + VIA_SIZE, 1.60 + VIA_SIZE)
        diode_via = db.DBox(DIODE_X + DIODE_VIA[0], DIODE_VIA[1], DIODE_X + DIODE_VIA[0] + VIA_SIZE,
                            DIODE_VIA[1] + VIA_SIZE)
        top.shapes(via1).insert(strip_via)
        top.shapes(via1).insert(diode_via)
        top.shapes(metal2).insert(db.DBox(strip_via.left - 0.05, 1.55, diode_via.right + 0.05, 1.84))
    layout.write(args.output)


if __name__ == "__main__":
    main()
