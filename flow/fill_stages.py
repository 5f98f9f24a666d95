"""Stage delays of the same paths on two extractions (without and with fill), from flow/fill_paths.tcl reports."""

import re
import sys

NUMBER = r"(-?\d+\.\d+)"
OUTPUT_LINE = re.compile(rf"^\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} [v^] (\S+) \((\S+)\)$")
INPUT_LINE = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} [v^] (\S+) \((\S+)\)$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)$")
SLACK_LINE = re.compile(rf"^\s+{NUMBER}\s+slack")


def read_paths(name):
    """Each path: its slack and its points (pin, cell, cap, slew, incr, time, net), in order."""
    paths = []
    points = []
    with open(name) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                points = []
                continue
            match = OUTPUT_LINE.match(line)
            if match:
                _, cap, slew, incr, time, pin, cell = match.groups()
                points.append({"pin": pin, "cell": cell, "cap": float(cap), "slew": float(slew),
                               "incr": float(incr), "time": float(time), "net": None})
                continue
            match = INPUT_LINE.match(line)
            if match:
                slew, incr, time, pin, cell = match.groups()
                points.append({"pin": pin, "cell": cell, "cap": None, "slew": float(slew),
                               "incr": float(incr), "time": float(time), "net": None})
                continue
            match = NET_LINE.match(line)
            if match and points:
                points[-1]["net"] = match.group(1)
                continue
            if "data arrival time" in line and points and not any(point.get("data_end") for point in points):
                points[-1]["data_end"] = True
                continue
            match = SLACK_LINE.match(line)
            if match:
                paths.append({"slack": float(match.group(1)), "points": points})
    return paths


def data_points(points):
    """The launch clock's points end at the register's clock pin; the capture clock's start after the data
    pin, the last point before the data arrival time."""
    ends = [index for index, point in enumerate(points) if point.get("data_end")]
    if len(ends) != 1:
        sys.exit("a path without one data arrival time")
    data_end = ends[0]
    clock_pins = [index for index in range(data_end) if points[index]["pin"].endswith("/CLK")]
    data_start = clock_pins[-1] if clock_pins else 0
    return data_start, data_end


unfilled, filled, out = sys.argv[1:4]
before = read_paths(unfilled)
after = read_paths(filled)
if not before or len(before) != len(after):
    sys.exit(f"{unfilled} and {filled} hold {len(before)} and {len(after)} paths")

with open(out, "w") as file:
    file.write("path\tslack_unfilled\tslack_filled\tpart\tpin\tcell\tnet\tcap_unfilled\tcap_filled\t"
               "slew_unfilled\tslew_filled\tstage_unfilled\tstage_filled\n")
    for number, (path_before, path_after) in enumerate(zip(before, after), 1):
        points_before = path_before["points"]
        points_after = path_after["points"]
        if [point["pin"] for point in points_before] != [point["pin"] for point in points_after]:
            sys.exit(f"path {number} takes other pins in the two reports")
        start, end = data_points(points_after)
        for index, (point_before, point_after) in enumerate(zip(points_before, points_after)):
            if point_after["cap"] is None:
                continue
            # A stage: the cell's delay plus the wire to the next pin
            following = index + 1
            stage_before = point_before["incr"] + (points_before[following]["incr"] if following < len(points_before) else 0)
            stage_after = point_after["incr"] + (points_after[following]["incr"] if following < len(points_after) else 0)
            if index < start:
                part = "launch_clock"
            elif index <= end:
                part = "data"
            else:
                part = "capture_clock"
            file.write(f"{number}\t{path_before['slack']:.4f}\t{path_after['slack']:.4f}\t{part}\t"
                       f"{point_after['pin']}\t{point_after['cell']}\t{point_after['net']}\t"
                       f"{point_before['cap']:.4f}\t{point_after['cap']:.4f}\t{point_before['slew']:.4f}\t"
                       f"{point_after['slew']:.4f}\t{stage_before:.4f}\t{stage_after:.4f}\n")
print(f"{len(after)} paths compared, written to {out}")
