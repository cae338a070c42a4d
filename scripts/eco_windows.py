# ----------------------------------------------------------------------------
# eco_windows.py : DRC windows that an ECO touched, and which draws saw them
# ----------------------------------------------------------------------------

import argparse
import glob
import hashlib
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

WINDOW = 10.0
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
FILLER = re.compile(r"^(FILLER|TAP|DECAP)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_def(path):
    """Units, die, placed components and a digest and the points of each
    net's routing."""
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) for pair in POINT.findall(text) for value in pair]
                    die = (values[2] - values[0], values[3] - values[1])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            record.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(record)
            record = []
            if not body.startswith("- "):
                fail(f"unparsed {section} record in {path}: {body[:80]}")
            name = body.split()[1]
            if section == "components":
                match = re.search(r"\+ (PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                if match:
                    components[name] = (body.split()[2], float(match.group(2)), float(match.group(3)))
                continue
            routing = body.split("+ ROUTED", 1)
            if len(routing) == 1:
                nets[name] = (None, [])
                continue
            points = []
            last = None
            for x, y in POINT.findall(routing[1]):
                if last is not None:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                if x == "*" or y == "*":
                    fail(f"unparsed point in net {name} of {path}")
                last = (x, y)
                points.append((float(x), float(y)))
            nets[name] = (hashlib.sha256(routing[1].encode()).hexdigest(), points)
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    return units, die, components, nets


def window(x, y, units, columns, rows):
    column = min(int(x / units / WINDOW), columns - 1)
    row = min(int(y / units / WINDOW), rows - 1)
    return column, row


def segment_windows(points, units, columns, rows):
    """Every window that a net's wires pass through, from consecutive points
    of one straight wire."""
    cells = set()
    for index, (x, y) in enumerate(points):
        cells.add(window(x, y, units, columns, rows))
        if index == 0:
            continue
        x0, y0 = points[index - 1]
        if x0 != x and y0 != y:
            continue
        steps = int(max(abs(x - x0), abs(y - y0)) / units / WINDOW) + 1
        for step in range(steps + 1):
            fraction = step / steps
            cells.add(window(x0 + (x - x0) * fraction, y0 + (y - y0) * fraction, units, columns, rows))
    return cells


parser = argparse.ArgumentParser(description="DRC windows that an ECO touched, and which draws saw them")
parser.add_argument("--start", required=True, help="DEF before the ECO")
parser.add_argument("--eco", required=True, help="DEF after the ECO")
parser.add_argument("--windows", help="where to write the touched windows, one 'column,row' a line")
parser.add_argument("folders", nargs="*", help="sign-off output folders of DRC draws on the ECO's GDS")
arguments = parser.parse_args()

units, die, start_components, start_nets = read_def(arguments.start)
eco_units, eco_die, eco_components, eco_nets = read_def(arguments.eco)
if (units, die) != (eco_units, eco_die):
    fail("the two DEFs differ in units or die")
columns = int(math.ceil(die[0] / units / WINDOW - 1e-9))
rows = int(math.ceil(die[1] / units / WINDOW - 1e-9))

touched = {}
new_cells = [name for name, (master, _, _) in eco_components.items()
             if name not in start_components and not FILLER.match(master)]
for name in new_cells:
    _, x, y = eco_components[name]
    touched.setdefault(window(x, y, units, columns, rows), set()).add("cell")
changed_nets = [name for name, (digest, _) in eco_nets.items()
                if digest is not None and (name not in start_nets or start_nets[name][0] != digest)]
for name in changed_nets:
    for cell in segment_windows(eco_nets[name][1], units, columns, rows):
        touched.setdefault(cell, set()).add("net")
print(f"new cells: {len(new_cells)}; nets with new routing: {len(changed_nets)}")
print(f"touched windows: {len(touched)} of {columns * rows} ({columns} columns by {rows} rows)")
if arguments.windows:
    with open(arguments.windows, "w") as handle:
        for column, row in sorted(touched):
            handle.write(f"{column},{row} {'+'.join(sorted(touched[(column, row)]))}\n")

if arguments.folders:
    import drc_windows
    seen = set()
    for folder in arguments.folders:
        seen |= drc_windows.draw_windows(folder, die[0] / units, die[1] / units)
    unchecked = sorted(cell for cell in touched if cell not in seen)
    print(f"draws: {len(arguments.folders)}; touched windows checked: {len(touched) - len(unchecked)} of {len(touched)}")
    print("touched and unchecked (column, row): " + (" ".join(f"{c},{r}" for c, r in unchecked) if unchecked else "none"))
