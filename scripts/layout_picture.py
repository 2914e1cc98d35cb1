#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_picture.py : layout and placement density pictures of a DEF
# ---------------------------------------------------------------------------
"""Draws the macros by role and the standard cells by unit, and the cell
area per bin, from a placed or routed DEF.

    $PYTHON_EXE scripts/layout_picture.py DEF --layout PNG --density PNG

PLATFORM_DIR names the ASAP7 platform folder.
"""

import argparse
import collections
import math
import os
import re
import struct
import sys
import zlib

try:
    import numpy
    import klayout.db as kdb
except ImportError as error:
    sys.exit(f"layout_picture: FAIL {error}, run with the Python of the layout tools ($PYTHON_EXE)")

# ===========================================================================
# Kit, roles and units
# ===========================================================================
LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_32x46.lef",
    "lef/fakeregfile_64x64.lef",
]

MACRO_ROLES = [
    ("bank",  "fakeram_256x64",    re.compile(r"^bank\[(\d+)\]\.u_frame_bank\.u_ram\.u_macro$")),
    ("tag",   "fakeram_32x46",     re.compile(r"^port\[(\d+)\]\.u_lookup\.u_tag_ram\.u_macro$")),
    ("queue", "fakeregfile_64x64", re.compile(r"^u_replay_queue\.u_ram_(low|high)\.u_macro$")),
]
# The bank count is read from the layout and must be a power of two,
# since address bits select the bank.
MACRO_COUNTS = {"tag": 4, "queue": 2}
BANK_SCOPE = re.compile(r"^bank\[(\d+)\]\.")

# The low macro holds entry bits 63:0 and is queue 0
QUEUE_HALVES = {"low": 0, "high": 1}

UNIT_COLOURS = {
    "port_input":       "#1f77b4",
    "lookup":           "#17becf",
    "tag_state":        "#8c564b",
    "forward_crossbar": "#ff7f0e",
    "frame_bank":       "#2ca02c",
    "return_crossbar":  "#d62728",
    "port_output":      "#9467bd",
    "replay_queue":     "#e377c2",
    "miss_handler":     "#bcbd22",
    "configuration":    "#843c39",
    "link_receive":     "#393b79",
    "link_transmit":    "#6b8e23",
    "stall_control":    "#000000",
    "reset_sync":       "#ffd400",
}
NEUTRAL = "#a8a8a8"
NEUTRAL_NAME = "no unit: buffers, hold and clock cells of the flow"

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SYNTHESIZED = re.compile(r"^_\d+_$")
GENERATE_SCOPE = re.compile(r"^[A-Za-z_]\w*\[\d+\]$")

# Scan, clock and very wide nets join cells of different units, so they
# give no hint of a logic cell's unit.
IGNORED_PINS = {"SI", "SE", "CLK"}
MAX_NET_PINS = 64


class PictureError(Exception):
    pass


def read_kit(platform):
    """Size and class of every macro and site of the kit's LEF files."""
    sizes = {}
    blocks = set()
    for relative in LEFS:
        path = os.path.join(platform, relative)
        name = None
        try:
            handle = open(path)
        except OSError as error:
            raise PictureError(f"cannot read kit LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] in ("MACRO", "SITE"):
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"] and len(fields) >= 4:
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and fields[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
                elif fields == ["END", name]:
                    name = None
    return sizes, blocks


# ===========================================================================
# DEF
# ===========================================================================
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Outline, rows, placed components and net connections of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise PictureError(f"cannot read DEF {path}: {error.strerror}")

    units = None
    design = None
    die = None
    rows = []
    components = []
    nets = []
    pins = []
    declared = {}
    section = None
    statement = None
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue

            if section is None:
                fields = text.split()
                if fields[0] == "UNITS" and len(fields) >= 4:
                    units = float(fields[3])
                elif fields[0] == "DESIGN" and len(fields) >= 2:
                    design = fields[1]
                elif fields[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    if len(points) < 2:
                        raise PictureError(f"{path}:{number}: unreadable DIEAREA")
                    die = (min(p[0] for p in points), min(p[1] for p in points),
                           max(p[0] for p in points), max(p[1] for p in points))
                elif fields[0] == "ROW":
                    try:
                        rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]),
                                     int(fields[9]), int(fields[11]), int(fields[12])))
                    except (IndexError, ValueError):
                        raise PictureError(f"{path}:{number}: unreadable ROW")
                elif fields[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = fields[0]
                    declared[section] = int(fields[1])
                    statement = None
                continue

            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                statement = text if text.startswith("-") else f"{statement} {text}"
                if not text.endswith(";"):
                    continue
                fields = statement.split()
                placement = PLACEMENT.search(statement)
                if section == "PINS":
                    supply = re.search(r"\+\s*USE\s+(POWER|GROUND)", statement)
                    if len(fields) < 2 or fields[0] != "-" or not (placement or supply):
                        raise PictureError(f"{path}:{number}: unreadable pin")
                    pins.append((unescape(fields[1]), int(placement.group(2)), int(placement.group(3)))
                                if placement and not supply else None)
                    statement = None
                    continue
                if len(fields) < 3 or fields[0] != "-":
                    raise PictureError(f"{path}:{number}: unreadable component")
                if not placement:
                    raise PictureError(f"{path}:{number}: component {unescape(fields[1])} is not placed")
                components.append((unescape(fields[1]), fields[2], int(placement.group(2)),
                                   int(placement.group(3)), placement.group(4)))
                statement = None
            else:
                if text.startswith("- "):
                    statement = text
                elif statement is not None:
                    statement = f"{statement} {text}"
                else:
                    continue
                if "+" in text or text.endswith(";"):
                    head = statement.split(" +")[0].rstrip(" ;")
                    nets.append([(unescape(instance), pin) for instance, pin in CONNECTION.findall(head)
                                 if instance != "PIN"])
                    statement = None

    if design is None or units is None or die is None or not rows:
        raise PictureError(f"{path} lacks DESIGN, UNITS, DIEAREA or ROW statements")
    for key, found in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if key not in declared:
            raise PictureError(f"{path} has no {key} section")
        if section == key or declared[key] != len(found):
            raise PictureError(f"{path} declares {declared[key]} {key.lower()} but holds {len(found)}")
    pins = [(name, x / units, y / units) for name, x, y in (pin for pin in pins if pin)]
    return design, units, die, rows, components, pins, nets


# ===========================================================================
# Roles and units of the instances
# ===========================================================================
def macro_role(name, master):
    for role, role_master, pattern in MACRO_ROLES:
        match = pattern.match(name)
        if match and master == role_master:
            index = match.group(1)
            return role, QUEUE_HALVES[index] if role == "queue" else int(index)
    raise PictureError(f"macro {name} ({master}) has no role")


def check_macro_roles(macros, banks):
    if banks == 0:
        raise PictureError("the layout has no frame bank")
    if banks & (banks - 1):
        raise PictureError(f"the layout names banks 0 to {banks - 1}, and {banks} is no power of two")
    found = collections.defaultdict(list)
    for macro in macros:
        found[macro["role"]].append(macro["index"])
    for role, count in dict(MACRO_COUNTS, bank=banks).items():
        indices = sorted(found[role])
        if indices != list(range(count)):
            raise PictureError(f"expected {role} 0 to {count - 1}, found {len(indices)} "
                               f"{role} macros {indices}")


def unit_of(name):
    parts = re.split(r"[./]", name)
    while parts and GENERATE_SCOPE.match(parts[0]):
        parts.pop(0)
    if len(parts) >= 2 and parts[0].startswith("u_"):
        return parts[0][2:]
    return None


def assign_logic_cells(cells, macros, nets):
    """Gives each unnamed logic cell of synthesis the unit most of its
    neighbours belong to, spreading out from the named registers and
    macros. Returns the number of cells assigned to a unit."""
    labels = {cell["name"]: cell["unit"] for cell in cells if cell["unit"]}
    labels.update((macro["name"], macro["unit"]) for macro in macros)
    pending = {cell["name"] for cell in cells if cell["unit"] is None and SYNTHESIZED.match(cell["name"])}

    neighbours = collections.defaultdict(list)
    for connections in nets:
        members = [instance for instance, pin in connections if pin not in IGNORED_PINS]
        if len(members) > MAX_NET_PINS:
            continue
        for instance in members:
            if instance in pending:
                neighbours[instance].extend(other for other in members if other != instance)

    assigned = 0
    while pending:
        updates = {}
        for name in pending:
            votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                updates[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not updates:
            break
        labels.update(updates)
        pending.difference_update(updates)
        assigned += len(updates)

    for cell in cells:
        if cell["unit"] is None and cell["name"] in labels:
            cell["unit"] = labels[cell["name"]]
    return assigned


def build_design(def_path, platform):
    sizes, blocks = read_kit(platform)
    design_name, units, die, rows, components, pins, nets = read_def(def_path)

    def box(x, y, width, height, orient):
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / units, y / units, x / units + width, y / units + height)

    core = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sizes:
            raise PictureError(f"no size for site {site}")
        height = (count_y - 1) * step_y / units + sizes[site][1]
        row = (x / units, y / units, x / units + count_x * step_x / units, y / units + height)
        core = row if core is None else (min(core[0], row[0]), min(core[1], row[1]),
                                         max(core[2], row[2]), max(core[3], row[3]))

    # Every cell of a bank counts, so that a bank without its macro is seen
    scopes = (BANK_SCOPE.match(component[0]) for component in components)
    banks = 1 + max((int(scope.group(1)) for scope in scopes if scope), default=-1)

    macros = []
    cells = []
    taps = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise PictureError(f"no size in the kit's LEF for {master} of {name}")
        if PHYSICAL.match(master):
            continue
        shape = box(x, y, *sizes[master], orient)
        if master in blocks:
            role, index = macro_role(name, master)
            macros.append({"name": name, "master": master, "box": shape, "role": role,
                           "index": index, "unit": unit_of(name)})
        elif TAP.match(master):
            taps.append(shape)
        else:
            unit = unit_of(name)
            cells.append({"name": name, "box": shape, "unit": unit, "named": unit is not None})
    check_macro_roles(macros, banks)

    unknown = sorted({cell["unit"] for cell in cells if cell["unit"]} - set(UNIT_COLOURS))
    if unknown:
        raise PictureError(f"no colour for unit {', '.join(unknown)}")
    named = sum(1 for cell in cells if cell["unit"])
    assigned = assign_logic_cells(cells, macros, nets)

    die_um = tuple(value / units for value in die)
    return {"name": design_name, "die": die_um, "core": core, "macros": macros, "cells": cells,
            "taps": taps, "pins": pins, "named": named, "assigned": assigned}


# ===========================================================================
# Drawing
# ===========================================================================
def colour(text):
    return numpy.array([int(text[i:i + 2], 16) / 255.0 for i in (1, 3, 5)], dtype=numpy.float32)


WHITE = colour("#ffffff")
INK = colour("#202020")
FONT = kdb.TextGenerator.default_generator()


class Canvas:
    """RGB picture with the die mapped to pixels, north up."""

    def __init__(self, die, width, margin, top, bottom):
        self.die = die
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.left = margin
        self.top = top
        die_height = round((die[3] - die[1]) * self.scale)
        self.pixels = numpy.ones((top + die_height + bottom, width, 3), dtype=numpy.float32)
        self.legend_top = top + die_height

    def to_pixels(self, shape):
        x0, y0, x1, y1 = shape
        return (self.left + (x0 - self.die[0]) * self.scale, self.top + (self.die[3] - y1) * self.scale,
                self.left + (x1 - self.die[0]) * self.scale, self.top + (self.die[3] - y0) * self.scale)

    def fill(self, box, paint, alpha=1.0):
        x0, y0, x1, y1 = (int(round(value)) for value in box)
        area = self.pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)]
        area[...] = area * (1 - alpha) + paint * alpha

    def frame(self, box, paint, width=1):
        x0, y0, x1, y1 = (int(round(value)) for value in box)
        self.fill((x0, y0, x1, y0 + width), paint)
        self.fill((x0, y1 - width, x1, y1), paint)
        self.fill((x0, y0, x0 + width, y1), paint)
        self.fill((x1 - width, y0, x1, y1), paint)

    def blend(self, mask, x, y, paint):
        height, width = mask.shape
        x, y = int(round(x)), int(round(y))
        x0, y0 = max(x, 0), max(y, 0)
        x1 = min(x + width, self.pixels.shape[1])
        y1 = min(y + height, self.pixels.shape[0])
        if x1 <= x0 or y1 <= y0:
            return
        alpha = mask[y0 - y:y1 - y, x0 - x:x1 - x, None]
        area = self.pixels[y0:y1, x0:x1]
        area[...] = area * (1 - alpha) + paint * alpha

    def text(self, string, x, y, size, paint=INK, anchor="centre", halo=0.0, upward=False):
        """Writes STRING with capitals SIZE pixels high. The anchor is the
        centre, or the left end ("left") or right end ("right") of the line's
        middle. A halo of white keeps the text readable over the cells."""
        region = FONT.text(string.upper(), 0.001, size / 7.0)
        if upward:
            region = region.transformed(kdb.Trans(kdb.Trans.R90))
        extent = region.bbox()
        layers = []
        if halo:
            layers.append((region.sized(int(halo * 100)), WHITE))
        layers.append((region, paint))
        if anchor == "left":
            left = x
        elif anchor == "right":
            left = x - extent.width() / 100.0
        else:
            left = x - extent.width() / 200.0
        bottom = y + extent.height() / 200.0
        for shapes, shade in layers:
            outer = shapes.bbox()
            columns = math.ceil(outer.width() / 100.0) + 1
            lines = math.ceil(outer.height() / 100.0) + 1
            coverage = shapes.rasterize(kdb.Point(outer.left, outer.bottom), kdb.Vector(100, 100),
                                        kdb.Vector(100, 100), columns, lines)
            mask = numpy.clip(numpy.array(coverage, dtype=numpy.float32)[::-1] / 10000.0, 0, 1)
            self.blend(mask, left + (outer.left - extent.left) / 100.0,
                       bottom - (outer.top - extent.bottom) / 100.0, shade)
        return extent.width() / 100.0

    def text_width(self, string, size):
        return FONT.text(string.upper(), 0.001, size / 7.0).bbox().width() / 100.0

    def write(self, path):
        image = (numpy.clip(self.pixels, 0, 1) * 255 + 0.5).astype(numpy.uint8)
        height, width, _ = image.shape
        raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def accumulate(grid, box, origin_x, origin_y, step):
    """Adds the area of BOX (um) that falls in each bin of GRID."""
    x0, y0, x1, y1 = box
    column0 = max(int((x0 - origin_x) // step), 0)
    column1 = min(int(math.ceil((x1 - origin_x) / step)), grid.shape[1])
    row0 = max(int((y0 - origin_y) // step), 0)
    row1 = min(int(math.ceil((y1 - origin_y) / step)), grid.shape[0])
    if column1 <= column0 or row1 <= row0:
        return
    edges_x = origin_x + step * numpy.arange(column0, column1 + 1)
    edges_y = origin_y + step * numpy.arange(row0, row1 + 1)
    along_x = numpy.clip(numpy.minimum(edges_x[1:], x1) - numpy.maximum(edges_x[:-1], x0), 0, None)
    along_y = numpy.clip(numpy.minimum(edges_y[1:], y1) - numpy.maximum(edges_y[:-1], y0), 0, None)
    grid[row0:row1, column0:column1] += numpy.outer(along_y, along_x)


def box_blur(layer, radius):
    padded = numpy.pad(layer, radius, mode="edge")
    summed = padded.cumsum(0).cumsum(1)
    summed = numpy.pad(summed, ((1, 0), (1, 0)))
    size = 2 * radius + 1
    total = summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]
    return total / (size * size)


# ===========================================================================
# Common parts of both pictures
# ===========================================================================
PICTURE_WIDTH = 1400
MARGIN = 24
TITLE_HEIGHT = 30
EDGE_STRIP = 20
LABEL_SIZE = 11
MACRO_FILL = colour("#dedede")
MACRO_EDGE = colour("#303030")
CORE_FILL = colour("#fcfcfc")
DIE_FILL = colour("#ececec")


def draw_outline(canvas, design):
    canvas.fill(canvas.to_pixels(design["die"]), DIE_FILL)
    canvas.fill(canvas.to_pixels(design["core"]), CORE_FILL)


def draw_macros(canvas, design):
    for macro in design["macros"]:
        box = canvas.to_pixels(macro["box"])
        canvas.fill(box, MACRO_FILL)
        canvas.frame(box, MACRO_EDGE, 2)


def draw_frames(canvas, design):
    canvas.frame(canvas.to_pixels(design["core"]), colour("#808080"), 1)
    canvas.frame(canvas.to_pixels(design["die"]), INK, 2)


def draw_macro_labels(canvas, design):
    """Banks carry their number inside. Tags and queues are too narrow, so
    their labels stand beside them, on the side away from the block's
    middle."""
    middle = (design["die"][0] + design["die"][2]) / 2
    for macro in design["macros"]:
        x0, y0, x1, y1 = canvas.to_pixels(macro["box"])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if macro["role"] == "bank":
            canvas.text("bank", centre_x, centre_y - 16, LABEL_SIZE)
            canvas.text(str(macro["index"]), centre_x, centre_y + 10, 2 * LABEL_SIZE)
            continue
        label = f"{macro['role']} {macro['index']}"
        macro_middle = (macro["box"][0] + macro["box"][2]) / 2
        if macro["role"] == "tag" and macro_middle > middle:
            canvas.text(label, x1 + 5, centre_y, LABEL_SIZE, anchor="left", halo=2.5)
        else:
            canvas.text(label, x0 - 5, centre_y, LABEL_SIZE, anchor="right", halo=2.5)


def draw_title(canvas, design, title):
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    canvas.text(title, MARGIN, TITLE_HEIGHT / 2, 12, anchor="left")
    canvas.text(f"die {width:.2f} x {height:.2f} um, north up", PICTURE_WIDTH - MARGIN,
                TITLE_HEIGHT / 2, 12, anchor="right")


PIN_GROUPS = [
    (re.compile(r"^emu(\d+)_"), "port {}"),
    (re.compile(r"^link_in_"), "link in"),
    (re.compile(r"^link_out_"), "link out"),
    (re.compile(r"^scan_(in|out)\["), "scan"),
]
PIN_INK = colour("#404040")
MIN_GROUP_PINS = 8


def draw_pins(canvas, design):
    """Marks each signal pin on the outside of the die edge, and names the
    larger groups of pins beside them."""
    die = design["die"]
    groups = collections.defaultdict(list)
    for name, x, y in design["pins"]:
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        px, py, _, _ = canvas.to_pixels((x, y, x, y))
        if edge == "west":
            canvas.fill((px - 6, py - 0.5, px, py + 0.5), PIN_INK)
        elif edge == "east":
            canvas.fill((px, py - 0.5, px + 6, py + 0.5), PIN_INK)
        elif edge == "north":
            canvas.fill((px - 0.5, py - 6, px + 0.5, py), PIN_INK)
        else:
            canvas.fill((px - 0.5, py, px + 0.5, py + 6), PIN_INK)
        for pattern, label in PIN_GROUPS:
            match = pattern.match(name)
            if match:
                groups[edge, label.format(*match.groups()[:1])].append((px, py))
                break

    top, bottom = canvas.top, canvas.legend_top
    for (edge, label), points in groups.items():
        if len(points) < MIN_GROUP_PINS:
            continue
        middle_x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
        middle_y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        if edge == "north":
            canvas.text(label, middle_x, top - 16, LABEL_SIZE)
        elif edge == "south":
            canvas.text(label, middle_x, bottom + 16, LABEL_SIZE)
        elif edge == "west":
            canvas.text(label, canvas.left - 14, middle_y, LABEL_SIZE, upward=True)
        else:
            canvas.text(label, PICTURE_WIDTH - MARGIN + 14, middle_y, LABEL_SIZE, upward=True)


# ===========================================================================
# Layout picture
# ===========================================================================
CELL_GAIN = 2.2
CELL_BLUR = 2

# The registers of units that have only a few, such as those beside the
# west edge pins, are drawn as dots so that they can be found at all
DOT_UNIT_CELLS = 8
DOT_SIZE = 7


# Fill, size and frame in pixels of each mark set, in the order given. A
# later set is drawn larger and on top, so that its cells stay visible
# inside a cluster of the earlier set's cells. Every hue is taken by some
# unit, so the second set is white in a heavy frame.
MARK_STYLES = [("#ff00c8", 4, 1), ("#ffffff", 9, 2)]


def draw_layout(design, path, marks=()):
    cells = design["cells"]
    units = [unit for unit in UNIT_COLOURS if any(cell["unit"] == unit for cell in cells)]
    entries = [(unit, UNIT_COLOURS[unit]) for unit in units] + [(NEUTRAL_NAME, NEUTRAL)]
    canvas = Canvas(design["die"], PICTURE_WIDTH, MARGIN, TITLE_HEIGHT, EDGE_STRIP + 76)
    draw_outline(canvas, design)

    # Cell coverage by unit
    height, width, _ = canvas.pixels.shape
    layers = numpy.zeros((len(entries), height, width), dtype=numpy.float32)
    layer_of = {name: index for index, (name, _) in enumerate(entries)}
    for cell in cells:
        x0, y0, x1, y1 = canvas.to_pixels(cell["box"])
        layer = layers[layer_of[cell["unit"]] if cell["unit"] else layer_of[NEUTRAL_NAME]]
        accumulate(layer, (x0, y0, x1, y1), 0.0, 0.0, 1.0)

    layers = numpy.stack([box_blur(layer, CELL_BLUR) for layer in layers])
    total = layers.sum(axis=0)
    paints = numpy.stack([colour(shade) for _, shade in entries])
    mixed = numpy.einsum("khw,kc->hwc", layers, paints) / numpy.maximum(total, 1e-6)[..., None]
    alpha = numpy.clip(total * CELL_GAIN, 0, 1)[..., None]
    canvas.pixels[...] = canvas.pixels * (1 - alpha) + mixed * alpha

    counts = collections.Counter(cell["unit"] for cell in cells if cell["named"])
    for cell in cells:
        if cell["named"] and counts[cell["unit"]] <= DOT_UNIT_CELLS:
            x0, y0, x1, y1 = canvas.to_pixels(cell["box"])
            x = max((x0 + x1) / 2, canvas.left + 2 + DOT_SIZE / 2)
            y = (y0 + y1) / 2
            dot = (x - DOT_SIZE / 2, y - DOT_SIZE / 2, x + DOT_SIZE / 2, y + DOT_SIZE / 2)
            canvas.fill(dot, colour(UNIT_COLOURS[cell["unit"]]))
            canvas.frame(dot, INK, 1)

    draw_macros(canvas, design)
    draw_frames(canvas, design)

    # Marked cells, drawn over the shading at a legible size
    if len(marks) > len(MARK_STYLES):
        raise PictureError(f"{len(marks)} mark sets, but only {len(MARK_STYLES)} mark styles")
    mark_entries = []
    for (label, mark), (shade, size, edge) in zip(marks, MARK_STYLES):
        marked = [cell for cell in cells if mark(cell["name"])]
        if not marked:
            raise PictureError(f"no cell of the layout is in the mark set '{label}'")
        for cell in marked:
            x0, y0, x1, y1 = canvas.to_pixels(cell["box"])
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            dot = (x - size / 2, y - size / 2, x + size / 2, y + size / 2)
            canvas.fill(dot, colour(shade))
            canvas.frame(dot, INK, edge)
        mark_entries.append((f"{label} ({len(marked)} cells)", shade, edge))

    draw_macro_labels(canvas, design)
    draw_pins(canvas, design)
    draw_title(canvas, design, f"{design['name']} layout, {len(cells):,} standard cells")

    # Legend of the units
    swatch = 13
    x = MARGIN
    y = canvas.legend_top + EDGE_STRIP + 16
    for name, shade, edge in [entry + (1,) for entry in entries] + mark_entries:
        needed = swatch + 6 + canvas.text_width(name, LABEL_SIZE) + 22
        if x + needed > PICTURE_WIDTH - MARGIN:
            x = MARGIN
            y += 24
        canvas.fill((x, y - swatch / 2, x + swatch, y + swatch / 2), colour(shade))
        canvas.frame((x, y - swatch / 2, x + swatch, y + swatch / 2), INK, edge)
        x += swatch + 6 + canvas.text(name, x + swatch + 6, y, LABEL_SIZE, anchor="left") + 22
    canvas.text("Logic cells without a unit in their name are shaded by the unit "
                "of the cells they connect to.", MARGIN, y + 24, 10, anchor="left")
    canvas.write(path)


# ===========================================================================
# Density picture
# ===========================================================================
DENSITY_SCALE = [(0.0, "#ffffcc"), (0.25, "#fed976"), (0.5, "#fd8d3c"), (0.75, "#e31a1c"), (1.0, "#800026")]
EMPTY_BIN = colour("#c8c8c8")

# A bin with less free area than this is nearly all macro, and its ratio
# would only show rounding
MIN_FREE_SHARE = 0.1


def density_colour(value):
    for (low, low_shade), (high, high_shade) in zip(DENSITY_SCALE, DENSITY_SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return colour(low_shade) * (1 - share) + colour(high_shade) * share
    return colour(DENSITY_SCALE[-1][1])


def density_grid(design, step):
    core = design["core"]
    columns = math.ceil((core[2] - core[0]) / step - 1e-9)
    rows = math.ceil((core[3] - core[1]) / step - 1e-9)
    free = numpy.zeros((rows, columns))
    used = numpy.zeros((rows, columns))
    blocked = numpy.zeros((rows, columns))
    accumulate(free, core, core[0], core[1], step)
    for macro in design["macros"]:
        accumulate(blocked, macro["box"], core[0], core[1], step)
    for cell in design["cells"]:
        accumulate(used, cell["box"], core[0], core[1], step)
    for tap in design["taps"]:
        accumulate(used, tap, core[0], core[1], step)
    free -= blocked
    density = numpy.full((rows, columns), numpy.nan)
    valid = free > MIN_FREE_SHARE * step * step
    if not valid.any():
        raise PictureError("no bin of the core is free of macros")
    density[valid] = used[valid] / free[valid]
    return density, used.sum() / free.sum()


def draw_density(design, path, step):
    density, mean = density_grid(design, step)
    core = design["core"]
    canvas = Canvas(design["die"], PICTURE_WIDTH, MARGIN, TITLE_HEIGHT, EDGE_STRIP + 60)
    draw_outline(canvas, design)

    rows, columns = density.shape
    for row in range(rows):
        for column in range(columns):
            x0 = core[0] + column * step
            y0 = core[1] + row * step
            box = (x0, y0, min(x0 + step, core[2]), min(y0 + step, core[3]))
            value = density[row, column]
            canvas.fill(canvas.to_pixels(box), EMPTY_BIN if math.isnan(value) else density_colour(value))

    draw_macros(canvas, design)
    draw_frames(canvas, design)
    draw_macro_labels(canvas, design)
    draw_pins(canvas, design)
    draw_title(canvas, design, f"{design['name']} placement density, {step:g} um bins")

    # Colour scale
    left = MARGIN + 40
    bar_width = 400
    y = canvas.legend_top + EDGE_STRIP + 16
    for pixel in range(bar_width):
        canvas.fill((left + pixel, y - 7, left + pixel + 1, y + 7), density_colour(pixel / (bar_width - 1)))
    canvas.frame((left, y - 7, left + bar_width, y + 7), INK, 1)
    for tick in range(5):
        x = left + tick * bar_width / 4
        canvas.fill((x - 0.5, y + 7, x + 0.5, y + 11), INK)
        canvas.text(f"{25 * tick}%", x, y + 20, 10)
    valid = density[~numpy.isnan(density)]
    row, column = numpy.unravel_index(numpy.nanargmax(density), density.shape)
    summary = (f"{valid.size} bins, min {100 * valid.min():.0f}%, mean {100 * mean:.1f}%, "
               f"max {100 * valid.max():.0f}% at x {core[0] + (column + 0.5) * step:.0f} um, "
               f"y {core[1] + (row + 0.5) * step:.0f} um")
    canvas.text("Cell area of each bin over its core area that is free of macros.",
                left + bar_width + 30, y, LABEL_SIZE, anchor="left")
    canvas.text(summary, left + bar_width + 30, y + 20, LABEL_SIZE, anchor="left")
    canvas.write(path)
    return summary


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--density", required=True)
    parser.add_argument("--bin", type=float, default=5.0)
    parser.add_argument("--mark", action="append", default=[],
                        help="file whose lines start with the names of the cells to mark, "
                             "repeated for a further set in its own style")
    parser.add_argument("--mark-label", action="append", default=[],
                        help="legend entry of each mark set, in the order of --mark")
    options = parser.parse_args()
    if len(options.mark_label) > len(options.mark):
        print(f"layout_picture: FAIL {len(options.mark_label)} mark labels for {len(options.mark)} mark files",
              file=sys.stderr)
        return 1
    labels = options.mark_label + ["marked cells"] * (len(options.mark) - len(options.mark_label))
    marks = []
    for path, label in zip(options.mark, labels):
        try:
            with open(path) as handle:
                names = {unescape(line.split()[0]) for line in handle if line.strip()}
        except OSError as error:
            print(f"layout_picture: FAIL cannot read {path}: {error}", file=sys.stderr)
            return 1
        marks.append((label, names.__contains__))

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    try:
        design = build_design(options.def_file, platform)
        draw_layout(design, options.layout, marks)
        summary = draw_density(design, options.density, options.bin)
    except PictureError as error:
        print(f"layout_picture: FAIL {error}", file=sys.stderr)
        return 1

    cells = design["cells"]
    neutral = sum(1 for cell in cells if cell["unit"] is None)
    print(f"layout_picture: {len(design['macros'])} macros, {len(cells)} standard cells, "
          f"{design['named']} named by unit, {design['assigned']} logic cells assigned by connection, "
          f"{neutral} without a unit")
    counts = collections.Counter(cell["unit"] or NEUTRAL_NAME for cell in cells)
    for name in list(UNIT_COLOURS) + [NEUTRAL_NAME]:
        if counts[name]:
            print(f"    {name:50s} {UNIT_COLOURS.get(name, NEUTRAL)}  {counts[name]:6d} cells")
    print(f"layout_picture: density {summary}")
    print(f"layout_picture: wrote {options.layout} and {options.density}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
