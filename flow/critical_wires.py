"""Routed wires of chosen nets from the DEF, one rectangle a line: layer name and corners in database units."""

import os
import re
import sys

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
DATABASE_UNITS = 1000


class DefError(Exception):
    pass


def layer_widths(lef):
    widths = {}
    layer = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
                continue
            match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
            if match and layer in LAYERS and layer not in widths:
                widths[layer] = float(match.group(1))
    missing = [name for name in LAYERS if name not in widths]
    if missing:
        raise DefError(f"{lef}: no default width for {', '.join(missing)}")
    return widths


def net_wires(name, words, widths, rules):
    """Rectangles (layer, x1, y1, x2, y2) and centre-line lengths of one net's routing, in DEF units."""
    rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
    rectangles = []
    lengths = {}
    position = 0
    while position < len(words):
        word = words[position]
        starts = word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[position - 1] == "+")
        position += 1
        if not starts:
            continue
        layer = words[position]
        position += 1
        if layer not in LAYERS:
            raise DefError(f"net {name}: wire on unknown layer {layer}")
        taper = False
        virtual = False
        previous = None
        while position < len(words) and words[position] not in ("NEW", "+", ";"):
            word = words[position]
            if word == "TAPER":
                taper = True
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word == "VIRTUAL":
                virtual = True
                position += 1
            elif word in ("(", "RECT"):
                close = words.index(")", position)
                values = words[position + (2 if word == "RECT" else 1):close]
                position = close + 1
                if word == "RECT":
                    if previous is None or len(values) != 4:
                        raise DefError(f"net {name}: unreadable RECT on {layer}")
                    x1, y1, x2, y2 = (int(value) for value in values)
                    rectangles.append((layer, previous[0] + x1, previous[1] + y1,
                                       previous[0] + x2, previous[1] + y2))
                    continue
                if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                    raise DefError(f"net {name}: unreadable point on {layer}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) == 3 else None)
                if previous is not None and not virtual:
                    width = widths[layer]
                    if rule is not None and not taper:
                        width = rules.get(rule, {}).get(layer, width)
                    rectangles.append((layer, *segment(name, previous, point, width)))
                    lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                virtual = False
                previous = point
            else:
                position += 1
    return rectangles, lengths


def segment(name, start, end, width):
    """A wire from start to end, extended at each end by half its width unless the point gives its own."""
    half = width // 2
    if start[0] != end[0] and start[1] != end[1]:
        raise DefError(f"net {name}: diagonal wire from {start[:2]} to {end[:2]}")
    low, high = sorted((start, end))
    low_extension = half if low[2] is None else low[2]
    high_extension = half if high[2] is None else high[2]
    if low[1] == high[1]:
        return low[0] - low_extension, low[1] - half, high[0] + high_extension, low[1] + half
    return low[0] - half, low[1] - low_extension, low[0] + half, high[1] + high_extension


def read_wires(def_path, names, lef=TECH_LEF):
    """Every named net's rectangles and lengths per layer, in database units, from the DEF's NETS section."""
    # The DEF escapes brackets in names and the timer's names don't, so names compare without backslashes
    names = [name.replace("\\", "") for name in names]
    wanted = set(names)
    units = None
    rules = {}
    rule = None
    section = None
    statements = {}
    current = None
    with open(def_path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("NETS", "NONDEFAULTRULES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                current = None
                continue
            if section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = words[1]
                    rules[rule] = {}
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
                continue
            if words[0] == "-":
                current = words[1].replace("\\", "")
                current = current if current in wanted else None
                if current is not None:
                    statements[current] = []
            if current is not None:
                statements[current].extend(words)

    if units != DATABASE_UNITS:
        raise DefError(f"{def_path}: DEF units {units}, expected {DATABASE_UNITS} per micron")
    missing = sorted(wanted - set(statements))
    if missing:
        raise DefError(f"{def_path}: {len(missing)} nets not found, first {missing[0]}")
    widths = {layer: int(round(width * units)) for layer, width in layer_widths(lef).items()}
    return {name: net_wires(name, statements[name], widths, rules) for name in names}


def read_names(path):
    """Net names, one a line. An empty list is valid: no setup path came under the keep-out slack."""
    with open(path) as file:
        names = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    return list(dict.fromkeys(names))


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: critical_wires.py DEF NET_LIST OUTPUT [TECH_LEF]")
    try:
        wires = read_wires(sys.argv[1], read_names(sys.argv[2]), *sys.argv[4:])
    except (DefError, OSError) as error:
        sys.exit(f"critical_wires: {error}")
    count = 0
    with open(sys.argv[3], "w") as file:
        # The count line tells an empty list from a lost or cut file
        file.write(f"# wires of {len(wires)} nets\n")
        for name, (rectangles, lengths) in wires.items():
            for rectangle in rectangles:
                file.write(" ".join(str(value) for value in rectangle) + "\n")
            count += len(rectangles)
    print(f"{count} wire rectangles of {len(wires)} nets")
