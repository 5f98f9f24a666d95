"""A small layout for the fill check: one Metal3 wire, one fill square clear of it and one drawn across it."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_over_wire")
wire = layout.layer(30, 0)
fill = layout.layer(30, 22)
top.shapes(wire).insert(db.Box(0, 5000, 20000, 5200))
top.shapes(fill).insert(db.Box(2000, 7000, 4000, 9000))
top.shapes(fill).insert(db.Box(10000, 4500, 11000, 5500))
layout.write(sys.argv[1])
