#!/usr/bin/env python3
import argparse

import irdata


def overlap(low0, high0, low1, high1):
    return max(0.0, min(high0, high1) - max(low0, low1))


def main():
    parser = argparse.ArgumentParser(description="Rail, feeding via stacks and loads around one place.")
    parser.add_argument("ir_dir", help="directory with NET.voltage.csv and NET.current.csv")
    parser.add_argument("power", help="per-instance power table (instances.tsv)")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="default: the worst terminal")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for the free area")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    nodes = irdata.read_voltages(f"{args.ir_dir}/{args.net}.voltage.csv")
    if nodes[0][1] != args.net:
        irdata.fail(f"{args.ir_dir}/{args.net}.voltage.csv holds {nodes[0][1]}")
    edges = irdata.read_currents(f"{args.ir_dir}/{args.net}.current.csv")
    power = irdata.read_power(args.power)
    layout = irdata.Layout(args.layout)
    sizes = irdata.macro_sizes(args.lef)

    def drop(volts):
        return irdata.drop_of(args.net, volts, args.supply)

    if args.at:
        x, y = args.at
        here = min(nodes, key=lambda node: abs(node[2] - x) + abs(node[3] - y))
    else:
        here = max(nodes, key=lambda node: drop(node[4]))
    name, _, x, rail_y, volts = here
    print(f"{args.net} at ({x:.3f}, {rail_y:.3f}): {1e3 * drop(volts):.3f} mV at {name}")

    # RAIL AND ITS VIA STACKS
    rails = [strap for strap in layout.straps.get((args.net, "M1"), [])
             if abs(strap[1] - rail_y) < 1e-3 and strap[0] - 1e-3 <= x <= strap[2] + 1e-3]
    if len(rails) != 1:
        irdata.fail(f"{len(rails)} M1 rails of {args.net} through ({x}, {rail_y})")
    rail_west, rail_east = rails[0][0], rails[0][2]
    stacks = sorted((edge[1], edge[6]) for edge in edges
                    if edge[0] == "M2" and edge[3] == "M3" and abs(edge[2] - rail_y) < 1e-3
                    and rail_west <= edge[1] <= rail_east)
    if not stacks:
        irdata.fail(f"no M2 to M3 via on the rail at y {rail_y}")
    west = [stack for stack in stacks if stack[0] <= x]
    east = [stack for stack in stacks if stack[0] > x]
    print(f"rail: {rail_west:.3f} to {rail_east:.3f} um, {len(stacks)} stacks M2 to M5 on it")
    for side, stack, end in (("west", west[-1] if west else None, rail_west),
                             ("east", east[0] if east else None, rail_east)):
        if stack:
            print(f"  {side}: stack at {stack[0]:.3f} um ({abs(stack[0] - x):.3f} um away) "
                  f"carries {1e6 * stack[1]:.2f} uA")
        else:
            print(f"  {side}: none, the rail ends {abs(end - x):.3f} um away")

    # DROP ALONG THE RAIL
    nearest = min(stacks, key=lambda stack: abs(stack[0] - x))
    on_rail = sorted((node for node in nodes if abs(node[3] - rail_y) < 1e-3
                      and rail_west <= node[2] <= rail_east), key=lambda node: node[2])
    foot = min(on_rail, key=lambda node: abs(node[2] - nearest[0]))
    print(f"at the nearest stack foot ({foot[2]:.3f} um): {1e3 * drop(foot[4]):.3f} mV, "
          f"so the rail itself takes {1e3 * (drop(volts) - drop(foot[4])):.3f} mV")

    # LOADS ON THE RAIL SPAN
    low, high = sorted((x, nearest[0]))
    low = min(low, rail_west) if not west else low
    high = max(high, rail_east) if not east else high
    loads = {}
    for node in on_rail:
        if low - 1.0 <= node[2] <= high and node[0] in power:
            loads[node[0]] = (node[2], power[node[0]][0], power[node[0]][1] / args.supply)
    total = sum(load[2] for load in loads.values())
    print(f"loads between {low:.3f} and {high:.3f} um on this rail: {1e6 * total:.2f} uA, largest:")
    for cell_name, (cell_x, cell, amps) in sorted(loads.items(), key=lambda item: -item[1][2])[:3]:
        print(f"  {1e6 * amps:7.2f} uA  {cell:24s} {cell_x:8.3f}  {cell_name}")
    hot = max(loads.values(), key=lambda load: load[2])
    print(f"largest load times {irdata.RAIL_OHMS_PER_UM} ohm/um of rail to the stack: "
          f"{1e3 * hot[2] * abs(hot[0] - nearest[0]) * irdata.RAIL_OHMS_PER_UM:.3f} mV")

    # LOCAL CURRENT DENSITY
    located = {node[0]: (node[2], node[3]) for node in nodes}
    footprints = []
    for _, cell, left, bottom, orientation in layout.macros:
        if cell not in sizes:
            irdata.fail(f"no LEF gives the size of {cell}")
        width, height = sizes[cell]
        footprints.append((left, bottom, width, height) if orientation in ("N", "S", "FN", "FS")
                          else (left, bottom, height, width))
    logic_amps = sum(watts for cell, watts in power.values() if not cell.startswith("fake")) / args.supply
    core = layout.core()
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum(box[2] * box[3] for box in footprints)
    print(f"block: logic {1e3 * logic_amps:.2f} mA over {free:.0f} um2 free, "
          f"{1e6 * logic_amps / free:.3f} uA/um2")
    for span_x, span_y in ((5.4, 5.4), (10.752, 10.8), (21.504, 21.6)):
        window = (x - span_x / 2, rail_y - span_y / 2, x + span_x / 2, rail_y + span_y / 2)
        amps = sum(watts / args.supply for instance, (cell, watts) in power.items()
                   if not cell.startswith("fake") and instance in located
                   and window[0] <= located[instance][0] < window[2]
                   and window[1] <= located[instance][1] < window[3])
        blocked = sum(overlap(window[0], window[2], left, left + width)
                      * overlap(window[1], window[3], bottom, bottom + height)
                      for left, bottom, width, height in footprints)
        area = span_x * span_y - blocked
        print(f"window {span_x:.3f} x {span_y:.3f} um: {1e6 * amps:.1f} uA over {area:.1f} um2 free, "
              f"{1e6 * amps / area:.3f} uA/um2")


if __name__ == "__main__":
    main()
