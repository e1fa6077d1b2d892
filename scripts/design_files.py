#!/usr/bin/env python3
"""Print the RTL files of design.json, in order, on one line, or with --defines its defines."""
import json
import sys

arguments = sys.argv[1:]
defines = "--defines" in arguments
if defines:
    arguments.remove("--defines")
path = arguments[0] if arguments else "design.json"
with open(path) as handle:
    design = json.load(handle)
print(" ".join(design.get("defines", []) if defines else design["files"]))
