#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_split.py : workload power of a layout split by kind of cell, by
#                  macro kind and by unit
# ---------------------------------------------------------------------------
"""Sums the per-instance power that the sign-off's power check writes
(power/instances.tsv of a sign-off output folder) three ways, in mW:

- by kind of cell: the macros' Liberty power, the fixed macro figure of the
  limits file, clock tree buffers (names that start with clkbuf or clock_),
  clock gates (ICG cells), registers, combinational cells, hold cells
  (names hold<N>), spare cells (spare_*), and fill and tap cells, each with
  its internal, switching and leakage power;
- by macro kind: instances, clock pins, Liberty power per instance and per
  clock pin, and the fixed figure;
- by unit: a cell whose name carries its unit (registers, clock gates,
  macros) counts for that unit; a cell that synthesis or the layout named
  without one (_N_, rebuffer, input, hold and the like) counts for the
  units of the first named cells that its outputs reach, shared equally,
  which needs the layout's netlist. Clock tree, spare, fill and tap cells
  and the fixed macro figure have rows of their own.

    python3 scripts/power_split.py --limits signoff/pge.limits.toml \\
        TSV[,NETLIST] [TSV[,NETLIST]]

With two files the tables show both and the change from the first to the
second. The sum of each table is the sign-off's power_mw.

Fails on a file without the expected columns, a line it cannot read, a
file with no instance, a macro kind without a fixed figure in the limits
file, or a netlist that lacks a cell of the power file.
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict, deque

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["macros, Liberty", "macros, fixed figure", "clock tree buffers", "clock gates",
         "registers", "combinational", "hold cells", "spare cells", "fill and taps"]
CLOCK_PINS = {"fakeram_256x64": 1, "fakeram_32x46": 1, "fakeregfile_64x64": 2}
HOLD = re.compile(r"^hold[0-9]+$")
CLOCK = re.compile(r"^(clkbuf|clock_)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?")


class SplitError(Exception):
    pass


def kind_of(instance, cell):
    if cell.startswith("fake"):
        return "macros, Liberty"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if instance.startswith("spare_"):
        return "spare cells"
    if HOLD.match(instance):
        return "hold cells"
    if CLOCK.match(instance):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    return "combinational"


def unit_of(instance):
    """The unit named in an instance name, or None for a flat name."""
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    first = re.sub(r"\[[0-9]+\]", "[*]", parts[0])
    if first in ("bank[*]", "port[*]") and len(parts) > 2:
        return f"{first}.{parts[1]}"
    return first


def read_power(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SplitError(f"{path}: columns {header} are not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SplitError(f"{path}: line {number} has {len(fields)} fields")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}: line {number} holds a value that is no number")
            cells[fields[0]] = (fields[1], values)
    if not cells:
        raise SplitError(f"{path} lists no instance")
    return cells


def read_netlist(path):
    """Instances with their cell and, per net, the instances that it loads."""
    text = open(path).read()
    statements = re.split(r";\s*\n", text)
    drives = defaultdict(list)
    loads = defaultdict(list)
    found = set()
    for statement in statements:
        statement = statement.replace("\n", " ")
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        found.add(name)
        for pin, nets in CONNECTION.findall(match.group(3)):
            for net in NET.findall(nets):
                net = net.lstrip("\\")
                if pin in OUTPUT_PINS:
                    drives[name].append(net)
                else:
                    loads[net].append(name)
    if not found:
        raise SplitError(f"{path} holds no cell instance")
    return found, drives, loads


def units_reached(start, drives, loads, limit=40):
    """Units of the first named cells that the outputs of a cell reach."""
    seen = {start}
    queue = deque([(start, 0)])
    units = set()
    while queue:
        name, depth = queue.popleft()
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                unit = unit_of(load)
                if unit is not None and not load.startswith(("spare_", "clkbuf", "clock_")):
                    units.add(unit)
                elif depth < limit:
                    queue.append((load, depth + 1))
        if units and (not queue or queue[0][1] > depth):
            break
    return sorted(units) or ["ports and loose logic"]


def split(path, netlist, fixed):
    cells = read_power(path)
    kinds = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    macros = defaultdict(lambda: [0, 0.0])
    units = defaultdict(float)
    if netlist:
        found, drives, loads = read_netlist(netlist)
    for instance, (cell, values) in cells.items():
        kind = kind_of(instance, cell)
        row = kinds[kind]
        row[0] += 1
        for index, value in enumerate(values):
            row[index + 1] += value
        total = values[3]
        if kind == "macros, Liberty":
            macros[cell][0] += 1
            macros[cell][1] += total
        if kind in ("fill and taps", "spare cells", "clock tree buffers"):
            units[kind] += total
            continue
        unit = unit_of(instance)
        if unit is None:
            if not netlist:
                unit = "cells without a unit name"
            else:
                if instance not in found:
                    raise SplitError(f"{netlist} has no cell {instance} of {path}")
                reached = units_reached(instance, drives, loads)
                for name in reached:
                    units[name] += total / len(reached)
                continue
        units[unit] += total
    for cell, (count, _) in macros.items():
        if cell not in fixed:
            raise SplitError(f"the limits give no fixed figure for {cell}")
        figure = count * fixed[cell]
        kinds["macros, fixed figure"][0] += count
        kinds["macros, fixed figure"][4] += figure
        units["macros, fixed figure"] += figure
    return kinds, dict(macros), dict(units)


def table(title, header, rows, results, width=34):
    print(title)
    columns = "".join(f"{name:>11}" for name in header)
    print(f"{'':<{width}}{columns}")
    for label, values in rows:
        cells = "".join(f"{value:>11.3f}" if isinstance(value, float) else f"{value:>11}"
                        for value in values)
        print(f"{label:<{width}}{cells}")
    print()


def main():
    parser = argparse.ArgumentParser(description="power split of a layout")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("files", nargs="+", help="TSV[,NETLIST], one or two")
    args = parser.parse_args()
    if len(args.files) > 2:
        print("FAIL power split: one or two power files")
        return 2
    try:
        with open(args.limits, "rb") as handle:
            fixed = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        results = []
        for entry in args.files:
            path, _, netlist = entry.partition(",")
            results.append(split(path, netlist or None, fixed))
    except (OSError, SplitError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power split: {error}")
        return 1

    names = [entry.partition(",")[0] for entry in args.files]
    for index, name in enumerate(names):
        print(f"power file {index + 1}: {name}")
    print()
    two = len(results) == 2

    # By kind of cell
    if two:
        header = ["cells 1", "total 1", "cells 2", "total 2", "change"]
    else:
        header = ["cells", "internal", "switching", "leakage", "total"]
    rows = []
    sums = [0.0] * len(header)
    for kind in KINDS:
        first = results[0][0][kind]
        if two:
            second = results[1][0][kind]
            values = [first[0], first[4], second[0], second[4], second[4] - first[4]]
        else:
            values = [first[0]] + first[1:]
        rows.append((kind, values))
    for label, values in rows:
        for index, value in enumerate(values):
            sums[index] += value
    rows.append(("all", [int(value) if header[index].startswith("cells") else value
                         for index, value in enumerate(sums)]))
    if two:
        rows.append(("standard cells (all but macros)",
                     ["", sum(results[0][0][kind][4] for kind in KINDS[2:]), "",
                      sum(results[1][0][kind][4] for kind in KINDS[2:]),
                      sum(results[1][0][kind][4] - results[0][0][kind][4] for kind in KINDS[2:])]))
    else:
        rows.append(("standard cells (all but macros)",
                     ["", *[sum(results[0][0][kind][i] for kind in KINDS[2:]) for i in (1, 2, 3, 4)]]))
    table("By kind of cell (mW)", header, rows, results)

    # By macro kind
    kinds = sorted(set().union(*[result[1].keys() for result in results]))
    if two:
        header = ["count", "pins", "each 1", "per pin 1", "each 2", "per pin 2", "change"]
    else:
        header = ["count", "pins", "each", "per pin", "all", "fixed"]
    rows = []
    for cell in kinds:
        pins = CLOCK_PINS.get(cell, 1)
        first = results[0][1].get(cell, [0, 0.0])
        count = first[0]
        if two:
            second = results[1][1].get(cell, [0, 0.0])
            rows.append((cell, [count, count * pins, first[1] / count, first[1] / count / pins,
                                second[1] / count, second[1] / count / pins, second[1] - first[1]]))
        else:
            rows.append((cell, [count, count * pins, first[1] / count, first[1] / count / pins,
                                first[1], count * fixed.get(cell, 0.0)]))
    table("By macro kind, Liberty power (mW); the fixed figure is each kind's count times the "
          "limits' macro_mw", header, rows, results)

    # By unit
    units = sorted(set().union(*[result[2].keys() for result in results]))
    header = ["total 1", "total 2", "change"] if two else ["total"]
    rows = []
    for unit in units:
        first = results[0][2].get(unit, 0.0)
        if two:
            second = results[1][2].get(unit, 0.0)
            rows.append((unit, [first, second, second - first]))
        else:
            rows.append((unit, [first]))
    rows.append(("all", [sum(result[2].values()) for result in results]
                 + ([sum(results[1][2].values()) - sum(results[0][2].values())] if two else [])))
    table("By unit (mW)", header, rows, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
