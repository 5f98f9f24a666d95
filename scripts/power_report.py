# Tables and drop maps for doc/power_integrity.rst, from the sign-off runs of the two power scenarios

import argparse
import json
import math
import os
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
# The bench run that each scenario's [power] table names, and the FIGUREs that bound its window
SCENARIOS = {
    "test=workload": {"key": "storm", "label": "miss storm", "window": ("storm_start_ns", "storm_end_ns")},
    "test=bist": {"key": "bist", "label": "memory BIST", "window": ("bist_start_ns", "bist_end_ns")},
}
# Squares of 10 um hold at least one rail of each supply (rows are 3.78 um), drawn 2 pixels wide
MAP_STEP_UM = 10.0
MAP_ZOOM = 2


class Unusable(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Unusable(text)


def read_text(path):
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"missing or empty: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: not a number: {text!r}")
    need(math.isfinite(value), f"{where}: not a finite number: {text!r}")
    return value


# Sign-off report
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unusable(f"{path} is not JSON: {error}")
    need(isinstance(report, dict) and "figures" in report and "checks" in report, f"{path} has no figures or checks")
    figures = report["figures"]
    for name in ("power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "workload_energy_nj"):
        need(isinstance(figures.get(name), (int, float)), f"{path} has no figure {name}")
    for name in ("power", "ir"):
        need(name in report["checks"], f"{path} has no {name} check")
    return report


def activity_window(report, folder):
    power = report["checks"]["power"]
    window = None
    for note in power.get("notes", []):
        found = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
        if found:
            window = [number(value, "the power check's window") for value in found.groups()]
    need(window is not None, "no activity window in the power check's notes")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    found = re.fullmatch(r"(\S+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    need(found is not None, f"unparsed total power: {total!r}")
    run, mode, corner = found.group(2), found.group(3), found.group(4)
    need(run in SCENARIOS, f"the power check ran {run}, which is neither scenario ({', '.join(SCENARIOS)})")
    scenario = SCENARIOS[run]

    # The window must be the one that the bench prints for this scenario, in a run that passed
    log = read_text(os.path.join(folder, "activity", "run.log"))
    command = read_text(os.path.join(folder, "activity", "run.log.cmd"))
    need(re.search(r"^BENCH PASS$", log, re.M) is not None, "the activity run did not pass its bench")
    bounds = []
    for name in scenario["window"]:
        found = re.search(rf"^FIGURE {name} (\S+)$", log, re.M)
        need(found is not None, f"activity/run.log prints no FIGURE {name}")
        bounds.append(number(found.group(1), f"FIGURE {name}"))
        # A whole run also has the bench's own figure, which must agree
        figure = report["figures"].get(f"bench_{name}")
        need(figure is None or abs(figure - bounds[-1]) < 1.0, f"the bench's {name} is not the activity run's")
    need(abs(bounds[0] - window[0]) < 1.0 and abs(bounds[1] - window[1]) < 1.0,
         f"activity window {window[0]:.0f} to {window[1]:.0f} ns is not the {scenario['label']} "
         f"({bounds[0]:.0f} to {bounds[1]:.0f} ns)")
    plusargs = re.findall(r"\+(\S+)", command)
    need(all(part in plusargs for part in run.split(",")), f"activity/run.log.cmd does not run {run}")
    for name in ("storm_misses", "resident_lines", "requests"):
        need(not any(argument.startswith(name + "=") for argument in plusargs),
             f"the activity run sets {name}, so the run is not the one that the document describes")
    seed = re.search(r"^NOTE run \S+ seed (\d+)", log, re.M)
    need(seed is not None, "activity/run.log names no seed")

    # Periods that the run used, as the power check found them
    periods = {}
    for clock in ("core_clk", "host_clk"):
        text = next((item["text"] for item in power.get("items", []) if item.get("name") == f"period/{clock}"), "")
        found = re.search(rf"runs {clock} at (\S+) ns", text)
        need(found is not None, f"the power check gives no period of {clock}")
        periods[clock] = number(found.group(1), f"period of {clock}")
    return {"start": window[0], "end": window[1], "run_end": window[2], "run": run, "mode": mode,
            "corner": corner, "seed": seed.group(1), "periods": periods, **scenario}


# Supply voltage and power of each rail, from the solver's log
def solver_log(folder, rail):
    text = read_text(os.path.join(folder, "ir", f"{rail}.log"))
    values = {}
    for key, name in (("supply", "Supply voltage"), ("power", "Total power")):
        found = re.search(rf"^{name}\s*:\s*(\S+)", text, re.M)
        need(found is not None, f"ir/{rail}.log has no {name}")
        values[key] = number(found.group(1), f"ir/{rail}.log {name}")
    return values


def read_voltages(folder, rail, supply):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"missing or empty: {path}")
    points = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        header = handle.readline().rstrip("\n")
        need(header == "Instance,Terminal,Layer,X location,Y location,Voltage", f"{path}: not the solver's header")
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            need(len(fields) == 6, f"{path} line {line_number}: {len(fields)} fields")
            x, y, volts = (number(value, f"{path} line {line_number}") for value in fields[3:6])
            points.append((x, y, abs(volts - supply)))
    need(points, f"{path} has no nodes")
    return points


# The check's own table: power, drops, worst items by layer and shape kind, outlines
def read_figures(path, log_path):
    if not os.path.isfile(path):
        tail = ""
        if os.path.isfile(log_path):
            with open(log_path, errors="replace") as handle:
                tail = "".join(handle.readlines()[-6:])
        raise Unusable(f"the current density check wrote no table ({path})\n{tail}".rstrip())
    table = {"drops": {}, "density": [], "outlines": {}}
    lines = read_text(path).splitlines()
    need(lines and lines[-1] == "end", f"{path} is cut short")
    for line_number, line in enumerate(lines[:-1], start=1):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if fields[0] == "power" and len(fields) == 10:
            table["power"] = {"core_mw": number(fields[1], where), "total_mw": number(fields[2], where),
                              "pad_mw": number(fields[3], where), "corner": fields[4],
                              "scale": number(fields[5], where), "drop_limit_pct": number(fields[6], where),
                              "density_limit": number(fields[7], where), "run": fields[8], "mode": fields[9]}
        elif fields[0] == "drop" and len(fields) == 6:
            table["drops"][fields[1]] = {"percent": number(fields[2], where), "mv": number(fields[3], where),
                                         "supply": number(fields[4], where), "place": fields[5]}
        elif fields[0] == "density" and len(fields) == 8:
            table["density"].append({"layer": fields[1], "type": fields[2], "kind": fields[3],
                                     "ratio": number(fields[4], where), "limit": number(fields[5], where),
                                     "items": int(number(fields[6], where)), "text": fields[7]})
        elif fields[0] == "outline" and len(fields) == 6:
            table["outlines"][fields[1]] = [number(value, where) for value in fields[2:]]
        else:
            raise Unusable(f"{where}: unparsed: {line}")
    need("power" in table, f"{path} has no power line")
    for rail in RAILS:
        need(rail in table["drops"], f"{path} has no drop for {rail}")
    need(table["density"], f"{path} has no current density items")
    need("die" in table["outlines"] and "core" in table["outlines"], f"{path} has no die or core outline")
    return table


# Liberty views that the power check read
def power_libraries(folder):
    script = read_text(os.path.join(folder, "power", "power.tcl"))
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    need(found is not None, "power/power.tcl names no Liberty files")
    paths = re.findall(r'"([^"]+)"', found.group(1))
    need(paths, "power/power.tcl names no Liberty files")
    libraries = []
    for path in paths:
        # The run's own copies of the macro models stand in its power folder, wherever it was run
        local = os.path.join(folder, "power", os.path.basename(path))
        if os.path.basename(path).startswith("macro") and os.path.isfile(local):
            path = local
        text = read_text(path)
        name = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
        need(name is not None, f"{path} has no library name")
        libraries.append({"path": path, "name": name.group(1), "text": text})
    return libraries


def power_data(text):
    scalar = len(re.findall(r'(?:rise|fall)_power\s*\(\s*"?scalar"?\s*\)', text))
    tables = len(re.findall(r'(?:rise|fall)_power\s*\(', text)) - scalar
    voltages = dict((name, float(value)) for name, value in
                    re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)", text))
    return scalar, tables, voltages


def power_values(text):
    values = re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)", text)
    leakage = re.findall(r"cell_leakage_power\s*:\s*([^;]+);", text)
    return [value.strip() for value in values] + [value.strip() for value in leakage]


def model_rows(libraries, kit_folder):
    rows = []
    for library in libraries:
        scalar, tables, voltages = power_data(library["text"])
        need(scalar + tables > 0, f"{library['path']} holds no internal power")
        corner = re.search(r"_((?:typ|slow|fast)_[0-9p]+V(?:_[0-9p]+V)?_m?[0-9]+C)$", library["name"])
        row = {"name": library["name"], "corner": corner.group(1) if corner else "unknown", "scalar": scalar,
               "tables": tables, "voltages": voltages, "kit": ""}
        if library["name"].startswith("RM_"):
            kit_path = os.path.join(kit_folder, library["name"] + ".lib")
            need(os.path.isfile(kit_path), f"no kit Liberty {kit_path} to compare {library['path']} with")
            same = power_values(library["text"]) == power_values(read_text(kit_path))
            row["kit"] = "same power data as the kit's" if same else "power data differ from the kit's"
            row["sram"] = True
        rows.append(row)
    need(any(row.get("sram") for row in rows), "the power check read no SRAM model")
    return rows


# Per-instance power of the pads and SRAMs
def instance_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"missing or empty: {path}")
    pads = {}
    srams = []
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n")
        need(header == "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", f"{path}: not the power table")
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6, f"{path} line {line_number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            if not (cell.startswith("sg13g2_IOPad") or cell.startswith("RM_")):
                continue
            internal, switching, _, total = (number(value, f"{path} line {line_number}") * 1000.0
                                                   for value in fields[2:])
            if cell.startswith("RM_"):
                srams.append((name, cell, total))
                continue
            entry = pads.setdefault(cell, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += total
    need(pads and srams, f"{path} holds no pads or no SRAMs")
    return pads, sorted(srams)


# SRAM clock-pin energy from each macro's enable duty. A read or write enables the macro, so the
# duty of each state is that of its read or write enable alone, where the three duties add up. The macros
# have a second port for the BIST (A_BIST_*), which takes over while A_BIST_EN is high, so both ports count.
PORTS = ("A_", "A_BIST_")


def clock_energies(text, where, port):
    # Liberty's internal energy unit is the load unit times the voltage unit squared, here pJ
    need(re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I) is not None
         and re.search(r'voltage_unit\s*:\s*"1V"', text) is not None, f"{where}: units are not pF and V")
    start = re.search(rf"\bpin\s*\(\s*{port}CLK\s*\)", text)
    need(start is not None, f"{where} has no {port}CLK pin")
    end = re.search(r"\n\s*(?:pin|bus)\s*\(", text[start.end():])
    body = text[start.end():start.end() + end.start()] if end else text[start.end():]
    energies = {}
    for group in re.findall(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n", body, re.S):
        when = re.search(r'when\s*:\s*"([^"]+)"', group)
        values = re.findall(r'(?:rise|fall)_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([^)"]*)"?\s*\)', group)
        need(when is not None and values, f"{where}: unparsed {port}CLK power group")
        state = frozenset(term.strip() for term in when.group(1).split("&"))
        energies[state] = sum(number(value, where) for value in values)
    return energies


def sram_duty(folder, srams, libraries):
    path = os.path.join(folder, "activity", "activity.tcl")
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"missing or empty: {path}")
    pins = [port + pin for port in PORTS for pin in ("CLK", "MEN", "REN", "WEN")]
    wanted = {f"{name}.{pin}" for name, _, _ in srams for pin in pins}
    activity = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            found = re.match(r'set "::so::activity\((\S+?)\)" \{(\S+) (\S+)\}', line)
            if found and found.group(1) in wanted:
                activity[found.group(1)] = (number(found.group(2), path), number(found.group(3), path))
    missing = sorted(wanted - set(activity))
    need(not missing, f"{path} has no activity for {', '.join(missing[:3])}")
    rows = []
    for name, cell, total in srams:
        library = next((item for item in libraries if item["name"].startswith(cell + "_")), None)
        need(library is not None, f"the power check read no model of {cell}")
        row = {"name": name, "cell": cell, "signoff_mw": total, "read": 0.0, "write": 0.0, "duty_mw": 0.0}
        for port in PORTS:
            energies = clock_energies(library["text"], library["path"], port)
            enable, read, write = (activity[f"{name}.{port}{pin}"][1] for pin in ("MEN", "REN", "WEN"))
            rises = activity[f"{name}.{port}CLK"][0] / 2.0
            read_state = frozenset({f"{port}MEN", f"{port}REN", f"!{port}WEN"})
            write_state = frozenset({f"{port}MEN", f"!{port}REN", f"{port}WEN"})
            need(read_state in energies and write_state in energies, f"{library['path']}: no {port} read or write energy")
            row["read"] += read
            row["write"] += write
            if row["duty_mw"] is None or abs(enable - read - write) >= 0.005:
                row["duty_mw"] = None
                continue
            row["duty_mw"] += rises * (read * energies[read_state] + write * energies[write_state]) * 1e-9
        rows.append(row)
    return rows


# Drop maps
COLOURS = ((68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37))


def colour(share):
    share = min(max(share, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(share), len(COLOURS) - 2)
    part = share - low
    return tuple(int(round(a + (b - a) * part)) for a, b in zip(COLOURS[low], COLOURS[low + 1]))


def write_png(path, width, height, pixels, comment):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(points, outlines, scale_mv):
    die = outlines["die"]
    columns = int(math.ceil((die[2] - die[0]) / MAP_STEP_UM))
    rows = int(math.ceil((die[3] - die[1]) / MAP_STEP_UM))
    margin = 6
    legend = 14
    width = (columns + 2 * margin) * MAP_ZOOM
    height = (rows + 3 * margin + legend) * MAP_ZOOM
    pixels = bytearray([255]) * (width * height * 3)

    def put(x, y, rgb):
        for row in range(y * MAP_ZOOM, (y + 1) * MAP_ZOOM):
            offset = (row * width + x * MAP_ZOOM) * 3
            pixels[offset:offset + 3 * MAP_ZOOM] = bytes(rgb) * MAP_ZOOM

    def cell(x_um, y_um):
        return (margin + min(columns - 1, max(0, int((x_um - die[0]) / MAP_STEP_UM))),
                margin + rows - 1 - min(rows - 1, max(0, int((y_um - die[1]) / MAP_STEP_UM))))

    def frame(box, rgb):
        x0, y1 = cell(box[0], box[1])
        x1, y0 = cell(box[2], box[3])
        for x in range(x0, x1 + 1):
            put(x, y0, rgb)
            put(x, y1, rgb)
        for y in range(y0, y1 + 1):
            put(x0, y, rgb)
            put(x1, y, rgb)

    for y in range(margin, margin + rows):
        for x in range(margin, margin + columns):
            put(x, y, (232, 232, 232))
    worst = {}
    for x_um, y_um, drop in points:
        key = cell(x_um, y_um)
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    for (x, y), drop in worst.items():
        put(x, y, colour(drop * 1000.0 / scale_mv))
    for name, box in outlines.items():
        if name not in ("die", "core"):
            frame(box, (90, 90, 90))
    frame(outlines["core"], (40, 40, 40))
    frame(die, (0, 0, 0))

    # Colour scale under the map, ticks at each quarter
    top = 2 * margin + rows
    for x in range(columns):
        rgb = colour(x / (columns - 1))
        for y in range(top, top + legend - 4):
            put(margin + x, y, rgb)
    for quarter in range(5):
        x = margin + min(columns - 1, quarter * (columns - 1) // 4)
        for y in range(top + legend - 4, top + legend):
            put(x, y, (0, 0, 0))
    return width, height, pixels


# Generated text
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(value) for value in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(value) for value in row[1:])
    return lines + [""]


def kind_name(row, top_cut):
    layer, kind = row["layer"], row["kind"]
    if row["type"] == "CUT":
        names = {"stack": f"{layer}, stacks from the cell rails" if layer != top_cut
                 else f"{layer}, mesh crossings and strap ends",
                 "sram_strap": f"{layer}, SRAM grid",
                 "ring": f"{layer}, core ring corners",
                 "one_cut": f"{layer}, where the layout has no via (taken as one cut)"}
    else:
        names = {"strap": "Metal5 SRAM straps" if layer == "Metal5" else f"{layer} straps",
                 "ring": f"Core ring, {layer}",
                 "pad_link": f"Ring to pad links, {layer}",
                 "pad_pin": f"Pad cells and bond pads, {layer}",
                 "rail": f"{layer} cell rails and pins",
                 "sram_pin": f"SRAM supply pins, {layer}",
                 "landing": f"Via landings, {layer}",
                 "outside": f"Outside the layout's shapes, {layer} (minimum width)"}
    return names.get(kind, f"{layer}, {kind}")


KIND_ORDER = ("strap", "ring", "pad_link", "pad_pin", "sram_pin", "rail", "sram_strap", "stack", "landing", "one_cut",
              "outside")


# Everything of one scenario, read and checked against itself before any table is written
def read_scenario(folder, figures_path, log_path, sram_lib):
    report = read_report(folder)
    figures = report["figures"]
    window = activity_window(report, folder)
    logs = {rail: solver_log(folder, rail) for rail in RAILS}
    voltages = {rail: read_voltages(folder, rail, logs[rail]["supply"]) for rail in RAILS}
    libraries = power_libraries(folder)
    models = model_rows(libraries, sram_lib)
    pads, srams = instance_power(folder)
    sram_rows = sram_duty(folder, srams, libraries)
    checked = read_figures(figures_path, log_path)
    power = checked["power"]
    where = f"{window['label']} ({folder})"

    core_mw = figures["power_mw"] - figures["pad_power_mw"]
    need(abs(core_mw - power["core_mw"]) < 0.01, f"{where}: the check's core power is not the report's")
    need(power["run"] == window["run"] and power["mode"] == window["mode"],
         f"{where}: the check's table is of the run {power['run']}, mode {power['mode']}")
    parts_mw = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                              "macro_power_mw"))
    need(abs(parts_mw - core_mw) < 0.01 * core_mw, f"{where}: core power {core_mw:.2f} mW is not the sum of its parts")
    pad_sum = sum(entry[3] for entry in pads.values())
    need(abs(pad_sum - figures["pad_power_mw"]) < 0.01 * figures["pad_power_mw"],
         f"{where}: pad cells give {pad_sum:.2f} mW against the report's {figures['pad_power_mw']:.2f} mW")
    sram_sum = sum(total for _, _, total in srams)
    need(abs(sram_sum - figures["macro_power_mw"]) < 0.01 * figures["macro_power_mw"],
         f"{where}: SRAMs give {sram_sum:.2f} mW against the report's {figures['macro_power_mw']:.2f} mW")
    for rail in RAILS:
        need(abs(logs[rail]["power"] * 1000.0 - core_mw) < 0.01 * core_mw,
             f"{where}: the solver's {rail} power is not the core power")
        worst_mv = max(drop for _, _, drop in voltages[rail]) * 1000.0
        need(abs(worst_mv - checked["drops"][rail]["mv"]) < 0.02 * checked["drops"][rail]["mv"] + 0.01,
             f"{where}: {rail} voltage map's worst drop {worst_mv:.2f} mV is not the report's")
    need(logs["VDD"]["supply"] > 0, f"{where}: VDD supply of 0 V")
    length = window["end"] - window["start"]
    need(length > 0, f"{where}: empty window")
    average_mw = figures["workload_energy_nj"] / length * 1000.0
    need(abs(average_mw - figures["power_mw"]) < 0.01 * figures["power_mw"],
         f"{where}: the window's energy does not give the report's power")

    known = [row for row in sram_rows if row["duty_mw"] is not None]
    duty_sum = sum(row["duty_mw"] for row in known)
    signoff_sum = sum(row["signoff_mw"] for row in known)
    return {"folder": folder, "figures": figures, "window": window, "voltages": voltages, "models": models,
            "pads": pads, "sram_rows": sram_rows, "checked": checked, "core_mw": core_mw, "length": length,
            "supply": logs["VDD"]["supply"], "known": len(known), "duty_sum": duty_sum, "signoff_sum": signoff_sum,
            "extra_mw": max(0.0, duty_sum - signoff_sum),
            "internal_mw": sum(entry[1] for entry in pads.values()),
            "board_mw": sum(entry[2] for cell, entry in pads.items() if "Out" in cell)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", nargs=3, action="append", required=True, metavar=("SIGNOFF", "FIGURES", "LOG"),
                        help="a sign-off folder, the density check's table of it and that check's log")
    parser.add_argument("--run", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    folders = [folder.rstrip("/") for folder, _, _ in options.scenario]
    for folder in folders:
        need(os.path.isdir(folder), f"missing sign-off folder: {folder}")
    need(len(folders) == len(SCENARIOS), f"{len(folders)} sign-off folders given, one for each of "
                                         f"{len(SCENARIOS)} scenarios needed")
    need(re.fullmatch(r"[a-z][a-z-]*-[0-9]+( layout)?", options.run) is not None,
         f"run name {options.run!r} is not a run of runs/ (such as signoff-05, or signoff-04 layout)")
    run = options.run

    scenarios = [read_scenario(folder, figures, log, options.sram_lib)
                 for folder, (_, figures, log) in zip(folders, options.scenario)]
    keys = [scenario["window"]["key"] for scenario in scenarios]
    need(sorted(keys) == sorted(value["key"] for value in SCENARIOS.values()),
         f"the folders hold the scenarios {', '.join(keys)}, not one of each")
    order = [value["key"] for value in SCENARIOS.values()]
    scenarios.sort(key=lambda scenario: order.index(scenario["window"]["key"]))
    for scenario in scenarios:
        scenario["name"] = f"{run}, {scenario['window']['label']} scenario"
        scenario["short"] = scenario["window"]["label"]

    # Both runs must share their models, supply and bars
    first = scenarios[0]
    peak = max(scenarios, key=lambda scenario: scenario["core_mw"])
    factor = first["checked"]["power"]["scale"]
    for scenario in scenarios[1:]:
        need([(row["name"], row["corner"], row["kit"]) for row in scenario["models"]]
             == [(row["name"], row["corner"], row["kit"]) for row in first["models"]],
             f"the two scenarios' power checks read different models")
        need(abs(scenario["supply"] - first["supply"]) < 1e-6, "the two scenarios have different supplies")
    for scenario in scenarios:
        power = scenario["checked"]["power"]
        need(power["scale"] == factor and power["drop_limit_pct"] == first["checked"]["power"]["drop_limit_pct"]
             and power["density_limit"] == first["checked"]["power"]["density_limit"],
             "the two density checks have different bars")
    limits = first["checked"]["power"]
    supply = first["supply"]
    peak_bar_mw = peak["core_mw"] * factor
    folder_text = " and ".join(scenario["folder"] for scenario in scenarios)
    source = f"Generated by scripts/power_report.py from {folder_text} ({run}); do not edit."
    labels = [scenario["short"] for scenario in scenarios]
    outputs = {}

    # Models
    models = first["models"]
    rows = []
    for row in models:
        data = (f"{row['scalar']} scalar energies a toggle" if row["tables"] == 0
                else f"{row['tables']} tables, {row['scalar']} scalar")
        rows.append([f"``{row['name']}``", f"``{row['corner']}``", data, row["kit"] or "the platform's own file"])
    corners = sorted(set(row["corner"] for row in models))
    scalar_srams = all(row["tables"] == 0 for row in models if row.get("sram"))
    typical_only = all(corner.startswith("typ") for corner in corners)
    lines = [f".. {source}", ""]
    lines += table(["Liberty library", "corner", "internal power", "file"], rows, [46, 18, 20, 16])
    reasons = []
    if typical_only:
        reasons.append(f"every view is taken at the typical corner (``{', '.join(corners)}``)")
    if scalar_srams:
        reasons.append("the SRAM models give one energy for each pin toggle, with no dependence on slew or load, "
                       "and no per-rail split")
    if reasons:
        lines += [f"So every power, drop and current figure of {run} is an estimate, in both scenarios: "
                  + ", and ".join(reasons) + ".", ""]
    outputs["models.rst"] = lines
    estimate = " (estimate)" if reasons else ""

    # Windows
    rows = [
        ["bench run"] + [f"``{s['window']['run']}``, seed {s['window']['seed']}, on the final netlist" for s in scenarios],
        ["mode"] + [f"``{s['window']['mode']}``" for s in scenarios],
        ["window"] + [f"``{s['window']['window'][0]}`` to ``{s['window']['window'][1]}``, {s['window']['start']:.0f} "
                      f"to {s['window']['end']:.0f} ns of the run's {s['window']['run_end']:.0f} ns" for s in scenarios],
        ["length"] + [f"{s['length']:.0f} ns: {s['length'] / s['window']['periods']['host_clk']:.0f} host cycles, "
                      f"{s['length'] / s['window']['periods']['core_clk']:.0f} core cycles" for s in scenarios],
        ["energy in the window"] + [f"{s['figures']['workload_energy_nj']:.1f} nJ" for s in scenarios],
        ["average power, whole chip"] + [f"{s['figures']['power_mw']:.1f} mW at ``{s['window']['corner']}``"
                                         for s in scenarios],
        ["sign-off folder"] + [f"``{s['folder']}``" for s in scenarios],
    ]
    lines = [f".. {source}", ""]
    lines += table(["quantity"] + labels, rows, [22, 39, 39])
    outputs["window.rst"] = lines

    # Power per rail, and at 1.25 times the higher of the two
    io_volts = None
    for row in models:
        io_volts = row["voltages"].get("iovdd", io_volts)
    need(io_volts, "no pad Liberty with an iovdd voltage")
    header = ["rail"]
    for label in labels:
        header += [f"{label} (mW)", f"{label} (mA)"]
    rows = []
    for rail in ("VDD", "VSS"):
        row = [f"{rail}, core"]
        for s in scenarios:
            row += [f"{s['core_mw']:.1f}", f"{s['core_mw'] / supply:.1f}"]
        rows.append(row)
    row = [f"IOVDD, switching of the output and bidirectional pads ({io_volts:.1f} V)"]
    for s in scenarios:
        row += [f"{s['board_mw']:.1f}", f"{s['board_mw'] / io_volts:.1f}"]
    rows.append(row)
    row = ["pad cells' internal power, VDD and IOVDD together"]
    for s in scenarios:
        row += [f"{s['internal_mw']:.1f}", ""]
    rows.append(row)
    lines = [f".. {source}", ""]
    lines += table(header, rows, [36] + [16] * (2 * len(scenarios)))
    lines += [f"The {peak['short']} draws the higher core power, {peak['core_mw']:.1f} mW{estimate}. At {factor:g} "
              f"times that, where the specification's bars apply, the core takes {peak_bar_mw:.1f} mW, "
              f"{peak_bar_mw / supply:.1f} mA on each core rail.", ""]
    outputs["rails.rst"] = lines

    # Power per group
    groups = (("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
              ("logic", "combinational_power_mw"), ("nine SRAMs", "macro_power_mw"))
    rows = [[name] + [f"{s['figures'][key]:.1f}" for s in scenarios] for name, key in groups]
    rows.append(["core, without the pad cells"] + [f"{s['core_mw']:.1f}" for s in scenarios])
    rows.append(["pad cells"] + [f"{s['figures']['pad_power_mw']:.1f}" for s in scenarios])
    rows.append(["whole chip"] + [f"{s['figures']['power_mw']:.1f}" for s in scenarios])
    lines = [f".. {source}", ""]
    lines += table(["group"] + [f"{label} (mW)" for label in labels], rows, [40, 30, 30])
    outputs["groups.rst"] = lines

    # Pad cells
    cells = sorted(set(cell for s in scenarios for cell in s["pads"]))
    header = ["pad cell", "count"]
    for label in labels:
        header += [f"{label}, internal (mW)", f"{label}, switching (mW)"]
    rows = []
    for cell in cells:
        counts = set(s["pads"].get(cell, [0])[0] for s in scenarios)
        need(len(counts) == 1, f"the scenarios count different numbers of {cell}")
        row = [f"``{cell}``", counts.pop()]
        for s in scenarios:
            entry = s["pads"].get(cell, [0, 0.0, 0.0, 0.0])
            row += [f"{entry[1]:.2f}", f"{entry[2]:.2f}"]
        rows.append(row)
    lines = [f".. {source}", ""]
    lines += table(header, rows, [32, 8] + [15] * (2 * len(scenarios)))
    outputs["pads.rst"] = lines

    # SRAMs
    names = [row["name"] for row in first["sram_rows"]]
    for s in scenarios[1:]:
        need([row["name"] for row in s["sram_rows"]] == names, "the scenarios list different SRAMs")
    header = ["SRAM instance", "macro"]
    for label in labels:
        header += [f"{label}: sign-off (mW)", f"{label}: read and write duty (%)", f"{label}: from the duty (mW)"]
    rows = []
    for index, name in enumerate(names):
        row = [f"``{name.replace('u_core.', '').replace('.u_macro', '')}``", f"``{first['sram_rows'][index]['cell']}``"]
        for s in scenarios:
            entry = s["sram_rows"][index]
            row += [f"{entry['signoff_mw']:.2f}", f"{entry['read'] * 100:.1f} and {entry['write'] * 100:.1f}",
                    "n/a" if entry["duty_mw"] is None else f"{entry['duty_mw']:.2f}"]
        rows.append(row)
    row = ["all nine", ""]
    for s in scenarios:
        row += [f"{sum(entry['signoff_mw'] for entry in s['sram_rows']):.2f}", "", f"{s['duty_sum']:.2f}"]
    rows.append(row)
    lines = [f".. {source}", ""]
    lines += table(header, rows, [16, 24] + [10] * (3 * len(scenarios)))
    for s in scenarios:
        lines += [f"In the {s['short']}, for the {s['known']} SRAMs whose enable duty is the sum of their read and "
                  f"write duties, the read and write energies alone give {s['duty_sum']:.2f} mW{estimate} against "
                  f"sign-off's {s['signoff_sum']:.2f} mW for the whole macros, {s['extra_mw']:.2f} mW more, so the "
                  f"core would draw {s['core_mw'] + s['extra_mw']:.1f} mW.", ""]
    outputs["srams.rst"] = lines

    # Static drop: each scenario at its own power and at 1.25 times that
    rows = []
    for rail in RAILS:
        for s in scenarios:
            drop = s["checked"]["drops"][rail]
            scaled = drop["percent"] * factor
            rows.append([rail, s["short"], f"{s['core_mw']:.1f}", f"{drop['percent']:.3f} ({drop['mv']:.2f} mV)",
                         f"{scaled:.3f} ({drop['mv'] * factor:.2f} mV)", f"{limits['drop_limit_pct']:.1f}",
                         "pass" if scaled <= limits["drop_limit_pct"] else "over", drop["place"]])
    lines = [f".. {source}", ""]
    lines += table(["rail", "scenario", "core power (mW)", "drop at that power (%)", f"drop at {factor:g} x (%)",
                    "bar (%)", "result", "worst node (instance, um)"], rows, [6, 12, 10, 16, 16, 6, 6, 28])
    lines += [f"Percentages are of the {supply:.2f} V supply of the corner{estimate}. The solver leaves out the pad "
              f"cells' own current."]
    for s in scenarios:
        worst_pct = max(s["checked"]["drops"][rail]["percent"] for rail in RAILS) * factor
        bound_mw = s["core_mw"] + s["extra_mw"] + s["internal_mw"]
        lines[-1] += (f" If in the {s['short']} the SRAMs drew the {s['extra_mw']:.2f} mW more that their enable "
                      f"duty gives, all {s['internal_mw']:.1f} mW of the pad cells' internal power came from VDD, and "
                      f"the map scaled with that {bound_mw:.1f} mW, which overstates the drop, the worst rail would "
                      f"reach {worst_pct * bound_mw / s['core_mw']:.2f}% at {factor:g} times.")
    lines += [""]
    outputs["drop.rst"] = lines

    scale_mv = max(max(drop for _, _, drop in s["voltages"][rail]) for s in scenarios for rail in RAILS) * 1000.0
    need(scale_mv > 0, "no drop on either rail")
    lines = [f".. {source}", ""]
    lines += [f"The maps show the static drop on VDD (left) and VSS (right) at each scenario's own power, {run}"
              f"{estimate}. Each pixel is the worst node of a {MAP_STEP_UM:g} um square, on one scale for all four "
              f"maps from 0 mV (dark blue) to {scale_mv:.2f} mV (yellow), with a tick at each quarter of the scale. "
              f"The SRAMs and the core are outlined, and light grey squares hold no cell.", ""]
    outputs["maps.rst"] = lines

    # Current density, each scenario at 1.25 times its own power
    def key_of(row):
        return (row["layer"], row["kind"])

    found = {}
    layer_order = []
    for s in scenarios:
        for row in s["checked"]["density"]:
            found.setdefault(key_of(row), {})[s["short"]] = row
            if row["layer"] not in layer_order:
                layer_order.append(row["layer"])
    layer_order.reverse()
    top_cut = [row["layer"] for row in peak["checked"]["density"] if row["type"] == "CUT"][-1]
    ordered = sorted(found, key=lambda key: (layer_order.index(key[0]),
                                             KIND_ORDER.index(key[1]) if key[1] in KIND_ORDER else len(KIND_ORDER)))
    rows = []
    for key in ordered:
        entries = found[key]
        sample = next(iter(entries.values()))
        unit = "mA a cut" if sample["type"] == "CUT" else "mA/um"
        worst = max(entries.items(), key=lambda item: item[1]["ratio"])
        rows.append([kind_name(sample, top_cut), f"{sample['limit']:g} {unit}",
                     max(entry["items"] for entry in entries.values())]
                    + [f"{entries[label]['ratio'] * 100:.1f}" if label in entries else "none" for label in labels]
                    + ["pass" if worst[1]["ratio"] <= limits["density_limit"] else "over",
                       f"{worst[0]}: {worst[1]['text']}"])
    overall = max(((s, row) for s in scenarios for row in s["checked"]["density"]), key=lambda pair: pair[1]["ratio"])
    lines = [f".. {source}", ""]
    lines += table(["layer and shapes", "DC limit", "items"] + [f"{label} (% of limit)" for label in labels]
                   + ["result", "worst item"], rows, [24, 9, 8] + [9] * len(labels) + [7, 34])
    lines += [f"Each scenario's currents are taken at {factor:g} times its own power. The bar is {limits['density_limit'] * 100:.0f}% of the limit, and the worst item is at "
              f"{overall[1]['ratio'] * 100:.1f}%{estimate} ({kind_name(overall[1], top_cut)}, {overall[0]['name']}). "
              f"Items are the solver's segments, or for a via layer its via arrays, and the count is the larger of "
              f"the two scenarios'.", ""]
    outputs["density.rst"] = lines

    # Written only once every input has been read
    os.makedirs(options.out, exist_ok=True)
    for name, content in outputs.items():
        with open(os.path.join(options.out, name), "w") as handle:
            handle.write("\n".join(content).rstrip("\n") + "\n")
    for s in scenarios:
        for rail in RAILS:
            width, height, pixels = drop_map(s["voltages"][rail], s["checked"]["outlines"], scale_mv)
            write_png(os.path.join(options.out, f"{rail}_{s['window']['key']}.png"), width, height, pixels,
                      f"{source} Static drop on {rail}, {s['name']}, 0 to {scale_mv:.2f} mV.")
    print(f"power_report: {len(outputs)} tables and {len(RAILS) * len(scenarios)} drop maps in {options.out} "
          f"from {run}, {' and '.join(labels)} scenarios")


if __name__ == "__main__":
    try:
        main()
    except (Unusable, OSError) as error:
        print(f"FAIL  {error}")
        print("power_report: can't run")
        sys.exit(1)
