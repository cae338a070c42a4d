# ----------------------------------------------------------------------------
# layout_reader.py : placed instances, rows and cell sizes from DEF and LEF
# ----------------------------------------------------------------------------

import glob
import os
import re

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.DOTALL)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.MULTILINE)
MACRO = re.compile(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2\b", re.MULTILINE | re.DOTALL)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.MULTILINE)
CLASS = re.compile(r"^\s*CLASS\s+([^;]+);", re.MULTILINE)


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.instances = []


class Instance:
    __slots__ = ("name", "master", "x", "y", "width", "height", "block")

    def __init__(self, name, master, x, y, width, height, block):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.width = width
        self.height = height
        self.block = block


def platform_lefs(platform_dir, macros):
    files = []
    for flavour in ("R", "L", "SL"):
        files += glob.glob(os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
    files += [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in macros]
    return files


def read_masters(lef_files):
    """Width, height (um) and class of every LEF macro and site."""
    masters = {}
    for path in lef_files:
        with open(path) as source:
            text = source.read()
        for match in MACRO.finditer(text):
            size = SIZE.search(match[3])
            kind = CLASS.search(match[3])
            if size is None or kind is None:
                raise ValueError(f"{path}: {match[1]} {match[2]} has no SIZE or CLASS")
            name = match[2] if match[1] == "MACRO" else f"SITE {match[2]}"
            masters[name] = (float(size[1]), float(size[2]), kind[1].strip())
    if not masters:
        raise ValueError("no LEF macros read")
    return masters


def read_def(path, masters):
    with open(path) as source:
        text = source.read()
    layout = Layout()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    dbu = float(units[1])
    layout.dbu = dbu
    layout.die = tuple(int(value) / dbu for value in die.groups())

    # Rows as (x, y, width, height) in um
    for match in ROW.finditer(text):
        site = masters.get(f"SITE {match[1]}")
        if site is None:
            raise ValueError(f"{path}: no LEF size for site {match[1]}")
        x, y, count_x, count_y = (int(value) for value in match.groups()[1:5])
        layout.rows.append((x / dbu, y / dbu, count_x * site[0], count_y * site[1]))

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    section = text[text.find(";", start) + 1:end]
    for match in COMPONENT.finditer(section):
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if placement is None:
            continue
        if master not in masters:
            raise ValueError(f"{path}: no LEF size for {master} ({name})")
        width, height, kind = masters[master]
        if placement[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        layout.instances.append(Instance(name.replace("\\", ""), master, int(placement[2]) / dbu,
                                         int(placement[3]) / dbu, width, height, kind.startswith("BLOCK")))
    if not layout.instances:
        raise ValueError(f"{path}: no placed components")
    return layout
