#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fake(ram|regfile)_\w+$")
MACRO_CLOCKS = ("clk", "wclk", "rclk")
UNIT_GATE = re.compile(r"^(u_pyramid|u_trajectory)\.u_clock_gate\.u_icg$|^u_matcher_ctrl\.g_column\[\d+\]\.u_(clock|cur)_gate\.u_icg$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name).lstrip("\\")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read the netlist: {error}")
    module = text.find("module ")
    if module < 0:
        raise Failure(f"{path} holds no module")
    body = text[text.find(";", module) + 1:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        cells[plain(name)] = (master, dict((pin, net.strip()) for pin, net in CONNECTION.findall(pins)))
    if not cells:
        raise Failure(f"no cell instances were read from {path}")
    return cells


# The file ends with the loop that applies the table, which is not read.
def read_activity(path, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the activity: {error}")
    activity = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            toggles, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            failures.append(f"{path} line {number} is not understood: {line[:80]}")
            continue
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
    if not activity:
        raise Failure(f"{path} holds no pin activity")
    return activity


def unit_of(name, depth):
    parts = name.split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--expect-fail", action="append", default=[])
    args = parser.parse_args()

    failures = []
    try:
        cells = read_netlist(args.netlist)
        activity = read_activity(args.activity, failures)
        gates = [name for name, (master, _) in cells.items() if CLOCK_GATE.match(master)]
        if not gates:
            raise Failure(f"{args.netlist} holds no clock gate")
    except Failure as failure:
        failures.append(str(failure))
        return report(failures, args.expect_fail)

    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # SINKS OF EACH GATE
    # Clock buffers and inverters are passed through. A gate further down
    # keeps its own sinks.
    sinks = {}
    for gate in gates:
        flops, macro_pins = [], []
        pending = [cells[gate][1].get("GCLK")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if BUFFER.match(master) and pin == "A":
                    pending.append(pins.get("Y"))
                elif FLOP.match(master) and pin == "CLK":
                    flops.append(name)
                elif MACRO.match(master) and pin in MACRO_CLOCKS:
                    macro_pins.append(f"{name}/{pin}")
        sinks[gate] = (flops, macro_pins)

    def enable_duty(gate):
        entry = activity.get(f"{gate}.ENA")
        if entry is None:
            failures.append(f"{gate}.ENA has no activity")
            return 0.0
        return entry[1]

    # GATE KINDS
    # Four gates of the RTL stop whole units (the pyramid, the trajectory unit
    # and each SAD column with its current block), gates beside a macro stop
    # its clock pin, and the rest gate register banks: those that synthesis
    # infers and the RTL's gates of array entries.
    memory_gates = [gate for gate in gates if sinks[gate][1] and not sinks[gate][0]]
    unit_gates = [gate for gate in gates if gate not in memory_gates and UNIT_GATE.match(gate)]
    bank_gates = [gate for gate in gates if gate not in memory_gates and gate not in unit_gates]

    units = {}
    gated = set()
    for gate in bank_gates:
        flops = sinks[gate][0]
        if not flops:
            failures.append(f"{gate} drives no flop")
            continue
        duty = enable_duty(gate)
        counts = {}
        for flop in flops:
            unit = unit_of(flop, args.depth)
            counts[unit] = counts.get(unit, 0) + 1
        for unit, count in counts.items():
            entry = units.setdefault(unit, [0, 0, 0, 0.0])
            entry[0] += count / len(flops)
            entry[1] += count
            entry[3] += duty * count
        gated.update(flops)
    for name, (master, _) in cells.items():
        if FLOP.match(master) and name not in gated:
            units.setdefault(unit_of(name, args.depth), [0, 0, 0, 0.0])[2] += 1

    duties = dict((gate, enable_duty(gate)) for gate in unit_gates + memory_gates)
    if failures or args.expect_fail:
        return report(failures, args.expect_fail)

    # BANKS BY UNIT
    print(f"{'unit':<36} {'gates':>6} {'gated':>7} {'ungated':>8} {'load':>6}")
    total = [0, 0, 0, 0.0]
    for unit in sorted(units):
        gate_count, gated_flops, ungated_flops, weighted = units[unit]
        load = f"{weighted / gated_flops:6.4f}" if gated_flops else "     -"
        print(f"{unit:<36} {gate_count:6.0f} {gated_flops:7d} {ungated_flops:8d} {load}")
        total = [a + b for a, b in zip(total, units[unit])]
    print(f"{'total':<36} {total[0]:6.0f} {total[1]:7d} {total[2]:8d} {total[3] / max(total[1], 1):6.4f}")

    print()
    for gate in sorted(unit_gates):
        macros = f" and {', '.join(sinks[gate][1])}" if sinks[gate][1] else ""
        print(f"unit gate {gate}: {len(sinks[gate][0])} flops{macros}, ENA duty {duties[gate]:.4f}")
    for gate in sorted(memory_gates):
        print(f"SRAM gate {gate}: {', '.join(sinks[gate][1])}, {cells[gate][0]}, ENA duty {duties[gate]:.4f}")
    print(f"CLOCK GATE BANKS: {len(bank_gates)} bank gates, {len(unit_gates)} unit gates, {len(memory_gates)} SRAM gates")
    return 0


def report(failures, expected):
    for failure in failures[:20]:
        print(f"  fail: {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if expected:
        missing = [text for text in expected if not any(text in failure for failure in failures)]
        for text in missing:
            print(f"  not caught: {text}")
        if missing:
            print("CLOCK GATE BANKS TEST FAIL")
            return 1
        print(f"CLOCK GATE BANKS TEST PASS: the bad case fails on {len(failures)} items")
        return 0
    print(f"CLOCK GATE BANKS FAIL: {len(failures)} item{'s' if len(failures) > 1 else ''}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
