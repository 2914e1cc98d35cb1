#!/usr/bin/env python3
# deliberate test bug: swaps the places of two pins in a DEF, in place
# ---------------------------------------------------------------------------
# swap_pins.py : two pins of a placed DEF trade places
# ---------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_pins.py DEF PIN PIN")
path, first, second = sys.argv[1:]
with open(path) as handle:
    lines = handle.read().split("\n")

# Line of the FIXED or PLACED statement of each pin in the PINS section
places = {}
current = None
in_pins = False
for index, line in enumerate(lines):
    if line.startswith("PINS "):
        in_pins = True
    elif line.startswith("END PINS"):
        break
    elif in_pins:
        match = re.match(r"\s*- (\S+) \+ NET", line)
        if match:
            current = match.group(1)
        elif current and re.search(r"\+ (FIXED|PLACED) \(", line):
            places[current] = index

missing = [name for name in (first, second) if name not in places]
if missing:
    sys.exit(f"swap_pins: no placed pin {' '.join(missing)} in {path}")
a, b = places[first], places[second]
lines[a], lines[b] = lines[b], lines[a]
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"swap_pins: {first} and {second} swapped in {path}")
