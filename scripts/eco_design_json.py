#!/usr/bin/env python3
# usage: eco_design_json.py COPY; prints COPY/design.json with its source paths
# taken from the project's root, so that the signoff command reads the copy
import json
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open(f"{copy}/design.json"))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    if design[key]:
        design[key] = moved(design[key])
json.dump(design, sys.stdout, indent=2)
print()
