"""Fill of the ECO's frozen layers taken from the base GDS: eco_fill_layers.py ECO_GDS BASE_GDS LAYER...

The ECO's fill is made afresh, and on Metal5 it would step back from the patch's Metal4 wires. A frozen
layer must keep its masks, fill included, so its fill shapes are replaced by the base's, which no ECO
wire touches there.
"""

import sys

import klayout.db as db

NUMBERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22

if len(sys.argv) < 4:
    sys.exit("usage: eco_fill_layers.py ECO_GDS BASE_GDS LAYER...")
eco_path, base_path, names = sys.argv[1], sys.argv[2], sys.argv[3:]
unknown = [name for name in names if name not in NUMBERS]
if unknown:
    sys.exit(f"eco_fill_layers: no fill layer {', '.join(unknown)}")

base = db.Layout()
base.read(base_path)
eco = db.Layout()
eco.read(eco_path)
if base.top_cell().name != eco.top_cell().name:
    sys.exit(f"eco_fill_layers: top cells {base.top_cell().name} and {eco.top_cell().name} differ")
if base.dbu != eco.dbu:
    sys.exit("eco_fill_layers: database units differ")

for name in names:
    base_index = base.find_layer(NUMBERS[name], FILL_DATATYPE)
    if base_index is None:
        sys.exit(f"eco_fill_layers: the base GDS has no {name} fill")
    wanted = db.Region(base.top_cell().begin_shapes_rec(base_index))
    eco_index = eco.layer(NUMBERS[name], FILL_DATATYPE)
    before = db.Region(eco.top_cell().begin_shapes_rec(eco_index)).area()
    eco.clear_layer(eco_index)
    eco.top_cell().shapes(eco_index).insert(wanted)
    after = db.Region(eco.top_cell().begin_shapes_rec(eco_index))
    if (after ^ wanted).count() or after.area() != wanted.area():
        sys.exit(f"eco_fill_layers: {name} fill differs from the base's after the copy")
    print(f"{name} fill: {wanted.area() / 1e6:.0f} um2 from the base, {before / 1e6:.0f} um2 before")

eco.write(eco_path)
