#!/usr/bin/env python3
"""Writes the design description of revision 1.1 to standard output: the patched copy's
design.json with every source path moved under the copy's folder, so that sign-off reads
the patched RTL, model, bench and interface document."""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(f) for f in design["files"]]
design["inc"] = [moved(f) for f in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [moved(f) for f in bench["files"]]
bench["inc"] = [moved(f) for f in bench.get("inc") or []]
bench["data"] = [moved(f) for f in bench.get("data") or []]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
json.dump(design, sys.stdout, indent=2)
print()
