# ----------------------------------------------------------------------------
# density_map.py : standard-cell density in tiles and the voids it shows
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402
import picture as picture_writer  # noqa: E402

SKIPPED_PREFIXES = ("TAP_", "FILLER_")
BIN_COLOURS = [0x000000, 0x1b1464, 0x2d3a9e, 0x2f6bc2, 0x2aa1c9, 0x3cc4a0,
               0x86d36a, 0xd2dc4a, 0xf6b932, 0xf4782a, 0xe8331f]


class Map:
    """Cell area and row area (um2) of each tile of the core."""

    def __init__(self, layout, tile):
        rows = layout.rows
        self.x0 = min(row[0] for row in rows)
        self.y0 = min(row[1] for row in rows)
        self.x1 = max(row[0] + row[2] for row in rows)
        self.y1 = max(row[1] + row[3] for row in rows)
        self.tile = tile
        self.columns = int(math.ceil((self.x1 - self.x0) / tile - 1e-9))
        self.lines = int(math.ceil((self.y1 - self.y0) / tile - 1e-9))
        self.row_area = collections.Counter()
        self.cell_area = collections.Counter()
        for x, y, width, height in rows:
            self.spread(self.row_area, x, y, width, height)
        self.cells = 0
        for instance in layout.instances:
            if instance.block or instance.name.startswith(SKIPPED_PREFIXES):
                continue
            self.cells += 1
            self.spread(self.cell_area, instance.x, instance.y, instance.width, instance.height)

    def spread(self, table, x, y, width, height):
        first_column = max(0, int((x - self.x0) / self.tile))
        last_column = min(self.columns - 1, int((x + width - self.x0 - 1e-9) / self.tile))
        first_line = max(0, int((y - self.y0) / self.tile))
        last_line = min(self.lines - 1, int((y + height - self.y0 - 1e-9) / self.tile))
        for column in range(first_column, last_column + 1):
            left = max(x, self.x0 + column * self.tile)
            right = min(x + width, self.x0 + (column + 1) * self.tile)
            for line in range(first_line, last_line + 1):
                bottom = max(y, self.y0 + line * self.tile)
                top = min(y + height, self.y0 + (line + 1) * self.tile)
                if right > left and top > bottom:
                    table[(column, line)] += (right - left) * (top - bottom)

    def box(self, column, line):
        return (self.x0 + column * self.tile, self.y0 + line * self.tile,
                min(self.x1, self.x0 + (column + 1) * self.tile), min(self.y1, self.y0 + (line + 1) * self.tile))

    def open_tiles(self, least_rows):
        """Tiles whose rows cover at least this share of the tile."""
        found = {}
        for column in range(self.columns):
            for line in range(self.lines):
                x1, y1, x2, y2 = self.box(column, line)
                rows = self.row_area[(column, line)]
                if rows >= least_rows * (x2 - x1) * (y2 - y1):
                    found[(column, line)] = self.cell_area[(column, line)] / rows
        return found


def voids(tiles, columns, lines, threshold):
    """Groups of sparse tiles, each marked inner if it is closed in by
    denser tiles on every side, not by the core edge or a macro."""
    sparse = {key for key, density in tiles.items() if density < threshold}
    seen = set()
    groups = []
    for start in sorted(sparse):
        if start in seen:
            continue
        group = []
        inner = True
        stack = [start]
        seen.add(start)
        while stack:
            column, line = stack.pop()
            group.append((column, line))
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                other = (column + step[0], line + step[1])
                if not (0 <= other[0] < columns and 0 <= other[1] < lines) or other not in tiles:
                    inner = False
                    continue
                if other in sparse and other not in seen:
                    seen.add(other)
                    stack.append(other)
        groups.append((inner, sorted(group)))
    return groups


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(panels, out, width_px):
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("density")
    layers = [picture.layer(index + 1, 0) for index in range(len(BIN_COLOURS))]
    outline = picture.layer(100, 0)
    text_layer = picture.layer(101, 0)

    def ring(x1, y1, x2, y2, width=0.4):
        shape = db.DPolygon(db.DBox(x1, y1, x2, y2))
        shape.insert_hole(db.DBox(x1 + width, y1 + width, x2 - width, y2 - width))
        top.shapes(outline).insert(shape)

    gap = 12.0
    offset = 0.0
    die = None
    for title, layout, density_map, tiles in panels:
        die = layout.die
        for (column, line), density in tiles.items():
            level = min(len(BIN_COLOURS) - 1, int(math.ceil(density * 10 - 1e-9)))
            x1, y1, x2, y2 = density_map.box(column, line)
            top.shapes(layers[level]).insert(db.DBox(x1 + offset, y1, x2 + offset, y2))
        ring(die[0] + offset, die[1], die[2] + offset, die[3])
        for instance in [instance for instance in layout.instances if instance.block]:
            ring(instance.x + offset, instance.y, instance.x + instance.width + offset, instance.y + instance.height)
        top.shapes(text_layer).insert(db.DText(title, db.DTrans(offset + 1.0, die[3] + 3.0)))
        offset += die[2] - die[0] + gap

    # Scale below the panels
    step = (offset - gap) / len(BIN_COLOURS)
    for index in range(len(BIN_COLOURS)):
        x = index * step
        top.shapes(layers[index]).insert(db.DBox(x, -16.0, x + 7.0, -9.0))
        label = "empty" if index == 0 else f"{(index - 1) * 10}-{index * 10}%"
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + 9.0, -15.5)))

    # Empty tiles get a grey frame, so that they stand out from the rows that
    # the map leaves out.
    styles = [(layer, colour, colour if layer != layers[0] else 0x404040)
              for layer, colour in list(zip(layers, BIN_COLOURS)) + [(outline, 0xffffff), (text_layer, 0xffffff)]]
    total = db.DBox(-2.0, -19.0, offset - gap + 2.0, die[3] + 13.0)
    return picture_writer.save_png(picture, styles, "5.5", total, width_px, out)


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summarize(title, path, density_map, tiles, threshold, out):
    cell_area = sum(density_map.cell_area.values())
    row_area = sum(density_map.row_area.values())
    values = sorted(tiles.values())
    out.write(f"{title}: {path}\n")
    out.write(f"  {density_map.cells} cells of {cell_area:.1f} um2 on {row_area:.1f} um2 of rows "
              f"({100 * cell_area / row_area:.1f}%), taps and fill left out\n")
    out.write(f"  {len(tiles)} tiles of {density_map.tile:g} um with rows on at least half their area; "
              f"density median {100 * values[len(values) // 2]:.0f}%, highest {100 * values[-1]:.0f}%\n")
    empty = sum(1 for value in values if value < threshold)
    out.write(f"  {empty} tiles below {100 * threshold:.0f}%\n")
    out.write(f"  sparse groups below {100 * threshold:.0f}%, x and y in um from the die origin:\n")
    out.write(f"    {'kind':6s} {'tiles':>5s} {'x':>13s} {'y':>13s} {'mean':>5s}\n")
    groups = voids(tiles, density_map.columns, density_map.lines, threshold)
    groups.sort(key=lambda group: (not group[0], -len(group[1])))
    for inner, group in groups:
        if len(group) < 2 and not inner:
            continue
        boxes = [density_map.box(*key) for key in group]
        mean = sum(tiles[key] for key in group) / len(group)
        out.write(f"    {'inner' if inner else 'edge':6s} {len(group):5d} "
                  f"{min(box[0] for box in boxes):6.1f}-{max(box[2] for box in boxes):6.1f} "
                  f"{min(box[1] for box in boxes):6.1f}-{max(box[3] for box in boxes):6.1f} {100 * mean:4.0f}%\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", action="append", required=True,
                        help="TITLE=PATH, one panel each")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--threshold", type=float, default=0.1)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--png", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()

    masters = layout_reader.read_masters(layout_reader.platform_lefs(arguments.platform, arguments.macro))
    panels = []
    with open(arguments.text, "w") as out:
        for item in arguments.def_files:
            title, _, path = item.partition("=")
            if not path:
                print(f"FAIL --def {item}: give TITLE=PATH")
                return 1
            layout = layout_reader.read_def(path, masters)
            density_map = Map(layout, arguments.tile)
            tiles = density_map.open_tiles(0.5)
            summarize(title, path, density_map, tiles, arguments.threshold, out)
            panels.append((title, layout, density_map, tiles))
    height = draw(panels, arguments.png, arguments.width)
    with open(arguments.text) as summary:
        print(summary.read(), end="")
    print(f"wrote {arguments.png}: {arguments.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
