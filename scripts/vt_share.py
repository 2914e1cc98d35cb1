#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_share.py : share of SLVT cells in a placed or routed DEF
# ---------------------------------------------------------------------------
"""Counts the standard cells of a DEF by threshold voltage and fails when
SLVT cells are over the limit. Fillers, taps and decaps are left out, and
so are the SRAM macros.

    python3 scripts/vt_share.py [build/flow/final/pge.def] [--limit 35]
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fake")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count_flavours(path):
    counts = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            master = fields[2]
            if PHYSICAL.match(master) or MACRO.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                raise ValueError(f"cell {fields[1]} of {master} has no threshold voltage in its name")
            name = NAMES[flavour.group(1)]
            counts[name] = counts.get(name, 0) + 1
    if not in_components:
        raise ValueError(f"{path} has no COMPONENTS section")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", nargs="?", default="build/flow/final/pge.def")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    options = parser.parse_args()

    try:
        counts = count_flavours(options.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL vt share: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt share: no standard cells in {options.def_file}")
        return 1

    print(f"Threshold voltages of {total} cells in {options.def_file}")
    for name in sorted(counts):
        print(f"    {name:5s} {counts[name]:7d}  {100.0 * counts[name] / total:5.1f} %")
    share = 100.0 * counts.get("SLVT", 0) / total
    if share > options.limit:
        print(f"FAIL vt share: SLVT {share:.1f} % is over {options.limit:.0f} %")
        return 1
    print(f"PASS vt share: SLVT {share:.1f} % (at most {options.limit:.0f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
