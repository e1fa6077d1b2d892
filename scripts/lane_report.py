#!/usr/bin/env python3
import argparse
import os
import sys

from check_measure import LANE_BITS, LANE_CLOCK_SPREAD_PS, LANES, PIN_TO_D_SPREAD_PS, TOLERANCE, Report, spread

TARGET = "make lanes"
FLOP = "u_link_capture.{lane}_q[{bit}]"


def lane_spreads(bits):
    values = list(bits.values())
    clock = max(spread([row[0] for row in values]), spread([row[1] for row in values]))
    data = max(max(row[3] for row in values) - min(row[2] for row in values),
               max(row[5] for row in values) - min(row[4] for row in values))
    return clock, data


def read_reports(paths, failures):
    reports = []
    for path in paths:
        report = Report(path)
        try:
            with open(path) as handle:
                report.parse(handle.read())
        except (OSError, UnicodeDecodeError) as error:
            failures.append(f"cannot read {path}: {error}")
            continue
        for problem in report.problems:
            failures.append(f"{path}: {problem}")
        if not report.ended:
            failures.append(f"{path}: the report ends early")
        if report.parasitics is None or not report.parasitics.startswith("spef"):
            failures.append(f"{path}: measured on {report.parasitics} parasitics, not on an extracted SPEF")
        reports.append(report)
    return reports


def corner_lines(report, failures, summary):
    corner = report.corner
    lines = [f"CORNER {corner}", f"database {report.database}", f"parasitics {report.parasitics}", ""]
    for lane in sorted(set(report.bits) - set(LANES)):
        failures.append(f"{lane} at {corner} is not a lane of the link")
    for lane in LANES:
        bits = report.bits.get(lane, {})
        for bit in range(LANE_BITS):
            if bit not in bits:
                failures.append(f"{lane} at {corner} has no capture flop for bit {bit}")
        extra = sorted(set(bits) - set(range(LANE_BITS)))
        if extra:
            failures.append(f"{lane} at {corner} reports bits {extra} beyond bit {LANE_BITS - 1}")
        if lane not in report.lanes:
            failures.append(f"{lane} at {corner} has no summary line")
        elif report.lanes[lane][0] != LANE_BITS:
            failures.append(f"{lane} at {corner} has {report.lanes[lane][0]} capture flops, {LANE_BITS} expected")
        if not bits:
            continue

        lines.append(f"{'':28} {'fwd_clk arrival (ps)':>19}   {'pin-to-D delay (ps)':>39}")
        lines.append(f"{'flop':28} {'early':>9} {'late':>9}   {'early min':>9} {'early max':>9} {'late min':>9} {'late max':>9}")
        for bit in sorted(bits):
            row = "".join(f" {value:9.3f}" for value in bits[bit][:2]) + "  "
            row += "".join(f" {value:9.3f}" for value in bits[bit][2:])
            lines.append(f"{FLOP.format(lane=lane, bit=bit):28}{row}")

        clock, data = lane_spreads(bits)
        if lane in report.lanes:
            _, clock_listed, data_listed = report.lanes[lane]
            if abs(clock - clock_listed) > TOLERANCE or abs(data - data_listed) > TOLERANCE:
                failures.append(f"{lane} at {corner}: spreads {clock_listed:.3f} and {data_listed:.3f} ps in the "
                                f"report disagree with its flops ({clock:.3f} and {data:.3f})")
        clock_pass = clock <= LANE_CLOCK_SPREAD_PS
        data_pass = data <= PIN_TO_D_SPREAD_PS
        if not clock_pass:
            failures.append(f"{lane} at {corner}: fwd_clk arrival spread {clock:.1f} ps, limit {LANE_CLOCK_SPREAD_PS:.0f}")
        if not data_pass:
            failures.append(f"{lane} at {corner}: pin-to-D spread {data:.1f} ps, limit {PIN_TO_D_SPREAD_PS:.0f}")
        complete = len(bits) == LANE_BITS
        verdict = "pass" if clock_pass and data_pass and complete else "fail"
        lines.append(f"{lane} fwd_clk arrival spread {clock:.3f} ps (limit {LANE_CLOCK_SPREAD_PS:.0f}), "
                     f"pin-to-D spread {data:.3f} ps (limit {PIN_TO_D_SPREAD_PS:.0f}), {len(bits)} flops, {verdict}")
        lines.append("")
        summary.append((corner, lane, len(bits), clock, data, verdict))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="layout measurement reports, one for each corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--output", required=True)
    parser.add_argument("--expect-fail", action="append", default=None, metavar="TEXT",
                        help="pass only if the report fails with a message holding TEXT")
    args = parser.parse_args()

    failures = []
    reports = read_reports(args.reports, failures)
    by_corner = {}
    for report in reports:
        if report.corner not in args.corners:
            failures.append(f"{report.path}: corner {report.corner}, not one of {args.corners}")
        elif report.corner in by_corner:
            failures.append(f"corner {report.corner} has two reports, {by_corner[report.corner].path} and {report.path}")
        else:
            by_corner[report.corner] = report

    body = []
    summary = []
    for corner in args.corners:
        if corner not in by_corner:
            failures.append(f"no report at corner {corner}")
            continue
        body.extend(corner_lines(by_corner[corner], failures, summary))

    verdict = "FAIL" if failures else "PASS"
    sources = " and ".join(report.path for report in reports) or "no readable report"
    lines = [f"Generated by {TARGET} (scripts/lane_report.py) from {sources}, not edited by hand.", "",
             "PER-LANE SKEW REPORT", "",
             "Each lane's capture flops are timed on the routed layout with extracted parasitics and the",
             "constraints' 5% derate. The fwd_clk arrival is taken at each flop's clock pin, and the pin-to-D",
             "delay runs from the lane's input pin to the flop's D pin, rising and falling. Each spread compares",
             "early with early and late with late.", ""]
    lines.append(f"{'corner':7} {'lane':6} {'flops':>5} {'clock spread (ps)':>18} {'pin-to-D spread (ps)':>21}  verdict")
    for corner, lane, flops, clock, data, lane_verdict in summary:
        lines.append(f"{corner:7} {lane:6} {flops:5d} {clock:18.3f} {data:21.3f}  {lane_verdict}")
    lines.append(f"{'limit':7} {'':6} {LANE_BITS:5d} {LANE_CLOCK_SPREAD_PS:18.3f} {PIN_TO_D_SPREAD_PS:21.3f}")
    lines.append("")
    lines.extend(body)
    lines.extend(f"fail: {failure}" for failure in failures)
    lines.append(f"verdict {verdict}")

    directory = os.path.dirname(args.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for corner, lane, flops, clock, data, lane_verdict in summary:
        print(f"LANES {corner} {lane} flops {flops} clock_spread {clock:.3f} pin_to_d_spread {data:.3f} {lane_verdict}")
    for failure in failures:
        print(f"  fail: {failure}")
    if args.expect_fail is not None:
        missing = [text for text in args.expect_fail if not any(text in failure for failure in failures)]
        if not failures or missing:
            print(f"LANE REPORT TEST FAIL: the bad case was not caught: {missing or 'no failure'}")
            return 1
        print(f"LANE REPORT TEST PASS: the bad case fails on {len(failures)} items")
        return 0
    print(f"LANE REPORT {verdict}: {args.output}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
