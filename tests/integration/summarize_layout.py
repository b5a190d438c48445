#!/usr/bin/env python3
"""Router, supply and pin results of the routed top, from its logs and reports."""

import argparse
import glob
import os
import re
import sys


def read(path):
    try:
        return open(path).read()
    except OSError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    # global route
    grt = read(os.path.join(args.logs, "5_1_grt.log"))
    if grt is None:
        failures.append("no global route log")
    else:
        table = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", grt, re.M)
        if not table:
            failures.append("no congestion table in the global route log")
        else:
            overflow = int(table[-1][2])
            lines.append("global route: overflow %d gcell edges after repair" % overflow)
            if overflow:
                failures.append("global route overflow")

    # detailed route
    drt = read(os.path.join(args.logs, "5_2_route.log"))
    if drt is None:
        failures.append("no detailed route log")
    else:
        counts = re.findall(r"Number of violations = (\d+)", drt)
        if not counts:
            failures.append("no violation count in the detailed route log")
        else:
            lines.append("detailed route: %s violations at the end (after %d iterations)" % (counts[-1], len(counts) - 1))
            if int(counts[-1]):
                failures.append("detailed route violations")
        access = re.findall(r"#(\w*NoAp)\s*=\s*(\d+)", (grt or "") + drt)
        for name, count in access:
            lines.append("pin access: %s = %s" % (name, count))
            if int(count):
                failures.append("pins without access point")
        for message in re.findall(r"\[(?:WARNING|ERROR) DRT-\d+\].*", drt):
            lines.append("router: " + message)
    drc = read(os.path.join(args.reports, "5_route_drc.rpt"))
    if drc is None:
        failures.append("no router DRC report")
    else:
        lines.append("router DRC report: %d violations" % drc.count("violation type"))

    # block pins
    pins = read(os.path.join(args.checks, "block_pins.rpt"))
    if pins is None:
        failures.append("no block pin report")
    else:
        verdict = pins.strip().splitlines()[-1]
        lines.append("block pins: " + verdict)
        if not verdict.startswith("PASS"):
            failures.append("block pins not reached")

    # supplies
    check = read(os.path.join(args.checks, "check_layout.log"))
    if check is None:
        failures.append("no layout check log")
    else:
        for net in ("VDD", "VSS"):
            if "All shapes on net %s are connected" % net in check:
                lines.append("supply: all shapes on net %s are connected" % net)
            else:
                failures.append("net %s not in one piece" % net)
        for line in re.findall(r"^Supply: .* covered .*", check, re.M):
            lines.append(line.replace("Supply: ", "supply: "))
        if "Checks: done" not in check:
            failures.append("layout checks did not finish")

    # static drop of the top's cells
    report = read(os.path.join(args.logs, "6_report.log"))
    if report is None:
        failures.append("no final report log")
    else:
        for net, drop, percent in re.findall(
                r"All shapes on net (\w+) are connected.*?Worstcase IR drop: (\S+) V\s*\nPercentage drop\s*: (\S+) %",
                report, re.S):
            lines.append("static drop of the top's cells: %s %.2f mV (%s %%)" % (net, float(drop) * 1000, percent))

    # run time of each stage
    for log in sorted(glob.glob(os.path.join(args.logs, "[1-6]_*.log"))):
        elapsed = re.findall(r"Elapsed time: (\S+)\[h:\]min:sec", read(log) or "")
        if elapsed:
            lines.append("time: %-24s %s" % (os.path.basename(log), elapsed[-1]))

    with open(args.out, "w") as out:
        out.write("# layout results of fgu_quad\n")
        for line in lines:
            out.write(line + "\n")
        out.write("PASS\n" if not failures else "FAIL: %s\n" % "; ".join(failures))
    print(open(args.out).read().rstrip())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
