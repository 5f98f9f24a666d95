# Tables and drop maps for doc/power_integrity.rst, from one sign-off run

import argparse
import json
import math
import os
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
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
                 "macro_power_mw", "workload_energy_nj", "bench_storm_start_ns", "bench_storm_end_ns",
                 "period_core_clk_ns", "period_host_clk_ns"):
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

    # The window must be the bench's miss storm, run with the storm as the bench defines it
    figures = report["figures"]
    need(abs(window[0] - figures["bench_storm_start_ns"]) < 1.0 and abs(window[1] - figures["bench_storm_end_ns"]) < 1.0,
         f"activity window {window[0]:.0f} to {window[1]:.0f} ns is not the miss storm "
         f"({figures['bench_storm_start_ns']:.0f} to {figures['bench_storm_end_ns']:.0f} ns)")
    log = read_text(os.path.join(folder, "activity", "run.log"))
    command = read_text(os.path.join(folder, "activity", "run.log.cmd"))
    need(re.search(r"^BENCH PASS$", log, re.M) is not None, "the activity run did not pass its bench")
    storm = {}
    for name in ("storm_start_ns", "storm_end_ns"):
        found = re.search(rf"^FIGURE {name} (\S+)$", log, re.M)
        need(found is not None, f"activity/run.log prints no FIGURE {name}")
        storm[name] = number(found.group(1), f"FIGURE {name}")
    need(abs(storm["storm_start_ns"] - window[0]) < 1.0 and abs(storm["storm_end_ns"] - window[1]) < 1.0,
         "the activity run's storm is not the report's window")
    plusargs = re.findall(r"\+(\S+)", command)
    need(all(part in plusargs for part in run.split(",")), f"activity/run.log.cmd does not run {run}")
    for name in ("storm_misses", "resident_lines", "requests"):
        need(not any(argument.startswith(name + "=") for argument in plusargs),
             f"the activity run sets {name}, so the storm is not the one that the document describes")
    found = re.search(r"^NOTE run \S+ seed (\d+)", log, re.M)
    need(found is not None, "activity/run.log names no seed")
    return {"start": window[0], "end": window[1], "run_end": window[2], "run": run, "mode": mode,
            "corner": corner, "seed": found.group(1)}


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
        if fields[0] == "power" and len(fields) == 8:
            table["power"] = {"core_mw": number(fields[1], where), "total_mw": number(fields[2], where),
                              "pad_mw": number(fields[3], where), "corner": fields[4],
                              "scale": number(fields[5], where), "drop_limit_pct": number(fields[6], where),
                              "density_limit": number(fields[7], where)}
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
# duty of each state is that of its read or write enable alone, where the three duties add up.
def clock_energies(text, where):
    # Liberty's internal energy unit is the load unit times the voltage unit squared, here pJ
    need(re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I) is not None
         and re.search(r'voltage_unit\s*:\s*"1V"', text) is not None, f"{where}: units are not pF and V")
    start = re.search(r"\bpin\s*\(\s*A_CLK\s*\)", text)
    need(start is not None, f"{where} has no A_CLK pin")
    end = re.search(r"\n\s*(?:pin|bus)\s*\(", text[start.end():])
    body = text[start.end():start.end() + end.start()] if end else text[start.end():]
    energies = {}
    for group in re.findall(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n", body, re.S):
        when = re.search(r'when\s*:\s*"([^"]+)"', group)
        values = re.findall(r'(?:rise|fall)_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([^)"]*)"?\s*\)', group)
        need(when is not None and values, f"{where}: unparsed A_CLK power group")
        state = frozenset(term.strip() for term in when.group(1).split("&"))
        energies[state] = sum(number(value, where) for value in values)
    return energies


def sram_duty(folder, srams, libraries):
    path = os.path.join(folder, "activity", "activity.tcl")
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"missing or empty: {path}")
    pins = ("A_CLK", "A_MEN", "A_REN", "A_WEN")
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
        energies = clock_energies(library["text"], library["path"])
        enable, read, write = (activity[f"{name}.{pin}"][1] for pin in pins[1:])
        rises = activity[f"{name}.A_CLK"][0] / 2.0
        read_state = frozenset({"A_MEN", "A_REN", "!A_WEN"})
        write_state = frozenset({"A_MEN", "!A_REN", "A_WEN"})
        need(read_state in energies and write_state in energies, f"{library['path']}: no read or write energy")
        duty_mw = None
        if abs(enable - read - write) < 0.005:
            duty_mw = rises * (read * energies[read_state] + write * energies[write_state]) * 1e-9
        rows.append({"name": name, "cell": cell, "signoff_mw": total, "read": read, "write": write,
                     "duty_mw": duty_mw})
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    folder = options.signoff.rstrip("/")
    need(os.path.isdir(folder), f"missing sign-off folder: {folder}")
    need(re.fullmatch(r"[a-z][a-z-]*-[0-9]+", options.run) is not None,
         f"run name {options.run!r} is not a run of runs/ (such as signoff-03)")
    run = options.run

    report = read_report(folder)
    figures = report["figures"]
    window = activity_window(report, folder)
    logs = {rail: solver_log(folder, rail) for rail in RAILS}
    voltages = {rail: read_voltages(folder, rail, logs[rail]["supply"]) for rail in RAILS}
    libraries = power_libraries(folder)
    models = model_rows(libraries, options.sram_lib)
    pads, srams = instance_power(folder)
    sram_rows = sram_duty(folder, srams, libraries)
    checked = read_figures(options.figures, options.log)
    power = checked["power"]
    scale = power["scale"]
    source = f"Generated by scripts/power_report.py from {folder} (run {run}); do not edit."
    outputs = {}

    # Figures must agree with one another before any is written
    core_mw = figures["power_mw"] - figures["pad_power_mw"]
    need(abs(core_mw - power["core_mw"]) < 0.01, "the check's core power is not the report's")
    parts_mw = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                              "macro_power_mw"))
    need(abs(parts_mw - core_mw) < 0.01 * core_mw, f"core power {core_mw:.2f} mW is not the sum of its parts")
    pad_sum = sum(entry[3] for entry in pads.values())
    need(abs(pad_sum - figures["pad_power_mw"]) < 0.01 * figures["pad_power_mw"],
         f"pad cells give {pad_sum:.2f} mW against the report's {figures['pad_power_mw']:.2f} mW")
    sram_sum = sum(total for _, _, total in srams)
    need(abs(sram_sum - figures["macro_power_mw"]) < 0.01 * figures["macro_power_mw"],
         f"SRAMs give {sram_sum:.2f} mW against the report's {figures['macro_power_mw']:.2f} mW")
    for rail in RAILS:
        need(abs(logs[rail]["power"] * 1000.0 - core_mw) < 0.01 * core_mw,
             f"the solver's {rail} power is not the core power")
        worst_mv = max(drop for _, _, drop in voltages[rail]) * 1000.0
        need(abs(worst_mv - checked["drops"][rail]["mv"]) < 0.02 * checked["drops"][rail]["mv"] + 0.01,
             f"{rail} voltage map's worst drop {worst_mv:.2f} mV is not the report's")
    supply = logs["VDD"]["supply"]
    need(supply > 0, "VDD supply of 0 V")

    # Models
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
        lines += [f"So every power, drop and current figure of run {run} is an estimate: "
                  + ", and ".join(reasons) + ".", ""]
    outputs["models.rst"] = lines
    estimate = " (estimate)" if reasons else ""

    # Peak window
    length = window["end"] - window["start"]
    average_mw = figures["workload_energy_nj"] / length * 1000.0
    need(abs(average_mw - figures["power_mw"]) < 0.01 * figures["power_mw"],
         "the window's energy does not give the report's power")
    lines = [f".. {source}", ""]
    lines += table(["quantity", "value"], [
        ["bench run", f"``{window['run']}``, seed {window['seed']}, on the final netlist"],
        ["window", f"{window['start']:.0f} to {window['end']:.0f} ns of the run's {window['run_end']:.0f} ns"],
        ["length", f"{length:.0f} ns: {length / figures['period_host_clk_ns']:.0f} host cycles, "
                   f"{length / figures['period_core_clk_ns']:.0f} core cycles"],
        ["energy in the window", f"{figures['workload_energy_nj']:.1f} nJ"],
        ["average power", f"{average_mw:.1f} mW in mode {window['mode']}, corner ``{window['corner']}``"],
    ], [30, 70])
    outputs["window.rst"] = lines

    # Power per rail
    io_volts = None
    for row in models:
        io_volts = row["voltages"].get("iovdd", io_volts)
    need(io_volts, "no pad Liberty with an iovdd voltage")
    board_mw = sum(entry[2] for cell, entry in pads.items() if "Out" in cell)
    internal_mw = sum(entry[1] for entry in pads.values())
    rows = [
        ["VDD, core", f"{core_mw:.1f}", f"{core_mw / supply:.1f}", f"{core_mw * scale:.1f}",
         f"{core_mw * scale / supply:.1f}"],
        ["VSS, core", f"{core_mw:.1f}", f"{core_mw / supply:.1f}", f"{core_mw * scale:.1f}",
         f"{core_mw * scale / supply:.1f}"],
        [f"IOVDD, switching of the output and bidirectional pads ({io_volts:.1f} V)", f"{board_mw:.1f}",
         f"{board_mw / io_volts:.1f}", "", ""],
        ["pad cells' internal power, VDD and IOVDD together", f"{internal_mw:.1f}", "", "", ""],
    ]
    lines = [f".. {source}", ""]
    lines += table(["rail", "power (mW)", "current (mA)", f"power at {scale:g} x (mW)",
                    f"current at {scale:g} x (mA)"], rows, [40, 15, 15, 15, 15])
    lines += [f"The core's {core_mw:.1f} mW{estimate} splits into {figures['clock_power_mw']:.1f} mW in the clock network, "
              f"{figures['sequential_power_mw']:.1f} mW in registers, {figures['combinational_power_mw']:.1f} mW in "
              f"logic and {figures['macro_power_mw']:.1f} mW in the nine SRAMs. The pad cells draw "
              f"{figures['pad_power_mw']:.1f} mW more, {figures['power_mw']:.1f} mW in all.", ""]
    outputs["rails.rst"] = lines
    lines = [f".. {source}", ""]
    lines += table(["pad cell", "count", "internal (mW)", "switching (mW)", "total (mW)"],
                   [[f"``{cell}``", entry[0], f"{entry[1]:.2f}", f"{entry[2]:.2f}", f"{entry[3]:.2f}"]
                    for cell, entry in sorted(pads.items())], [40, 12, 16, 16, 16])
    outputs["pads.rst"] = lines

    lines = [f".. {source}", ""]
    lines += table(["SRAM instance", "macro", "sign-off (mW)", "read duty (%)", "write duty (%)",
                    "read and write energy from the duty (mW)"],
                   [[f"``{row['name']}``", f"``{row['cell']}``", f"{row['signoff_mw']:.2f}", f"{row['read'] * 100:.1f}",
                     f"{row['write'] * 100:.1f}", "n/a" if row["duty_mw"] is None else f"{row['duty_mw']:.2f}"]
                    for row in sram_rows], [30, 30, 10, 10, 10, 10])
    known = [row for row in sram_rows if row["duty_mw"] is not None]
    duty_sum = sum(row["duty_mw"] for row in known)
    signoff_sum = sum(row["signoff_mw"] for row in known)
    extra_mw = max(0.0, duty_sum - signoff_sum)
    lines += [f"For the {len(known)} SRAMs whose enable duty is the sum of their read and write duties, the read and "
              f"write energies alone give {duty_sum:.2f} mW{estimate} against sign-off's {signoff_sum:.2f} mW for the whole "
              f"macros, {extra_mw:.2f} mW more, so the core would draw {core_mw + extra_mw:.1f} mW.", ""]
    outputs["srams.rst"] = lines

    # Static drop
    rows = []
    for rail in RAILS:
        drop = checked["drops"][rail]
        scaled = drop["percent"] * scale
        rows.append([rail, f"{drop['percent']:.3f} ({drop['mv']:.2f} mV)",
                     f"{scaled:.3f} ({drop['mv'] * scale:.2f} mV)", f"{power['drop_limit_pct']:.1f}",
                     "pass" if scaled <= power["drop_limit_pct"] else "over", drop["place"]])
    lines = [f".. {source}", ""]
    lines += table(["rail", f"drop at {core_mw:.1f} mW (%)", f"drop at {scale:g} x (%)", "bar (%)", "result",
                    "worst node (instance, um)"], rows, [8, 20, 20, 8, 8, 36])
    worst_pct = max(checked["drops"][rail]["percent"] for rail in RAILS) * scale
    bound_mw = core_mw + extra_mw + internal_mw
    lines += [f"Percentages are of the {supply:.2f} V supply of the corner, at {core_mw:.1f} mW in the core "
              f"and at {scale:g} times that{estimate}. The solver leaves out the pad cells' own current. If the "
              f"SRAMs drew the {extra_mw:.2f} mW that their enable duty gives, all {internal_mw:.1f} mW of the pad "
              f"cells' internal power came from VDD, and the whole map scaled with that {bound_mw:.1f} mW, which "
              f"overstates the drop, the worst rail would reach {worst_pct * bound_mw / core_mw:.2f}% at "
              f"{scale:g} times.", ""]
    outputs["drop.rst"] = lines

    scale_mv = max(max(drop for _, _, drop in voltages[rail]) for rail in RAILS) * 1000.0
    need(scale_mv > 0, "no drop on either rail")
    lines = [f".. {source}", ""]
    lines += [f"The maps show the static drop on VDD (left) and VSS (right) at {core_mw:.1f} mW, run {run}"
              f"{estimate}. Each pixel is the worst node of a {MAP_STEP_UM:g} um square, on one scale for both "
              f"rails from 0 mV (dark blue) to {scale_mv:.2f} mV (yellow), with a tick at each quarter of the "
              f"scale. At {scale:g} times the power every drop is {scale:g} times larger. The SRAMs and the core "
              f"are outlined, and light grey squares hold no cell.", ""]
    outputs["maps.rst"] = lines

    # Current density
    top_cut = [row["layer"] for row in checked["density"] if row["type"] == "CUT"][-1]
    order = []
    for row in checked["density"]:
        if row["layer"] not in order:
            order.append(row["layer"])
    order.reverse()
    ranked = sorted(checked["density"], key=lambda row: (order.index(row["layer"]),
                                                         KIND_ORDER.index(row["kind"]) if row["kind"] in KIND_ORDER
                                                         else len(KIND_ORDER)))
    rows = []
    for row in ranked:
        unit = "mA a cut" if row["type"] == "CUT" else "mA/um"
        rows.append([kind_name(row, top_cut), f"{row['limit']:g} {unit}", row["items"], f"{row['ratio'] * 100:.1f}",
                     "pass" if row["ratio"] <= power["density_limit"] else "over", row["text"]])
    worst = max(checked["density"], key=lambda row: row["ratio"])
    lines = [f".. {source}", ""]
    lines += table(["layer and shapes", "DC limit", "items", f"worst at {scale:g} x (% of limit)", "result",
                    "worst item"], rows, [26, 10, 8, 10, 8, 38])
    lines += [f"The bar is {power['density_limit'] * 100:.0f}% of the limit, and the worst item of run {run} is at "
              f"{worst['ratio'] * 100:.1f}%{estimate} ({kind_name(worst, top_cut)}). Items are the solver's "
              f"segments, or for a via layer its via arrays.", ""]
    outputs["density.rst"] = lines

    # Written only once every input has been read
    os.makedirs(options.out, exist_ok=True)
    for name, content in outputs.items():
        with open(os.path.join(options.out, name), "w") as handle:
            handle.write("\n".join(content).rstrip("\n") + "\n")
    for rail in RAILS:
        width, height, pixels = drop_map(voltages[rail], checked["outlines"], scale_mv)
        write_png(os.path.join(options.out, f"{rail}.png"), width, height, pixels,
                  f"{source} Static drop on {rail}, 0 to {scale_mv:.2f} mV.")
    print(f"power_report: {len(outputs)} tables and {len(RAILS)} drop maps in {options.out} from run {run}")


if __name__ == "__main__":
    try:
        main()
    except (Unusable, OSError) as error:
        print(f"FAIL  {error}")
        print("power_report: can't run")
        sys.exit(1)
