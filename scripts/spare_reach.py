#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_reach.py : unused spare cells within reach of every unit
# ---------------------------------------------------------------------------
"""A spare counts for a unit when it is unused and its centre lies within
the reach (Manhattan) of the centre of one of the unit's cells. A control
unit needs the census's whole need of every kind, any other unit a quarter
of it, rounded up."""

import argparse
import math
import re
import sys

# ===========================================================================
# Spare kinds
# ===========================================================================
KINDS = {
    "INVx1_ASAP7_75t_L":   "inv_small",
    "INVx3_ASAP7_75t_L":   "inv_large",
    "BUFx2_ASAP7_75t_L":   "buf_small",
    "BUFx4f_ASAP7_75t_L":  "buf_large",
    "NAND2x1_ASAP7_75t_L": "nand2",
    "NOR2x1_ASAP7_75t_L":  "nor2",
    "AOI22x1_ASAP7_75t_L": "aoi22",
    "OAI22x1_ASAP7_75t_L": "oai22",
    "XOR2x2_ASAP7_75t_L":  "xor2",
    "AO22x1_ASAP7_75t_L":  "ao22",
    "SDFHx1_ASAP7_75t_L":  "sdfh",
}
KIND_ORDER = list(KINDS.values())
TIE_MASTER = "TIELOx1_ASAP7_75t_L"

# A spare flop is clocked and stitched like any flop, so only its data pin
# shows whether it is free.
FLOP_DATA = {"sdfh": "D"}

# ===========================================================================
# Units
# ===========================================================================
# The control units are named, so that a layout without one fails. Every
# other unit is taken from the cells of the layout and follows the bank count.
CONTROL_UNITS = ["u_link_receive", "u_link_transmit", "u_configuration",
                 "u_miss_handler", "u_replay_queue", "u_stall_control"]

SPARE = re.compile(r"^spare_([^_]+)_(.+)$")
DOT = re.compile(r"(?<!\\)\.")
SWAPPED = {"E": True, "W": True, "FE": True, "FW": True,
           "N": False, "S": False, "FN": False, "FS": False}


def fail(message):
    sys.exit(f"spare_reach: {message}")


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = DOT.split(name)
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return unescape(".".join(parts[:index + 1]))
    return None


def unit_order(unit):
    """Units without an index first, then by name with indices as numbers"""
    words = re.split(r"\[(\d+)\]", unit)
    return (len(words) > 1, [(int(word), "") if index % 2 else (0, word) for index, word in enumerate(words)])


def unit_need(unit, need):
    if unit in CONTROL_UNITS:
        return dict(need)
    return {kind: (count + 3) // 4 for kind, count in need.items()}


# ===========================================================================
# Census
# ===========================================================================
def read_census(path):
    need = {}
    total = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read census {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if line.startswith("#"):
                continue
            if len(words) == 3 and words[0] == "need" and words[1] in KIND_ORDER and words[2].isdigit():
                if words[1] in need:
                    fail(f"{where}: second need line for {words[1]}")
                need[words[1]] = int(words[2])
            elif (len(words) >= 3 and words[0] == "added" and words[2].isdigit()
                  and all(re.fullmatch(r"([a-z0-9_]+):[0-9]+", word)
                          and word.split(":")[0] in KIND_ORDER for word in words[3:])):
                continue
            elif len(words) == 3 and words[:2] == ["total", "spares"] and words[2].isdigit() and total is None:
                total = int(words[2])
            else:
                fail(f"{where}: line not understood: {line.rstrip() or '(empty)'}")
    missing = [kind for kind in KIND_ORDER if kind not in need]
    if missing:
        fail(f"{path}: no need line for {', '.join(missing)}")
    if total is not None and total != sum(need.values()):
        fail(f"{path}: total {total} is not the sum of the needs ({sum(need.values())})")
    return need


def read_needs(paths):
    need = dict.fromkeys(KIND_ORDER, 0)
    for path in paths:
        for kind, count in read_census(path).items():
            need[kind] = max(need[kind], count)
    return need


# ===========================================================================
# LEF
# ===========================================================================
class Master:
    def __init__(self):
        self.size = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        macro = name = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    name = words[1]
                    macro = masters[name] = Master()
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    if use in ("SIGNAL", "CLOCK"):
                        if direction == "INPUT":
                            macro.inputs.append(pin)
                        elif direction == "OUTPUT":
                            macro.outputs.append(pin)
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == name:
                    macro = None
                elif key == "PIN" and len(words) > 1 and pin is None:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin is not None and key == "DIRECTION" and len(words) > 1:
                    direction = words[1]
                elif pin is not None and key == "USE" and len(words) > 1:
                    use = words[1]
                elif pin is None and key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro.size = (float(words[1]), float(words[3]))
    if not masters:
        fail("the LEF files define no cell")
    return masters


# ===========================================================================
# DEF
# ===========================================================================
class Spare:
    def __init__(self, name, cluster, master, kind, centre):
        self.name = name
        self.cluster = cluster
        self.master = master
        self.kind = kind
        self.centre = centre


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = False
        self.components = None
        self.nets = None
        self.cells = {}
        self.units = []
        self.spares = {}
        self.ties = {}
        self.pin_net = {}
        self.net_pins = {}


def centre_of(layout, masters, words, name, master):
    if layout.dbu is None:
        fail("the DEF gives no UNITS before its COMPONENTS")
    if master not in masters or masters[master].size is None:
        fail(f"no LEF gives the size of {master} ({unescape(name)})")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            break
    else:
        fail(f"{unescape(name)} is not placed")
    try:
        x, y = int(words[index + 2]), int(words[index + 3])
        orient = words[index + 5]
    except (IndexError, ValueError):
        fail(f"cannot read the placement of {unescape(name)}")
    if orient not in SWAPPED:
        fail(f"unknown orientation {orient} of {unescape(name)}")
    width, height = (round(side * layout.dbu) for side in masters[master].size)
    if SWAPPED[orient]:
        width, height = height, width

    # Centres are kept in half database units, so they stay integers
    return 2 * x + width, 2 * y + height


def add_component(layout, masters, words):
    name, master = words[1], words[2]
    match = SPARE.match(name)
    if match:
        if master == TIE_MASTER:
            cluster = match.group(1)
            if cluster in layout.ties:
                fail(f"spare cluster {cluster} has a second tie cell {name}")
            layout.ties[cluster] = name
            return
        if master not in KINDS:
            fail(f"spare {name} has master {master}, which is no spare kind")
        centre = centre_of(layout, masters, words, name, master)
        layout.spares[name] = Spare(name, match.group(1), master, KINDS[master], centre)
        return
    if name.startswith("spare_"):
        fail(f"spare {name} is not named spare_<cluster>_<cell>")
    unit = unit_of(name)
    if unit is None:
        return
    layout.cells.setdefault(unit, []).append(centre_of(layout, masters, words, name, master))


def read_components(handle, layout, masters):
    layout.components = 0
    entry = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if words[1:2] != ["COMPONENTS"] or entry:
                fail(f"COMPONENTS end inside an entry: {line.strip()}")
            return
        if words[0] == "-":
            if entry:
                fail(f"component {entry[1]} has no end")
            entry = words
        elif entry:
            entry.extend(words)
        else:
            fail(f"cannot read COMPONENTS line: {line.strip()}")
        if entry[-1] == ";":
            if len(entry) < 4:
                fail(f"cannot read component: {' '.join(entry)}")
            layout.components += 1
            add_component(layout, masters, entry)
            entry = []
    fail("the DEF ends inside COMPONENTS")


def read_nets(handle, layout):
    layout.nets = 0
    spares = layout.spares.keys() | set(layout.ties.values())
    reading = False
    for line in handle:
        if reading:
            tokens = line.split()
        else:
            head = line.lstrip()[:4]
            if head.startswith("- "):
                words = line.split()
                if len(words) < 2:
                    fail(f"cannot read net line: {line.strip()}")
                net, tokens, connections, group, reading = words[1], words[2:], [], None, True
                layout.nets += 1
            elif head.startswith("END"):
                if line.split()[:2] != ["END", "NETS"]:
                    fail(f"cannot read NETS line: {line.strip()}")
                return
            else:
                continue

        # Connections run to the first + or ; outside parentheses, and
        # routing that follows them is skipped
        for token in tokens:
            if group is not None:
                if token == ")":
                    if len(group) < 2 or group[0] == "*":
                        fail(f"net {net}: cannot read connection ( {' '.join(group)} )")
                    connections.append((group[0], group[1]))
                    group = None
                else:
                    group.append(token)
            elif token == "(":
                group = []
            elif token in ("+", ";"):
                reading = False
                break
            else:
                fail(f"net {net}: cannot read {token}")
        if reading:
            continue
        if any(instance in spares for instance, pin in connections):
            layout.net_pins[net] = connections
            for instance, pin in connections:
                if instance in spares:
                    layout.pin_net[(instance, pin)] = net
    fail("the DEF ends inside NETS")


def read_def(path, masters):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                layout.die = True
            elif words[0] == "COMPONENTS":
                read_components(handle, layout, masters)
            elif words[0] == "NETS":
                read_nets(handle, layout)
    for section, present in (("UNITS", layout.dbu), ("DIEAREA", layout.die),
                             ("COMPONENTS", layout.components is not None), ("NETS", layout.nets is not None)):
        if not present:
            fail(f"{path} has no {section}")
    if not layout.cells:
        fail(f"{path} holds no cell of any unit")
    if not layout.spares:
        fail(f"{path} holds no spare cell")
    for unit in CONTROL_UNITS:
        if unit not in layout.cells:
            fail(f"{path} holds no cell of control unit {unit}")
    layout.units = CONTROL_UNITS + sorted(layout.cells.keys() - set(CONTROL_UNITS), key=unit_order)
    clusters = sorted({spare.cluster for spare in layout.spares.values()} - layout.ties.keys())
    if clusters:
        fail(f"spare cluster {clusters[0]} has no tie cell ({len(clusters)} clusters without one)")
    return layout


# ===========================================================================
# Unused spares
# ===========================================================================
def is_unused(layout, masters, spare):
    tie = layout.ties[spare.cluster]
    tie_net = layout.pin_net.get((tie, masters[TIE_MASTER].outputs[0]))
    if tie_net is None:
        return False
    if spare.kind in FLOP_DATA:
        return layout.pin_net.get((spare.name, FLOP_DATA[spare.kind])) == tie_net
    master = masters[spare.master]
    if any(layout.pin_net.get((spare.name, pin)) != tie_net for pin in master.inputs):
        return False
    for pin in master.outputs:
        net = layout.pin_net.get((spare.name, pin))
        if net is not None and len(layout.net_pins[net]) > 1:
            return False
    return True


def spare_use(layout, masters):
    """The unused and the used spares, in DEF order."""
    if TIE_MASTER not in masters or len(masters[TIE_MASTER].outputs) != 1:
        fail(f"the LEF files give no single output of {TIE_MASTER}")
    unused, used = [], []
    for spare in layout.spares.values():
        (unused if is_unused(layout, masters, spare) else used).append(spare)
    return unused, used


def unused_spares(layout, masters):
    return spare_use(layout, masters)[0]


# ===========================================================================
# Reach
# ===========================================================================
def units_in_reach(layout, spares, reach):
    """The units within reach of each spare, by spare name."""
    limit = reach * layout.dbu * 2

    # In u = x + y, v = x - y a Manhattan circle is a square, so a bin of a
    # quarter of the reach that lies wholly inside it needs no distance.
    step = max(1, int(limit) // 4)
    inner = int(limit // step) - 1
    outer = int(limit // step) + 1
    bins = {}
    for index, unit in enumerate(layout.units):
        for x, y in layout.cells.get(unit, ()):
            u, v = x + y, x - y
            bins.setdefault((u // step, v // step), {}).setdefault(index, []).append((u, v))

    reached = {}
    for spare in spares:
        x, y = spare.centre
        u, v = x + y, x - y
        column, row = u // step, v // step
        found = set()
        ring = []
        for du in range(-outer, outer + 1):
            for dv in range(-outer, outer + 1):
                cell_bin = bins.get((column + du, row + dv))
                if cell_bin is None:
                    continue
                if abs(du) <= inner and abs(dv) <= inner:
                    found.update(cell_bin)
                else:
                    ring.append(cell_bin)
        for cell_bin in ring:
            for index, points in cell_bin.items():
                if index not in found and any(abs(pu - u) <= limit and abs(pv - v) <= limit
                                              for pu, pv in points):
                    found.add(index)
        reached[spare.name] = {layout.units[index] for index in found}
    return reached


# ===========================================================================
# Report
# ===========================================================================
class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


def count_by_kind(units, spares, reached):
    counts = {unit: dict.fromkeys(KIND_ORDER, 0) for unit in units}
    for spare in spares:
        for unit in reached[spare.name]:
            counts[unit][spare.kind] += 1
    return counts


def used_lines(units, used, reached, width):
    if not used:
        return ["no spare is used"]
    counts = count_by_kind(units, used, reached)
    lines = [f"{'unit':<24}" + "".join(f"{kind:>{width}}" for kind in KIND_ORDER)]
    for unit in units:
        if any(counts[unit].values()):
            lines.append(f"{unit:<24}" + "".join(f"{counts[unit][kind]:>{width}}" for kind in KIND_ORDER))
    lines.append(f"{'all spares':<24}" + "".join(f"{sum(spare.kind == kind for spare in used):>{width}}"
                                                  for kind in KIND_ORDER))
    lines.append("")

    # A used spare outside every unit's reach is listed too, with no unit
    for spare in used:
        names = " ".join(unit for unit in units if unit in reached[spare.name]) or "-"
        lines.append(f"USED {spare.name} {spare.kind} {names}")
    return lines


def main():
    parser = Parser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--census", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--report")
    parser.add_argument("--left", action="store_true",
                        help="list the spares left and used against the need, with no verdict")
    arguments = parser.parse_args()
    if not 0 < arguments.reach < math.inf:
        fail(f"the reach must be a length above 0 um, not {arguments.reach:g}")

    need = read_needs(arguments.census)
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file, masters)
    unused, used = spare_use(layout, masters)
    reached = units_in_reach(layout, unused + used, arguments.reach)
    have = count_by_kind(layout.units, unused, reached)

    # Spares left in reach of each unit
    width = max(len(kind) for kind in KIND_ORDER) + 2
    lines = [f"{'unit':<24} {'class':<8} {'cells':>6}" + "".join(f"{kind:>{width}}" for kind in KIND_ORDER)]
    shortfalls = []
    for unit in layout.units:
        wanted = unit_need(unit, need)
        row = f"{unit:<24} {'control' if unit in CONTROL_UNITS else 'other':<8} {len(layout.cells[unit]):>6}"
        lines.append(row + "".join(f"{str(have[unit][kind]) + '/' + str(wanted[kind]):>{width}}"
                                   for kind in KIND_ORDER))
        shortfalls += [(unit, kind, have[unit][kind], wanted[kind])
                       for kind in KIND_ORDER if have[unit][kind] < wanted[kind]]

    # Verdict, or in the left mode the capacity for a next change. That mode
    # must print neither verdict, because the sign-off's faults look for them.
    if arguments.left:
        lines = (["Spares left within reach, against the census need", ""] + lines
                 + ["", "Spares used, by unit region and kind", ""]
                 + used_lines(layout.units, used, reached, width) + [""]
                 + [f"BELOW {unit} {kind} {count} {wanted}" for unit, kind, count, wanted in shortfalls])
        below = len({unit for unit, kind, count, wanted in shortfalls})
        lines.append(f"SPARE REACH REPORT: {below} of {len(layout.units)} units below the census need, "
                     f"{len(used)} spares used, {len(unused)} unused, reach {arguments.reach:g} um")
    else:
        lines += [f"FAIL {unit} {kind} {count} {wanted}" for unit, kind, count, wanted in shortfalls]
        if shortfalls:
            lines.append(f"SPARE REACH FAIL: {len(shortfalls)} shortfalls")
        else:
            lines.append(f"SPARE REACH PASS: {len(layout.units)} units, {len(unused)} unused spares, "
                         f"reach {arguments.reach:g} um")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if shortfalls and not arguments.left else 0)


if __name__ == "__main__":
    main()
