#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topmetal_bad.py  Small GDS with TopMetal2 and Metal2 in the notch
# ----------------------------------------------------------------------------
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("rdo_periphery")


def box(layer, datatype, left, bottom, right, top_edge):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(kdb.DBox(left, bottom, right, top_edge))


# die area of the trial floorplan
box(189, 4, 0.0, 0.0, 4608.0, 623.7)

# a 10 um TopMetal2 strap with a 2 um line 3 um beside it for 100 um,
# which breaks TM2.bR
box(134, 0, 100.0, 100.0, 300.0, 110.0)
box(134, 0, 150.0, 113.0, 250.0, 115.0)

# a Metal2 wire in the notch
box(10, 0, 2000.0, 50.0, 2100.0, 50.2)

# Metal2 and Metal3 that end on the notch edge or pass above it are legal
box(10, 0, 1800.0, 60.0, 1843.2, 60.2)
box(30, 0, 1900.0, 400.0, 2200.0, 400.2)

layout.write(sys.argv[1])
