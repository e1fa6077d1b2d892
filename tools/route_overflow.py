#!/usr/bin/env python3
"""Read the router's own overflow figures from a global route stage's log."""
import argparse
import re
import sys

ROUTES = ("first", "repaired")
TABLE = "[INFO GRT-0096] Final congestion report:"
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def read_totals(path):
    totals = []
    faults = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.strip() != TABLE:
            continue
        for row in lines[index + 1:index + 20]:
            if row.startswith("Total"):
                match = TOTAL.match(row.strip())
                if match:
                    totals.append(int(match.group(3)))
                else:
                    totals.append(None)
                    faults.append(f"the total row of the congestion report at line {index + 1} is not understood")
                break
        else:
            totals.append(None)
            faults.append(f"the congestion report at line {index + 1} has no total row")
    if len(totals) != len(ROUTES):
        faults.append(f"{len(totals)} congestion reports in the log, {len(ROUTES)} expected")
    return totals, faults


parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--expect-fail", action="append", default=[])
args = parser.parse_args()

try:
    totals, faults = read_totals(args.log)
except OSError as error:
    totals, faults = [], [f"cannot read {args.log}: {error}"]
# Detailed routing starts from the repaired route; the first one is told.
for route, total in zip(ROUTES, totals):
    if total is None:
        continue
    print(f"OVERFLOW {route} global route: {total} tracks over capacity")
    if total and route == ROUTES[-1]:
        faults.append(f"the {route} global route ends with {total} tracks of overflow")
for fault in faults:
    print(f"  fail: {fault}")

if args.expect_fail:
    missing = [text for text in args.expect_fail if not any(text in fault for fault in faults)]
    for text in missing:
        print(f"  not caught: {text}")
    print("OVERFLOW CHECK TEST " + ("FAIL" if missing else "PASS"))
    sys.exit(1 if missing else 0)
print("OVERFLOW CHECK " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
