#!/usr/bin/env python3
import argparse
import re
import sys

LANE_CLOCK_SPREAD_PS = 15.0
PIN_TO_D_SPREAD_PS = 25.0
INSERTION_PS = {"clk_core": 350.0, "fwd_clk": 275.0, "hclk": 350.0}  # fwd_clk: hold at capture
SKEW_PS = {"clk_core": 80.0, "hclk": 80.0}
SLVT_SHARE_PCT = 35.0
LANES = ("lane0", "lane1")
LANE_BITS = 11
CLOCKS = ("clk_core", "fwd_clk", "hclk")
MACROS = 11
MACRO_CLOCK_PINS = 13  # two-clock register files have two
SECTIONS = ("lanes", "clocks", "cells")
CELL_KEYS = ("cells", "slvt_cells", "slvt_share_pct", "core_area_um2", "macro_area_um2", "cell_area_um2",
             "utilization_pct", "total_utilization_pct")
TOLERANCE = 0.002  # the report rounds to 3 decimals

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "corner": re.compile(r"corner (\S+)$"),
    "database": re.compile(r"database (\S+)$"),
    "parasitics": re.compile(r"parasitics (placement|spef \S+)$"),
    "section": re.compile(r"section (\w+)$"),
    "bit": re.compile(r"bit (lane\d+) (\d+) clock %s %s pin_to_d %s %s %s %s$" % ((NUMBER,) * 6)),
    "lane": re.compile(r"lane (lane\d+) flops (\d+) clock_spread %s pin_to_d_spread %s$" % ((NUMBER,) * 2)),
    "macros": re.compile(r"macros (\d+) clock_pins (\d+)$"),
    "clock": re.compile(r"clock (\w+) flops (\d+) macro_pins (\d+) early %s %s late %s %s insertion %s skew %s$"
                        % ((NUMBER,) * 6)),
    "figure": re.compile(r"(\w+) %s$" % NUMBER),
    "end": re.compile(r"end$"),
}
SECTION_LINES = {None: ("corner", "database", "parasitics"), "lanes": ("bit", "lane"), "clocks": ("macros", "clock"),
                 "cells": ("figure",)}


class Report:
    def __init__(self, path):
        self.path = path
        self.corner = None
        self.database = None
        self.parasitics = None
        self.sections = []
        self.bits = {}
        self.lanes = {}
        self.macros = None
        self.clocks = {}
        self.figures = {}
        self.ended = False
        self.problems = []

    def parse(self, text):
        section = None
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line:
                continue
            if self.ended:
                self.problems.append(f"line {number} follows the end: {line!r}")
                continue
            kind, match = self.match(line)
            if kind == "section":
                section = match.group(1)
                if section not in SECTIONS:
                    self.problems.append(f"line {number} opens an unknown section {section!r}")
                elif section in self.sections:
                    self.problems.append(f"line {number} opens section {section} a second time")
                self.sections.append(section)
                continue
            if kind == "end":
                self.ended = True
                continue
            if kind is None or kind not in SECTION_LINES.get(section, ()):
                self.problems.append(f"line {number} is not understood: {line!r}")
                continue
            self.take(kind, match, number)

    @staticmethod
    def match(line):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                return kind, match
        return None, None

    def take(self, kind, match, number):
        values = match.groups()
        if kind == "corner":
            self.corner = values[0]
        elif kind == "database":
            self.database = values[0]
        elif kind == "parasitics":
            self.parasitics = values[0]
        elif kind == "bit":
            lane, bit = values[0], int(values[1])
            if bit in self.bits.setdefault(lane, {}):
                self.problems.append(f"line {number} gives {lane} bit {bit} a second time")
            self.bits[lane][bit] = [float(value) for value in values[2:]]
        elif kind == "lane":
            self.lanes[values[0]] = (int(values[1]), float(values[2]), float(values[3]))
        elif kind == "macros":
            self.macros = (int(values[0]), int(values[1]))
        elif kind == "clock":
            self.clocks[values[0]] = [int(values[1]), int(values[2])] + [float(value) for value in values[3:]]
        elif kind == "figure":
            if values[0] not in CELL_KEYS:
                self.problems.append(f"line {number} gives an unknown figure {values[0]!r}")
            self.figures[values[0]] = float(values[1])


class Checker:
    def __init__(self, require_spef, corners):
        self.require_spef = require_spef
        self.corners = corners
        self.failures = []
        self.passes = 0
        self.rows = []

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)

    def check(self, report):
        where = report.path
        for problem in report.problems:
            self.failures.append(f"{where}: {problem}")
        self.expect(report.corner in self.corners, f"{where}: corner {report.corner}, not one of {self.corners}")
        self.expect(report.database is not None, f"{where}: names no database")
        self.expect(report.parasitics is not None, f"{where}: does not say which parasitics were used")
        if self.require_spef:
            self.expect(report.parasitics is not None and report.parasitics.startswith("spef"),
                        f"{where}: measured on {report.parasitics} parasitics, not on an extracted SPEF")
        for section in SECTIONS:
            self.expect(section in report.sections, f"{where}: section {section} is missing")
        self.expect(report.ended, f"{where}: the report ends early")
        self.check_lanes(report)
        self.check_clocks(report)
        self.check_cells(report)

    def check_lanes(self, report):
        where = f"{report.path} ({report.corner})"
        for lane in LANES:
            bits = report.bits.get(lane, {})
            self.expect(sorted(bits) == list(range(LANE_BITS)),
                        f"{where}: {lane} reports bits {sorted(bits)}, not 0 to {LANE_BITS - 1}")
            if lane not in report.lanes:
                self.failures.append(f"{where}: {lane} has no summary line")
                continue
            flops, clock_spread, data_spread = report.lanes[lane]
            self.expect(flops == LANE_BITS, f"{where}: {lane} has {flops} capture flops, {LANE_BITS} expected")
            if bits:
                values = list(bits.values())
                clock = max(spread([row[0] for row in values]), spread([row[1] for row in values]))
                data = max(max(row[3] for row in values) - min(row[2] for row in values),
                           max(row[5] for row in values) - min(row[4] for row in values))
                self.expect(abs(clock - clock_spread) <= TOLERANCE,
                            f"{where}: {lane} clock spread {clock_spread:.3f} ps disagrees with its bits ({clock:.3f})")
                self.expect(abs(data - data_spread) <= TOLERANCE,
                            f"{where}: {lane} pin-to-D spread {data_spread:.3f} ps disagrees with its bits ({data:.3f})")
            self.expect(clock_spread <= LANE_CLOCK_SPREAD_PS,
                        f"{where}: {lane} fwd_clk arrival spread {clock_spread:.1f} ps, limit {LANE_CLOCK_SPREAD_PS:.0f}")
            self.expect(data_spread <= PIN_TO_D_SPREAD_PS,
                        f"{where}: {lane} pin-to-D spread {data_spread:.1f} ps, limit {PIN_TO_D_SPREAD_PS:.0f}")
            self.rows.append((report.corner, lane, "fwd_clk arrival spread", clock_spread, LANE_CLOCK_SPREAD_PS))
            self.rows.append((report.corner, lane, "pin-to-D spread", data_spread, PIN_TO_D_SPREAD_PS))

    def check_clocks(self, report):
        where = f"{report.path} ({report.corner})"
        if report.macros is None:
            self.failures.append(f"{where}: no count of the SRAM clock pins")
        else:
            macros, pins = report.macros
            self.expect(macros == MACROS, f"{where}: {macros} SRAMs found, {MACROS} expected")
            self.expect(pins == MACRO_CLOCK_PINS, f"{where}: {pins} SRAM clock pins found, {MACRO_CLOCK_PINS} expected")
            timed = sum(row[1] for row in report.clocks.values())
            self.expect(timed == pins, f"{where}: {timed} of the {pins} SRAM clock pins are timed")
        for name in CLOCKS:
            if name not in report.clocks:
                self.failures.append(f"{where}: clock {name} is not reported")
                continue
            flops, _, early_min, early_max, late_min, late_max, insertion, skew = report.clocks[name]
            self.expect(flops > 0, f"{where}: clock {name} reaches no flop")
            self.expect(early_min <= early_max and late_min <= late_max and early_min <= late_min,
                        f"{where}: clock {name} arrivals are out of order")
            self.expect(abs(insertion - late_max) <= TOLERANCE,
                        f"{where}: clock {name} insertion {insertion:.3f} ps is not its latest arrival")
            figure = max(early_max - early_min, late_max - late_min)
            self.expect(abs(skew - figure) <= TOLERANCE,
                        f"{where}: clock {name} skew {skew:.3f} ps disagrees with its arrivals ({figure:.3f})")
            self.expect(insertion <= INSERTION_PS[name],
                        f"{where}: clock {name} insertion delay {insertion:.1f} ps, limit {INSERTION_PS[name]:.0f}")
            self.rows.append((report.corner, name, "insertion delay", insertion, INSERTION_PS[name]))
            if name in SKEW_PS:
                self.expect(skew <= SKEW_PS[name], f"{where}: clock {name} skew {skew:.1f} ps, limit {SKEW_PS[name]:.0f}")
                self.rows.append((report.corner, name, "skew", skew, SKEW_PS[name]))
            else:
                self.rows.append((report.corner, name, "skew", skew, None))
        extra = sorted(set(report.clocks) - set(CLOCKS))
        self.expect(not extra, f"{where}: clocks {extra} are reported but not expected")

    def check_cells(self, report):
        where = f"{report.path} ({report.corner})"
        missing = [key for key in CELL_KEYS if key not in report.figures]
        if missing:
            self.failures.append(f"{where}: cell figures {missing} are missing")
            return
        figures = report.figures
        self.expect(figures["cells"] > 0, f"{where}: no cells counted")
        if figures["cells"] > 0:
            share = 100.0 * figures["slvt_cells"] / figures["cells"]
            self.expect(abs(share - figures["slvt_share_pct"]) <= 0.01,
                        f"{where}: SLVT share {figures['slvt_share_pct']}% disagrees with its counts ({share:.2f}%)")
        self.expect(figures["slvt_share_pct"] <= SLVT_SHARE_PCT,
                    f"{where}: SLVT cells are {figures['slvt_share_pct']:.1f}% of cells, limit {SLVT_SHARE_PCT:.0f}%")
        free = figures["core_area_um2"] - figures["macro_area_um2"]
        self.expect(free > 0, f"{where}: the macros fill the core")
        if free > 0:
            utilization = 100.0 * figures["cell_area_um2"] / free
            total = 100.0 * (figures["cell_area_um2"] + figures["macro_area_um2"]) / figures["core_area_um2"]
            self.expect(abs(utilization - figures["utilization_pct"]) <= 0.01 and
                        abs(total - figures["total_utilization_pct"]) <= 0.01,
                        f"{where}: utilization {figures['utilization_pct']}% and {figures['total_utilization_pct']}% "
                        f"disagree with the areas ({utilization:.2f}% and {total:.2f}%)")
        self.expect(0 < figures["utilization_pct"] <= 100, f"{where}: utilization {figures['utilization_pct']}% is impossible")
        self.rows.append((report.corner, "cells", "SLVT share (%)", figures["slvt_share_pct"], SLVT_SHARE_PCT))
        self.rows.append((report.corner, "cells", "utilization, macros out (%)", figures["utilization_pct"], None))
        self.rows.append((report.corner, "cells", "utilization, total (%)", figures["total_utilization_pct"], None))

    def check_corners(self, reports):
        seen = [report.corner for report in reports]
        for corner in self.corners:
            self.expect(seen.count(corner) == 1, f"corner {corner} has {seen.count(corner)} reports, 1 expected")


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--require-spef", action="store_true", help="fail on reports measured without extracted parasitics")
    parser.add_argument("--expect-fail", action="append", default=None, metavar="TEXT",
                        help="pass only if the check fails with a message holding TEXT")
    args = parser.parse_args()

    checker = Checker(args.require_spef, args.corners)
    reports = []
    for path in args.reports:
        report = Report(path)
        try:
            with open(path) as handle:
                report.parse(handle.read())
        except (OSError, UnicodeDecodeError) as error:
            checker.failures.append(f"{path}: cannot read the report: {error}")
            continue
        reports.append(report)
        checker.check(report)
    checker.check_corners(reports)

    for corner, name, figure, value, limit in checker.rows:
        bound = f"{limit:g}" if limit is not None else "-"
        print(f"  {corner:3} {name:9} {figure:28} {value:9.2f}  limit {bound}")
    for failure in checker.failures:
        print(f"  fail: {failure}")
    if args.expect_fail is not None:
        missing = [text for text in args.expect_fail if not any(text in failure for failure in checker.failures)]
        if not checker.failures or missing:
            print(f"MEASURE CHECK TEST FAIL: the bad case was not caught: {missing or 'no failure'}")
            return 1
        print(f"MEASURE CHECK TEST PASS: the bad case fails on {len(checker.failures)} items")
        return 0
    if not checker.failures:
        print(f"MEASURE CHECK PASS: {checker.passes} items")
        return 0
    print(f"MEASURE CHECK FAIL: {len(checker.failures)} of {checker.passes + len(checker.failures)} items")
    return 1


if __name__ == "__main__":
    sys.exit(main())
