"""Metal fill of the final GDS as boxes, one line each: layer name and corners in database units."""

import os
import sys

import klayout.db as db

FILL_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILL_DATATYPE = 22
DRAWN_DATATYPES = (0, 2)
TILE = 100
THREADS = int(os.environ.get("THREADS", 4))

gds, out, x1, y1, x2, y2 = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
window = db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
scale = round(0.001 / layout.dbu)
if scale != 1:
    sys.exit(f"GDS unit {layout.dbu} um: the database's is 0.001 um")


class Touches(db.TileOutputReceiver):
    def __init__(self):
        self.boxes = set()

    def put(self, ix, iy, tile, obj, dbu, clip):
        for polygon in obj.each():
            box = polygon.bbox()
            self.boxes.add((box.left, box.bottom, box.right, box.top))


# Fill must keep clear of drawn wires and pins on its own layer. Shapes are read whole in each
# tile, so a fill shape across a tile edge is seen from both sides and counted once by its box.
touching = 0
for name, number in FILL_LAYERS.items():
    fill = layout.find_layer(number, FILL_DATATYPE)
    drawn = [layout.find_layer(number, datatype) for datatype in DRAWN_DATATYPES]
    drawn = [index for index in drawn if index is not None]
    if fill is None or not drawn:
        continue
    processor = db.TilingProcessor()
    processor.frame = db.DBox(x1, y1, x2, y2)
    processor.tile_size(TILE, TILE)
    processor.tile_border(1, 1)
    processor.threads = THREADS
    processor.input("fill", layout, top.cell_index(), fill)
    for number_drawn, index in enumerate(drawn):
        processor.input(f"d{number_drawn}", layout, top.cell_index(), index)
    touches = Touches()
    processor.output("touches", touches)
    union = " + ".join(f"d{number_drawn}" for number_drawn in range(len(drawn)))
    processor.queue(f"_output(touches, fill.interacting({union}))")
    processor.execute(f"{name} fill against drawn metal")
    if touches.boxes:
        corners = " ".join(f"{value * layout.dbu:.3f}" for value in min(touches.boxes))
        print(f"{name}: {len(touches.boxes)} fill shapes touch or overlap drawn metal, the first at {corners} um")
        touching += len(touches.boxes)
if touching:
    sys.exit(f"FAIL  {touching} fill shapes touch or overlap drawn metal on their own layer")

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
