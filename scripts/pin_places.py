#!/usr/bin/env python3
"""Write the pin places of a block LEF as Tcl, or check a LEF or DEF against them."""
import argparse
import re
import sys


def lef_pins(path):
    pins = {}
    current = None
    layer = None
    supplies = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PIN" and len(fields) == 2:
                current = fields[1]
                layer = None
            elif current and fields[0] == "END" and fields[1:] == [current]:
                current = None
            elif current and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
                supplies.add(current)
            elif current and fields[0] == "LAYER":
                layer = fields[1]
            elif current and fields[0] == "RECT" and current not in supplies:
                if current in pins:
                    sys.exit(f"pin_places: {current} has more than one shape in {path}")
                left, bottom, right, top = (float(value) for value in fields[1:5])
                pins[current] = (layer, left, bottom, right, top)
    if not pins:
        sys.exit(f"pin_places: {path} has no pin shapes")
    return pins


def lef_size(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["SIZE"] and len(fields) >= 4:
                return float(fields[1]), float(fields[3])
    sys.exit(f"pin_places: {path} has no SIZE")


def def_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"pin_places: {path} has no units, die area or pin section")
    scale = int(units.group(1))
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET .*?;", text[start:end], re.S):
        entry = match.group(0)
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            sys.exit(f"pin_places: pin {match.group(1)} in {path} is not understood")
        layer = shape.group(1)
        left, bottom, right, top = (int(value) for value in shape.groups()[1:])
        if left != -right or bottom != -top:
            sys.exit(f"pin_places: pin {match.group(1)} in {path} is not centred on its place")
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) in ("E", "W", "FE", "FW"):
            left, bottom, right, top = bottom, left, top, right
        pins[match.group(1)] = (layer, (x + left) / scale, (y + bottom) / scale, (x + right) / scale, (y + top) / scale)
    if not pins:
        sys.exit(f"pin_places: {path} has no pins")
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    return pins, (x2 - x1, y2 - y1)


def edge(pin, size):
    layer, left, bottom, right, top = pin
    distances = {"west": left, "south": bottom, "east": size[0] - right, "north": size[1] - top}
    return min(distances, key=distances.get)


def order_faults(pins, size, table):
    table_size = (max(pin[3] for pin in table.values()), max(pin[4] for pin in table.values()))
    faults = []
    common = sorted(set(pins) & set(table))
    edges = {}
    for name in common:
        wanted, found = edge(table[name], table_size), edge(pins[name], size)
        if wanted != found:
            faults.append(f"{name} is on the {found} edge, not {wanted}")
        elif pins[name][0] != table[name][0]:
            faults.append(f"{name} is on {pins[name][0]}, not {table[name][0]}")
        else:
            edges.setdefault(found, []).append(name)
    for side, names in sorted(edges.items()):
        axis = 1 if side in ("north", "south") else 2
        wanted = sorted(names, key=lambda name: table[name][axis])
        found = sorted(names, key=lambda name: pins[name][axis])
        for index, (first, second) in enumerate(zip(wanted, found)):
            if first != second:
                faults.append(f"the {side} edge order differs at place {index + 1}: {second} comes where the table has {first}")
                break
    return faults


def table_pins(path):
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"pin_places: line {number} of {path} is not understood")
            name, layer, x, y, width, height = match.groups()
            x, y, width, height = (float(value) for value in (x, y, width, height))
            pins[name] = (layer, x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("lef", help="a block LEF, or a DEF")
parser.add_argument("--check", metavar="TABLE", help="compare the pins' places with a table written by this script")
parser.add_argument("--check-order", metavar="TABLE", help="compare each edge's pins and their order with the table's")
parser.add_argument("--expect-fail", action="append", default=[])
args = parser.parse_args()

if args.lef.endswith(".def"):
    pins, size = def_pins(args.lef)
else:
    pins, size = lef_pins(args.lef), lef_size(args.lef)
if not args.check and not args.check_order:
    print("# Generated by scripts/pin_places.py from the LEF of release 1.2; do not edit.")
    for name in sorted(pins):
        layer, left, bottom, right, top = pins[name]
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(left + right) / 2:.4f} {(bottom + top) / 2:.4f}}} "
              f"-pin_size {{{right - left:.4f} {top - bottom:.4f}}} -force_to_die_boundary")
    sys.exit(0)

table = table_pins(args.check or args.check_order)
source = "DEF" if args.lef.endswith(".def") else "LEF"
faults = []
for name in sorted(set(table) - set(pins)):
    faults.append(f"{name} is in the table but not in the {source}")
for name in sorted(set(pins) - set(table)):
    faults.append(f"{name} is in the {source} but not in the table")
if args.check_order:
    faults += order_faults(pins, size, table)
else:
    for name in sorted(set(pins) & set(table)):
        if pins[name][0] != table[name][0]:
            faults.append(f"{name} is on {pins[name][0]}, not {table[name][0]}")
        elif any(abs(a - b) > 0.0005 for a, b in zip(pins[name][1:], table[name][1:])):
            faults.append(f"{name} moved from ({table[name][1]:.3f}, {table[name][2]:.3f}) to ({pins[name][1]:.3f}, {pins[name][2]:.3f})")

for fault in faults:
    print(f"  fail: {fault}")
if args.expect_fail:
    missing = [text for text in args.expect_fail if not any(text in fault for fault in faults)]
    for text in missing:
        print(f"  not caught: {text}")
    print("PIN CHECK TEST " + ("FAIL" if missing else "PASS"))
    sys.exit(1 if missing else 0)
kind = "out of order, off their edge" if args.check_order else "moved"
print(f"PIN CHECK {'FAIL' if faults else 'PASS'}: {len(pins)} pins, {len(faults)} {kind} or missing")
sys.exit(1 if faults else 0)
