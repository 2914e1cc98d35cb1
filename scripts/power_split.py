#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_split.py : workload power of a layout split by kind of cell
# ---------------------------------------------------------------------------
"""Sums the per-instance power that the sign-off's power check writes
(power/instances.tsv of a sign-off output folder) by kind of cell: SRAM
macros, hold buffers (cells named hold<N>), clock tree cells (names that
start with clkbuf, clock_ or the clock gates ICG*), the other standard
cells, and fill and tap cells. Prints milliwatts of internal, switching, leakage and total power.

    python3 scripts/power_split.py build/signoff/pge/power/instances.tsv

Fails on a file without the expected columns, a line it cannot read, or a
file with no instance.
"""

import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["macros", "hold buffers", "clock tree", "other cells", "fill and taps", "all"]
HOLD = re.compile(r"^hold[0-9]+$")
CLOCK = re.compile(r"^(clkbuf|clock_)")


def kind_of(instance, cell):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if HOLD.match(instance):
        return "hold buffers"
    if CLOCK.match(instance) or cell.startswith("ICG"):
        return "clock tree"
    return "other cells"


def main():
    if len(sys.argv) != 2:
        print("usage: power_split.py INSTANCES_TSV")
        return 2
    path = sys.argv[1]
    totals = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise ValueError(f"columns {header} are not {COLUMNS}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"line {number} has {len(fields)} fields")
                instance, cell = fields[0], fields[1]
                values = [float(value) * 1e3 for value in fields[2:]]
                for kind in (kind_of(instance, cell), "all"):
                    totals[kind][0] += 1
                    for index, value in enumerate(values):
                        totals[kind][index + 1] += value
    except (OSError, ValueError) as error:
        print(f"FAIL power split: {error}")
        return 1
    if totals["all"][0] == 0:
        print(f"FAIL power split: {path} lists no instance")
        return 1

    print(f"power of {path} in mW")
    print(f"{'kind':<14}{'cells':>9}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
    for kind in KINDS:
        count, internal, switching, leakage, total = totals[kind]
        print(f"{kind:<14}{count:>9}{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}{total:>9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
