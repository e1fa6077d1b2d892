#!/usr/bin/env python3
import argparse

import irdata


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of one rail and its nearest feed.")
    parser.add_argument("voltages", help="NET.voltage.csv of the grid analysis")
    parser.add_argument("layout", help="routed DEF whose supply pins are the feeds")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    nodes = irdata.read_voltages(args.voltages)
    net = nodes[0][1]
    layout = irdata.Layout(args.layout)
    feeds = layout.pins.get(net)
    if not feeds:
        irdata.fail(f"{args.layout}: no supply pins on {net}")

    # DROP DISTRIBUTION
    drops = sorted(irdata.drop_of(net, volts, args.supply) for _, _, _, _, volts in nodes)
    print(f"{net}: {len(drops)} terminals, mean {1e3 * sum(drops) / len(drops):.3f} mV, "
          f"median {1e3 * percentile(drops, 0.5):.3f} mV, 99% {1e3 * percentile(drops, 0.99):.3f} mV, "
          f"99.9% {1e3 * percentile(drops, 0.999):.3f} mV, worst {1e3 * drops[-1]:.3f} mV "
          f"({100 * drops[-1] / args.supply:.2f}%)")

    # FEEDS
    centres = sorted((box[0] + box[2]) / 2 for _, box in feeds)
    pitches = sorted({round(upper - lower, 3) for lower, upper in zip(centres, centres[1:])})
    layers = sorted({layer for layer, _ in feeds})
    print(f"feeds: {len(feeds)} pin shapes on {', '.join(layers)}, x {centres[0]:.3f} to "
          f"{centres[-1]:.3f} um, pitch {', '.join(f'{pitch:.3f}' for pitch in pitches)} um")

    # WORST PLACES
    ranked = sorted(nodes, key=lambda node: irdata.drop_of(net, node[4], args.supply), reverse=True)
    places = []
    for name, _, x, y, volts in ranked:
        if any(abs(x - other[1]) < 5.0 and abs(y - other[2]) < 5.0 for other in places):
            continue
        places.append((name, x, y, volts))
        if len(places) == args.top:
            break
    print(f"{'drop mV':>8} {'x um':>9} {'y um':>9} {'feed um':>8}  instance")
    for name, x, y, volts in places:
        nearest = min(distance_to_box(x, y, box) for _, box in feeds)
        print(f"{1e3 * irdata.drop_of(net, volts, args.supply):8.3f} {x:9.3f} {y:9.3f} {nearest:8.3f}  {name}")


if __name__ == "__main__":
    main()
