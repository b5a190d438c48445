#!/usr/bin/env python3
"""SLVT share of the cells in a layout."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    """Count standard cells by threshold flavour, leaving out taps and fill."""
    counts = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            cell = re.match(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)$", master)
            if cell is None or PHYSICAL.match(cell.group(1)):
                continue
            flavour = FLAVOURS[cell.group(2)]
            counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    print("check_slvt: %s" % arguments.def_file, flush=True)
    try:
        counts = count_cells(arguments.def_file)
    except OSError as error:
        print("FAIL  %s" % error)
        return 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL  no standard cells found")
        return 1
    for flavour in sorted(counts):
        print("      %-5s %7d cells %6.2f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
    share = 100.0 * counts.get("SLVT", 0) / total
    passed = share <= arguments.limit
    print("%s  SLVT share %.2f%% of %d cells, limit %.1f%%" % ("PASS" if passed else "FAIL", share, total, arguments.limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
