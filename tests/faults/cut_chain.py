#!/usr/bin/env python3
# Deliberate test bug: a scan chain tied off in the routed netlist

import re
import sys

# Tie the scan input of one flop in the middle of the netlist to 0, so that its chain no longer shifts
path = sys.argv[1]
with open(path) as stream:
    text = stream.read()
inputs = list(re.finditer(r"\.SI\(([^)]+)\)", text))
if not inputs:
    sys.exit(f"cut_chain: no scan input in {path}")
target = inputs[len(inputs) // 2]
text = text[:target.start()] + ".SI(1'b0)" + text[target.end():]
with open(path, "w") as stream:
    stream.write(text)
print(f"cut_chain: scan input {len(inputs) // 2} of {len(inputs)} in {path} tied to 0")
