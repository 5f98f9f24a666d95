"""Changed area of each mask layer between two GDS files: mask_changes.py BASE_GDS ECO_GDS OUTPUT

A mask is the layer's drawing and its fill together, so both datatypes are compared as one region.
"""

import sys

import klayout.db as db

MASKS = [
    ("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29),
    ("Metal3", 30), ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125),
    ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134),
]
DATATYPES = (0, 22)

if len(sys.argv) != 4:
    sys.exit("usage: mask_changes.py BASE_GDS ECO_GDS OUTPUT")
base_path, eco_path, output = sys.argv[1:]

layouts = []
for path in (base_path, eco_path):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
base, eco = layouts
if base.top_cell().name != eco.top_cell().name:
    sys.exit(f"mask_changes: top cells {base.top_cell().name} and {eco.top_cell().name} differ")
if base.dbu != eco.dbu:
    sys.exit("mask_changes: database units differ")

store = db.DeepShapeStore()
store.threads = 8


def mask(layout, number):
    region = db.Region()
    found = False
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found = True
            region += db.Region(layout.top_cell().begin_shapes_rec(index), store)
    return region, found


area = base.dbu * base.dbu
lines = ["mask       base um2        ECO um2    changed um2  changed polygons"]
changed = []
for name, number in MASKS:
    base_mask, base_found = mask(base, number)
    eco_mask, eco_found = mask(eco, number)
    if not base_found and not eco_found:
        sys.exit(f"mask_changes: neither GDS has layer {name} ({number})")
    difference = (base_mask ^ eco_mask).merged()
    lines.append(f"{name:<10} {base_mask.area() * area:12.0f} {eco_mask.area() * area:14.0f} "
                 f"{difference.area() * area:14.1f} {difference.count():17d}")
    if not difference.is_empty():
        changed.append(name)
lines.append(f"changed masks: {' '.join(changed) if changed else 'none'}")

with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
