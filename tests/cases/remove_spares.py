#!/usr/bin/env python3
# deliberate fault for the spare reach case: removes spares of one kind near
# one unit, so that exactly one fewer than the unit needs is left in reach
# ---------------------------------------------------------------------------
# remove_spares.py : spares of one kind taken out near one unit
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_reach  # noqa: E402


def fail(message):
    sys.exit(f"remove_spares: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("source", metavar="DEF")
parser.add_argument("copy", metavar="COPY")
parser.add_argument("--unit", required=True)
parser.add_argument("--kind", required=True, choices=spare_reach.KIND_ORDER)
parser.add_argument("--reach", type=float, required=True, help="um")
parser.add_argument("--census", action="append", required=True)
parser.add_argument("--lef", action="append", required=True)
arguments = parser.parse_args()
unit = spare_reach.unescape(arguments.unit)

# Spares to remove
need = spare_reach.unit_need(unit, spare_reach.read_needs(arguments.census))[arguments.kind]
masters = spare_reach.read_lefs(arguments.lef)
layout = spare_reach.read_def(arguments.source, masters)
if unit not in layout.cells:
    fail(f"{arguments.source} holds no cell of {unit}")
unused = [spare for spare in spare_reach.unused_spares(layout, masters) if spare.kind == arguments.kind]
reached = spare_reach.units_in_reach(layout, unused, arguments.reach)
near = sorted(spare.name for spare in unused if unit in reached[spare.name])
if need == 0:
    fail(f"{unit} needs no {arguments.kind}, so no shortfall can be made")
if len(near) < need:
    fail(f"{unit} has {len(near)} {arguments.kind} in reach against a need of {need} already")
removed = set(near[:len(near) - need + 1])
kind_total = sum(spare.kind == arguments.kind for spare in layout.spares.values())
if len(removed) >= kind_total:
    fail(f"the fault would remove every {arguments.kind} of the layout")

# Nets left without a connection are dropped with them
dropped = {net for net, pins in layout.net_pins.items()
           if all(instance in removed for instance, pin in pins)}
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\)")


def cut(line):
    if "spare_" not in line:
        return line
    kept = CONNECTION.sub(lambda match: "" if match.group(1) in removed else match.group(0), line)
    return kept if kept.strip() else ""


# Copy
section = None
skipping = False
with open(arguments.source) as source, open(arguments.copy, "w") as copy:
    for line in source:
        words = line.split()
        if skipping:
            skipping = not (words and words[-1] == ";")
            continue
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
            line = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
        elif words[:1] == ["NETS"]:
            section = "NETS"
            line = f"NETS {int(words[1]) - len(dropped)} ;\n"
        elif words[:1] == ["SPECIALNETS"]:
            section = "SPECIALNETS"
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in removed:
            skipping = words[-1] != ";"
            continue
        elif section == "NETS" and words[:1] == ["-"] and words[1] in dropped:
            skipping = words[-1] != ";"
            continue
        elif section in ("NETS", "SPECIALNETS"):
            line = cut(line)
        copy.write(line)

print(f"remove_spares: {len(removed)} of {len(near)} {arguments.kind} within {arguments.reach:g} um "
      f"of {unit} removed, {len(near) - len(removed)} left against a need of {need}")
