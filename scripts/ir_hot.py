#!/usr/bin/env python3
import argparse
import bisect

import irdata


def main():
    parser = argparse.ArgumentParser(description="Largest standard-cell loads against their drop.")
    parser.add_argument("ir_dir", help="directory with NET.voltage.csv and NET.current.csv")
    parser.add_argument("power", help="per-instance power table (instances.tsv)")
    parser.add_argument("layout", help="routed DEF, for the ends of the rails")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    nodes = irdata.read_voltages(f"{args.ir_dir}/{args.net}.voltage.csv")
    if nodes[0][1] != args.net:
        irdata.fail(f"{args.ir_dir}/{args.net}.voltage.csv holds {nodes[0][1]}")
    edges = irdata.read_currents(f"{args.ir_dir}/{args.net}.current.csv")
    power = irdata.read_power(args.power)
    layout = irdata.Layout(args.layout)

    # RAILS AND STACKS
    rails = {}
    for x0, y0, x1, _, _ in layout.straps.get((args.net, "M1"), []):
        rails.setdefault(round(y0, 3), []).append((x0, x1))
    stacks = {}
    for edge in edges:
        if edge[0] == "M2" and edge[3] == "M3":
            stacks.setdefault(round(edge[2], 3), []).append(edge[1])
    for row in stacks.values():
        row.sort()

    # LOADS AGAINST THE FORMULA
    loads = []
    for name, net, x, y, volts in nodes:
        cell, watts = power.get(name, ("", 0.0))
        if cell.startswith("fake") or watts == 0.0:
            continue
        spans = [span for span in rails.get(round(y, 3), []) if span[0] - 0.5 <= x <= span[1] + 0.5]
        if len(spans) != 1:
            irdata.fail(f"{len(spans)} {net} rails at y {y} under {name}")
        row = [stack for stack in stacks.get(round(y, 3), []) if spans[0][0] <= stack <= spans[0][1]]
        if not row:
            irdata.fail(f"no via stack on the {net} rail at y {y} under {name}")
        index = bisect.bisect(row, x)
        sides = sorted(abs(x - row[side]) for side in (index - 1, index) if 0 <= side < len(row))
        near = sides[0]
        # A cell between two stacks draws from both, the nearer one taking the larger share.
        share = sides[1] / (sides[0] + sides[1]) if len(sides) == 2 and sum(sides) > 0 else 1.0
        amps = watts / args.supply
        model = irdata.MESH_VOLTS + amps * share * (irdata.RAIL_OHMS_PER_UM * near + irdata.STACK_OHMS)
        loads.append((model, amps, name, cell, x, y, near, len(sides),
                      irdata.drop_of(net, volts, args.supply)))

    loads.sort(reverse=True)
    worst = max(loads, key=lambda load: load[-1])
    print(f"{'uA':>6} {'x um':>8} {'y um':>8} {'stack um':>8} {'sides':>5} {'model mV':>8} {'drop mV':>8}  cell")
    for model, amps, name, cell, x, y, near, count, drop in loads[:args.top] + [worst]:
        print(f"{1e6 * amps:6.2f} {x:8.3f} {y:8.3f} {near:8.3f} {count:5d} {1e3 * model:8.3f} "
              f"{1e3 * drop:8.3f}  {cell} {name}")
    print(f"largest model figure {1e3 * loads[0][0]:.3f} mV, worst loaded terminal {1e3 * worst[-1]:.3f} mV")


if __name__ == "__main__":
    main()
