"""Whether a mapped ECO patch fits the spares near its changed pins: prints the cells that it needs more of."""

import math
import re
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: eco_fit.py LOCATIONS FREE_SPARES PATCH_PORTS MAPPED RADIUS_UM 'KIND CELL ...'")
    locations_path, free_path, ports_path, mapped_path, radius, group = sys.argv[1:]
    radius = float(radius)
    words = group.split()
    if not words or len(words) % 2:
        sys.exit("eco_fit: the spare group is not a list of kind and cell pairs")
    cell_of_kind = dict(zip(words[0::2], words[1::2]))

    # instance centres
    places = {}
    with open(locations_path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"eco_fit: {locations_path} line {number}: expected instance, x and y")
            places[fields[0]] = (float(fields[1]), float(fields[2]))

    # spares that an earlier ECO left free
    with open(free_path) as file:
        free = set(file.read().split())

    # the changed pins' centre
    points = []
    with open(ports_path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "output":
                instance = fields[2].rsplit("/", 1)[0]
                if instance not in places:
                    sys.exit(f"eco_fit: no place for {instance}")
                points.append(places[instance])
    if not points:
        sys.exit(f"eco_fit: {ports_path} changes no pin")
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # spares within the radius, by cell
    supply = {}
    for name, (x, y) in places.items():
        match = re.match(r"spare_[0-9]+_(.+)$", name)
        if match and name in free and match.group(1) in cell_of_kind and math.hypot(x - centre[0], y - centre[1]) <= radius:
            cell = cell_of_kind[match.group(1)]
            supply[cell] = supply.get(cell, 0) + 1

    # the patch's cells, buffers being plain connections
    demand = {}
    with open(mapped_path) as file:
        for cell in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", file.read(), re.M):
            if not cell.startswith("sg13g2_buf_"):
                demand[cell] = demand.get(cell, 0) + 1
    if not demand:
        sys.exit(f"eco_fit: {mapped_path} holds no cell")

    over = sorted(cell for cell, count in demand.items() if count > supply.get(cell, 0))
    summary = ", ".join(f"{cell[7:]} {count}/{supply.get(cell, 0)}" for cell, count in sorted(demand.items()))
    print(f"eco_fit: {sum(demand.values())} cells within {radius:g} um of ({centre[0]:.0f}, {centre[1]:.0f}): {summary}",
          file=sys.stderr)
    if over:
        print(" ".join(over))
        sys.exit(3)


if __name__ == "__main__":
    main()
