#!/usr/bin/env python3
"""Write a small GDS with one shape on M8 (layer 80/0 of the ASAP7 map) among shapes of M1 to M7."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025

# a cell placed in an array, as standard cells are
cell = layout.create_cell("xcell")
cell.shapes(layout.layer(19, 0)).insert(db.DBox(0.0, 0.0, 0.5, 0.018))
cell.shapes(layout.layer(20, 0)).insert(db.DBox(0.0, 0.1, 0.5, 0.118))
cell.shapes(layout.layer(21, 0)).insert(db.DBox(0.1, 0.1, 0.118, 0.118))

top = layout.create_cell("gds_m8_shape")
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(), db.DVector(1.0, 0.0), db.DVector(0.0, 0.27), 3, 2))
top.shapes(layout.layer(60, 0)).insert(db.DBox(0.0, 0.0, 3.0, 0.288))
top.shapes(layout.layer(65, 0)).insert(db.DBox(1.0, 0.0, 1.072, 0.288))
top.shapes(layout.layer(70, 0)).insert(db.DBox(1.0, 0.0, 1.544, 2.0))
top.shapes(layout.layer(70, 2)).insert(db.DText("VDD", db.DTrans(db.DVector(1.2, 1.0))))

# the fault: one strap on M8
top.shapes(layout.layer(80, 0)).insert(db.DBox(0.0, 1.5, 3.0, 1.9))

layout.write(sys.argv[1])
