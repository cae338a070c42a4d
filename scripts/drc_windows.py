# ----------------------------------------------------------------------------
# drc_windows.py : windows and markers of sign-off DRC draws
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import math
import os
import sys

import klayout.db as db

# Window grid
WINDOW = 10.0
SIGNAL_LAYERS = (21, 25, 35, 45)


def window_cell(path, die_width, die_height):
    columns = int(math.ceil(die_width / WINDOW - 1e-9))
    rows = int(math.ceil(die_height / WINDOW - 1e-9))
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in SIGNAL_LAYERS:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        sys.exit(f"FAIL: no signal layer in {path}")
    xs.sort()
    ys.sort()
    column = int(xs[len(xs) // 2] / (die_width / columns))
    row = int(ys[len(ys) // 2] / (die_height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        sys.exit(f"FAIL: {path} lies outside the {die_width} x {die_height} um die")
    return column, row


def draw_windows(folder, die_width, die_height):
    windows = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not windows:
        sys.exit(f"FAIL: no window GDS in {folder}/drc")
    return set(window_cell(path, die_width, die_height) for path in windows)


def markers(path):
    counts = collections.Counter()
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL: unparsed marker line in {path}: {line.strip()}")
            counts[fields[0]] += 1
    return counts


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="windows and markers of sign-off DRC draws")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of the draws")
    arguments = parser.parse_args()
    DIE_WIDTH, DIE_HEIGHT = arguments.die
    COLUMNS = int(math.ceil(DIE_WIDTH / WINDOW - 1e-9))
    ROWS = int(math.ceil(DIE_HEIGHT / WINDOW - 1e-9))

    draws = {}
    for folder in arguments.folders:
        cells = sorted(draw_windows(folder, DIE_WIDTH, DIE_HEIGHT))
        counts = markers(os.path.join(folder, "drc", "violations.txt"))
        draws[folder] = set(cells)
        print(f"draw {folder}: {len(cells)} windows of {COLUMNS * ROWS}, {sum(counts.values())} markers")
        for rule, count in counts.most_common():
            print(f"  {rule:16s} {count:6d}")
        print("  windows (column, row): " + " ".join(f"{c},{r}" for c, r in cells))

    union = set().union(*draws.values())
    print(f"union: {len(union)} of {COLUMNS * ROWS} windows ({COLUMNS} columns by {ROWS} rows)")
    unchecked = [(c, r) for c in range(COLUMNS) for r in range(ROWS) if (c, r) not in union]
    print("unchecked (column, row): " + (" ".join(f"{c},{r}" for c, r in unchecked) if unchecked else "none"))
