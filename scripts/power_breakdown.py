#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fake(ram|regfile)_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
GROUPS = ("clock", "sequential", "combinational")
LEVELS = ("above", "gate", "below", "clock_pins", "wire")


class Failure(Exception):
    pass


def read_table(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            raise Failure(f"{path} lacks the columns {', '.join(columns)}")
        rows = list(reader)
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if value != value or abs(value) == float("inf"):
        raise Failure(f"{where}: '{text}' is not a power or capacitance")
    return value


def gate_kind(name):
    if re.search(r"\.u_(cb|rw|lb|rg)\d\.u_\w+_gate\.u_icg$", name) or re.search(r"^u_rg\d\.", name):
        return "sram"
    if name.endswith(".u_icg"):
        return "unit"
    return "bank"


def breakdown(folder):
    cells = read_table(f"{folder}/instances.tsv", ("instance", "cell", "unit", "clock", "level", "internal_w", "switching_w", "leakage_w"))
    held = read_table(f"{folder}/clock_pins.tsv", ("instance", "cell", "clock", "path", "internal_w", "leakage_w"))
    nets = read_table(f"{folder}/clock_nets.tsv", ("net", "level", "driver", "wire_f", "pin_f", "sinks_pf"))

    group = collections.defaultdict(float)
    unit_group = collections.defaultdict(lambda: collections.defaultdict(float))
    level = collections.defaultdict(float)
    counts = collections.Counter()
    cell_sizes = collections.defaultdict(lambda: [0, 0.0])
    leakage = 0.0
    macro = 0.0
    by_name = {}
    for row in cells:
        where = f"instances.tsv {row['instance']}"
        internal = number(row["internal_w"], where)
        switching = number(row["switching_w"], where)
        leak = number(row["leakage_w"], where)
        total = internal + switching + leak
        cell = row["cell"]
        by_name[row["instance"]] = row
        if MACRO.match(cell):
            macro += total
            continue
        leakage += leak
        if row["level"] != "-":
            kind = "clock"
            if row["level"] not in ("above", "gate", "below"):
                raise Failure(f"{where}: unknown clock level {row['level']}")
            level[row["level"]] += internal + leak
            counts[row["level"]] += 1
            size = cell.split("_ASAP7")[0]
            cell_sizes[(row["level"], size)][0] += 1
            cell_sizes[(row["level"], size)][1] += total
            if row["level"] == "gate":
                counts["gate_" + gate_kind(row["instance"])] += 1
        elif FLOP.match(cell):
            kind = "sequential"
        else:
            kind = "combinational"
        group[kind] += total
        unit_group[row["unit"]][kind] += total
        unit_group[row["unit"]]["leakage"] += leak

    # Clock pin power of the registers, data held
    registers = collections.defaultdict(lambda: [0, 0.0])
    for row in held:
        where = f"clock_pins.tsv {row['instance']}"
        if row["instance"] not in by_name:
            raise Failure(f"{where}: not in instances.tsv")
        if row["path"] not in ("gated", "ungated", "unclocked"):
            raise Failure(f"{where}: unknown clock path {row['path']}")
        internal = number(row["internal_w"], where)
        level["clock_pins"] += internal
        registers[(row["clock"], row["path"])][0] += 1
        registers[(row["clock"], row["path"])][1] += internal

    # Clock net switching, split into wire and the sinks' pins
    sink_share = collections.defaultdict(float)
    for row in nets:
        where = f"clock_nets.tsv {row['net']}"
        wire = number(row["wire_f"], where)
        pins = number(row["pin_f"], where)
        driver = row["driver"].replace("\\", "")
        if driver.startswith("port:") or driver == "-":
            continue
        if driver not in by_name:
            raise Failure(f"{where}: driver {driver} is not in instances.tsv")
        switching = number(by_name[driver]["switching_w"], where)
        total_cap = wire + pins
        if total_cap <= 0:
            raise Failure(f"{where}: no capacitance")
        level["wire"] += switching * wire / total_cap
        sinks = [entry.rsplit("=", 1) for entry in row["sinks_pf"].split()]
        pin_sum = sum(number(cap, where) for _, cap in sinks)
        for pin, cap in sinks:
            instance = pin.rsplit("/", 1)[0].replace("\\", "")
            share = switching * pins / total_cap * (number(cap, where) / pin_sum if pin_sum else 0.0)
            sink = by_name.get(instance)
            if sink is None:
                raise Failure(f"{where}: sink {instance} is not in instances.tsv")
            if sink["level"] != "-":
                sink_share[sink["level"]] += share
            elif FLOP.match(sink["cell"]):
                sink_share["clock_pins"] += share
            elif MACRO.match(sink["cell"]):
                sink_share["macro_pins"] += share
            else:
                sink_share["other"] += share
    for key, value in sink_share.items():
        level[key] += value

    return group, unit_group, level, counts, leakage, macro, registers, cell_sizes


def milliwatts(value):
    return f"{value * 1e3:7.3f}"


def main():
    parser = argparse.ArgumentParser(description="Logic power by group, unit and clock level")
    parser.add_argument("folder", help="folder with instances.tsv, clock_pins.tsv and clock_nets.tsv")
    parser.add_argument("--expect-fail", action="append", default=[], help="a message that must be printed as a failure")
    options = parser.parse_args()

    try:
        group, unit_group, level, counts, leakage, macro, registers, cell_sizes = breakdown(options.folder)
    except Failure as failure:
        message = str(failure)
        print(f"POWER FAIL {message}")
        if options.expect_fail and any(text in message for text in options.expect_fail):
            print("POWER expected failure seen")
            return 0
        return 1
    if options.expect_fail:
        print("POWER FAIL the bad input passed")
        return 1

    logic = sum(group.values())
    print(f"POWER logic {milliwatts(logic)} mW, macros {milliwatts(macro)} mW (instances only), leakage in logic {milliwatts(leakage)} mW")
    for name in GROUPS:
        print(f"POWER group {name:14s} {milliwatts(group[name])} mW")
    print()
    print(f"{'unit':24s} {'clock':>8s} {'seq':>8s} {'comb':>8s} {'leak':>8s} {'total':>8s}")
    for unit in sorted(unit_group, key=lambda name: -sum(unit_group[name][g] for g in GROUPS)):
        values = unit_group[unit]
        total = sum(values[g] for g in GROUPS)
        if total < 1e-6:
            continue
        print(f"{unit:24s} {milliwatts(values['clock'])} {milliwatts(values['sequential'])} {milliwatts(values['combinational'])} {milliwatts(values['leakage'])} {milliwatts(total)}")
    print()
    flops = sum(entry[0] for entry in registers.values())
    print(f"clock levels (cells: above {counts['above']}, gates {counts['gate']} of which bank {counts['gate_bank']}, unit {counts['gate_unit']}, SRAM {counts['gate_sram']}, below {counts['below']}; registers {flops})")
    labels = {
        "above": "tree above the gates",
        "gate": "clock gates",
        "below": "buffers below the gates",
        "clock_pins": "registers' clock pins",
        "macro_pins": "SRAM clock pins",
        "wire": "clock wire",
        "other": "other sinks",
    }
    for key in ("above", "gate", "below", "clock_pins", "macro_pins", "wire", "other"):
        if key in level:
            print(f"POWER clock {labels[key]:26s} {milliwatts(level[key])} mW")
    print(f"POWER clock total with registers' clock pins {milliwatts(sum(level.values()))} mW")
    print()
    print("clock cells by level and size, with their own switching")
    for (name, size), (count, power) in sorted(cell_sizes.items()):
        print(f"POWER cells {name:6s} {size:10s} {count:6d} {milliwatts(power)} mW")
    print()
    print("registers' clock pin power, internal only, by clock and path")
    for (clock, path), (count, power) in sorted(registers.items()):
        print(f"POWER registers {clock:9s} {path:9s} {count:6d} {milliwatts(power)} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
