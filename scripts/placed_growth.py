#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placed_growth.py : cells that the layout stages add and remove
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader
import netlist_reader

# Kinds of instance by master first, then by name; first match wins
KINDS = [
    ("macros",            "master", r"fake(ram|regfile)"),
    ("taps",              "name",   r"TAP_\d+$"),
    ("fill",              "master", r"FILLER"),
    ("tie cells",         "master", r"TIE(HI|LO)"),
    ("clock tree",        "name",   r"clkbuf_|clkload"),
    ("hold buffers",      "name",   r"hold\d+$"),
    ("port buffers",      "name",   r"(input|output)\d+$|port_buffer_"),
    ("scan output gates", "name",   r"u_scan_out_gate_\d+$"),
    ("repair cells",      "name",   r"(rebuffer|remap|split|gain|load_slew|max_cap|max_length|wire)\d+$"),
]

# Instances that the placed cell count leaves out
UNCOUNTED = {"macros", "taps", "fill"}


def read_def_components(path):
    components = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = match.group(2)
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return components


def kind_of(name, master, synthesized):
    for kind, field, pattern in KINDS:
        if re.match(pattern, master if field == "master" else name):
            if kind == "tie cells" and name in synthesized:
                return "synthesis"
            if kind == "macros" or name not in synthesized:
                return kind
    return "synthesis" if name in synthesized else "other"


def main():
    parser = argparse.ArgumentParser(description="Cells that each layout checkpoint adds and removes.")
    parser.add_argument("netlist", help="synthesized flat netlist")
    parser.add_argument("defs", nargs="+", help="DEF checkpoints in flow order")
    parser.add_argument("--platform", help="platform folder, for the cell areas of the last checkpoint")
    parser.add_argument("--macro", action="append", default=[], help="macro LEF name")
    args = parser.parse_args()
    masters = layout_reader.read_masters(layout_reader.platform_lefs(args.platform, args.macro)) if args.platform else None

    netlist = netlist_reader.read(args.netlist)
    synthesized = {name.replace("\\", ""): cell for name, (cell, _) in netlist.instances.items()}

    kinds = [kind for kind, _, _ in KINDS] + ["synthesis", "other"]
    previous = {name: cell for name, cell in synthesized.items()}
    previous_kind = {name: kind_of(name, cell, synthesized) for name, cell in previous.items()}
    swapped_total = 0

    def counted(table):
        return sum(1 for name in table if table[name] not in UNCOUNTED)

    print(f"{'Stage':<16} {'Counted':>8} {'Added':>7} {'Removed':>8} {'Swapped':>8}  Added and removed by kind")
    print(f"{'synthesis':<16} {counted(previous_kind):>8}")
    others = {}
    for path in args.defs:
        stage = os.path.basename(path).rsplit(".", 1)[0]
        components = read_def_components(path)
        current_kind = {name: kind_of(name, master, synthesized) for name, master in components.items()}
        added = [name for name in components if name not in previous]
        removed = [name for name in previous if name not in components]
        swapped = sum(1 for name in components if name in previous and components[name] != previous[name]
                      and re.match(r"DFF", previous[name]) and re.match(r"SDF", components[name]))
        swapped_total += swapped
        changes = []
        for kind in kinds:
            plus = sum(1 for name in added if current_kind[name] == kind)
            minus = sum(1 for name in removed if previous_kind[name] == kind)
            if plus or minus:
                changes.append(f"{kind} +{plus}/-{minus}")
        for name in added:
            if current_kind[name] == "other":
                others.setdefault(re.sub(r"\d+", "N", name), components[name])
        counted_added = sum(1 for name in added if current_kind[name] not in UNCOUNTED)
        counted_removed = sum(1 for name in removed if previous_kind[name] not in UNCOUNTED)
        print(f"{stage:<16} {counted(current_kind):>8} {counted_added:>7} {counted_removed:>8} {swapped:>8}  "
              + ", ".join(changes))
        previous, previous_kind = components, current_kind

    print()
    print(f"Composition of {os.path.basename(args.defs[-1])}")
    final = {}
    area = {}
    for name, kind in previous_kind.items():
        final[kind] = final.get(kind, 0) + 1
        if masters is not None:
            if previous[name] not in masters:
                sys.exit(f"FAIL: {previous[name]} of {name} is in no LEF read")
            width, height, _ = masters[previous[name]]
            area[kind] = area.get(kind, 0.0) + width * height
    gone = sum(1 for name, cell in synthesized.items()
               if name not in previous and kind_of(name, cell, synthesized) == "synthesis")
    for kind in kinds:
        if final.get(kind):
            note = " (not counted)" if kind in UNCOUNTED else ""
            figure = f" {area[kind]:>10.1f} um2" if masters is not None else ""
            print(f"  {kind:<20} {final[kind]:>8}{figure}{note}")
    figure = ""
    if masters is not None:
        figure = f" {sum(value for kind, value in area.items() if kind not in UNCOUNTED):>10.1f} um2"
    print(f"  {'counted':<20} {counted(previous_kind):>8}{figure}")
    print(f"  synthesized cells removed by the stages {gone}, flip-flops swapped for scan cells {swapped_total}")
    if others:
        print()
        print("Added instances of no known kind, by name pattern")
        for pattern, master in sorted(others.items()):
            print(f"  {pattern:<60} {master}")


if __name__ == "__main__":
    main()
