#!/usr/bin/env python3
# Deliberate test bug: SLVT-heavy placement

import re
import sys

# Turn every second RVT or LVT cell of the DEF into its SLVT twin, well past the 28% share
path = sys.argv[1]
seen = 0
swapped = 0
lines = []
in_components = False
with open(path) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_(R|L)(\s.*)$", line, flags=re.S)
            if match and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
                if seen % 2 == 0:
                    line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
                    swapped += 1
                seen += 1
        lines.append(line)

with open(path, "w") as stream:
    stream.writelines(lines)
print(f"slvt_swap: {swapped} of {seen} cells in {path} made SLVT")
