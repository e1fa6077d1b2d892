import csv
import math
import os
import re
import sys

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# GRID FIGURES
# From the analysis' layer table (M1 1.268 and M2 0.832 ohm/sq, V2 and V3
# 17.2 and V4 11.8 ohm a cut) and the DEF's via definitions. Rederive them
# when the grid or the kit changes.
RAIL_OHMS_PER_UM = 27.9  # M1 and M2 rails in parallel, 18 nm each
STACK_OHMS = 20.2  # V2 (3 cuts), V3 (2) and V4 (2) from M2 to M5
MESH_VOLTS = 0.7e-3  # drop at a stack foot less the stack's own


def fail(message):
    sys.exit("error: " + message)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        fail(f"{path}: empty file")
    return open(path, newline="")


def read_table(path, header, delimiter=","):
    with open_input(path) as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        first = next(reader, None)
        if first != header:
            fail(f"{path}: header is {first}, expected {header}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            rows.append((number, row))
    if not rows:
        fail(f"{path}: header only, no data")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{line}: '{text}' is not a finite number")
    return value


def read_voltages(path):
    """Instance terminals as (instance, net, x, y, volts), with the net named in the file."""
    nodes = []
    nets = set()
    for line, row in read_table(path, VOLTAGE_HEADER):
        nets.add(row[1])
        nodes.append((row[0], row[1], number(path, line, row[3]),
                      number(path, line, row[4]), number(path, line, row[5])))
    if len(nets) != 1:
        fail(f"{path}: terminals of {len(nets)} nets ({', '.join(sorted(nets))}), expected one")
    return nodes


def read_currents(path):
    """Resistor currents as (layer0, x0, y0, layer1, x1, y1, amps)."""
    edges = []
    for line, row in read_table(path, CURRENT_HEADER):
        edges.append((row[0], number(path, line, row[1]), number(path, line, row[2]),
                      row[3], number(path, line, row[4]), number(path, line, row[5]),
                      number(path, line, row[6])))
    return edges


def read_power(path):
    """Total power in watts by instance name, with the DEF's escapes removed."""
    power = {}
    for line, row in read_table(path, POWER_HEADER, delimiter="\t"):
        power[row[0].replace("\\", "")] = (row[1], number(path, line, row[5]))
    return power


def drop_of(net, volts, supply):
    return supply - volts if net == "VDD" else volts


# DEF

def def_sections(path):
    with open_input(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA, not a DEF")
    return text, int(units.group(1)), [int(value) for value in die.groups()]


def section(path, text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    return match.group(1)


class Layout:
    """Supply pins, straps, rows and macros of a routed DEF, in microns."""

    def __init__(self, path):
        text, units, die = def_sections(path)
        self.path = path
        self.units = units
        self.die = [value / units for value in die]
        self.pins = self.read_pins(section(path, text, "PINS"))
        self.straps = self.read_straps(section(path, text, "SPECIALNETS"))
        self.rows = self.read_rows(text)
        self.macros = self.read_macros(section(path, text, "COMPONENTS"))

    def read_pins(self, body):
        pins = {}
        for block in re.split(r"\n\s*- ", "\n" + body)[1:]:
            head = block.split()
            if "SPECIAL" not in head:
                continue
            net = head[head.index("NET") + 1]
            for port in block.split("+ PORT")[1:]:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", port)
                if not place:
                    fail(f"{self.path}: pin of {net} is not placed in N")
                x0, y0 = (int(value) for value in place.groups())
                for layer, a, b, c, d in re.findall(
                        r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    box = [(x0 + int(a)) / self.units, (y0 + int(b)) / self.units,
                           (x0 + int(c)) / self.units, (y0 + int(d)) / self.units]
                    pins.setdefault(net, []).append((layer, box))
        if not pins:
            fail(f"{self.path}: no special pins")
        return pins

    def read_straps(self, body):
        straps = {}
        net = None
        for line in body.splitlines():
            start = re.match(r"\s*- (\S+) ", line)
            if start:
                net = start.group(1)
                continue
            wire = re.search(r"(M\d) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) "
                             r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if not wire or int(wire.group(2)) == 0:
                continue
            x0, y0 = int(wire.group(4)), int(wire.group(5))
            x1 = x0 if wire.group(6) == "*" else int(wire.group(6))
            y1 = y0 if wire.group(7) == "*" else int(wire.group(7))
            straps.setdefault((net, wire.group(1)), []).append(
                (min(x0, x1) / self.units, min(y0, y1) / self.units,
                 max(x0, x1) / self.units, max(y0, y1) / self.units,
                 int(wire.group(2)) / self.units))
        if not straps:
            fail(f"{self.path}: no supply straps")
        return straps

    def read_rows(self, text):
        rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        if not rows:
            fail(f"{self.path}: no rows")
        return rows

    def read_macros(self, body):
        macros = []
        for name, cell, x, y, orient in re.findall(
                r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", body):
            macros.append((name, cell, int(x) / self.units, int(y) / self.units, orient))
        return macros

    def core(self):
        heights = sorted({row[1] for row in self.rows})
        pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        return (min(row[0] for row in self.rows), heights[0],
                max(row[2] for row in self.rows), heights[-1] + pitch)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open_input(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail(f"no MACRO SIZE in {', '.join(lef_paths)}")
    return sizes
