# ----------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The technology file names the tech LEF by a relative path, so every LEF is
# given here by its full path and the technology only supplies the layer map.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL: {args.def_file} holds no cell {args.top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)

for gds in args.gds:
    layout.read(gds)

# Library cells that the design does not place become top cells of their own.
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

empty = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            empty.append(name)
if empty:
    sys.exit("FAIL: no layout for " + " ".join(empty))

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"wrote {args.out}: {len(used)} masters, top {args.top}")
