#!/usr/bin/env python3
"""Print the RTL files of design.json, in order, on one line."""
import json
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
with open(path) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
