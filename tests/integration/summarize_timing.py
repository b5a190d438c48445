#!/usr/bin/env python3
"""Worst slack of the top by mode and corner, from the timing reports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    status = 0
    for mode in args.modes.split():
        for corner in args.corners.split():
            path = "%s/%s_%s.rpt" % (args.dir, mode, corner)
            try:
                text = open(path).read()
            except OSError:
                rows.append("%-8s %-6s report missing: %s" % (mode, corner, path))
                status = 1
                continue
            slacks = {}
            for interface, check, slack in re.findall(r"^(\w+)\s+(setup|hold)\s+(-?[\d.]+|untimed)\b", text, re.M):
                slacks[(interface, check)] = slack
            worst = {}
            for check in ("setup", "hold"):
                values = [float(v) for (i, c), v in slacks.items() if c == check and i != "top" and v != "untimed"]
                worst[check] = min(values) if values else None
            line = "%-8s %-6s" % (mode, corner)
            for check in ("setup", "hold"):
                value = worst[check]
                line += " %10s" % ("untimed" if value is None else "%.1f" % value)
                if value is not None and value < 0:
                    status = 1
            failing = sorted("%s %s %s" % (i, c, v) for (i, c), v in slacks.items()
                             if i != "top" and v != "untimed" and float(v) < 0)
            rows.append(line + ("   failing: " + "; ".join(failing) if failing else ""))

    with open(args.out, "w") as out:
        out.write("# worst slack (ps) of the shim, block, reset and test interfaces of fgu_quad\n")
        out.write("%-8s %-6s %10s %10s\n" % ("mode", "corner", "setup", "hold"))
        for row in rows:
            out.write(row + "\n")
        out.write("%s\n" % ("PASS" if status == 0 else "FAIL: negative slack or a missing report"))
    print(open(args.out).read().rstrip())
    return status


if __name__ == "__main__":
    sys.exit(main())
