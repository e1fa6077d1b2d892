#!/usr/bin/env python3
"""Write the design description of an ECO's patched copy of the sources."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source_root", help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--bench-file", action="append", default=[], help="added after the bench's own files")
parser.add_argument("--bench-inc", action="append", default=[], help="include folders of the bench, under the copy")
parser.add_argument("--plusargs", action="append", default=[], help="added to the bench runs")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(args.source_root, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
top_file = bench["files"].pop()
bench["files"] += [os.path.join(args.source_root, path) for path in args.bench_file] + [top_file]
bench["inc"] = [moved(path) for path in bench["inc"]] + [os.path.join(args.source_root, path) for path in args.bench_inc]
bench["plusargs"] += args.plusargs
design["model"] = moved(design["model"])

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
