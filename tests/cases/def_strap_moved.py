#!/usr/bin/env python3
# a copy of a routed def with the first M8 strap of the supply nets moved by 1 um
import re
import sys

source, target = sys.argv[1:3]
moved = False
section = None
with open(source) as design, open(target, "w") as copy:
    for line in design:
        if line.startswith("SPECIALNETS"):
            section = "SPECIALNETS"
        elif line.startswith("END SPECIALNETS"):
            section = None
        if section and not moved and re.search(r"\bM8 \d+", line):
            line = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 1000} ", line, count=1)
            moved = True
        copy.write(line)
if not moved:
    raise SystemExit(f"{source}: no M8 strap found")
