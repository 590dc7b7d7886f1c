#!/usr/bin/env python3
# a copy of a routed def that ends in the middle of its NETS section
import sys

source, target = sys.argv[1:3]
with open(source) as design, open(target, "w") as copy:
    in_nets = 0
    for line in design:
        if line.startswith("NETS"):
            in_nets = 1
        elif in_nets:
            in_nets += 1
            if in_nets > 1000:
                break
        copy.write(line)
