#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bind_spares.py : spares of one kind taken off their tie
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_reach  # noqa: E402


def fail(message):
    sys.exit(f"bind_spares: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("source", metavar="DEF")
parser.add_argument("copy", metavar="COPY")
parser.add_argument("--unit", required=True)
parser.add_argument("--kind", required=True, choices=spare_reach.KIND_ORDER)
parser.add_argument("--short", type=int, default=1, help="spares below the need left in reach")
parser.add_argument("--reach", type=float, required=True, help="um")
parser.add_argument("--census", action="append", required=True)
parser.add_argument("--lef", action="append", required=True)
arguments = parser.parse_args()
unit = spare_reach.unescape(arguments.unit)
if arguments.short < 1:
    fail("--short must be 1 or more")

# Spares to bind
need = spare_reach.unit_need(unit, spare_reach.read_needs(arguments.census))[arguments.kind]
masters = spare_reach.read_lefs(arguments.lef)
layout = spare_reach.read_def(arguments.source, masters)
if unit not in layout.cells:
    fail(f"{arguments.source} holds no cell of {unit}")
unused = [spare for spare in spare_reach.unused_spares(layout, masters) if spare.kind == arguments.kind]
reached = spare_reach.units_in_reach(layout, unused, arguments.reach)
near = sorted(spare.name for spare in unused if unit in reached[spare.name])
count = len(near) - need + arguments.short
if len(near) < need:
    fail(f"{unit} has {len(near)} {arguments.kind} in reach against a need of {need} already")
if count > len(near):
    fail(f"{unit} has only {len(near)} {arguments.kind} in reach, so it cannot be left {arguments.short} short")
bound = near[:count]

# A spare flop is bound by its data pin alone, any other spare by all its inputs
pins = {}
for name in bound:
    spare = layout.spares[name]
    data = spare_reach.FLOP_DATA.get(spare.kind)
    pins[name] = [data] if data else masters[spare.master].inputs
moved = {(name, pin) for name in bound for pin in pins[name]}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def cut(line):
    if "spare_" not in line:
        return line
    kept = CONNECTION.sub(lambda match: "" if (match.group(1), match.group(2)) in moved else match.group(0), line)
    return kept if kept.strip() else ""


# Copy, with each bound spare's inputs on a net of their own
section = None
with open(arguments.source) as source, open(arguments.copy, "w") as copy:
    for line in source:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
            line = f"NETS {int(words[1]) + len(bound)} ;\n"
        elif words[:2] == ["END", "NETS"]:
            for name in bound:
                connections = " ".join(f"( {name} {pin} )" for pin in pins[name])
                copy.write(f"    - {name}_bound {connections} + USE SIGNAL ;\n")
            section = None
        elif section == "NETS":
            line = cut(line)
        copy.write(line)

print(f"bind_spares: {len(bound)} of {len(near)} {arguments.kind} within {arguments.reach:g} um "
      f"of {unit} bound, {len(near) - len(bound)} left against a need of {need}")
