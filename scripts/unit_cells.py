#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py : cells, flip-flops and area of each unit
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader

# Units by instance path, first match wins
UNITS = [
    ("selection tree",           r"u_select\."),
    ("subscriber pipeline",      r"u_sub_pipe\."),
    ("parent pipeline",          r"u_parent_pipe\."),
    ("bank arbiter and sweeper", r"u_bank_arb\."),
    ("register port",            r"u_csr\."),
    ("event FIFO",               r"u_event_in\."),
    ("memory wrappers",          r"u_(bucket_ram|rate_ram|weight_ram)_\d\.|u_class_(level|rate)_rf\."),
    ("top",                      r""),
]

# Parts of a unit, by register group. A part holds its registers and the
# logic cells that feed them alone. The six multipliers end in the G4 product
# registers, two in the subscriber pipeline and four in the parent pipeline.
PARTS = [
    ("class bitmaps", "selection tree",      r"u_select\.g_class\[\]\.u_bitmap\."),
    ("multipliers",   "subscriber pipeline", r"u_sub_pipe\.g4_(committed|peak)_(high|low)\[\]$"),
    ("multipliers",   "parent pipeline",     r"u_parent_pipe\.g4_product_(high|low)\[\]$"),
    ("port shapers",  "parent pipeline",     r"u_parent_pipe\.port_\w+\[\]$"),
]

SHARED = -1
NOTHING = object()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    """Area, kind and output pins of every cell."""
    cells = {}
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_line = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = cell_line.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": None, "kind": "logic", "outputs": set()}
                    pin = None
                    continue
                if name is None:
                    continue
                entry = cells[name]
                match = pin_line.match(line)
                if match:
                    pin = match.group(2)
                    continue
                stripped = line.strip()
                if stripped.startswith("area") and entry["area"] is None:
                    entry["area"] = float(stripped.split(":")[1].strip(" ;"))
                elif stripped.startswith("ff ") or stripped.startswith("ff("):
                    entry["kind"] = "flop"
                elif stripped.startswith("latch ") or stripped.startswith("latch("):
                    if entry["kind"] == "logic":
                        entry["kind"] = "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    entry["kind"] = "clock gate"
                elif stripped.startswith("direction") and pin is not None:
                    if stripped.split(":")[1].strip(" ;") == "output":
                        entry["outputs"].add(pin)
    return cells


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

def register_group(instance):
    """Register or sink name without bit indexes and the mapper's suffix."""
    base = instance.split("$")[0]
    return re.sub(r"\[\d+\]", "[]", base)


def unit_name(instance):
    for name, pattern in UNITS:
        if re.match(pattern, instance):
            return name
    raise ValueError(f"{instance} fits no unit")


def build_graph(netlist, library, macros):
    """Readers of each cell's outputs, the sinks and the cells that drive output ports."""
    loads = {}
    for instance, (cell, pins) in netlist.instances.items():
        outputs = library[cell]["outputs"]
        for pin, nets in pins.items():
            if pin in outputs:
                continue
            for net in nets:
                loads.setdefault(netlist.net(net), []).append(instance)

    port_nets = {netlist.net(bit) for bit, direction in netlist.ports.items() if direction == "output"}
    readers = {}
    drives_port = set()
    for instance, (cell, pins) in netlist.instances.items():
        outputs = library[cell]["outputs"]
        nets = [netlist.net(net) for pin, names in pins.items() if pin in outputs for net in names]
        readers[instance] = [reader for net in nets for reader in loads.get(net, [])]
        if any(net in port_nets for net in nets):
            drives_port.add(instance)

    sinks = {instance for instance, (cell, pins) in netlist.instances.items()
             if cell in macros or library[cell]["kind"] != "logic"}
    return readers, sinks, drives_port


def owners(graph, key_of_sink, port_key):
    """Key of the sinks that each logic cell feeds, or SHARED where it feeds several."""
    readers, sinks, drives_port = graph
    owner = {}

    def merge(current, value):
        if current is NOTHING:
            return value
        return current if current == value else SHARED

    # Reverse topological order through logic cells, without recursion
    for start in readers:
        if start in sinks or start in owner:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in owner:
                continue
            if not expanded:
                stack.append((instance, True))
                for reader in readers[instance]:
                    if reader not in sinks and reader not in owner:
                        stack.append((reader, False))
                continue
            value = port_key if instance in drives_port else NOTHING
            for reader in readers[instance]:
                value = merge(value, key_of_sink(reader) if reader in sinks else owner[reader])
            owner[instance] = SHARED if value is NOTHING else value
    return owner


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells, flip-flops and area of each unit of a netlist "
                                                 "whose cell names begin with their module's path.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--macro", action="append", default=[], help="macro master, left out of the counts")
    parser.add_argument("--groups", type=int, default=10, help="register groups listed for each unit")
    parser.add_argument("--flat", help="flat netlist of the same design, whose totals are shown beside")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    netlist = netlist_reader.read(args.netlist)
    macros = set(args.macro)

    missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in library})
    if missing:
        sys.exit(f"FAIL: no Liberty view of {', '.join(missing)}")
    made_up = [name for name in netlist.instances if re.fullmatch(r"_\d+_", name)]
    if len(made_up) > len(netlist.instances) // 2:
        sys.exit("FAIL: most cell names carry no module path")

    # Owners by register group, by part and by unit
    graph = build_graph(netlist, library, macros)
    group_of = {instance: register_group(instance) for instance in graph[1]}
    part_of_group = {}
    for group in set(group_of.values()):
        matches = [index for index, (_, _, pattern) in enumerate(PARTS) if re.match(pattern, group)]
        part_of_group[group] = matches[0] if matches else None
    group_owner = owners(graph, lambda sink: group_of[sink], "output ports")
    part_owner = owners(graph, lambda sink: part_of_group[group_of[sink]], None)
    unit_owner = owners(graph, lambda sink: unit_name(sink), "output ports")

    rows = {}
    groups = {}
    top_feeds = {}
    macro_count = 0

    def add(key, entry):
        counts = rows.setdefault(key, {"cells": 0, "flops": 0, "gates": 0, "area": 0.0})
        counts["cells"] += 1
        counts["area"] += entry["area"]
        if entry["kind"] in ("flop", "latch"):
            counts["flops"] += 1
        elif entry["kind"] == "clock gate":
            counts["gates"] += 1

    for instance, (cell, pins) in netlist.instances.items():
        entry = library[cell]
        if cell in macros:
            macro_count += 1
            continue
        sink = instance in graph[1]
        part = part_of_group[group_of[instance]] if sink else part_owner[instance]
        if part is not None and part != SHARED:
            unit = PARTS[part][1]
            key = (unit, PARTS[part][0])
        else:
            unit = unit_name(instance)
            key = (unit, "rest")
        add(key, entry)
        add((unit, None), entry)
        add(("total", None), entry)
        group = group_of[instance] if sink else group_owner[instance]
        record = groups.setdefault((unit, group), {"flops": 0, "logic": 0})
        record["flops" if sink else "logic"] += 1
        if unit == "top" and not sink:
            feeds = unit_owner[instance]
            feeds = "several units" if feeds == SHARED else feeds
            top_feeds[feeds] = top_feeds.get(feeds, 0) + 1

    def line(label, counts):
        logic = counts["cells"] - counts["flops"] - counts["gates"]
        print(f"{label:<32} {counts['cells']:>7} {counts['flops']:>7} {counts['gates']:>6} {logic:>7} {counts['area']:>9.1f}")

    print(f"netlist {args.netlist}")
    print(f"macros {macro_count}, not counted below")
    print()
    print(f"{'Unit':<32} {'Cells':>7} {'Flops':>7} {'Gates':>6} {'Logic':>7} {'Area':>9}")
    for unit, _ in UNITS:
        if (unit, None) not in rows:
            continue
        line(unit, rows[(unit, None)])
        parts = [name for name, owner, _ in PARTS if owner == unit]
        if parts:
            for part in dict.fromkeys(parts + ["rest"]):
                if (unit, part) in rows:
                    line(f"  {part}", rows[(unit, part)])
    line("total", rows[("total", None)])
    if args.flat:
        flat = netlist_reader.read(args.flat)
        missing = sorted({cell for cell, _ in flat.instances.values() if cell not in library})
        if missing:
            sys.exit(f"FAIL: no Liberty view of {', '.join(missing)}")
        for instance, (cell, pins) in flat.instances.items():
            if cell not in macros:
                add(("flat", None), library[cell])
        line("flat netlist", rows[("flat", None)])

    print()
    print("Logic cells of the top by the unit whose registers, gates, macros or ports they feed")
    for feeds, count in sorted(top_feeds.items(), key=lambda item: -item[1]):
        print(f"  {feeds:<30} {count:>7}")

    print()
    print("Register groups of each unit, with the logic cells that feed the group alone")
    for unit, _ in UNITS:
        listed = [(group, record) for (owner, group), record in groups.items()
                  if owner == unit and group != SHARED]
        listed.sort(key=lambda item: (-(item[1]["flops"] + item[1]["logic"]), item[0]))
        if not listed:
            continue
        print()
        print(f"{unit}")
        print(f"  {'Group':<60} {'Flops':>6} {'Logic':>6}")
        for group, record in listed[:args.groups]:
            print(f"  {group:<60} {record['flops']:>6} {record['logic']:>6}")
        rest = listed[args.groups:]
        if rest:
            label = f"{len(rest)} more groups"
            print(f"  {label:<60} {sum(r['flops'] for _, r in rest):>6} {sum(r['logic'] for _, r in rest):>6}")
        shared = groups.get((unit, SHARED))
        if shared:
            print(f"  {'logic that feeds several groups':<60} {'':>6} {shared['logic']:>6}")


if __name__ == "__main__":
    main()
