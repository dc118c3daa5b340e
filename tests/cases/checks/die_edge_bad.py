#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# die_edge_bad.py  Small GDS with shapes past the die edge
# ----------------------------------------------------------------------------
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("rdo_periphery")


def box(cell, layer, datatype, left, bottom, right, top_edge):
    cell.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(left, bottom, right, top_edge))


# die area of the frozen floorplan
box(top, 189, 4, 0.0, 0.0, 4608.0, 604.8)

# a TopMetal1 strap and its pin shape 0.63 um past the top edge, as in run 08
box(top, 126, 0, 12.5, 300.0, 14.7, 605.43)
box(top, 126, 2, 12.5, 600.0, 14.7, 605.43)

# a pin label beyond the bottom edge
top.shapes(layout.layer(10, 25)).insert(kdb.DText("scan_out[0]", kdb.DTrans(1400.0, -0.1)))

# a cell placed flush with the left edge whose well reaches past it
cell = layout.create_cell("edge_cell")
box(cell, 31, 0, -0.24, 0.0, 2.0, 3.78)
top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(0.0, 100.0)))

# shapes and labels that end on the edge are legal
box(top, 10, 2, 40.22, 603.8, 40.42, 604.8)
top.shapes(layout.layer(10, 25)).insert(kdb.DText("mtx_addr[0]", kdb.DTrans(40.32, 604.8)))
box(top, 8, 0, 0.0, 0.0, 1800.0, 0.22)

layout.write(sys.argv[1])
