#!/usr/bin/env python3
"""Print ImageMagick draw options that mark the spare groups on a layout picture."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--used", help="the ECO's report, whose third column names the used spares")
parser.add_argument("--pixels-per-micron", type=float, default=4.0)
args = parser.parse_args()

used = set()
if args.used:
    with open(args.used) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[2].startswith("spare_"):
                used.add(fields[2])

units = None
die_height = None
groups = {}
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die_height = float(re.findall(r"-?\d+", line)[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(spare_(\d+)_\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, group, x, y = match.groups()
                entry = groups.setdefault(group, {"points": [], "used": False})
                entry["points"].append((float(x), float(y)))
                entry["used"] |= name in used

if units is None or die_height is None or not groups:
    sys.exit("spare_marks: the DEF has no units, die area or spare cells")
if args.used and not any(entry["used"] for entry in groups.values()):
    sys.exit("spare_marks: no spare of the ECO's report is in the DEF")

scale = args.pixels_per_micron / units
options = ["-fill", "none", "-strokewidth", "3"]
for group, entry in sorted(groups.items()):
    xs = [x for x, _ in entry["points"]]
    ys = [y for _, y in entry["points"]]
    left = (min(xs) * scale) - 6
    right = (max(xs) * scale) + 6
    top = ((die_height - max(ys)) * scale) - 6
    bottom = ((die_height - min(ys)) * scale) + 6
    colour = "white" if entry["used"] else "yellow"
    options += ["-stroke", colour, "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
print(" ".join(f"'{option}'" for option in options))
