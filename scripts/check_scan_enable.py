#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
# The clock inverters (CKINVDC) are plain inverters too, and the repair uses them.
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"SCAN ENABLE CHECK FAIL: cannot read the netlist: {error}")
    module = text.find("module ")
    if module < 0:
        sys.exit("SCAN ENABLE CHECK FAIL: the netlist holds no module")
    body = text[text.find(";", module) + 1:]
    cells = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        cells.append((master, name, dict((pin, net.strip()) for pin, net in CONNECTION.findall(pins))))
    if not cells:
        sys.exit("SCAN ENABLE CHECK FAIL: no cell instances were read")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--expect-fail", action="append", default=[])
    args = parser.parse_args()

    cells = read_netlist(args.netlist)

    # NETS ON THE ENABLE TREE
    # The port's net and every net that a buffer or an inverter drives from
    # one of them, with the number of inversions from the port.
    tree = {args.port: 0}
    grown = True
    while grown:
        grown = False
        for master, name, pins in cells:
            source = pins.get("A")
            if source not in tree or pins.get("Y") in tree:
                continue
            if BUFFER.match(master):
                tree[pins["Y"]] = tree[source]
                grown = True
            elif INVERTER.match(master):
                tree[pins["Y"]] = tree[source] ^ 1
                grown = True

    # SCAN FLOPS AND CLOCK GATES
    # A clock gate must be open in shift, so its SE follows the same rule.
    failures = []
    flops = 0
    gates = 0
    for master, name, pins in cells:
        if SCAN_FLOP.match(master):
            flops += 1
        elif CLOCK_GATE.match(master):
            gates += 1
        else:
            continue
        enable = pins.get("SE")
        if enable is None:
            failures.append(f"{name.lstrip(chr(92))} has no SE connection")
        elif enable not in tree:
            failures.append(f"{name.lstrip(chr(92))} takes SE from {enable}, off the {args.port} tree")
        elif tree[enable]:
            failures.append(f"{name.lstrip(chr(92))} takes SE from {enable}, the complement of {args.port}")
    if not flops:
        failures.append("the netlist holds no scan flop")

    for failure in failures[:20]:
        print(f"  fail: {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")

    if args.expect_fail:
        missing = [text for text in args.expect_fail if not any(text in failure for failure in failures)]
        if missing:
            for text in missing:
                print(f"  not caught: {text}")
            print("SCAN ENABLE CHECK TEST FAIL")
            return 1
        print(f"SCAN ENABLE CHECK TEST PASS: the bad case fails on {len(failures)} items")
        return 0

    if failures:
        print(f"SCAN ENABLE CHECK FAIL: {len(failures)} of {flops} scan flops and {gates} clock gates")
        return 1
    print(f"SCAN ENABLE CHECK PASS: {flops} scan flops and {gates} clock gates take SE from {args.port} through {len(tree) - 1} nets of buffers and inverter pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
