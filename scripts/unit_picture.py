# ----------------------------------------------------------------------------
# unit_picture.py : placement coloured by design unit
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import random
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402
import picture as picture_writer  # noqa: E402
import netlist_reader  # noqa: E402

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Legend order, name prefixes and colours. The port shapers are the port_*
# registers of the parent pipeline, so their prefix is tried first.
UNITS = [
    ("selection tree",          ("u_select.",),             0x4f7df0),
    ("subscriber pipeline",     ("u_sub_pipe.",),           0xf58231),
    ("parent pipeline",         ("u_parent_pipe.",),        0x3cb44b),
    ("port shapers",            ("u_parent_pipe.port_",),   0xffe119),
    ("bank arbiter, sweeper",   ("u_bank_arb.",),           0xf032e6),
    ("register port",           ("u_csr.",),                0x42d4f4),
    ("event FIFO",              ("u_event_in.",),           0xe6194b),
]
CLOCK_TREE = ("clock tree", 0xa0a0a0)
OTHER = ("buffers and others", 0x6a6a6a)
MACRO_COLOUR = 0xffffff

CLOCK_PREFIXES = ("clkbuf_", "clkload")
BUFFER_PREFIXES = ("rebuffer", "hold", "input", "output", "load_slew", "port_buffer_", "split")
ANONYMOUS_PREFIXES = ("_", "remap")
SKIPPED_PREFIXES = ("TAP_", "FILLER_")
SKIPPED_PINS = {"SI", "SE", "CLK"}
NET_SIZE_LIMIT = 32


def named_unit(name):
    best = None
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (index, len(prefix))
    return None if best is None else best[0]


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def attribute(netlist, names, unit_of=named_unit):
    """Units of the cells that synthesis left without a hierarchical name.

    Each round gives an unlabelled cell the unit that most of its labelled
    neighbours carry, neighbours on small nets weighing more. Scan, clock and
    large nets are left out, because they join cells of different units."""
    labels = {}
    for name in names:
        unit = unit_of(name)
        if unit is not None:
            labels[name] = unit

    members = collections.defaultdict(list)
    for instance, (cell, pins) in netlist.instances.items():
        if instance.startswith(CLOCK_PREFIXES) or instance.startswith(SKIPPED_PREFIXES):
            continue
        for pin, nets in pins.items():
            if pin in SKIPPED_PINS:
                continue
            for net in nets:
                members[netlist.net(net)].append(instance)
    neighbours = collections.defaultdict(list)
    for net, instances in members.items():
        if not 2 <= len(instances) <= NET_SIZE_LIMIT:
            continue
        weight = 1.0 / (len(instances) - 1)
        for instance in instances:
            for other in instances:
                if other != instance:
                    neighbours[instance].append((other, weight))

    open_cells = [name for name in neighbours if name not in labels]
    rounds = []
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter()
            for other, weight in neighbours[name]:
                if other in labels:
                    votes[labels[other]] += weight
            if votes:
                found[name] = max(sorted(votes), key=lambda unit: votes[unit])
        if not found:
            break
        labels.update(found)
        rounds.append(len(found))
        open_cells = [name for name in open_cells if name not in found]
    return labels, rounds, len(open_cells)


def holdout(netlist, names, share, seed):
    """Share of named registers, their names hidden, that the attribution
    gives back to their own unit."""
    named = [name for name in names
             if named_unit(name) is not None and not netlist.instances[name][0].startswith("ICG")]
    hidden = set(random.Random(seed).sample(named, int(len(named) * share)))
    labels, _, _ = attribute(netlist, names, lambda name: None if name in hidden else named_unit(name))
    right = sum(1 for name in hidden if labels.get(name) == named_unit(name))
    return right, len(hidden)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(layout, groups, macros, out, width_px):
    dbu = 0.001
    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("units")
    die = layout.die
    legend_x = die[2] + 6.0
    legend_width = 58.0

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    # Outlines are drawn as rings, since a hollow fill is not drawn reliably.
    def ring(layer, x1, y1, x2, y2, width=0.5):
        shape = db.DPolygon(db.DBox(x1, y1, x2, y2))
        shape.insert_hole(db.DBox(x1 + width, y1 + width, x2 - width, y2 - width))
        top.shapes(layer).insert(shape)

    entries = [(name, colour) for name, _, colour in UNITS] + [CLOCK_TREE, OTHER]
    layers = []
    for index, (name, colour) in enumerate(entries):
        layer = picture.layer(index + 1, 0)
        layers.append((layer, colour))
        for instance in groups.get(name, []):
            box(layer, instance.x, instance.y, instance.x + instance.width, instance.y + instance.height)

    outline = picture.layer(100, 0)
    layers.append((outline, MACRO_COLOUR))
    ring(outline, die[0], die[1], die[2], die[3], 0.3)
    for instance in macros:
        ring(outline, instance.x, instance.y, instance.x + instance.width, instance.y + instance.height)

    # Legend, one swatch and name a line from the top of the die
    text_layer = picture.layer(101, 0)
    layers.append((text_layer, 0xffffff))
    line = 9.0
    for index, (name, colour) in enumerate(entries):
        y = die[3] - 6.0 - index * line
        box(layers[index][0], legend_x, y - 4.0, legend_x + 6.0, y + 2.0)
        top.shapes(text_layer).insert(db.DText(name, db.DTrans(legend_x + 9.0, y - 3.0)))
    y = die[3] - 6.0 - len(entries) * line
    ring(outline, legend_x, y - 4.0, legend_x + 6.0, y + 2.0)
    top.shapes(text_layer).insert(db.DText("macros", db.DTrans(legend_x + 9.0, y - 3.0)))

    margin = 2.0
    total = db.DBox(die[0] - margin, die[1] - margin, legend_x + legend_width, die[3] + margin)
    return picture_writer.save_png(picture, [(layer, colour, colour) for layer, colour in layers], "3.2",
                                   total, width_px, out, line_width=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = layout_reader.read_masters(layout_reader.platform_lefs(arguments.platform, arguments.macro))
    layout = layout_reader.read_def(arguments.def_file, masters)
    netlist = netlist_reader.read(arguments.netlist)

    placed = [instance for instance in layout.instances
              if not instance.block and not instance.name.startswith(SKIPPED_PREFIXES)]
    macros = [instance for instance in layout.instances if instance.block]
    missing = [instance.name for instance in placed if instance.name not in netlist.instances]
    if missing:
        print(f"FAIL {len(missing)} placed cells not in {arguments.netlist}, such as {missing[0]}")
        return 1

    labels, rounds, unreached = attribute(netlist, [instance.name for instance in placed])
    right, hidden = holdout(netlist, [instance.name for instance in placed], 0.2, 1)

    # Colour of each placed cell
    groups = collections.defaultdict(list)
    counts = collections.Counter()
    for instance in placed:
        name = instance.name
        if name.startswith(CLOCK_PREFIXES) or instance.master.startswith("ICG"):
            group, how = CLOCK_TREE[0], "clock"
        elif name.startswith(BUFFER_PREFIXES) or name not in labels:
            group, how = OTHER[0], "other"
        else:
            group = UNITS[labels[name]][0]
            how = "named" if named_unit(name) is not None else "by connection"
        groups[group].append(instance)
        counts[(group, how)] += 1

    height = draw(layout, groups, macros, arguments.out, arguments.width)

    print(f"{len(placed)} placed cells and {len(macros)} macros from {arguments.def_file}")
    print(f"attribution rounds: {', '.join(str(count) for count in rounds)}; {unreached} cells reached no named cell")
    print(f"attribution check: {right} of {hidden} named registers, names hidden, "
          f"given back to their own unit ({100 * right / hidden:.1f}%)")
    print(f"{'group':26s} {'named':>7s} {'by connection':>14s} {'other':>7s} {'area um2':>9s}")
    for name, _ in [(name, colour) for name, _, colour in UNITS] + [CLOCK_TREE, OTHER]:
        area = sum(instance.width * instance.height for instance in groups.get(name, []))
        print(f"{name:26s} {counts[(name, 'named')]:7d} {counts[(name, 'by connection')]:14d} "
              f"{counts[(name, 'clock')] + counts[(name, 'other')]:7d} {area:9.1f}")
    print(f"wrote {arguments.out}: {arguments.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
