#!/usr/bin/env python3
"""Hold a placed DEF and the flow's floorplan record to the floorplan and scan targets."""
import argparse
import json
import re
import sys

# Each outline's die, starting utilization band, routing strip above the
# north row, the north row's macros that keep their clock corner north, the
# height at the foot of a line buffer channel left open to its readers, and
# the band of the clk_core pin along the south edge
OUTLINES = {
    "base": {"die": (245.592, 164.430), "utilization": 0.52, "band": (0.48, 0.56), "north_strip": 0.0,
             "unflipped": None, "readers": 37.7, "clock": (0.35, 0.45)},
    "compact": {"die": (215.460, 143.640), "utilization": 0.659, "band": (0.62, 0.70), "north_strip": 1.08,
                "unflipped": r"u_lb\d", "readers": 0.0, "clock": (0.35, 0.45)},
    "4k": {"die": (204.930, 136.620), "utilization": 0.648, "band": (0.61, 0.69), "north_strip": 1.08,
           "unflipped": r"u_lb\d", "readers": 0.0, "clock": (0.25, 0.35)},
}
ASPECT = 1.5
CHANNEL_UM = 8.0
SAD_DENSITY = 0.60
CAPTURE_UM = (2.0, 4.0)
CHAINS = 8
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FLIPPED = {"S", "FS"}  # R180 and MX: clock and address corner faces south
SIDES = [
    ("west", r"link_lane[01]\[\d+\]|fwd_clk"),
    ("north", r"axi_\w+(\[\d+\])?"),
    ("east", r"res_\w+(\[\d+\])?"),
    ("south", r"ahb_\w+(\[\d+\])?|irq|clk_core|hclk|core_rst_n|fwd_rst_n|hrst_n|scan_\w+\[\d+\]|scan_en|test_mode"),
]
MACRO_MASTERS = ("fakeram", "fakeregfile")
SCAN_MASTER = re.compile(r"SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
CLOCKS = ("clk_core", "fwd_clk", "hclk")
CHAIN_CLOCKS = ["fwd_clk", "hclk"] + ["clk_core"] * 6
CAPTURE = re.compile(r"^u_link_capture\.lane([01])_q\\?\[(\d+)\\?\]")
FIRST_STAGE = re.compile(r"\.meta(\\?\[\d+\\?\])?\$")


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.tracks = []
        self.special_layers = set()
        self.special_m7 = []
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    def parse(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = int(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise ValueError("no DIEAREA")
        self.die = [int(v) / self.units for v in match.groups()]
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks.append((axis, layer, int(start) / self.units, int(count), int(step) / self.units))
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                self.components[name] = (master, "UNPLACED", None, None, None)
        section = self.section(text, "PINS")
        for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, _, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            layer = re.search(r"\+ LAYER (\w+)", rest)
            if place:
                self.pins[name] = (int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                                   layer.group(1) if layer else None)
        section = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"- (LAYER (\w+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            kind = match.group(2) or ("SOFT" if "SOFT" in match.group(3) else "PLACEMENT")
            box = [int(v) / self.units for v in match.groups()[3:]]
            self.blockages.append((kind, box))
        section = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)
        section = self.section(text, "SPECIALNETS")
        for match in re.finditer(r"(?:NEW|ROUTED|FIXED|COVER) (\w+) (\d+)[^(]*\( (-?\d+) (-?\d+)( \d+)? \) \( (\*|-?\d+) (\*|-?\d+)", section):
            layer = match.group(1)
            self.special_layers.add(layer)
            if layer == "M7":
                width = int(match.group(2)) / self.units
                x = int(match.group(3)) / self.units
                self.special_m7.append((x - width / 2, x + width / 2))
        for match in re.finditer(r"\+ (?:RECT|POLYGON) (\w+)", section):
            self.special_layers.add(match.group(1))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Checker:
    def __init__(self, design, record, sizes, unchained=None):
        self.unchained = re.compile(unchained) if unchained else None
        self.design = design
        self.record = record
        self.sizes = sizes
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)

    def core(self):
        return self.record["core"]

    def outline(self):
        return OUTLINES[self.record["outline"]]

    def check_outline(self):
        die = self.outline()["die"]
        x1, y1, x2, y2 = self.design.die
        self.expect(abs(x2 - x1 - die[0]) < 1e-3 and abs(y2 - y1 - die[1]) < 1e-3,
                    f"the die is {x2 - x1:.3f} x {y2 - y1:.3f} um, not the outline's {die[0]:.3f} x {die[1]:.3f}")
        x1, y1, x2, y2 = self.core()
        width, height = x2 - x1, y2 - y1
        used = (self.record["cell_area_um2"] + self.record["macro_area_um2"]) / (width * height)
        low, high = self.outline()["band"]
        self.expect(low <= used <= high,
                    f"starting utilization {used:.1%} is outside {low:.0%} to {high:.0%}")
        print(f"  {self.record['outline']} outline, starting utilization {used:.1%} against {self.outline()['utilization']:.1%}")
        self.expect(abs(width / height - ASPECT) <= 0.02,
                    f"core width to height {width / height:.3f}, target {ASPECT}")

    def macros(self):
        found = {}
        for name, (master, status, x, y, orient) in self.design.components.items():
            if master.startswith(MACRO_MASTERS):
                found[name] = (master, status, x, y, orient)
        return found

    def macro_box(self, master, x, y, orient):
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def check_macros(self):
        macros = self.macros()
        self.expect(len(macros) == 11, f"{len(macros)} macros placed, 11 expected")
        x1, y1, x2, y2 = self.core()
        boxes = {}
        for name, (master, status, x, y, orient) in macros.items():
            if x is None:
                self.failures.append(f"macro {name} is not placed")
                continue
            box = self.macro_box(master, x, y, orient)
            boxes[name] = box
            self.expect(status == "FIXED", f"macro {name} is {status}, not FIXED")
            self.expect(box[0] >= x1 - 1e-6 and box[1] >= y1 - 1e-6 and box[2] <= x2 + 1e-6 and box[3] <= y2 + 1e-6,
                        f"macro {name} leaves the core")
            if abs(box[3] - (y2 - self.outline()["north_strip"])) < 1.0:
                unflipped = self.outline()["unflipped"]
                if unflipped and re.search(unflipped, name):
                    self.expect(orient == "FN", f"line buffer {name} on the north edge is {orient}, not MY")
                else:
                    self.expect(orient in FLIPPED, f"macro {name} on the north edge is {orient}, not flipped (MX or R180)")
        soft = [box for kind, box in self.design.blockages if kind == "SOFT"]
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = boxes[first], boxes[second]
                x_gap = max(b[0] - a[2], a[0] - b[2])
                y_gap = max(b[1] - a[3], a[1] - b[3])
                gap = max(x_gap, y_gap)
                self.expect(gap >= CHANNEL_UM - 1e-3,
                            f"macros {first} and {second} leave {gap:.2f} um, under {CHANNEL_UM}")
                if 0 < x_gap < 3 * CHANNEL_UM and y_gap < 0:
                    left, right = (a, b) if a[0] < b[0] else (b, a)
                    low, high = max(a[1], b[1]), min(a[3], b[3])
                    if re.search(r"u_lb\d", first) and re.search(r"u_lb\d", second):
                        low += self.outline()["readers"]
                    covered = any(s[0] <= left[2] + 1e-3 and s[2] >= right[0] - 1e-3 and
                                  s[1] <= low + 1e-3 and s[3] >= high - 1e-3 for s in soft)
                    self.expect(covered, f"the channel between {first} and {second} has no soft blockage")

    def check_sad_region(self):
        windows = sorted((x, y) for name, (master, status, x, y, orient) in self.macros().items()
                         if re.search(r"u_rw\d", name) and x is not None)
        if len(windows) != 4:
            self.failures.append(f"found {len(windows)} reference windows, 4 expected")
            return
        west = windows[1][0] + self.sizes["fakeram_256x128"][0]
        east = windows[2][0]
        _, y1, _, y2 = self.core()

        # Macros and blocked channels inside the region take no cells, so they
        # leave the area that the density is taken over.
        def overlap(box):
            return max(0.0, min(box[2], east) - max(box[0], west)) * max(0.0, min(box[3], y2) - max(box[1], y1))
        taken = sum(overlap(self.macro_box(master, x, y, orient))
                    for master, status, x, y, orient in self.macros().values() if x is not None)
        taken += sum(overlap(box) for kind, box in self.design.blockages if kind == "SOFT")
        free = (east - west) * (y2 - y1) - taken

        area = 0.0
        for name, (master, status, x, y, orient) in self.design.components.items():
            if x is None or master.startswith(MACRO_MASTERS) or master.startswith("TAPCELL"):
                continue
            width, height = self.sizes[master]
            overlap = max(0.0, min(x + width, east) - max(x, west))
            area += overlap * height
        density = area / free
        self.expect(east - west >= 35.0, f"the SAD region is {east - west:.1f} um wide, not about 40")
        self.expect(density <= SAD_DENSITY, f"the SAD region is {density:.0%} full, over {SAD_DENSITY:.0%}")
        print(f"  SAD region {east - west:.1f} um wide, {density:.1%} cell density over its {free:,.0f} um2 free of macros and channels")

    def side(self, x, y):
        x1, y1, x2, y2 = self.design.die
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        return min(distances, key=distances.get)

    def check_pins(self):
        placed = {name: pin for name, pin in self.design.pins.items() if name not in ("VDD", "VSS")}
        for name, (x, y, layer) in placed.items():
            wanted = None
            for side, pattern in SIDES:
                if re.fullmatch(pattern, name):
                    wanted = side
                    break
            self.expect(wanted is not None, f"pin {name} has no side in the floorplan")
            if wanted:
                self.expect(self.side(x, y) == wanted, f"pin {name} is on the {self.side(x, y)} edge, not {wanted}")
            self.expect(layer in LAYERS, f"pin {name} is on {layer}, outside {LAYERS[0]}-{LAYERS[-1]}")
        lane0 = [y for name, (x, y, _) in placed.items() if name.startswith("link_lane0")]
        lane1 = [y for name, (x, y, _) in placed.items() if name.startswith("link_lane1")]
        if "fwd_clk" in placed and lane0 and lane1:
            clock_y = placed["fwd_clk"][1]
            self.expect(max(lane0) < clock_y < min(lane1) or max(lane1) < clock_y < min(lane0),
                        "fwd_clk does not enter between the two lanes")
        else:
            self.failures.append("link pins or fwd_clk are missing")
        if "clk_core" in placed:
            x1, _, x2, _ = self.core()
            share = (placed["clk_core"][0] - x1) / (x2 - x1)
            low, high = self.outline()["clock"]
            self.expect(low <= share <= high, f"clk_core enters at {share:.0%} of the width, outside {low:.0%} to {high:.0%}")
        else:
            self.failures.append("clk_core pin is missing")

    def check_capture(self):
        column = {}
        for name, (master, status, x, y, orient) in self.design.components.items():
            match = CAPTURE.match(name)
            if match:
                column[(int(match.group(1)), int(match.group(2)))] = (name, status, x, y)
        self.expect(len(column) == 22, f"{len(column)} lane capture flops, 22 expected")
        xs = set()
        for (lane, bit), (name, status, x, y) in sorted(column.items()):
            self.expect(status == "FIXED", f"capture flop {name} is {status}, not FIXED")
            pin = self.design.pins.get(f"link_lane{lane}[{bit}]")
            if pin is None or x is None:
                self.failures.append(f"capture flop {name} or its pin is missing")
                continue
            distance = x - pin[0]
            self.expect(CAPTURE_UM[0] <= distance <= CAPTURE_UM[1],
                        f"capture flop {name} stands {distance:.2f} um from its pin")
            self.expect(abs((y + 0.135) - pin[1]) <= 0.27, f"capture flop {name} is not in its pin's row")
            xs.add(round(x, 3))
        self.expect(len(xs) <= 1, f"capture flops stand in {len(xs)} columns, not one")
        for lane in (0, 1):
            ys = [column[(lane, bit)][3] for bit in range(11) if (lane, bit) in column]
            self.expect(ys == sorted(ys), f"lane {lane} capture flops are not in bit order")

    def check_chains(self):
        components = self.design.components
        scan = {name for name, value in components.items() if SCAN_MASTER.match(value[0])}
        spares = {name for name in scan if self.unchained and self.unchained.fullmatch(name)}
        for name in sorted(spares):
            tied = [net for net, pins in self.design.nets.items() if (name, "SI") in pins and
                    any(components.get(inst, ("",))[0].startswith("TIELO") for inst, _ in pins)]
            self.expect(tied, f"spare flop {name} has its SI on no tie cell")
        scan -= spares
        driven = {}
        loads = {}
        for net, pins in self.design.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if pin.startswith("scan_in"):
                        driven[net] = ("PIN", pin)
                    else:
                        loads.setdefault(net, []).append(("PIN", pin))
                elif pin in ("QN", "Y", "Q"):
                    driven[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
        output_net = {}
        for net, (inst, pin) in driven.items():
            output_net[inst if inst != "PIN" else pin] = net

        def successors(net, depth=0):
            found = []
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif depth < 8 and PASS_THROUGH.match(components.get(inst, ("",))[0]) and inst in output_net:
                    found.extend(successors(output_net[inst], depth + 1))
            return found

        clock_net = {}
        for net, pins in self.design.nets.items():
            for inst, pin in pins:
                if pin in ("CLK", "GCLK") or (inst == "PIN" and pin in CLOCKS):
                    clock_net.setdefault(inst if inst != "PIN" else pin, {})[pin] = net

        def clock_of(inst, depth=0):
            net = clock_net.get(inst, {}).get("CLK")
            if net is None or depth > 16:
                return None
            for source, pin in self.design.nets[net]:
                if source == "PIN" and pin in CLOCKS:
                    return pin
                if pin in ("GCLK", "Y") and source != inst:
                    return clock_of(source, depth + 1) if pin == "GCLK" else clock_of_buffer(source, depth + 1)
            return None

        buffer_input = {}
        for net, pins in self.design.nets.items():
            for inst, pin in pins:
                if pin == "A":
                    buffer_input[inst] = net

        def clock_of_buffer(inst, depth):
            net = buffer_input.get(inst)
            if net is None or depth > 16:
                return None
            for source, pin in self.design.nets[net]:
                if source == "PIN" and pin in CLOCKS:
                    return pin
                if pin in ("GCLK", "Y") and source != inst:
                    return clock_of(source, depth + 1) if pin == "GCLK" else clock_of_buffer(source, depth + 1)
            return None

        seen = set()
        lengths = []
        for chain in range(CHAINS):
            start = f"scan_in[{chain}]"
            net = output_net.get(start)
            if net is None:
                self.failures.append(f"{start} drives nothing")
                lengths.append(0)
                continue
            members = []
            last = None
            while True:
                hops = [hop for hop in successors(net) if hop[1] == "SI" or hop[1].startswith("scan_out")]
                if len(hops) != 1:
                    self.failures.append(f"chain {chain} forks or breaks after {len(members)} flops")
                    break
                inst, pin = hops[0]
                if inst == "PIN":
                    last = pin
                    break
                if inst in seen:
                    self.failures.append(f"chain {chain} loops at {inst}")
                    break
                seen.add(inst)
                members.append(inst)
                net = output_net.get(inst)
                if net is None:
                    self.failures.append(f"chain {chain} ends at {inst} with no output net")
                    break
            self.expect(last == f"scan_out[{chain}]", f"chain {chain} does not end at scan_out[{chain}]")
            wanted = CHAIN_CLOCKS[chain]
            strays = [inst for inst in members if clock_of(inst) != wanted]
            self.expect(not strays, f"chain {chain} holds {len(strays)} flops not on {wanted}, such as {strays[:1]}")
            if members:
                self.expect(not FIRST_STAGE.search(members[-1]),
                            f"chain {chain} ends on a synchronizer first stage, {members[-1]}")
            lengths.append(len(members))
        self.expect(seen == scan, f"{len(scan - seen)} scan flops are on no chain")
        core = lengths[2:]
        if core and min(core) > 0:
            self.expect(max(core) - min(core) <= 1, f"clk_core chains are not balanced: {core}")

    def check_layers(self):
        self.expect(self.record["routing_layers"] == [LAYERS[0], LAYERS[-1]],
                    f"the flow routes on {self.record['routing_layers']}, not {LAYERS[0]}-{LAYERS[-1]}")
        extra = self.design.special_layers - set(LAYERS) - {f"V{i}" for i in range(1, 7)}
        extra = {layer for layer in extra if not layer.startswith("V")}
        self.expect(not extra, f"supply shapes on {sorted(extra)}, above {LAYERS[-1]}")
        for axis, layer, start, count, step in self.design.tracks:
            self.expect(layer in LAYERS or layer in ("M8", "M9", "Pad"), f"tracks on unknown layer {layer}")

    def check_reservation(self):
        reserve = self.record["reserved_track"]
        self.expect(reserve["layer"] == "M7" and reserve["every"] == 3, "the M7 reservation is not one track in three")
        first, pitch = reserve["first_um"], reserve["pitch_um"]
        x1, _, x2, _ = self.design.die
        reserved = []
        position = first
        while position < x2:
            reserved.append(position)
            position += 3 * pitch
        blocked = [box for kind, box in self.design.blockages if kind == "M7"]
        covered = 0
        for track in reserved:
            if any(box[0] <= track - pitch / 4 + 1e-4 and box[2] >= track + pitch / 4 - 1e-4 and
                   box[1] <= self.design.die[1] + 1e-3 and box[3] >= self.design.die[3] - 1e-3 for box in blocked
                   if abs(box[0] - track) < pitch):
                covered += 1
        self.expect(covered == len(reserved), f"{len(reserved) - covered} reserved M7 tracks lack a full-height blockage")
        for axis, layer, start, count, step in self.design.tracks:
            if layer != "M7" or axis != "X":
                continue
            for index in range(count):
                track = start + index * step
                if abs(((track - first) / pitch) % 3) < 1e-3 or abs(((track - first) / pitch) % 3 - 3) < 1e-3:
                    self.failures.append(f"the M7 track at x {track:.3f} is reserved but stays in the grid")
                    break
        for low, high in self.design.special_m7:
            offset = ((low + high) / 2 - first) / pitch
            self.expect(abs(offset - round(offset)) < 0.01,
                        f"an M7 supply shape at x {low:.3f}-{high:.3f} is off the track grid")
            for track in reserved:
                if low < track + pitch / 4 and high > track - pitch / 4:
                    self.failures.append(f"an M7 supply shape at x {low:.3f}-{high:.3f} lies on a reserved track")
                    break

    def run(self):
        for check in (self.check_outline, self.check_macros, self.check_sad_region, self.check_pins, self.check_capture,
                      self.check_chains, self.check_layers, self.check_reservation):
            try:
                check()
            except (KeyError, ValueError, TypeError) as error:
                self.failures.append(f"{check.__name__} could not run: {error!r}")
        return not self.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("record")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for cell sizes")
    parser.add_argument("--unchained", metavar="REGEX",
                        help="scan flops of this name may stay off the chains, with SI tied low")
    parser.add_argument("--expect-fail", action="append", default=None, metavar="TEXT",
                        help="pass only if the check fails with a message holding TEXT")
    args = parser.parse_args()

    try:
        design = Def(args.def_file)
        with open(args.record) as handle:
            record = json.load(handle)
        sizes = lef_sizes(args.lef)
    except (OSError, ValueError) as error:
        print(f"FLOORPLAN CHECK FAIL: cannot read the inputs: {error}")
        return 1
    checker = Checker(design, record, sizes, args.unchained)
    passed = checker.run()
    for failure in checker.failures:
        print(f"  fail: {failure}")
    if args.expect_fail is not None:
        missing = [text for text in args.expect_fail if not any(text in failure for failure in checker.failures)]
        if passed or missing:
            print(f"FLOORPLAN CHECK TEST FAIL: the bad case was not caught: {missing or 'no failure'}")
            return 1
        print(f"FLOORPLAN CHECK TEST PASS: the bad case fails on {len(checker.failures)} items")
        return 0
    if passed:
        print(f"FLOORPLAN CHECK PASS: {checker.passes} items")
        return 0
    print(f"FLOORPLAN CHECK FAIL: {len(checker.failures)} of {checker.passes + len(checker.failures)} items")
    return 1


if __name__ == "__main__":
    sys.exit(main())
