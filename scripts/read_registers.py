# ----------------------------------------------------------------------------
# read_registers.py : distance of each macro's read registers
# ----------------------------------------------------------------------------

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

# Cells between a macro output and its register: the reset gate and repair
# buffers
MAX_DEPTH = 3


def read_nets(path):
    with open(path) as source:
        text = source.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL: {path} has no NETS section")
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        head = re.split(r"\+ (?:ROUTED|USE)", block)[0]
        nets[block.split()[0]] = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return nets


def orientations(path):
    with open(path) as source:
        text = source.read()
    return {match[1].replace("\\", ""): match[2]
            for match in re.finditer(r"\n\s+- (\S+) fake\S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) (\S+)", text)}


def edge_distance(cell, edge):
    edge_x, low, high = edge
    across = max(0.0, cell.x - edge_x, edge_x - (cell.x + cell.width))
    along = max(0.0, low - (cell.y + cell.height), cell.y - high)
    return across + along


def main():
    parser = argparse.ArgumentParser(description="distance of the registers behind each macro's read data")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for the LEF sizes")
    parser.add_argument("--macro", action="append", default=[], help="macro master whose LEF is read")
    parser.add_argument("--limit", type=float, default=20.0, help="planned worst distance (um)")
    arguments = parser.parse_args()

    try:
        masters = layout_reader.read_masters(layout_reader.platform_lefs(arguments.platform, arguments.macro))
        layout = layout_reader.read_def(arguments.def_file, masters)
    except ValueError as error:
        sys.exit(f"FAIL: {error}")
    instances = {instance.name: instance for instance in layout.instances}
    nets = read_nets(arguments.def_file)
    orient = orientations(arguments.def_file)

    driven = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if pin in ("Y", "Q", "QN"):
                driven[instance] = name

    # Pins sit on the west edge at N and on the east edge when mirrored
    found = {}
    for name, pins in nets.items():
        outputs = [instance for instance, pin in pins
                   if instance in instances and instances[instance].master.startswith("fake") and pin.startswith("rd_out")]
        if not outputs:
            continue
        macro = instances[outputs[0]]
        mirrored = orient.get(macro.name, "N") in ("FN", "S")
        edge = (macro.x + macro.width if mirrored else macro.x, macro.y, macro.y + macro.height)
        frontier = [name]
        for _ in range(MAX_DEPTH):
            following = []
            for net in frontier:
                for instance, pin in nets.get(net, []):
                    if instance == macro.name or instance not in instances:
                        continue
                    cell = instances[instance]
                    if re.match(r"(SDF|DFF)", cell.master):
                        if pin == "D":
                            found.setdefault(macro.name, {})[instance] = edge_distance(cell, edge)
                    elif instance in driven:
                        following.append(driven[instance])
            frontier = following

    if not found:
        sys.exit(f"FAIL: no register found behind a macro output in {arguments.def_file}")

    print("Read registers: distance of each from its macro's pin edge (um)")
    print(f"{'macro':<28} {'registers':>9} {'median':>8} {'worst':>8}")
    worst_by_bank = {}
    for macro, registers in sorted(found.items()):
        values = list(registers.values())
        print(f"{macro:<28} {len(values):>9} {statistics.median(values):>8.1f} {max(values):>8.1f}")
        bank = re.search(r"_(\d+)\.", macro)
        key = f"bank {bank[1]}" if bank else macro
        worst_by_bank[key] = max(worst_by_bank.get(key, 0.0), max(values))

    failed = 0
    for key, worst in sorted(worst_by_bank.items()):
        verdict = "PASS" if worst <= arguments.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {key}: worst read register {worst:.1f} um from its macro's pin edge, at most {arguments.limit:.0f} planned")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
