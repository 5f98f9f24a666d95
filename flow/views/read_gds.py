# GDS view read back as the decks read it: one top cell of the design's name on the die, with the
# seal ring and fill drawn

import sys

import klayout.db as db

SEAL_RING = (39, 0)
# Fill shapes take datatype 22 on Activ, GatPoly and Metal1 to Metal5
FILL = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22


def fail(text):
    print("FAIL  " + text)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: read_gds.py GDS TOP DIE_SIZE_UM")
path, top_name, die_size = sys.argv[1], sys.argv[2], float(sys.argv[3])

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail("%s does not read: %s" % (path, str(error).splitlines()[0]))

tops = layout.top_cells()
if [cell.name for cell in tops] != [top_name]:
    fail("top cells %s, expected %s alone" % ([cell.name for cell in tops], top_name))
top = tops[0]

outline = top.dbbox()
if (outline.left, outline.bottom, outline.right, outline.top) != (0, 0, die_size, die_size):
    fail("outline %s, expected the die (0,0;%g,%g)" % (outline, die_size, die_size))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end() and count < 1000:
        count += 1
        iterator.next()
    return count


if shapes(*SEAL_RING) == 0:
    fail("no seal ring on layer %d/%d" % SEAL_RING)
missing = [name for name, layer in FILL.items() if shapes(layer, FILL_DATATYPE) == 0]
if missing:
    fail("no fill on " + ", ".join(missing))

print("GDS %s: top cell %s, %d cells, %d layers, outline %s um, seal ring and fill on %s"
      % (path, top_name, layout.cells(), layout.layers(), outline, ", ".join(FILL)))
