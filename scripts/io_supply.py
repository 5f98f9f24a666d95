# Simultaneous switching at the I/O supplies: pad currents, ring drop and package inductance

import argparse
import fnmatch
import json
import math
import os
import re
import sys

import numpy

CORNERS = ("slow", "typ", "fast")
DRIVER_CELLS = ("sg13g2_IOPadOut16mA", "sg13g2_IOPadInOut16mA")
RING_NETS = ("iovdd", "iovss")
SUPPLY_CELL = {"iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
SUPPLY_NAME = {"sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS", "sg13g2_IOPadVdd": "VDD",
               "sg13g2_IOPadVss": "VSS"}
EDGES = ("south", "east", "north", "west")


class Unusable(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Unusable(text)


def read_text(path):
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"missing or empty: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# Liberty: groups, simple and complex attributes
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        need(match, f"{path}: cannot read the text at offset {position}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n":
            continue
        tokens.append(word)
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def take(expected=None):
        nonlocal index
        need(index < len(tokens), f"{path}: ends inside a group")
        word = tokens[index]
        need(expected is None or word == expected, f"{path}: {expected!r} expected, {word!r} found")
        index += 1
        return word

    def group_body():
        body = []
        while True:
            need(index < len(tokens), f"{path}: ends inside a group")
            if tokens[index] == "}":
                take()
                return body
            name = take()
            if tokens[index] == ":":
                take()
                value = []
                while tokens[index] != ";":
                    value.append(take())
                take(";")
                body.append((name, " ".join(value).strip('"'), None))
                continue
            take("(")
            arguments = []
            while tokens[index] != ")":
                word = take()
                if word != ",":
                    arguments.append(word.strip('"'))
            take(")")
            if index < len(tokens) and tokens[index] == "{":
                take()
                body.append((name, arguments, group_body()))
            else:
                if index < len(tokens) and tokens[index] == ";":
                    take()
                body.append((name, arguments, None))

    name = take()
    take("(")
    library_name = take().strip('"')
    take(")")
    take("{")
    return (name, [library_name], group_body())


def children(group, name):
    return [item for item in group[2] if item[0] == name]


def attribute(group, name):
    for item in group[2]:
        if item[0] == name and item[2] is None:
            return item[1]
    return None


def numbers(text, where):
    try:
        values = [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise Unusable(f"{where}: not a list of numbers: {text[:40]!r}")
    need(values and all(math.isfinite(value) for value in values), f"{where}: no finite numbers")
    return values


def table(group, where):
    rows = children(group, "index_1")
    columns = children(group, "index_2")
    values = children(group, "values")
    need(rows and columns and values, f"{where}: table without index_1, index_2 or values")
    index_1 = numbers(" ".join(rows[0][1]), where)
    index_2 = numbers(" ".join(columns[0][1]), where)
    flat = numbers(" ".join(values[0][1]), where)
    need(len(flat) == len(index_1) * len(index_2), f"{where}: {len(flat)} values for a "
         f"{len(index_1)} by {len(index_2)} table")
    grid = [flat[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, grid


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 0.0
    for position in range(len(axis) - 1):
        if value <= axis[position + 1]:
            return position, (value - axis[position]) / (axis[position + 1] - axis[position])
    return len(axis) - 2, 1.0


def lookup(lut, slew, load, where):
    index_1, index_2, grid = lut
    need(index_2[0] <= load <= index_2[-1], f"{where}: load {load} pF is outside the table "
         f"({index_2[0]} to {index_2[-1]} pF)")
    row, row_part = interpolate(index_1, slew)
    column, column_part = interpolate(index_2, load)
    low = grid[row][column] * (1 - column_part) + grid[row][column + 1] * column_part
    high = grid[row + 1][column] * (1 - column_part) + grid[row + 1][column + 1] * column_part
    return low * (1 - row_part) + high * row_part


def read_pad_library(path):
    library = parse_liberty(path)
    voltages = {item[1][0]: float(item[1][1]) for item in children(library, "voltage_map") if len(item[1]) == 2}
    need("iovdd" in voltages, f"{path}: no voltage_map for iovdd")
    for name in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                 "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall"):
        need(attribute(library, name) is not None, f"{path}: no {name}")
    span = {
        "rise": (float(attribute(library, "slew_upper_threshold_pct_rise"))
                 - float(attribute(library, "slew_lower_threshold_pct_rise"))) / 100,
        "fall": (float(attribute(library, "slew_upper_threshold_pct_fall"))
                 - float(attribute(library, "slew_lower_threshold_pct_fall"))) / 100,
    }
    cells = {}
    for cell in children(library, "cell"):
        name = cell[1][0]
        if name not in DRIVER_CELLS:
            continue
        where = f"{path}: {name}"
        pads = [pin for pin in children(cell, "pin") if pin[1] == ["pad"]]
        need(pads, f"{where}: no pin pad")
        pad = pads[0]
        arcs = [arc for arc in children(pad, "timing") if attribute(arc, "related_pin") == "c2p"
                and attribute(arc, "timing_type") in (None, "combinational")]
        need(arcs, f"{where}: no timing arc from c2p to pad")
        powers = [group for group in children(pad, "internal_power") if attribute(group, "related_pg_pin") == "iovdd"]
        need(powers, f"{where}: no internal power on iovdd")
        entry = {"pin_capacitance": float(attribute(pad, "capacitance") or 0.0)}
        for edge in ("rise", "fall"):
            transition = children(arcs[0], f"{edge}_transition")
            need(transition, f"{where}: no {edge}_transition")
            entry[f"{edge}_transition"] = table(transition[0], f"{where} {edge}_transition")
            energy = children(powers[0], f"{edge}_power")
            need(energy, f"{where}: no {edge}_power on iovdd")
            entry[f"{edge}_energy"] = table(energy[0], f"{where} {edge}_power")
        cells[name] = entry
    for name in DRIVER_CELLS:
        need(name in cells, f"{path}: no cell {name}")
    return {"iovdd": voltages["iovdd"], "span": span, "cells": cells}


# LEF: ring shapes of the pad cells and sheet resistance of each layer
def read_tech_lef(path):
    sheet = {}
    layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not words[1].endswith(";"):
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) >= 3 and words[0] == "RESISTANCE" and words[1] == "RPERSQ":
            sheet[layer] = float(words[2])
    need(sheet, f"{path}: no RESISTANCE RPERSQ on any layer")
    return sheet


def read_pad_lef(path):
    macros = {}
    macro = pin = layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "rails": {net: [] for net in RING_NETS}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in RING_NETS else None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            need(len(words) >= 5, f"{path} line {number}: short RECT")
            x_low, y_low, x_high, y_high = (float(value) for value in words[1:5])
            macro["rails"][pin].append((layer, x_low, y_low, x_high, y_high))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = pin = None
    return macros


def rail_profile(macro, net, sheet, path):
    # Conductance per um along the cell, interval by interval: a shape counts only where it spans
    # the whole interval, so a rail cut inside a supply pad drops out there.
    width = macro["size"][0]
    shapes = [shape for shape in macro["rails"][net] if shape[0] in sheet]
    need(shapes, f"{path}: {macro['name']} has no {net} shapes on a layer with a sheet resistance")
    cuts = sorted({0.0, width} | {shape[1] for shape in shapes} | {shape[3] for shape in shapes})
    profile = []
    for start, end in zip(cuts, cuts[1:]):
        if end - start < 1e-6 or start < 0 or end > width:
            continue
        conductance = sum((shape[4] - shape[2]) / sheet[shape[0]] for shape in shapes
                          if shape[1] <= start + 1e-6 and shape[3] >= end - 1e-6)
        need(conductance > 0, f"{path}: {macro['name']} has no {net} rail from {start} to {end} um")
        profile.append((start, end, conductance))
    return profile


def corner_resistance(macro, net, sheet, path):
    # The kit's corner turns each band as an L about its own centre line; the LEF shows only the
    # band ends at the cell edges, so the band widths come from there.
    size = macro["size"][0]
    bands = [shape for shape in macro["rails"][net] if shape[0] in sheet and abs(shape[3] - size) < 1e-6
             and shape[1] > size - 5]
    need(bands, f"{path}: {macro['name']} has no {net} band ends on its edge")
    conductance = 0.0
    for layer, x_low, y_low, x_high, y_high in bands:
        length = 2 * (size - (y_low + y_high) / 2)
        conductance += (y_high - y_low) / sheet[layer] / length
    return 1 / conductance


def profile_resistance(profile, start, end):
    total = 0.0
    for low, high, conductance in profile:
        overlap = min(high, end) - max(low, start)
        if overlap > 0:
            total += overlap / conductance
    return total


# DEF: the placed pad ring
def read_ring_def(path, macros):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    need(units and die, f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_size = (int(die.group(3)) - int(die.group(1))) / scale
    need(abs(die_size - (int(die.group(4)) - int(die.group(2))) / scale) < 1e-6, f"{path}: the die is not square")
    cells = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(sg13g2_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text, re.M):
        name, master = match.group(1), match.group(2)
        if master not in macros:
            continue
        cells.append({"name": name, "master": master, "x": int(match.group(3)) / scale,
                      "y": int(match.group(4)) / scale, "orient": match.group(5)})
    need(cells, f"{path}: no pad ring cells")
    return die_size, cells


def read_loads(path):
    loads = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip().startswith("set_load"):
            continue
        match = re.fullmatch(r"\s*set_load\s+([\d.]+)\s+(?:\[all_outputs\]|\[get_ports\s+(?:\{([^}]*)\}|([^\s{}]+))\])\s*",
                             line)
        need(match, f"{path} line {number}: cannot read {line.strip()!r}")
        patterns = (match.group(2) or match.group(3) or "*").split()
        loads.append(([pattern.replace("[", "[[]") for pattern in patterns], float(match.group(1))))
    need(loads, f"{path}: no set_load")
    return loads


def load_of(port, loads):
    value = None
    for patterns, load in loads:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            value = load
    need(value is not None, f"no board load for {port}")
    return value


def port_of(instance):
    match = re.fullmatch(r"u_pad_(.+?)(?:_(\d+))?", instance)
    need(match, f"pad instance {instance} does not name its port")
    return match.group(1) + (f"[{match.group(2)}]" if match.group(2) else "")


# Ring geometry: every pad on its edge, with the position along the ring anticlockwise from the
# south-west corner
def ring_from_def(die_size, cells, macros):
    corner = macros["sg13g2_Corner"]["size"][0]
    offset = min(cell["x"] for cell in cells)
    edge_start = offset + corner
    edge_length = die_size - 2 * edge_start
    edges = {edge: [] for edge in EDGES}
    for cell in cells:
        width, depth = macros[cell["master"]]["size"]
        if cell["master"] == "sg13g2_Corner":
            continue
        if abs(cell["y"] - offset) < 1e-3:
            edge, along = "south", cell["x"]
        elif abs(cell["x"] - (die_size - offset - depth)) < 1e-3:
            edge, along = "east", cell["y"]
        elif abs(cell["y"] - (die_size - offset - depth)) < 1e-3:
            edge, along = "north", die_size - cell["x"] - width
        elif abs(cell["x"] - offset) < 1e-3:
            edge, along = "west", die_size - cell["y"] - width
        else:
            raise Unusable(f"{cell['name']} is on no edge of the pad ring")
        edges[edge].append({"name": cell["name"], "master": cell["master"], "start": along - edge_start,
                            "end": along - edge_start + width})
    for edge in EDGES:
        pieces = sorted(edges[edge], key=lambda piece: piece["start"])
        position = 0.0
        for piece in pieces:
            need(abs(piece["start"] - position) < 1e-3, f"the {edge} edge of the ring has a gap or overlap "
                 f"at {position + edge_start:.3f} um")
            position = piece["end"]
        need(abs(position - edge_length) < 1e-3, f"the {edge} edge of the ring ends at {position + edge_start} um")
        edges[edge] = pieces
    return {"edge_start": edge_start, "edge_length": edge_length, "offset": offset, "die": die_size, "edges": edges}


def place_edge(names, pad_width, spacing, edge_length, supply):
    # The flow's rule: filler beside supply pads, the rest spread evenly over the gaps
    gaps = [0] + [spacing if supply(names[i - 1]) or supply(names[i]) else 0 for i in range(1, len(names))] + [0]
    spare = edge_length - len(names) * pad_width - sum(gaps)
    need(spare >= 0, f"an edge of {len(names)} pads is {-spare} um short")
    share = int(spare // (len(names) + 1))
    location = share + (spare - share * (len(names) + 1)) // 2
    starts = []
    for i in range(len(names)):
        location += gaps[i] + (share if i > 0 else 0)
        starts.append(location)
        location += pad_width
    return starts


def ring_from_order(reference, order, spacing):
    # Pads are taken from the reference ring by name; fillers close every gap
    pads = {piece["name"]: piece for edge in EDGES for piece in reference["edges"][edge]
            if not piece["master"].startswith("sg13g2_Filler")}
    edges = {}
    for edge in EDGES:
        names = order[edge]
        widths = {pads[name]["end"] - pads[name]["start"] for name in names}
        need(len(widths) == 1, f"pads of several widths on the {edge} edge")
        width = widths.pop()

        # The flow lists north and west pads against the ring's direction, and its rounding starts there
        backward = edge in ("north", "west")
        flow_names = names[::-1] if backward else names
        starts = place_edge(flow_names, width, spacing, reference["edge_length"],
                            lambda name: pads[name]["master"] in SUPPLY_NAME)
        if backward:
            starts = [reference["edge_length"] - start - width for start in starts[::-1]]
        pieces = []
        position = 0.0
        for name, start in zip(names, starts):
            if start > position:
                pieces.append({"name": "filler", "master": "filler", "start": position, "end": start})
            piece = dict(pads[name], start=start, end=start + pads[name]["end"] - pads[name]["start"])
            pieces.append(piece)
            position = piece["end"]
        if position < reference["edge_length"]:
            pieces.append({"name": "filler", "master": "filler", "start": position, "end": reference["edge_length"]})
        edges[edge] = pieces
    return dict(reference, edges=edges)


def ring_order(ring):
    return {edge: [piece["name"] for piece in ring["edges"][edge] if not piece["master"].startswith("sg13g2_Filler")
                   and piece["master"] != "filler"] for edge in EDGES}


# Nodal model of one rail: a node at each pad centre, ideal supply at the I/O supply pads
def rail_network(ring, net, profiles, corner_ohms):
    nodes = []
    for side, edge in enumerate(EDGES):
        for piece in ring["edges"][edge]:
            if piece["master"].startswith("sg13g2_IOPad"):
                nodes.append({"name": piece["name"], "master": piece["master"], "edge": edge,
                              "position": side * ring["edge_length"] + (piece["start"] + piece["end"]) / 2})
    pieces = [(side * ring["edge_length"] + piece["start"], side * ring["edge_length"] + piece["end"],
               "sg13g2_Filler200" if piece["master"] == "filler" else piece["master"])
              for side, edge in enumerate(EDGES) for piece in ring["edges"][edge]]
    loop = len(EDGES) * ring["edge_length"]

    def resistance(start, end):
        total = 0.0
        for low, high, master in pieces:
            overlap_low, overlap_high = max(low, start), min(high, end)
            if overlap_high > overlap_low:
                total += profile_resistance(profiles[master], overlap_low - low, overlap_high - low)
        corners = sum(1 for side in range(len(EDGES) + 1) if start < side * ring["edge_length"] <= end)
        return total + corners * corner_ohms

    links = []
    for index, node in enumerate(nodes):
        following = nodes[(index + 1) % len(nodes)]
        end = following["position"] + (loop if index + 1 == len(nodes) else 0)
        if index + 1 == len(nodes):
            ohms = resistance(node["position"], loop) + resistance(0, following["position"])
        else:
            ohms = resistance(node["position"], end)
        links.append((index, (index + 1) % len(nodes), ohms))
    supplies = [index for index, node in enumerate(nodes) if node["master"] == SUPPLY_CELL[net]]
    need(supplies, f"no {net} supply pad in the ring")
    return nodes, links, supplies


def solve(nodes, links, supplies, currents):
    # Node voltages (drop from the pads) for currents drawn at the nodes, and each supply pad's share
    count = len(nodes)
    matrix = numpy.zeros((count, count))
    for a, b, ohms in links:
        conductance = 1 / ohms
        matrix[a, a] += conductance
        matrix[b, b] += conductance
        matrix[a, b] -= conductance
        matrix[b, a] -= conductance
    free = [index for index in range(count) if index not in supplies]
    voltages = numpy.zeros(count)
    voltages[free] = numpy.linalg.solve(matrix[numpy.ix_(free, free)], numpy.array([currents[i] for i in free]))
    shares = {nodes[s]["name"]: currents[s] + sum(voltages[b if a == s else a] / ohms for a, b, ohms in links
                                                  if s in (a, b)) for s in supplies}
    return voltages, shares


# Pad currents at one corner
def pad_figures(library, cell, load, direction, input_slew):
    entry = library["cells"][cell]
    where = f"{cell} {direction}"
    total_load = load + entry["pin_capacitance"]
    swing = library["iovdd"]
    transition = lookup(entry[f"{direction}_transition"], input_slew, total_load, where)
    smallest_load = entry[f"{direction}_transition"][1][0]
    turn_on = lookup(entry[f"{direction}_transition"], input_slew, smallest_load, where)
    energy = lookup(entry[f"{direction}_energy"], input_slew, total_load, where)
    ramp = transition / library["span"][direction]
    load_current = total_load * library["span"][direction] * swing / transition
    internal_current = energy / swing / ramp
    peak = load_current + internal_current
    return {"load_pf": total_load, "transition_ns": transition, "turn_on_ns": turn_on, "energy_pj": energy,
            "load_ma": load_current, "internal_ma": internal_current, "peak_ma": peak,
            "slope_ma_per_ns": peak / turn_on, "slow_slope_ma_per_ns": peak / transition,
            "charge_pc": total_load * swing}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs=3, required=True, metavar=("SLOW", "TYP", "FAST"))
    parser.add_argument("--lef", required=True, help="pad cells' LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or final DEF")
    parser.add_argument("--sdc", required=True, help="the board's set_load lines")
    parser.add_argument("--pad-spacing", type=float, default=5.0, help="filler beside a supply pad, um")
    parser.add_argument("--input-slew", type=float, default=0.02, help="at the pads' c2p pins, ns")
    parser.add_argument("--bounce-limit", type=float, default=0.33, help="V")
    parser.add_argument("--clock", action="append", default=["host_rclk=100", "flash_sck=50"],
                        help="PORT=MHz of a clock output; other outputs toggle at 50 MHz at most")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    libraries = {corner: read_pad_library(path) for corner, path in zip(CORNERS, arguments.liberty)}
    sheet = read_tech_lef(arguments.tech_lef)
    macros = read_pad_lef(arguments.lef)
    for name in DRIVER_CELLS + ("sg13g2_Corner", "sg13g2_Filler200") + tuple(SUPPLY_CELL.values()):
        need(name in macros and macros[name]["size"], f"{arguments.lef}: no macro {name} with a SIZE")
    die_size, cells = read_ring_def(arguments.def_file, macros)
    loads = read_loads(arguments.sdc)
    clocks = {item.split("=")[0]: float(item.split("=")[1]) for item in arguments.clock}

    profiles = {net: {name: rail_profile(macro, net, sheet, arguments.lef) for name, macro in macros.items()
                      if macro["size"] and name != "sg13g2_Corner" and macro["rails"][net]} for net in RING_NETS}
    corners = {net: corner_resistance(macros["sg13g2_Corner"], net, sheet, arguments.lef) for net in RING_NETS}
    now = ring_from_def(die_size, cells, macros)
    for master in {piece["master"] for edge in EDGES for piece in now["edges"][edge]}:
        for net in RING_NETS:
            need(master in profiles[net], f"{arguments.lef}: {master} has no {net} rail")

    # The flow's placement rule must give the placed ring back before it can stand for another order
    order = ring_order(now)
    rebuilt = ring_from_order(now, order, arguments.pad_spacing)
    for edge in EDGES:
        placed = {piece["name"]: piece["start"] for piece in now["edges"][edge]}
        for piece in rebuilt["edges"][edge]:
            if piece["master"] != "filler":
                need(abs(placed[piece["name"]] - piece["start"]) < 0.5,
                     f"the placement rule puts {piece['name']} at {piece['start']} um, the DEF at {placed[piece['name']]}")

    drivers = {piece["name"]: piece["master"] for edge in EDGES for piece in now["edges"][edge]
               if piece["master"] in DRIVER_CELLS}
    need(drivers, "no output pads in the ring")
    ports = {name: port_of(name) for name in drivers}
    host_rdata = [name for name in drivers if ports[name].startswith("host_rdata[")]
    cases = {"host_rdata": host_rdata, "all outputs": list(drivers)}

    # Step 1: pad currents by corner
    report = {"sheet_ohms_per_square": {layer: sheet[layer] for layer in sorted(sheet)}, "corners": {}}
    for corner in CORNERS:
        per_corner = {}
        for direction, net in (("rise", "iovdd"), ("fall", "iovss")):
            pads = {name: pad_figures(libraries[corner], drivers[name], load_of(ports[name], loads), direction,
                                      arguments.input_slew) for name in drivers}
            per_corner[net] = {"direction": direction, "pads": pads,
                               "cases": {case: {"count": len(names),
                                                "peak_ma": sum(pads[name]["peak_ma"] for name in names),
                                                "slope_ma_per_ns": sum(pads[name]["slope_ma_per_ns"] for name in names),
                                                "slow_slope_ma_per_ns": sum(pads[name]["slow_slope_ma_per_ns"]
                                                                            for name in names)}
                                         for case, names in cases.items()}}
        report["corners"][corner] = {"iovdd_v": libraries[corner]["iovdd"], "rails": per_corner}
    worst = max(CORNERS, key=lambda corner: max(report["corners"][corner]["rails"][net]["cases"]["all outputs"]
                                                ["slope_ma_per_ns"] for net in RING_NETS))
    report["worst_corner"] = worst

    # Step 2: the ring, now and with one I/O supply pair on the north edge
    report["ring"] = {"die_um": die_size, "edge_length_um": now["edge_length"],
                      "milliohm_per_um": {net: 1000 / profiles[net]["sg13g2_Filler200"][0][2] for net in RING_NETS},
                      "corner_milliohm": {net: 1000 * corners[net] for net in RING_NETS},
                      "supply_pad_milliohm": {net: {cell: 1000 * profile_resistance(profiles[net][cell], 0,
                                                                                    macros[cell]["size"][0])
                                                    for cell in SUPPLY_NAME} for net in RING_NETS}}
    placements = {"now": now}
    for edge in ("east", "west"):
        pair = [name for name in order[edge] if drivers.get(name) is None and
                next(piece["master"] for piece in now["edges"][edge] if piece["name"] == name) in SUPPLY_CELL.values()]
        need(len(pair) == 2, f"the {edge} edge does not hold one I/O supply pair")
        rest = [name for name in order[edge] if name not in pair]

        # Core VDD and VSS pads stay side by side
        core = {piece["name"] for piece in now["edges"]["north"] if piece["master"] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")}
        for slot in range(len(order["north"]) + 1):
            if 0 < slot < len(order["north"]) and order["north"][slot - 1] in core and order["north"][slot] in core:
                continue
            north = order["north"][:slot] + pair + order["north"][slot:]
            placements[f"{edge} pair to north slot {slot}"] = ring_from_order(
                now, dict(order, **{edge: rest, "north": north}), arguments.pad_spacing)

    average = {}
    for name in drivers:
        port = ports[name]
        frequency = next((mhz for clock, mhz in clocks.items() if port == clock), 50.0)
        average[name] = frequency * 1e6 * load_of(port, loads) * 1e-12 * libraries["typ"]["iovdd"] * 1000
    results = {}
    for label, ring in placements.items():
        entry = {"order": ring_order(ring), "rails": {}}
        for net in RING_NETS:
            nodes, links, supplies = rail_network(ring, net, profiles[net], corners[net])
            names = [node["name"] for node in nodes]
            figures = report["corners"][worst]["rails"][net]["pads"]
            rail = {}
            static, _ = solve(nodes, links, supplies, [average.get(name, 0.0) / 1000 for name in names])
            for case, members in cases.items():
                peak, shares = solve(nodes, links, supplies,
                                     [figures[name]["peak_ma"] / 1000 if name in members else 0.0 for name in names])
                slope = sum(figures[name]["slope_ma_per_ns"] for name in members)
                slow_slope = sum(figures[name]["slow_slope_ma_per_ns"] for name in members)
                total = sum(figures[name]["peak_ma"] for name in members)
                worst_pair = max(shares.values()) / (total / 1000)

                # Resistive split of the current between pairs, and the equal split that the pads'
                # inductance forces once it outweighs the ring
                bounce_per_nh = max(worst_pair, 1 / len(supplies)) * slope * 1e-3
                slow_bounce_per_nh = max(worst_pair, 1 / len(supplies)) * slow_slope * 1e-3
                drop = max(peak[i] for i, node in enumerate(nodes) if node["name"] in members)
                rail[case] = {"pair_ma": {ring_name: 1000 * value for ring_name, value in shares.items()},
                              "worst_peak_drop_v": drop,
                              "worst_peak_drop_at": max((node["name"] for node in nodes if node["name"] in members),
                                                        key=lambda n: peak[names.index(n)]),
                              "north_peak_drop_v": max([peak[i] for i, node in enumerate(nodes)
                                                        if node["edge"] == "north" and node["name"] in members] or [0]),
                              "worst_pair_share": worst_pair,
                              "bounce_v_per_nh": bounce_per_nh,
                              "inductance_limit_nh": max(0.0, (arguments.bounce_limit - drop) / bounce_per_nh),
                              "slow_bounce_v_per_nh": slow_bounce_per_nh,
                              "slow_inductance_limit_nh": max(0.0, (arguments.bounce_limit - drop) / slow_bounce_per_nh)}
            north = [i for i, node in enumerate(nodes) if node["edge"] == "north" and node["name"] in drivers]
            farthest = max(north, key=lambda i: static[i])
            unit = [0.0] * len(nodes)
            unit[farthest] = 1.0
            reach, _ = solve(nodes, links, supplies, unit)
            rail["farthest_north"] = {"pad": names[farthest], "ohms_to_supply": reach[farthest],
                                      "static_drop_mv": 1000 * static[farthest],
                                      "static_worst_mv": 1000 * max(static)}
            entry["rails"][net] = rail
        results[label] = entry

    def score(label):
        return max(results[label]["rails"][net]["all outputs"]["worst_peak_drop_v"] for net in RING_NETS)

    best = {edge: min((label for label in results if label.startswith(edge)), key=score) for edge in ("east", "west")}
    report["placements"] = results
    report["best"] = best
    report["assumptions"] = {"input_slew_ns": arguments.input_slew, "bounce_limit_v": arguments.bounce_limit,
                             "clock_mhz": clocks, "data_toggle_mhz": 50.0}

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "io_supply.json"), "w") as handle:
        json.dump(report, handle, indent=1, default=float)
    with open(os.path.join(arguments.out, "io_supply.txt"), "w") as handle:
        handle.write(summary(report))
    sys.stdout.write(summary(report))


def summary(report):
    lines = ["Pad currents, every output switching one way (per pad: host_rdata at its board load)",
             f"{'corner':6} {'rail':6} {'V':>4} {'slew ns':>8} {'t_on ns':>8} {'I_load mA':>10} {'I_int mA':>9} "
             f"{'32 A':>7} {'46 A':>7} {'46 A/pair':>10} {'46 A/ns':>8} {'46 A/ns slow':>12}"]
    for corner, data in report["corners"].items():
        for net, rail in data["rails"].items():
            sample = next(pad for name, pad in rail["pads"].items() if "host_rdata" in name)
            every = rail["cases"]["all outputs"]
            lines.append(f"{corner:6} {net:6} {data['iovdd_v']:4.1f} {sample['transition_ns']:8.3f} "
                         f"{sample['turn_on_ns']:8.3f} {sample['load_ma']:10.2f} {sample['internal_ma']:9.2f} "
                         f"{rail['cases']['host_rdata']['peak_ma'] / 1000:7.3f} {every['peak_ma'] / 1000:7.3f} "
                         f"{every['peak_ma'] / 2000:10.3f} {every['slope_ma_per_ns'] / 1000:8.3f} "
                         f"{every['slow_slope_ma_per_ns'] / 1000:12.3f}")
    lines.append(f"worst corner: {report['worst_corner']}")

    ring = report["ring"]
    lines += ["", "Ring rails: " + ", ".join(f"{net} {value:.4f} mohm/um" for net, value in ring["milliohm_per_um"].items())
              + "; corner " + ", ".join(f"{net} {value:.2f} mohm" for net, value in ring["corner_milliohm"].items())]
    for net, cells in ring["supply_pad_milliohm"].items():
        lines.append(f"  {net} across supply pads: " + ", ".join(f"{SUPPLY_NAME[c]} {v:.2f} mohm" for c, v in cells.items()))

    labels = ["now", report["best"]["east"], report["best"]["west"]]
    lines += ["", f"Drop and bounce at the {report['worst_corner']} corner (peak V: worst driver of the case; "
              "V/nH and L nH: fast and slow current edge)",
              f"{'placement':30} {'rail':6} {'case':11} {'far north pad':19} {'R ohm':>6} {'static mV':>9} "
              f"{'peak V':>7} {'north V':>7} {'pair':>5} {'V/nH':>6} {'L nH':>6} {'V/nH':>6} {'L nH':>6}"]
    for label in labels:
        for net, rail in report["placements"][label]["rails"].items():
            far = rail["farthest_north"]
            for case in ("host_rdata", "all outputs"):
                figures = rail[case]
                lines.append(f"{label:30} {net:6} {case:11} {far['pad'].replace('u_pad_', ''):19} "
                             f"{far['ohms_to_supply']:6.3f} {far['static_drop_mv']:9.2f} "
                             f"{figures['worst_peak_drop_v']:7.3f} {figures['north_peak_drop_v']:7.3f} "
                             f"{figures['worst_pair_share']:5.2f} {figures['bounce_v_per_nh']:6.3f} "
                             f"{figures['inductance_limit_nh']:6.3f} {figures['slow_bounce_v_per_nh']:6.3f} "
                             f"{figures['slow_inductance_limit_nh']:6.3f}")

    lines += ["", "Every slot on the north edge (peak drop of the worst driver, all outputs, V)"]
    for label, entry in report["placements"].items():
        if label == "now":
            continue
        north = entry["order"]["north"]
        moved = [i for i, name in enumerate(north) if name.startswith("u_pad_iov")]
        beside = f"{north[moved[0] - 1] if moved[0] else 'corner'} | {north[moved[-1] + 1] if moved[-1] + 1 < len(north) else 'corner'}"
        lines.append(f"  {label:30} {beside.replace('u_pad_', ''):36} " + " ".join(
            f"{net} {entry['rails'][net]['all outputs']['worst_peak_drop_v']:.3f}" for net in RING_NETS))

    for label in labels[1:]:
        order = report["placements"][label]["order"]
        lines.append(f"{label}:")
        for edge in ("north", "east", "west"):
            lines.append(f"  {edge}: " + " ".join(name.replace("u_pad_", "") for name in order[edge]))
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    try:
        main()
    except Unusable as error:
        sys.exit(f"io_supply: {error}")
