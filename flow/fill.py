# Activ, GatPoly and extra metal fill on the merged GDS, after the kit's metal fill

import os
import re
import sys
import time

import klayout.db as db

THREADS = int(os.environ.get("THREADS", 8))
UM = 1000

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
POLY = (5, 0)
POLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
STACK = {**METALS, **TOP_METALS}
FILL_DATATYPE = 22

# Fill keep-out around critical wires (um): fill on a wire's own layer must stay this far from it,
# and fill on the layers above and below must stay outside the wire grown by the second distance
KEEPOUT_SAME = 2.0
KEEPOUT_ADJACENT = 1.0

# Density rules
ACTIV_MIN = 0.35
POLY_MIN = 0.15
METAL_WINDOW = 800 * UM
METAL_WINDOW_MIN = 0.25
METAL_WINDOW_MAX = 0.75
METAL_GLOBAL_MAX = 0.60
METAL_WINDOW_TARGET = 0.30
TILE = 100 * UM

# Keep-outs: 6 um inside the seal ring (Activ to seal ring 4.9 um), 1.2 um from every cell
# outline (fill to Activ, GatPoly, Cont and NWell 1.1 um), 1 um of metal fill from macros and pads,
# and 0.45 um from other metal (0.42 um)
SEAL_SPACE = 6 * UM
OUTLINE_SPACE = 1200
MACRO_SPACE = 1 * UM
METAL_SPACE = 230
METAL_MARGIN = 0.22


def box(x1, y1, x2, y2):
    return db.Box(int(round(x1 * UM)), int(round(y1 * UM)), int(round(x2 * UM)), int(round(y2 * UM)))


def layer(layout, spec):
    return layout.layer(spec[0], spec[1])


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for spec, shape in shapes:
        cell.shapes(layer(layout, spec)).insert(shape)
    return cell


def fill(top, region, cell, footprint, remaining=None):
    top.fill_region(region, cell.cell_index(), footprint, db.Vector(footprint.width(), 0),
                    db.Vector(0, footprint.height()), None, remaining, db.Vector(0, 0), None, db.Box())


def placements(top, cells):
    indexes = [cell.cell_index() for cell in cells]
    for instance in top.each_inst():
        if instance.cell_index in indexes:
            for trans in instance.cell_inst.each_trans():
                yield instance.cell_index, trans.disp


class TileValues(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(tile.left, tile.bottom)] = obj


class TileRegions(TileValues):
    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(tile.left, tile.bottom)] = obj.dup()


def tiling(layout, top, frame, layers, tile):
    processor = db.TilingProcessor()
    processor.frame = frame.to_dtype(layout.dbu)
    processor.tile_origin(0, 0)
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_border(1, 1)
    processor.threads = THREADS
    for number, index in enumerate(layers):
        processor.input(f"l{number}", layout, top.cell_index(), index)
    union = "(" + " + ".join(f"l{number}" for number in range(len(layers))) + ")"
    return processor, union


def read_keepout(path):
    wires = {name: db.Region() for name in STACK}
    with open(path) as file:
        header = file.readline()
        match = re.match(r"# wires of ([0-9]+) nets$", header.strip())
        if not match:
            sys.exit(f"{path} line 1: expected the count line '# wires of N nets', read: {header.strip()}")
        for number, line in enumerate(file, 2):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 5 or words[0] not in wires:
                    raise ValueError
                wires[words[0]].insert(db.Box(*(int(word) for word in words[1:])))
            except ValueError:
                sys.exit(f"{path} line {number}: expected a metal layer and four integers, read: {line.strip()}")
    # No net under the keep-out slack is valid, and the fill then keeps back from nothing
    if int(match.group(1)) > 0 and all(region.is_empty() for region in wires.values()):
        sys.exit(f"{path}: {match.group(1)} nets but no keep-out rectangles")
    return wires


def keepout_zones(wires):
    order = list(STACK)
    zones = {}
    for place, name in enumerate(order):
        zone = wires[name].sized(int(KEEPOUT_SAME * UM))
        for other in (place - 1, place + 1):
            if 0 <= other < len(order):
                zone += wires[order[other]].sized(int(KEEPOUT_ADJACENT * UM))
        zones[name] = zone.merged()
    return zones


def fill_cells(layout, top):
    """Cells that hold nothing but metal fill on one layer: the kit's, and ours from an earlier run."""
    numbers = {number: name for name, number in STACK.items()}
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.child_cells():
            continue
        used = [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()]
        if len(used) == 1 and used[0].datatype == FILL_DATATYPE and used[0].layer in numbers:
            cells[cell.cell_index()] = numbers[used[0].layer]
    return cells


def box_key(box):
    return box.left, box.bottom, box.right, box.top


def remove_fill(layout, top, zone, cells, number):
    """Takes out every fill shape that overlaps the zone and returns their boxes. Arrays that lose a
    member are replaced by single placements of the rest."""
    removed = []
    if zone.is_empty():
        return removed
    candidates = [instance for instance in top.each_overlapping_inst(zone.bbox()) if instance.cell_index in cells]
    members = [list(instance.cell_inst.each_trans()) for instance in candidates]
    placed = db.Region()
    placed.merged_semantics = False
    for instance, transforms in zip(candidates, members):
        placed.insert([instance.cell.bbox().transformed(trans) for trans in transforms])
    hits = {box_key(polygon.bbox()) for polygon in placed.overlapping(zone).each()}
    replaced = []
    for instance, transforms in zip(candidates, members):
        extent = instance.cell.bbox()
        keep = [trans for trans in transforms if box_key(extent.transformed(trans)) not in hits]
        if len(keep) < len(transforms):
            removed += [extent.transformed(trans) for trans in transforms if box_key(extent.transformed(trans)) in hits]
            replaced.append((instance, keep))
    for instance, keep in replaced:
        cell_index = instance.cell_index
        instance.delete()
        for trans in keep:
            top.insert(db.CellInstArray(cell_index, trans))

    # Fill drawn in the top cell itself
    index = layout.find_layer(number, FILL_DATATYPE)
    if index is not None:
        shapes = top.shapes(index)
        flat = [shape for shape in shapes.each_overlapping(zone.bbox())
                if not db.Region(shape.polygon).overlapping(zone).is_empty()]
        for shape in flat:
            removed.append(shape.bbox())
            shapes.erase(shape)
    return removed


def tile_areas(boxes):
    areas = {}
    for piece in boxes:
        for x in range(piece.left // TILE * TILE, piece.right, TILE):
            for y in range(piece.bottom // TILE * TILE, piece.top, TILE):
                part = piece & db.Box(x, y, x + TILE, y + TILE)
                if not part.empty():
                    areas[(x, y)] = areas.get((x, y), 0) + part.area()
    return areas


def layer_area(layout, top, frame, specs):
    processor, union = tiling(layout, top, frame, [layer(layout, spec) for spec in specs], 200 * UM)
    areas = TileValues()
    processor.output("areas", areas)
    processor.queue(f"_output(areas, ({union} & _tile).area)")
    processor.execute("area")
    return sum(areas.values.values())


start = time.time()
source, target = sys.argv[1], sys.argv[2]
keepout_file = sys.argv[3] if len(sys.argv) > 3 else os.environ.get("FILL_KEEPOUT", "")
keepout_wires = read_keepout(keepout_file) if keepout_file else None
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = db.Box(0, 0, top.bbox().right, top.bbox().top)
die_area = die.area()

# Cell outlines: every placed cell but the kit's fill, the routed vias and the seal ring.
# Macros and pads also keep out metal fill.
seal_layer = layer(layout, EDGE_SEAL)
seal = db.Region(top.begin_shapes_rec(seal_layer)).merged()
inside_seal = db.Region([db.Polygon(list(ring.each_point_hole(0))) for ring in seal.each() if ring.holes()])
outlines = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.endswith("_FILL_CELL") or name.startswith(("VIA_", "fill_")):
        continue
    if not instance.cell.bbox_per_layer(seal_layer).empty():
        continue
    outlines.insert(instance.bbox())
    if not name.startswith("sg13g2_") or name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        macros.insert(instance.bbox())
outlines.merge()
macros.merge()
if inside_seal.is_empty():
    sys.exit("no seal ring in " + source)

# Activ and GatPoly: a 4.6 x 4.8 um tile with a GatPoly bar across its Activ square
# (0.2 um end caps), then Activ squares alone in what is left
activ_before = layer_area(layout, top, die, [ACTIV, ACTIV_FILL])
poly_before = layer_area(layout, top, die, [POLY, POLY_FILL])
activ_poly = fill_cell(layout, "fill_activ_poly",
                       [(ACTIV_FILL, box(0.7, 0.6, 3.9, 4.2)), (POLY_FILL, box(0.5, 1.8, 4.1, 3.0))])
activ_small = fill_cell(layout, "fill_activ", [(ACTIV_FILL, box(0.3, 0.3, 1.9, 1.9))])
device_region = inside_seal.sized(-SEAL_SPACE) - outlines.sized(OUTLINE_SPACE)
leftover = db.Region()
top.fill_region(device_region, activ_poly.cell_index(), box(0, 0, 4.6, 4.8), db.Point(0, 0), leftover,
                db.Vector(0, 0), None, db.Box())
top.fill_region(leftover, activ_small.cell_index(), box(0, 0, 2.2, 2.2), db.Point(0, 0), None,
                db.Vector(0, 0), None, db.Box())
tiles = {index: 0 for index in (activ_poly.cell_index(), activ_small.cell_index())}
for index, position in placements(top, [activ_poly, activ_small]):
    tiles[index] += 1
activ_tiles = tiles[activ_poly.cell_index()] * 3.2 * 3.6 + tiles[activ_small.cell_index()] * 1.6**2
activ_after = activ_before + activ_tiles * UM**2
poly_after = poly_before + tiles[activ_poly.cell_index()] * 3.6 * 1.2 * UM**2
for name, before, after, limit in (("Activ", activ_before, activ_after, ACTIV_MIN),
                                   ("GatPoly", poly_before, poly_after, POLY_MIN)):
    print(f"{name:8} {100 * before / die_area:.2f}% -> {100 * after / die_area:.2f}% (at least {100 * limit:.0f}%)")
failed = activ_after < ACTIV_MIN * die_area or poly_after < POLY_MIN * die_area

# Fill keep-out: every fill shape beside the listed wires is removed, the kit's and any earlier,
# and our own squares below keep the same distances
zones = {name: db.Region() for name in STACK}
removed = {name: [] for name in STACK}
if keepout_file:
    zones = keepout_zones(keepout_wires)
    cells = fill_cells(layout, top)
    for name, number in STACK.items():
        layer_cells = {index for index, layer_name in cells.items() if layer_name == name}
        removed[name] = remove_fill(layout, top, zones[name], layer_cells, number)

# Metal in every 800 um window still under target. The kit's fill squares sit on a fixed grid of
# 2.5 to 6 um pitch, so few fit between routes and the routed standard-cell area between the macros
# stays under 25%. Squares of 2 um and then 1 um, 0.45 um apart and placed from each free polygon's
# corner, fit between its routes.
metal_region = inside_seal.sized(-SEAL_SPACE) - macros.sized(MACRO_SPACE)
windows = range(0, die.right - METAL_WINDOW + 1, TILE)
steps = METAL_WINDOW // TILE
margin = db.Vector(int(round(METAL_MARGIN * UM)), int(round(METAL_MARGIN * UM)))
reported = STACK if keepout_file else METALS
for name, number in reported.items():
    drawn = [index for index in layout.layer_indexes()
             if layout.get_info(index).layer == number and layout.get_info(index).datatype in (0, 22)]
    blocked = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer == number and layout.get_info(index).datatype in (0, 2, 22, 23)]
    processor, union = tiling(layout, top, die, blocked + [layer(layout, TRANS)], TILE)
    for number_drawn, index in enumerate(drawn):
        processor.input(f"d{number_drawn}", layout, top.cell_index(), index)
    processor.var("open", metal_region)
    processor.var("keepout", zones[name])
    areas = TileValues()
    free = TileRegions()
    processor.output("areas", areas)
    processor.output("free", free)
    drawn_union = "(" + " + ".join(f"d{number_drawn}" for number_drawn in range(len(drawn))) + ")"
    processor.queue(f"_output(areas, ({drawn_union} & _tile).area); "
                    f"_output(free, (open & _tile) - {union}.sized({METAL_SPACE}) - keepout)")
    processor.execute(name)

    def window_density(x, y, added):
        total = 0
        for column in range(steps):
            for row in range(steps):
                key = (x + column * TILE, y + row * TILE)
                total += areas.values.get(key, 0) + added.get(key, 0)
        return total / METAL_WINDOW**2

    def window_range(added):
        values = [window_density(x, y, added) for x in windows for y in windows]
        return f"{100 * min(values):.1f}% to {100 * max(values):.1f}%"

    # Our own fill stays off the top metals, so these are only reported for the keep-out
    if name in TOP_METALS:
        print(f"{name:9} keep-out: {sum(piece.area() for piece in removed[name]) / UM**2:.0f} um2 of fill removed, "
              f"windows {window_range(tile_areas(removed[name]))} before, {window_range({})} after")
        continue

    before = {(x, y): window_density(x, y, {}) for x in windows for y in windows}
    low_tiles = set()
    for (x, y), value in before.items():
        if value < METAL_WINDOW_TARGET:
            low_tiles.update((x + column * TILE, y + row * TILE) for column in range(steps) for row in range(steps))

    large = fill_cell(layout, f"fill_{name.lower()}", [((number, 22), box(0, 0, 2, 2).moved(margin))])
    small = fill_cell(layout, f"fill_{name.lower()}_small", [((number, 22), box(0, 0, 1, 1).moved(margin))])
    for key in sorted(low_tiles):
        region = free.values.get(key)
        if region is None or region.is_empty():
            continue
        leftover = db.Region()
        fill(top, region, large, box(0, 0, 2 + 2 * METAL_MARGIN, 2 + 2 * METAL_MARGIN), leftover)
        fill(top, leftover, small, box(0, 0, 1 + 2 * METAL_MARGIN, 1 + 2 * METAL_MARGIN))

    # Fill is placed from each free polygon's corner, so check that it stays on the 5 nm grid
    added = {}
    offgrid = 0
    for index, position in placements(top, [large, small]):
        key = (position.x // TILE * TILE, position.y // TILE * TILE)
        added[key] = added.get(key, 0) + (4 if index == large.cell_index() else 1) * UM**2
        offgrid += position.x % 5 != 0 or position.y % 5 != 0
    after = [window_density(x, y, added) for x in windows for y in windows]
    die_density = (sum(areas.values.values()) + sum(added.values())) / die_area
    if keepout_file:
        print(f"{name:9} keep-out: {sum(piece.area() for piece in removed[name]) / UM**2:.0f} um2 of fill removed, "
              f"windows {window_range(tile_areas(removed[name]))} before, {window_range({})} after removal, "
              f"{window_range(added)} after our fill")
    print(f"{name:8} windows {100 * min(before.values()):.1f}% -> {100 * min(after):.1f}% (at least "
          f"{100 * METAL_WINDOW_MIN:.0f}%), highest {100 * max(after):.1f}%, die {100 * die_density:.1f}%, "
          f"{sum(added.values()) / UM**2:.0f} um2 added")
    if offgrid:
        print(f"{name}: {offgrid} fill cells off the 5 nm grid")
        failed = True
    if min(after) < METAL_WINDOW_MIN or max(after) > METAL_WINDOW_MAX or die_density > METAL_GLOBAL_MAX:
        print(f"{name}: density out of range")
        failed = True

layout.write(target)
print(f"wrote {target} in {time.time() - start:.0f} s")
sys.exit(1 if failed else 0)
