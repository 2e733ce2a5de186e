#!/usr/bin/env python3
"""Design description of the patched copy, with its paths taken from the project's root."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("tree", help="patched copy, relative to the project's root")
parser.add_argument("output")
parser.add_argument("--source", default="design.json", help="description in the copy, design.json by default")
parser.add_argument("--label", default="ECO 1", help="name of the change in the progress line")
arguments = parser.parse_args()
tree = arguments.tree.rstrip("/")

# Point the sources, benches, model and specification into the copy
design = json.load(open(f"{tree}/{arguments.source}"))
design["files"] = [f"{tree}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{tree}/{path}" for path in design["bench"]["files"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = f"{tree}/{design[key]}"

with open(arguments.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"{arguments.label}: design description {arguments.output}, {len(design['files'])} sources, "
      f"{len(design['bench']['plusargs'])} bench runs")
