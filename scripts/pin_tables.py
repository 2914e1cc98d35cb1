#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_tables.py : pin order tables by edge from the LEF abstract
# ---------------------------------------------------------------------------
"""Writes the pin order of the block's LEF abstract as reStructuredText.

    python3 scripts/pin_tables.py views/pge.lef doc/pin_order.inc
"""

import argparse
import os
import sys

EDGES = ("north", "south", "west", "east")
EDGE_ORDER = {
    "north": "from west to east",
    "south": "from west to east",
    "west": "from south to north",
    "east": "from south to north",
}
SUPPLY_USES = ("POWER", "GROUND")
SIMPLE_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN"}

# Shapes closer than this to the outline, in um, touch it
TOLERANCE = 0.0005


class LefError(Exception):
    pass


# ===========================================================================
# LEF reading
# ===========================================================================
class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise LefError(f"{path} is not a text file")
        self.path = path
        self.items = []
        for number, line in enumerate(lines, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.items.append((word, number))
        self.position = 0

    def where(self):
        """File and line of the last word taken."""
        return f"{self.path}:{self.items[max(self.position - 1, 0)][1]}"

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise LefError(f"{self.path}: unexpected end of file")
        word = self.items[self.position][0]
        if expected is not None and word != expected:
            raise LefError(f"{self.where()}: expected {expected}, found {word}")
        self.position += 1
        return word

    def statement(self):
        """Words up to the next semicolon, which is dropped."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        """Skips to END NAME, or to a bare END when NAME is None."""
        while True:
            word = self.take()
            if word == "END":
                if name is None or self.peek() == name:
                    if name is not None:
                        self.take()
                    return


def number(tokens, word):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"{tokens.where()}: expected a number, found {word}")


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        word = tokens.take()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            if not words:
                raise LefError(f"{tokens.where()}: LAYER without a name in pin {pin}")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{tokens.where()}: {word} before any LAYER in pin {pin}")
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [number(tokens, value) for value in words]
            if (word == "RECT" and len(values) != 4) or len(values) < 4 or len(values) % 2:
                raise LefError(f"{tokens.where()}: unreadable {word} in pin {pin}")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif word not in ("VIA", "CLASS", "WIDTH"):
            raise LefError(f"{tokens.where()}: unexpected {word} in a port of pin {pin}")


def read_pin(tokens):
    name = tokens.take()
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.take()
        if word == "END":
            tokens.take(name)
            return pin
        if word == "PORT":
            pin["shapes"].extend(read_port(tokens, name))
            continue
        words = tokens.statement()
        if word == "USE" and words:
            pin["use"] = words[0]


def read_macro(tokens):
    name = tokens.take()
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": []}
    while True:
        word = tokens.take()
        if word == "END":
            tokens.take(name)
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(tokens))
        elif word == "OBS":
            tokens.skip_block(None)
        elif word == "DENSITY":
            tokens.skip_block(None)
        else:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"{tokens.where()}: unreadable SIZE of {name}")
                macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
            elif word == "ORIGIN":
                if len(words) != 2:
                    raise LefError(f"{tokens.where()}: unreadable ORIGIN of {name}")
                macro["origin"] = (number(tokens, words[0]), number(tokens, words[1]))


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while tokens.peek() is not None:
        word = tokens.take()
        if word == "MACRO":
            macros.append(read_macro(tokens))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(word)
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            break
        elif word in SIMPLE_STATEMENTS:
            tokens.statement()
        else:
            raise LefError(f"{tokens.where()}: unexpected {word} in an abstract")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, expected one block")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


# ===========================================================================
# Pins by edge
# ===========================================================================
def edge_of(shape, outline):
    _, x0, y0, x1, y1 = shape
    west, south, east, north = outline
    touching = [edge for edge, touches in (("west", abs(x0 - west) < TOLERANCE),
                                           ("east", abs(x1 - east) < TOLERANCE),
                                           ("south", abs(y0 - south) < TOLERANCE),
                                           ("north", abs(y1 - north) < TOLERANCE)) if touches]
    if len(touching) > 1:
        raise LefError(f"a shape at ({x0:g}, {y0:g}) touches the {' and '.join(touching)} edges")
    return touching[0] if touching else None


def pins_by_edge(macro):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    outline = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    edges = {edge: [] for edge in EDGES}
    supplies = []
    for pin in macro["pins"]:
        name = pin["name"]
        if not pin["shapes"]:
            raise LefError(f"pin {name} has no shape")
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin)
            continue

        found = []
        for shape in pin["shapes"]:
            try:
                edge = edge_of(shape, outline)
            except LefError as error:
                raise LefError(f"pin {name}: {error}")
            if edge:
                found.append((edge, shape))
        if not found:
            raise LefError(f"pin {name} is not on an edge")
        if len({edge for edge, _ in found}) > 1:
            raise LefError(f"pin {name} is on the {' and '.join(sorted({edge for edge, _ in found}))} edges")

        for edge, (layer, x0, y0, x1, y1) in found:
            if edge in ("north", "south"):
                offset = (x0 + x1) / 2 - outline[0]
            else:
                offset = (y0 + y1) / 2 - outline[1]
            edges[edge].append((round(offset, 3), layer, name))

    for edge, pins in edges.items():
        pins.sort(key=lambda pin: (pin[0], pin[1], pin[2]))
        seen = {}
        for offset, layer, name in pins:
            if (offset, layer) in seen:
                raise LefError(f"pins {seen[offset, layer]} and {name} share offset {offset:.3f} um "
                               f"on {layer} of the {edge} edge")
            seen[offset, layer] = name
    return edges, supplies


# ===========================================================================
# reStructuredText
# ===========================================================================
def simple_table(header, rows, right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if column in right else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def title(text, mark):
    return [text, mark * len(text), ""]


def count_words(count, word):
    return f"{count} {word}" if count == 1 else f"{count:,} {word}s"


def supply_rows(supplies):
    rows = []
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        vertical = all(y1 - y0 >= x1 - x0 for _, x0, y0, x1, y1 in pin["shapes"])
        centres = sorted(((x0 + x1) if vertical else (y0 + y1)) / 2 for _, x0, y0, x1, y1 in pin["shapes"])
        widths = sorted({round((x1 - x0) if vertical else (y1 - y0), 3) for _, x0, y0, x1, y1 in pin["shapes"]})
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        pitch = f"{steps.pop():.2f}" if len(steps) == 1 else "uneven"
        rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers),
                     "y" if vertical else "x", len(pin["shapes"]),
                     ", ".join(f"{width:.2f}" for width in widths), f"{centres[0]:.2f}", pitch])
    return rows


def write_rst(macro, lef_name, edges, supplies, parent):
    width, height = macro["size"]
    name = macro["name"]
    lines = [
        f".. Generated by scripts/pin_tables.py from {lef_name}. Do not edit by hand.",
        f".. Included by the integration notes as sections {parent}.2 onward.",
        "",
    ]
    section = 2
    lines += title(f"{parent}.{section} Edges", "-")
    lines += [f"The block ``{name}`` is {width:.2f} x {height:.2f} um. The table below gives the",
              "number of signal pins, their layers and the span of offsets on each edge.",
              "An offset is measured to the centre of the pin shape, from the west end of",
              "the north and south edges and from the south end of the west and east",
              "edges.", ""]
    rows = []
    for edge in EDGES:
        pins = edges[edge]
        if pins:
            layers = ", ".join(sorted({layer for _, layer, _ in pins}))
            rows.append([edge, len(pins), layers, f"{pins[0][0]:.3f}", f"{pins[-1][0]:.3f}"])
        else:
            rows.append([edge, 0, "none", "", ""])
    lines += simple_table(["Edge", "Pins", "Layers", "First (um)", "Last (um)"], rows, right={1, 3, 4})
    lines.append("")

    for edge in EDGES:
        section += 1
        pins = edges[edge]
        lines += title(f"{parent}.{section} {edge.capitalize()} edge", "-")
        if not pins:
            lines += [f"The {edge} edge carries no pins.", ""]
            continue
        lines += [f"The {edge} edge carries {count_words(len(pins), 'pin')}, listed "
                  f"{EDGE_ORDER[edge]} in the table below.", ""]
        rows = [[f"``{pin}``", layer, f"{offset:.3f}"] for offset, layer, pin in pins]
        lines += simple_table(["Pin", "Layer", "Offset (um)"], rows, right={2})
        lines.append("")

    section += 1
    lines += title(f"{parent}.{section} Supply pins", "-")
    lines += ["The supply pins are straps across the block rather than edge pins. The",
              "table below gives their layer, direction, number, width, the centre of the",
              "first strap and the pitch, in um from the west or south end.", ""]
    lines += simple_table(["Pin", "Use", "Layer", "Runs in", "Straps", "Width", "First", "Pitch"],
                          supply_rows(supplies), right={4, 5, 6, 7})
    lines.append("")
    return "\n".join(lines)


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("rst")
    parser.add_argument("--section", type=int, default=5,
                        help="number of the integration notes' section that includes the tables")
    options = parser.parse_args()

    try:
        macro = read_lef(options.lef)
        edges, supplies = pins_by_edge(macro)
        if not supplies:
            raise LefError(f"{options.lef} has no supply pins")
    except LefError as error:
        print(f"pin_tables: FAIL {error}", file=sys.stderr)
        return 1

    text = write_rst(macro, options.lef, edges, supplies, options.section)
    directory = os.path.dirname(options.rst)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(options.rst, "w") as handle:
        handle.write(text)
    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES)
    print(f"pin_tables: {counts} pins, {len(supplies)} supply pins, wrote {options.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
