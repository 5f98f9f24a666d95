"""Metal fill beside chosen nets of the final GDS, split into the kit's fill and our own."""

import sys
import time

import klayout.db as db

from critical_wires import LAYERS, DefError, read_names, read_wires

GDS_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILL_DATATYPE = 22

# Our own squares are the fill_metal cells; every other fill shape counts as the kit's
OWN_FILL = "fill_metal"
COLUMNS = ("net", "layer", "length_um", "same_kit_um2", "same_own_um2", "adjacent_kit_um2", "adjacent_own_um2",
           "touching")

if len(sys.argv) == 5:
    gds, def_path, net_list, output = sys.argv[1:]
    distance = 2.0
elif len(sys.argv) == 6:
    gds, def_path, net_list, distance, output = sys.argv[1:]
    distance = float(distance)
else:
    sys.exit("usage: net_fill.py GDS DEF NET_LIST [DISTANCE_UM] OUTPUT_TSV")

start = time.time()
try:
    wires = read_wires(def_path, read_names(net_list))
except (DefError, OSError) as error:
    sys.exit(f"net_fill: {error}")

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
if round(layout.dbu, 6) != 0.001:
    sys.exit(f"net_fill: GDS unit {layout.dbu} um, the DEF's is 0.001 um")
fill_layers = {name: layout.find_layer(number, FILL_DATATYPE) for name, number in GDS_LAYERS.items()}
if all(index is None for index in fill_layers.values()):
    sys.exit(f"net_fill: no metal fill in {gds}")
own_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(OWN_FILL)}
square = layout.dbu**2
size = int(round(distance / layout.dbu))


def fill_near(name, zone):
    """Fill shapes on one layer whose boxes touch the zone: the kit's and our own, each unmerged."""
    kit, own = db.Region(), db.Region()
    kit.merged_semantics = False
    own.merged_semantics = False
    index = fill_layers[name]
    if index is None or zone.is_empty():
        return kit, own
    shapes = db.RecursiveShapeIterator(layout, top, index, zone, False)
    while not shapes.at_end():
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        (own if shapes.cell_index() in own_cells else kit).insert(polygon)
        shapes.next()
    return kit, own


def neighbours(name):
    place = LAYERS.index(name)
    return [LAYERS[other] for other in (place - 1, place + 1) if 0 <= other < len(LAYERS)]


# Per net and layer: same-layer fill within the distance, fill above and below under the
# wires sized by the distance, and same-layer fill that touches a wire
rows = []
touching_total = 0
for net, (rectangles, lengths) in wires.items():
    by_layer = {}
    for layer, x1, y1, x2, y2 in rectangles:
        by_layer.setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
    totals = [0.0] * 5 + [0]
    for layer in LAYERS:
        if layer not in by_layer:
            continue
        drawn = by_layer[layer].merged()
        zone = drawn.sized(size)
        kit, own = fill_near(layer, zone)
        touching = kit.interacting(drawn).count() + own.interacting(drawn).count()
        figures = [lengths.get(layer, 0) * layout.dbu, (kit & zone).area() * square, (own & zone).area() * square,
                   0.0, 0.0, touching]
        for neighbour in neighbours(layer):
            kit, own = fill_near(neighbour, zone)
            figures[3] += (kit & zone).area() * square
            figures[4] += (own & zone).area() * square
        rows.append((net, layer, *figures))
        totals = [total + figure for total, figure in zip(totals, figures)]
    rows.append((net, "all", *totals))
    touching_total += totals[5]
    print(f"{net}: {totals[0]:.1f} um of wire, fill {totals[1]:.1f} + {totals[2]:.1f} um2 beside (kit + own), "
          f"{totals[3]:.1f} + {totals[4]:.1f} um2 above and below, {totals[5]} fill shapes touching")

with open(output, "w") as file:
    file.write("\t".join(COLUMNS) + "\n")
    for row in rows:
        file.write("\t".join([row[0], row[1]] + [f"{value:.2f}" for value in row[2:7]] + [str(row[7])]) + "\n")

summary = [sum(row[column] for row in rows if row[1] == "all") for column in range(2, 7)]
print(f"{len(wires)} nets, {summary[0]:.1f} um of wire within {distance} um: beside {summary[1]:.1f} um2 kit and "
      f"{summary[2]:.1f} um2 own fill, above and below {summary[3]:.1f} um2 kit and {summary[4]:.1f} um2 own fill "
      f"({time.time() - start:.0f} s)")
if touching_total:
    sys.exit(f"net_fill: {touching_total} fill shapes touch the wires of these nets")
