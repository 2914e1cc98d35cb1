#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_bind.py : mapped change cells bound to unused spares
# ---------------------------------------------------------------------------
"""Each cell of the mapped change goes to an unused spare of its kind near
the pins that it connects, and each added register to an unused spare flop.
A spare whose use would leave some unit below its census need within the
reach is taken only where no other spare of the kind lies within the reach
of the cell's place, and the report names it."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_reach  # noqa: E402


class BindError(Exception):
    pass


# ===========================================================================
# Places of the base layout
# ===========================================================================

def read_places(path, masters):
    """Centre of every placed component in um, by its unescaped name, with
    the register names of the synthesis (suffix $_... dropped) beside them"""
    places = {}
    registers = {}
    dbu = None
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END":
                break
            entry.extend(words)
            if entry[-1] != ";":
                continue
            name, master = entry[1].replace("\\", ""), entry[2]
            for index, word in enumerate(entry):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and entry[index - 1] == "+":
                    x, y, orient = int(entry[index + 2]), int(entry[index + 3]), entry[index + 5]
                    break
            else:
                raise BindError("component %s is not placed" % name)
            if dbu is None:
                raise BindError("%s: no UNITS ahead of COMPONENTS" % path)
            size = masters.get(master)
            if size is None or size.size is None:
                raise BindError("no LEF gives the size of %s" % master)
            width, height = size.size
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            places[name] = (x / dbu + width / 2, y / dbu + height / 2, master)
            position = name.find("$_")
            if position > 0:
                registers[name[:position]] = name
            entry = []
    if not inside or not places:
        raise BindError("%s: no COMPONENTS read" % path)
    return places, registers


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ===========================================================================
# Binding
# ===========================================================================

def bind(mapped, places, registers, spares, reached, have, wanted, reach):
    nets = mapped["nets"]
    cells = {cell["name"]: cell for cell in mapped["cells"]}
    added = [entry["name"] for entry in mapped["registers"]["added"]]

    def register_place(name):
        if name not in registers:
            raise BindError("register %s is not in the base layout" % name)
        return places[registers[name]][:2]

    # Fixed points of each net, and the movable items on it
    fixed = {net: [] for net in nets}
    movable = {net: [] for net in nets}
    for net, entry in nets.items():
        kind = entry["kind"]
        if kind == "start":
            if entry["instance"] not in places:
                raise BindError("start cell %s is not in the base layout" % entry["instance"])
            fixed[net].append(places[entry["instance"]][:2])
        elif kind in ("register", "data_pin"):
            if entry["register"] in added:
                movable[net].append(("flop", entry["register"]))
            else:
                fixed[net].append(register_place(entry["register"]))
        elif kind == "port":
            raise BindError("net %s reads port %s; ports are not handled" % (net, entry.get("port")))
        elif kind != "new":
            raise BindError("net %s: kind %s is not handled" % (net, kind))
    for pin in mapped["register_pins"]:
        if pin["register"] in added:
            movable[pin["net"]].append(("flop", pin["register"]))
        else:
            fixed[pin["net"]].append(register_place(pin["register"]))
    for cell in mapped["cells"]:
        for net in cell["pins"].values():
            movable[net].append(("cell", cell["name"]))

    items = [("cell", name) for name in cells] + [("flop", name) for name in added]
    nets_of = {item: set() for item in items}
    for net, members in movable.items():
        for item in members:
            nets_of[item].add(net)

    # Places: the mean of each item's neighbours, in rounds
    where = {}
    bound = {}

    def neighbours(item):
        points = []
        for net in nets_of[item]:
            points.extend(fixed[net])
            for other in movable[net]:
                if other != item and other in where:
                    points.append(where[other])
        return points

    def settle(free):
        for _ in range(40):
            for item in free:
                points = neighbours(item)
                if points:
                    where[item] = (sum(x for x, _ in points) / len(points),
                                   sum(y for _, y in points) / len(points))
        for item in free:
            if item not in where:
                raise BindError("%s %s connects to no placed pin" % item)

    def choose(item, kind, place):
        """The nearest unused spare of the kind that keeps every unit at its
        need, else the nearest of all, with the units that it leaves short"""
        candidates = sorted((distance(spare.centre_um, place), spare.name) for spare in spares
                            if spare.kind == kind and spare.name not in taken)
        if not candidates:
            raise BindError("no unused spare of kind %s is left" % kind)
        nearest = candidates[0]
        for gap, name in candidates:
            if gap > nearest[0] + reach:
                break
            short = [unit for unit in reached[name] if have[unit][kind] - 1 < wanted[unit][kind]]
            if not short:
                return name, gap, [], nearest
        gap, name = nearest
        return name, gap, [unit for unit in reached[name] if have[unit][kind] - 1 < wanted[unit][kind]], nearest

    taken = set()
    by_name = {spare.name: spare for spare in spares}
    records = []

    def take(item, kind):
        name, gap, short, nearest = choose(item, kind, where[item])
        taken.add(name)
        for unit in reached[name]:
            have[unit][kind] -= 1
        bound[item] = name
        where[item] = by_name[name].centre_um
        records.append({"item": item[1], "type": item[0], "kind": kind, "spare": name,
                        "cluster": by_name[name].cluster, "distance_um": round(gap, 2),
                        "nearest": nearest[1], "nearest_um": round(nearest[0], 2),
                        "units_short": short})

    # Flops first, since every cone hangs between them and the old registers
    settle(items)
    ideal = dict(where)
    for item in sorted(item for item in items if item[0] == "flop"):
        take(item, "sdfh")
    free = [item for item in items if item[0] == "cell"]
    settle(free)

    # Cells in the order of the distance to their nearest free spare, so that
    # the cells with the fewest choices choose first
    while free:
        free.sort(key=lambda item: min(distance(spare.centre_um, where[item]) for spare in spares
                                       if spare.kind == cells[item[1]]["kind"] and spare.name not in taken))
        item = free.pop(0)
        take(item, cells[item[1]]["kind"])
        settle(free)
    return bound, records, ideal


# ===========================================================================
# Binding as Tcl
# ===========================================================================

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/$-]+", text):
        return text
    return "{%s}" % text


def write_tcl(result, path, source):
    lines = ["# Generated by scripts/spare_bind.py from %s. Do not edit." % source, ""]
    lines.append("set change_flops {")
    for register, spare in sorted(result["flops"].items()):
        lines.append("    {%s %s}" % (tcl_word(register), spare))
    lines.append("}")
    lines.append("set change_nets {")
    for net, entry in sorted(result["nets"].items()):
        kind = entry["kind"]
        if kind == "start":
            fields = [entry["instance"], entry["pin"]]
        elif kind in ("register", "data_pin"):
            fields = [entry["register"], entry["pin"]]
        elif kind == "new":
            fields = []
        else:
            raise BindError("net %s of kind %s cannot be written" % (net, kind))
        lines.append("    {%s %s %s}" % (tcl_word(net), kind, " ".join(tcl_word(field) for field in fields)))
    lines.append("}")
    lines.append("set change_cells {")
    for cell in result["cells"]:
        pins = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(cell["pins"].items()))
        lines.append("    {%s %s %s {%s}}" % (tcl_word(cell["name"]), cell["spare"], cell["master"], pins))
    lines.append("}")
    lines.append("set change_places {")
    for key, (x, y) in sorted(result["places"].items()):
        kind, name = key.split(" ", 1)
        lines.append("    {%s %s %.3f %.3f}" % (kind, tcl_word(name), x, y))
    lines.append("}")
    lines.append("set change_register_pins {")
    for entry in result["register_pins"]:
        lines.append("    {%s %s %s}" % (tcl_word(entry["register"]), entry["pin"], tcl_word(entry["net"])))
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Bind the mapped change to unused spares.")
    parser.add_argument("mapped")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--census", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True, help="the binding as Tcl lists for the change stage")
    arguments = parser.parse_args()

    try:
        with open(arguments.mapped) as handle:
            mapped = json.load(handle)
        need = spare_reach.read_needs(arguments.census)
        masters = spare_reach.read_lefs(arguments.lef)
        layout = spare_reach.read_def(arguments.def_file, masters)
        unused = spare_reach.unused_spares(layout, masters)
        if len(unused) != len(layout.spares):
            raise BindError("%d spares of the base layout are in use already"
                            % (len(layout.spares) - len(unused)))
        reached = spare_reach.units_in_reach(layout, unused, arguments.reach)
        for spare in unused:
            spare.centre_um = (spare.centre[0] / (2.0 * layout.dbu), spare.centre[1] / (2.0 * layout.dbu))
        have = {unit: dict.fromkeys(spare_reach.KIND_ORDER, 0) for unit in layout.units}
        for spare in unused:
            for unit in reached[spare.name]:
                have[unit][spare.kind] += 1
        wanted = {unit: spare_reach.unit_need(unit, need) for unit in layout.units}
        places, registers = read_places(arguments.def_file, masters)
        bound, records, ideal = bind(mapped, places, registers, unused, reached, have, wanted, arguments.reach)
    except (BindError, OSError, ValueError, KeyError) as error:
        print("spare_bind: error: %s" % error, file=sys.stderr)
        return 1

    # Binding for the change stage
    flops = {item[1]: spare for item, spare in bound.items() if item[0] == "flop"}
    cells = []
    for cell in mapped["cells"]:
        cells.append(dict(cell, spare=bound[("cell", cell["name"])]))
    places = {"%s %s" % item: [round(x, 3), round(y, 3)] for item, (x, y) in sorted(ideal.items())}
    result = {"cells": cells, "flops": flops, "places": places, "nets": mapped["nets"],
              "register_pins": mapped["register_pins"], "registers": mapped["registers"]}
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")

    write_tcl(result, arguments.tcl, arguments.mapped)

    # Report
    lines = ["%-34s %-5s %-10s %-24s %8s %-24s %8s  %s" % ("item", "type", "kind", "spare", "um",
                                                           "nearest", "um", "units short")]
    for record in records:
        lines.append("%-34s %-5s %-10s %-24s %8.2f %-24s %8.2f  %s" % (
            record["item"], record["type"], record["kind"], record["spare"], record["distance_um"],
            record["nearest"], record["nearest_um"], " ".join(record["units_short"]) or "-"))
    counts = {}
    for record in records:
        counts[record["kind"]] = counts.get(record["kind"], 0) + 1
    short = sorted(set(unit for record in records for unit in record["units_short"]))
    lines.append("")
    lines.append("spares bound        %d (%s)" % (len(records), " ".join("%s %d" % item for item in sorted(counts.items()))))
    lines.append("clusters touched    %d" % len(set(record["cluster"] for record in records)))
    lines.append("farthest from place %.2f um" % max(record["distance_um"] for record in records))
    lines.append("units left short    %s" % (" ".join(short) if short else "none"))
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
