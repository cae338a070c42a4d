#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_changes.py : cells and wires an ECO changed between two DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FILL = re.compile(r"^FILLER")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)(.*)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Components as name to (master, place) and nets as name to (pins,
    wiring), fill left out."""
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    entry = " ".join(text)
                    text = []
                    match = COMPONENT.match(entry)
                    if not match:
                        raise ValueError(f"{path}: unread component {entry[:80]}")
                    name, master, rest = match.groups()
                    if FILL.match(master):
                        continue
                    place = PLACEMENT.search(rest)
                    components[name] = (master, place.groups() if place else None)
            elif section == "nets":
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    entry = " ".join(text)
                    text = []
                    match = NET.match(entry)
                    if not match:
                        raise ValueError(f"{path}: unread net {entry[:80]}")
                    name, rest = match.groups()
                    head, _, wiring = rest.partition("+ ROUTED")
                    pins = frozenset(PIN.findall(head.split("+ USE")[0]))
                    segments = frozenset(s.strip(" ;") for s in re.split(r"\bNEW\b", wiring) if s.strip(" ;"))
                    nets[name] = (pins, segments)
    if section is not None:
        raise ValueError(f"{path}: ends inside a section")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="ECO changes between a start and a final DEF")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", help="file for the names behind each count")
    arguments = parser.parse_args()

    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)
    if not start_cells or not start_nets or not final_cells or not final_nets:
        print("FAIL: a DEF holds no components or no nets")
        sys.exit(1)

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(n for n in kept if start_cells[n][0] != final_cells[n][0])
    moved = sorted(n for n in kept if start_cells[n][1] != final_cells[n][1])

    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    both = set(start_nets) & set(final_nets)
    repinned = sorted(n for n in both if start_nets[n][0] != final_nets[n][0])
    rewired = sorted(n for n in both if start_nets[n][1] != final_nets[n][1])
    neighbours = sorted(set(rewired) - set(repinned))

    rows = [
        ("cells added", added),
        ("cells removed", removed),
        ("cells resized", resized),
        ("cells moved", moved),
        ("nets added", new_nets),
        ("nets removed", gone_nets),
        ("nets with other pins", repinned),
        ("nets rerouted (kept nets with other wiring)", rewired),
        ("  of them with the same pins", neighbours),
    ]
    print(f"ECO changes from {arguments.start} to {arguments.final}, fill left out")
    for label, names in rows:
        print(f"  {label:44s} {len(names):7d}")
    print(f"  {'nets added or rerouted':44s} {len(new_nets) + len(rewired):7d}")
    if arguments.list:
        with open(arguments.list, "w") as target:
            for label, names in rows:
                for name in names:
                    target.write(f"{label.strip()}\t{name}\n")


if __name__ == "__main__":
    main()
