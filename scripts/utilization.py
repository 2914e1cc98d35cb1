#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# utilization.py : core utilization by cells and macros
# ---------------------------------------------------------------------------
"""Reports the core area of a placed or routed DEF and the shares of it
that standard cells, taps and macros take, from the sizes in the kit's LEF.
The core is the bounding box of the rows. Every master must have a size.

    python3 scripts/utilization.py [build/flow/final/pge.def]

PLATFORM_DIR names the ASAP7 platform folder.
"""

import argparse
import os
import re
import sys

LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_32x46.lef",
    "lef/fakeregfile_64x64.lef",
]
MACRO = re.compile(r"^fake")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")


def read_sizes(platform):
    """Width and height in um of every macro and site of the LEF files."""
    sizes = {}
    name = None
    for relative in LEFS:
        with open(os.path.join(platform, relative)) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] in ("MACRO", "SITE"):
                    name = fields[1]
                elif len(fields) >= 4 and fields[0] == "SIZE" and name:
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif fields[:1] == ["END"] and len(fields) == 2 and fields[1] == name:
                    name = None
    return sizes


def read_def(path, sizes):
    units = None
    rows = []
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {key: 0 for key in areas}
    in_components = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "ROW":
                site = fields[2]
                x, y = float(fields[3]), float(fields[4])
                count_x, count_y = int(fields[7]), int(fields[9])
                step_x = float(fields[11])
                width, height = sizes[site]
                rows.append((x / units, y / units,
                             x / units + count_x * step_x / units, y / units + count_y * height))
            elif fields[0] == "COMPONENTS":
                in_components = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and fields[0] == "-":
                master = fields[2]
                if master not in sizes:
                    raise ValueError(f"no size for {master} of {fields[1]}")
                width, height = sizes[master]
                kind = ("macros" if MACRO.match(master) else "taps" if TAP.match(master)
                        else "fill" if FILL.match(master) else "cells")
                areas[kind] += width * height
                counts[kind] += 1
    if units is None or not rows or not in_components:
        raise ValueError(f"{path} lacks units, rows or components")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    return core, areas, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", nargs="?", default="build/flow/final/pge.def")
    options = parser.parse_args()

    if "PLATFORM_DIR" not in os.environ:
        print("FAIL utilization: PLATFORM_DIR is not set")
        return 1
    try:
        sizes = read_sizes(os.environ["PLATFORM_DIR"])
        core, areas, counts = read_def(options.def_file, sizes)
    except (KeyError, OSError, ValueError, IndexError) as error:
        print(f"FAIL utilization: {error}")
        return 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"Core of {options.def_file}: {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area:.1f} um2")
    print(f"    {'part':8s} {'count':>7s} {'area um2':>10s} {'of core':>8s}")
    for kind in ("cells", "taps", "macros", "fill"):
        print(f"    {kind:8s} {counts[kind]:7d} {areas[kind]:10.1f} {100 * areas[kind] / core_area:7.1f} %")
    used = areas["cells"] + areas["taps"] + areas["macros"]
    print(f"PASS utilization: {100 * used / core_area:.1f} % of the core "
          f"(cells {100 * areas['cells'] / core_area:.1f} %, macros {100 * areas['macros'] / core_area:.1f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
