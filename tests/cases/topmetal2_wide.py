"""TopMetal2 pairs for the wide-line space check: 'bad' holds one pair that breaks the rule, 'good' three
pairs that keep to it (wide lines 5 um apart, wide lines 3 um apart over a 40 um run, 4 um lines 3 um apart)."""

import sys

import klayout.db as db

case = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_" + case)
topmetal2 = layout.layer(134, 0)


def pair(x, width, space, run):
    top.shapes(topmetal2).insert(db.Box(x, 0, x + run, width))
    top.shapes(topmetal2).insert(db.Box(x, width + space, x + run, 2 * width + space))


if case == "bad":
    pair(0, 10000, 3000, 200000)
elif case == "good":
    pair(0, 10000, 5000, 200000)
    pair(300000, 10000, 3000, 40000)
    pair(400000, 4000, 3000, 200000)
else:
    sys.exit("case is bad or good, not " + case)
layout.write(sys.argv[2])
