#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# move_bank_row.py : north bank row moved onto the core's south edge
# ---------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: move_bank_row.py DEF COPY")
source, copy = sys.argv[1:]
with open(source) as handle:
    lines = handle.read().split("\n")

# Core edge and bank places
BANK = re.compile(r"^(\s*-\s+\S+\s+fakeram_256x64\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")
rows = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
banks = {index: BANK.match(line) for index, line in enumerate(lines) if BANK.match(line)}
if not rows or not banks:
    sys.exit(f"move_bank_row: {source} has no rows or no placed frame banks")
core_low = min(rows)
north = max(int(match.group(4)) for match in banks.values())
if north == core_low:
    sys.exit(f"move_bank_row: every bank of {source} stands on the core's south edge already")

# Copy
moved = 0
for index, match in banks.items():
    if int(match.group(4)) == north:
        lines[index] = f"{match.group(1)}{match.group(2)}{match.group(3)}{core_low}{match.group(5)}"
        moved += 1
with open(copy, "w") as handle:
    handle.write("\n".join(lines))
print(f"move_bank_row: {moved} banks moved from y {north} to {core_low} in {copy}")
