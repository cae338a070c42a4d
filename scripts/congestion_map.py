# ----------------------------------------------------------------------------
# congestion_map.py : global-route guide demand against track capacity
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402
import picture as picture_writer  # noqa: E402

USAGE_COLOURS = [0x1b1464, 0x2d3a9e, 0x2f6bc2, 0x2aa1c9, 0x3cc4a0, 0x86d36a, 0xd2dc4a,
                 0xf6b932, 0xf4782a, 0xe8331f, 0xc8168c, 0xff66ff, 0xffc8ff]
USAGE_LABELS = [f"{10 * index}-{10 * index + 10}%" for index in range(10)] + ["100-125%", "125-150%", ">150%"]
NO_TRACKS_COLOUR = 0x303030
GCELL_GRID = re.compile(r"^GCELLGRID\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s*;", re.MULTILINE)
GUIDE_BOX = re.compile(r"^(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)$")
LEF_NOISE = re.compile(r'"[^"]*"|#[^\n]*')
LEF_BLOCK = re.compile(r"^\s*(LAYER|MACRO)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", re.MULTILINE | re.DOTALL)
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_text(path):
    with open(path) as source:
        return LEF_NOISE.sub(" ", source.read())


def read_layers(path, dbu):
    """Direction, track pitch in DEF units and order of every routing layer."""
    layers = {}
    text = lef_text(path)
    for match in LEF_BLOCK.finditer(text):
        if match[1] != "LAYER":
            continue
        fields = {}
        for statement in match[3].split(";"):
            words = statement.split()
            if words and words[0] not in fields:
                fields[words[0]] = words[1:]
        if fields.get("TYPE") != ["ROUTING"]:
            continue
        direction = fields.get("DIRECTION", [None])[0]
        pitch = fields.get("PITCH")
        if direction not in ("HORIZONTAL", "VERTICAL") or not pitch:
            raise Failure(f"{path}: routing layer {match[2]} has no DIRECTION or PITCH")
        # PITCH x y gives the spacing of vertical and of horizontal tracks.
        value = pitch[0] if len(pitch) == 1 or direction == "VERTICAL" else pitch[1]
        layers[match[2]] = {"direction": direction[0], "pitch": round(float(value) * dbu), "order": len(layers)}
    if not layers:
        raise Failure(f"{path}: no routing layers read")
    return layers


def read_obstructions(paths, dbu):
    """Size and OBS rectangles by layer of each macro, in DEF units from the
    macro origin."""
    macros = {}
    for path in paths:
        text = lef_text(path)
        for match in LEF_BLOCK.finditer(text):
            if match[1] != "MACRO":
                continue
            body = match[3]
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.MULTILINE | re.DOTALL)
            if size is None:
                raise Failure(f"{path}: macro {match[2]} has no SIZE")
            rects = collections.defaultdict(list)
            if obstruction is not None:
                layer = None
                for statement in obstruction[1].split(";"):
                    words = statement.split()
                    if not words:
                        continue
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                        rects[layer].append(tuple(round(float(value) * dbu) for value in words[1:]))
                    else:
                        raise Failure(f"{path}: OBS of {match[2]}: cannot read '{' '.join(words)}'")
            macros[match[2]] = (round(float(size[1]) * dbu), round(float(size[2]) * dbu), rects)
    return macros


def place_rect(rect, width, height, orientation, x, y):
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orientation])
    return (x + min(corners[0][0], corners[1][0]), y + min(corners[0][1], corners[1][1]),
            x + max(corners[0][0], corners[1][0]), y + max(corners[0][1], corners[1][1]))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.MULTILINE)
    end = re.search(rf"^END\s+{name}\b", text, re.MULTILINE)
    if start is None or end is None:
        raise Failure(f"{path}: no {name} section")
    return text[start.end():end.start()]


def read_macro_orientations(text, path, macro_names):
    found = {}
    for match in layout_reader.COMPONENT.finditer(def_section(text, "COMPONENTS", path)):
        name, master, rest = match.groups()
        if master not in macro_names:
            continue
        placement = layout_reader.PLACEMENT.search(rest)
        if placement is None or placement[4] not in ORIENTATIONS:
            raise Failure(f"{path}: macro {name} is not placed")
        found[name.replace("\\", "")] = (master, int(placement[2]), int(placement[3]), placement[4])
    return found


def read_special_wires(text, path):
    """Wire rectangles of the supply nets by layer, and the count of vias
    that are left out."""
    wires = collections.defaultdict(list)
    vias = 0
    section = def_section(text, "SPECIALNETS", path)
    for statement in section.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: SPECIALNETS: cannot read '{' '.join(words[:8])}'")
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("NEW", "+") and index + 1 < len(words) and (
                    word == "NEW" or words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD")):
                if word == "+":
                    index += 1
                    if words[index] == "SHIELD":
                        index += 1
                index += 1
                layer, width = words[index], words[index + 1]
                if not width.isdigit():
                    raise Failure(f"{path}: SPECIALNETS {words[1]}: wire on {layer} without a width")
                index += 2
                points = []
                while index < len(words) and words[index] != "NEW":
                    if words[index] == "+":
                        if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                            index += 3
                            continue
                        break
                    if words[index] == "(":
                        close = words.index(")", index)
                        point = words[index + 1:close]
                        if len(point) < 2:
                            raise Failure(f"{path}: SPECIALNETS {words[1]}: bad point on {layer}")
                        previous = points[-1] if points else (None, None)
                        points.append(tuple(previous[axis] if point[axis] == "*" else int(point[axis])
                                            for axis in (0, 1)))
                        index = close + 1
                        continue
                    vias += 1
                    index += 1
                half = int(width) // 2
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    if ax != bx and ay != by:
                        raise Failure(f"{path}: SPECIALNETS {words[1]}: diagonal wire on {layer}")
                    wires[layer].append((min(ax, bx) - (half if ax == bx else 0), min(ay, by) - (half if ay == by else 0),
                                         max(ax, bx) + (half if ax == bx else 0), max(ay, by) + (half if ay == by else 0)))
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
                raise Failure(f"{path}: SPECIALNETS {words[1]}: + {words[index + 1]} shapes are not read")
            index += 1
    if not wires:
        raise Failure(f"{path}: no supply wires in SPECIALNETS")
    return wires, vias


# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

def read_guides(path):
    """Guide boxes of every net as {net: [(xl, yl, xh, yh, layer)]}."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such guide file")
    nets = collections.defaultdict(list)
    net = None
    inside = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line:
                continue
            if inside:
                if line == ")":
                    inside = False
                    net = None
                    continue
                box = GUIDE_BOX.match(line)
                if box is None:
                    raise Failure(f"{path}:{number}: unparsed guide line '{line}' in net {net}")
                xl, yl, xh, yh = (int(value) for value in box.groups()[:4])
                if xl >= xh or yl >= yh:
                    raise Failure(f"{path}:{number}: empty guide box '{line}' in net {net}")
                nets[net].append((xl, yl, xh, yh, box[5]))
            elif net is None:
                if line in ("(", ")") or len(line.split()) != 1:
                    raise Failure(f"{path}:{number}: unparsed guide line '{line}', a net name was expected")
                net = line
            elif line == "(":
                inside = True
            else:
                raise Failure(f"{path}:{number}: unparsed guide line '{line}', '(' was expected after net {net}")
    if inside or net is not None:
        raise Failure(f"{path}: ends inside net {net}")
    if not nets or not any(nets.values()):
        raise Failure(f"{path}: no guide boxes")
    return nets


def infer_gcell(nets, die):
    """Gcell size from the guides: the commonest box width, with every box
    edge on that grid from the die origin or on the die edge."""
    widths = collections.Counter(box[2] - box[0] for boxes in nets.values() for box in boxes)
    step = widths.most_common(1)[0][0]
    origin_x = die[0]
    origin_y = die[1]
    for boxes in nets.values():
        for xl, yl, xh, yh, layer in boxes:
            for value, origin, edge in ((xl, origin_x, die[2]), (xh, origin_x, die[2]),
                                        (yl, origin_y, die[3]), (yh, origin_y, die[3])):
                if (value - origin) % step and value != edge:
                    raise Failure(f"guide box {xl} {yl} {xh} {yh} {layer} is off a {step} grid; "
                                  f"give the gcell size with --gcell")
    return step


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

class Grid:
    """Gcells from the die origin, the last column and row stretched to the
    die edge, as the router lays them out."""

    def __init__(self, die, step, dbu):
        self.x0, self.y0, self.x1, self.y1 = die
        self.step = step
        self.dbu = dbu
        self.columns = max(1, (self.x1 - self.x0) // step)
        self.lines = max(1, (self.y1 - self.y0) // step)

    def bounds(self, index, count, origin, end):
        low = origin + index * self.step
        return low, end if index == count - 1 else low + self.step

    def box(self, column, line):
        x1, x2 = self.bounds(column, self.columns, self.x0, self.x1)
        y1, y2 = self.bounds(line, self.lines, self.y0, self.y1)
        return x1, y1, x2, y2

    def span(self, low, high, origin, count):
        first = min(count - 1, max(0, (low - origin) // self.step))
        last = min(count - 1, max(0, -((origin - high) // self.step) - 1))
        return first, last

    def tiles(self, xl, yl, xh, yh):
        columns = self.span(xl, xh, self.x0, self.columns)
        lines = self.span(yl, yh, self.y0, self.lines)
        return columns, lines


def demand(grid, nets, rules, layers):
    """Distinct nets whose guides cover each tile, per layer, and the
    distinct nets that cross each tile edge in the preferred direction,
    summed over the layer."""
    counts = {layer: [0] * (grid.columns * grid.lines) for layer in layers}
    crossings = dict.fromkeys(layers, 0)
    for boxes in nets.values():
        covered = collections.defaultdict(set)
        crossed = collections.defaultdict(set)
        for xl, yl, xh, yh, layer in boxes:
            if layer not in counts:
                continue
            (first_column, last_column), (first_line, last_line) = grid.tiles(xl, yl, xh, yh)
            tiles = covered[layer]
            edges = crossed[layer]
            horizontal = rules[layer]["direction"] == "H"
            for column in range(first_column, last_column + 1):
                base = column * grid.lines
                tiles.update(range(base + first_line, base + last_line + 1))
                if horizontal and column < last_column:
                    edges.update(range(base + first_line, base + last_line + 1))
                elif not horizontal:
                    edges.update(range(base + first_line, base + last_line))
        for layer, tiles in covered.items():
            table = counts[layer]
            for tile in tiles:
                table[tile] += 1
            crossings[layer] += len(crossed[layer])
    return counts, crossings


def capacity(grid, rule, blockages, adjustment):
    """Tracks across each tile in the preferred direction, less the share
    that blockages take, derated by the layer adjustment."""
    pitch = rule["pitch"]
    horizontal = rule["direction"] == "H"
    tracks = [0.0] * (grid.columns * grid.lines)
    for column in range(grid.columns):
        for line in range(grid.lines):
            x1, y1, x2, y2 = grid.box(column, line)
            tracks[column * grid.lines + line] = ((y2 - y1) if horizontal else (x2 - x1)) / pitch
    blocked = [0.0] * len(tracks)

    # A blockage takes every track whose centre lies within half a pitch of
    # it, so it is widened by that much across the preferred direction.
    for xl, yl, xh, yh in blockages:
        if horizontal:
            yl -= pitch // 2
            yh += pitch // 2
        else:
            xl -= pitch // 2
            xh += pitch // 2
        xl, yl = max(xl, grid.x0), max(yl, grid.y0)
        xh, yh = min(xh, grid.x1), min(yh, grid.y1)
        if xl >= xh or yl >= yh:
            continue
        (first_column, last_column), (first_line, last_line) = grid.tiles(xl, yl, xh, yh)
        for column in range(first_column, last_column + 1):
            for line in range(first_line, last_line + 1):
                x1, y1, x2, y2 = grid.box(column, line)
                across_x = min(xh, x2) - max(xl, x1)
                across_y = min(yh, y2) - max(yl, y1)
                if across_x <= 0 or across_y <= 0:
                    continue
                if horizontal:
                    share = across_y / pitch * across_x / (x2 - x1)
                else:
                    share = across_x / pitch * across_y / (y2 - y1)
                blocked[column * grid.lines + line] += share
    return [max(0.0, total - taken) * (1.0 - adjustment) for total, taken in zip(tracks, blocked)], sum(tracks)


def usage(need, room):
    if room > 1e-9:
        return need / room
    return math.inf if need else None


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def colour_level(value):
    if value is None:
        return None
    if value > 1.5:
        return 12
    if value > 1.25:
        return 11
    if value > 1.0:
        return 10
    return min(9, int(value * 10))


def draw(panels, grid, macro_boxes, out, width_px):
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("congestion")
    layers = [picture.layer(index + 1, 0) for index in range(len(USAGE_COLOURS))]
    no_tracks = picture.layer(50, 0)
    outline = picture.layer(100, 0)
    text_layer = picture.layer(101, 0)
    die_width = (grid.x1 - grid.x0) / grid.dbu
    die_height = (grid.y1 - grid.y0) / grid.dbu
    gap = 8.0

    def place(box, where):
        offset_x, offset_y, scale = where
        return (offset_x + scale * (box[0] - grid.x0) / grid.dbu, offset_y + scale * (box[1] - grid.y0) / grid.dbu,
                offset_x + scale * (box[2] - grid.x0) / grid.dbu, offset_y + scale * (box[3] - grid.y0) / grid.dbu)

    def ring(x1, y1, x2, y2, width):
        shape = db.DPolygon(db.DBox(x1, y1, x2, y2))
        shape.insert_hole(db.DBox(x1 + width, y1 + width, x2 - width, y2 - width))
        top.shapes(outline).insert(shape)

    # The worst of all layers across the top, the two directions below it
    # at half size
    small = (die_width - gap) / 2 / die_width
    places = [(0.0, die_height * small + gap + 6.0, 1.0),
              (0.0, 0.0, small), (die_width * small + gap, 0.0, small)]
    for (title, values), where in zip(panels, places):
        for column in range(grid.columns):
            for line in range(grid.lines):
                level = colour_level(values[column * grid.lines + line])
                target = no_tracks if level is None else layers[level]
                top.shapes(target).insert(db.DBox(*place(grid.box(column, line), where)))
        offset_x, offset_y, scale = where
        ring(offset_x, offset_y, offset_x + scale * die_width, offset_y + scale * die_height, 0.4 * scale)
        for box in macro_boxes:
            ring(*place(box, where), 0.4 * scale)
        top.shapes(text_layer).insert(db.DText(title, db.DTrans(offset_x + 1.0, offset_y + scale * die_height + 1.5)))

    # Colour key below the panels
    step = die_width / 7
    for index, label in enumerate(USAGE_LABELS + ["no tracks"]):
        x = (index % 7) * step
        y = -8.0 if index < 7 else -15.0
        top.shapes(layers[index] if index < len(layers) else no_tracks).insert(db.DBox(x, y, x + 4.0, y + 4.0))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + 5.5, y + 0.5)))

    styles = list(zip(layers, USAGE_COLOURS)) + [(no_tracks, NO_TRACKS_COLOUR), (outline, 0xffffff), (text_layer, 0xffffff)]
    total = db.DBox(-2.0, -17.0, die_width + 2.0, places[0][1] + die_height + 7.0)
    return picture_writer.save_png(picture, [(layer, colour, colour) for layer, colour in styles], "3.5",
                                   total, width_px, out)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(out, sources, grid, adjustment, layers, rules, counts, crossings, capacities, raw_tracks, notes):
    def um(value):
        return value / grid.dbu

    out.write(f"guides:   {sources[0]}\n")
    out.write(f"layout:   {sources[1]}\n")
    for note in notes:
        out.write(f"{note}\n")
    out.write(f"gcells    {grid.columns} x {grid.lines} of {um(grid.step):.3f} um, the last column and row "
              f"stretched to the die edge, layer adjustment {adjustment:g}\n")
    out.write("demand counts the nets whose guides cover a tile, crossings the nets whose guides cross a tile edge\n"
              "in the preferred direction, capacity the tracks across a tile after blockages and adjustment\n\n")

    out.write(f"{'layer':5s} {'dir':3s} {'pitch':>6s} {'tracks':>9s} {'blocked':>7s} {'capacity':>9s} {'demand':>9s} "
              f"{'usage':>6s} {'crossings':>9s} {'>90%':>6s} {'>100%':>6s} {'full':>5s}\n")
    all_room = 0.0
    all_need = 0
    all_crossings = 0
    for layer in layers:
        need = counts[layer]
        room = capacities[layer]
        values = [usage(a, b) for a, b in zip(need, room)]
        over_90 = sum(1 for value in values if value is not None and value > 0.9)
        over_100 = sum(1 for value in values if value is not None and value > 1.0)
        full = sum(1 for a, b in zip(need, room) if a and b <= 1e-9)
        total_room = sum(room)
        total_need = sum(need)
        blocked = 1.0 - total_room / (1.0 - adjustment) / raw_tracks[layer]
        all_room += total_room
        all_need += total_need
        all_crossings += crossings[layer]
        out.write(f"{layer:5s} {rules[layer]['direction']:3s} {um(rules[layer]['pitch']):6.3f} {raw_tracks[layer]:9.0f} "
                  f"{100 * blocked:6.1f}% {total_room:9.0f} {total_need:9d} {100 * total_need / total_room:5.1f}% "
                  f"{crossings[layer]:9d} {over_90:6d} {over_100:6d} {full:5d}\n")
    out.write(f"{'all':5s} {'':3s} {'':6s} {'':9s} {'':7s} {all_room:9.0f} {all_need:9d} "
              f"{100 * all_need / all_room:5.1f}% {all_crossings:9d}\n")
    out.write("blocked: share of the tracks that macros and supply wires take; full: tiles with demand and no track\n\n")

    worst = {}
    ranked = []
    for layer in layers:
        for tile, (need, room) in enumerate(zip(counts[layer], capacities[layer])):
            value = usage(need, room)
            if value is None:
                continue
            ranked.append((value, need, room, layer, tile))
            worst[tile] = max(worst.get(tile, 0.0), value)
    over_90 = sum(1 for value in worst.values() if value > 0.9)
    over_100 = sum(1 for value in worst.values() if value > 1.0)
    out.write(f"tiles above 90% on some layer: {over_90}, above 100%: {over_100}, of {len(worst)} with tracks\n\n")

    # Slivers beside a macro have little capacity and top the usage list, so
    # the tiles with the most nets over capacity are listed as well.
    for title, key in (("worst tiles by usage", lambda item: (-item[0], -item[1], item[4])),
                       ("worst tiles by nets over capacity", lambda item: (item[2] - item[1], item[4]))):
        ranked.sort(key=key)
        out.write(f"{title}, x and y in um from the die origin\n")
        out.write(f"  {'x':>15s} {'y':>15s} {'layer':5s} {'demand':>6s} {'capacity':>8s} {'usage':>7s}\n")
        for value, need, room, layer, tile in ranked[:10]:
            x1, y1, x2, y2 = grid.box(tile // grid.lines, tile % grid.lines)
            shown = "no room" if math.isinf(value) else f"{100 * value:.0f}%"
            out.write(f"  {um(x1):7.2f}-{um(x2):7.2f} {um(y1):7.2f}-{um(y2):7.2f} {layer:5s} {need:6d} {room:8.1f} {shown:>7s}\n")
        out.write("\n")


def worst_usage(grid, members, counts, capacities):
    values = []
    for tile in range(grid.columns * grid.lines):
        found = [usage(counts[layer][tile], capacities[layer][tile]) for layer in members]
        found = [value for value in found if value is not None]
        values.append(max(found) if found else None)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--gcell", type=float, help="gcell size in um, else taken from the guides")
    parser.add_argument("--adjustment", type=float, default=0.2)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--png", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        masters = layout_reader.read_masters(layout_reader.platform_lefs(arguments.platform, arguments.macro))
        layout = layout_reader.read_def(arguments.def_file, masters)
        dbu = round(layout.dbu)
        die = tuple(round(value * layout.dbu) for value in layout.die)
        macros = read_obstructions([os.path.join(arguments.platform, "lef", f"{macro}.lef")
                                    for macro in arguments.macro], dbu)
        for instance in layout.instances:
            if instance.block and instance.master not in macros:
                raise Failure(f"{arguments.def_file}: macro {instance.name} is a {instance.master}, "
                              f"whose obstructions were not read (--macro {instance.master})")

        rules = read_layers(arguments.tech_lef, dbu)
        layers = arguments.layers.split(",")
        for layer in layers:
            if layer not in rules:
                raise Failure(f"{arguments.tech_lef}: no routing layer {layer}")
        layers.sort(key=lambda name: rules[name]["order"])

        with open(arguments.def_file) as source:
            text = source.read()
        placed = read_macro_orientations(text, arguments.def_file, macros)
        wires, vias = read_special_wires(text, arguments.def_file)

        nets = read_guides(arguments.guides)
        for boxes in nets.values():
            for xl, yl, xh, yh, layer in boxes:
                if layer not in rules:
                    raise Failure(f"{arguments.guides}: guide layer {layer} is no routing layer of {arguments.tech_lef}")
                if xl < die[0] or yl < die[1] or xh > die[2] or yh > die[3]:
                    raise Failure(f"{arguments.guides}: guide box {xl} {yl} {xh} {yh} {layer} lies outside the die")
        # The DEF of a routed stage holds the router's grid, which must agree
        # with the one the guides show.
        gcell_grid = {match[1]: int(match[2]) for match in GCELL_GRID.finditer(text)}
        if arguments.gcell:
            step = round(arguments.gcell * dbu)
            gcell_source = "given with --gcell"
        else:
            step = infer_gcell(nets, die)
            gcell_source = "read from the guides"
            if gcell_grid and set(gcell_grid.values()) != {step}:
                raise Failure(f"the guides show gcells of {step}, the GCELLGRID of {arguments.def_file} "
                              f"{' and '.join(map(str, sorted(set(gcell_grid.values()))))}; give the size with --gcell")
        if gcell_grid:
            gcell_source += f", GCELLGRID of the DEF {'agrees' if set(gcell_grid.values()) == {step} else 'differs'}"
        grid = Grid(die, step, dbu)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Blockages by layer
    blockages = collections.defaultdict(list)
    macro_boxes = []
    for master, x, y, orientation in (placed[name] for name in sorted(placed)):
        width, height, rects = macros[master]
        macro_boxes.append(place_rect((0, 0, width, height), width, height, orientation, x, y))
        for layer, shapes in rects.items():
            for rect in shapes:
                blockages[layer].append(place_rect(rect, width, height, orientation, x, y))
    for layer, shapes in wires.items():
        blockages[layer].extend(shapes)

    counts, crossings = demand(grid, nets, rules, layers)
    capacities = {}
    raw_tracks = {}
    for layer in layers:
        capacities[layer], raw_tracks[layer] = capacity(grid, rules[layer], blockages[layer], arguments.adjustment)
    outside = sum(1 for boxes in nets.values() for box in boxes if box[4] not in layers)
    notes = [f"grid      {gcell_source}",
             f"nets      {len(nets)} with guides, {outside} boxes on layers outside {layers[0]}-{layers[-1]} left out",
             f"blocked   by {len(macro_boxes)} macros and {sum(len(wires[layer]) for layer in layers)} supply wires; "
             f"{vias} supply vias left out"]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.text)), exist_ok=True)
    with open(arguments.text, "w") as out:
        report(out, (arguments.guides, arguments.def_file), grid, arguments.adjustment, layers, rules,
               counts, crossings, capacities, raw_tracks, notes)

    # Worst usage of each tile over all layers and over each direction
    horizontal = [layer for layer in layers if rules[layer]["direction"] == "H"]
    vertical = [layer for layer in layers if rules[layer]["direction"] == "V"]
    panels = [(f"worst of {layers[0]}-{layers[-1]}", worst_usage(grid, layers, counts, capacities)),
              ("horizontal " + " ".join(horizontal), worst_usage(grid, horizontal, counts, capacities)),
              ("vertical " + " ".join(vertical), worst_usage(grid, vertical, counts, capacities))]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    height = draw(panels, grid, macro_boxes, arguments.png, arguments.width)

    with open(arguments.text) as summary:
        print(summary.read(), end="")
    print(f"wrote {arguments.png}: {arguments.width} x {height} px in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
