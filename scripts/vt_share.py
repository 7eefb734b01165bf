#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF; fails above the given percentage."""
import re
import sys
from collections import Counter

path, limit = sys.argv[1], float(sys.argv[2])
flavour = Counter()
cell = re.compile(r"^\s*(?:-\s+\S+\s+)?(\w+)_ASAP7_75t_(SL|L|R)\b")
physical = ("TAPCELL", "FILLER", "DECAP")
with open(path) as netlist:
    for line in netlist:
        match = cell.match(line)
        if match and not match.group(1).startswith(physical):
            flavour[match.group(2)] += 1
total = sum(flavour.values())
if total == 0:
    sys.exit(f"{path}: no standard cells found")
share = 100.0 * flavour["SL"] / total
print(f"{path}: {total} cells, LVT {flavour['L']}, SLVT {flavour['SL']} ({share:.1f}%), RVT {flavour['R']}")
if share > limit:
    sys.exit(f"SLVT share {share:.1f}% is over {limit:.0f}%")
