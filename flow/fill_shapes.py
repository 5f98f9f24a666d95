"""Metal fill of the final GDS as boxes, one line each: layer name and corners in database units."""

import sys

import klayout.db as db

FILL_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILL_DATATYPE = 22

gds, out, x1, y1, x2, y2 = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
window = db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
scale = round(0.001 / layout.dbu)
if scale != 1:
    sys.exit(f"GDS unit {layout.dbu} um: the database's is 0.001 um")

total = 0
with open(out, "w") as file:
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            print(f"{name}: no fill layer {number}/{FILL_DATATYPE}")
            continue
        shapes = db.Region(top.begin_shapes_rec(index)) & window
        count = 0
        for polygon in shapes.each():
            if not polygon.is_box():
                for box in db.Region(polygon).decompose_trapezoids_to_region().each():
                    bbox = box.bbox()
                    file.write(f"{name} {bbox.left} {bbox.bottom} {bbox.right} {bbox.top}\n")
                    count += 1
                continue
            bbox = polygon.bbox()
            file.write(f"{name} {bbox.left} {bbox.bottom} {bbox.right} {bbox.top}\n")
            count += 1
        print(f"{name}: {count} fill shapes")
        total += count
if total == 0:
    sys.exit("no metal fill found")
print(f"total: {total} fill shapes")
