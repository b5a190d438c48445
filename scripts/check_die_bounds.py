#!/usr/bin/env python3
"""Layout inside the die"""

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("die-bounds: no klayout module in this Python; run it with the layout viewer's Python")
    sys.exit(2)


def read_die(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        return None
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        return None
    scale = int(units.group(1))
    (x0, y0), (x1, y1) = points
    return (min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale)


def read_layer_names(path):
    names = {}
    if not path:
        return names
    with open(path) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            label = " ".join(name.group(1).split()[3:]) or name.group(1).strip()
            names[(int(source.group(1)), int(source.group(2)))] = label
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives DIEAREA")
    parser.add_argument("--layers", help="layer properties file that names the GDS layers")
    args = parser.parse_args()

    # Read the die and the layout
    die = read_die(args.def_file)
    if die is None:
        print(f"die-bounds: no rectangular DIEAREA with UNITS in {args.def_file}")
        return 2
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"die-bounds: cannot read {args.gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"die-bounds: {args.gds} has {len(tops)} top cells, not one")
        return 2
    top = tops[0]
    names = read_layer_names(args.layers)
    print(f"die-bounds: die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um, "
          f"top cell {top.name}")

    # Compare each layer's extent, child cells included, with the die
    grid = layout.dbu / 2
    checked = 0
    faults = 0
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        checked += 1
        info = layout.get_info(index)
        label = names.get((info.layer, info.datatype), "")
        overhang = {
            "west": die[0] - box.left,
            "south": die[1] - box.bottom,
            "east": box.right - die[2],
            "north": box.top - die[3],
        }
        beyond = {side: amount for side, amount in overhang.items() if amount > grid}
        extent = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
        if beyond:
            faults += 1
            sides = ", ".join(f"{amount * 1000:.0f} nm {side}" for side, amount in beyond.items())
            print(f"FAIL layer {info.layer}/{info.datatype} {label}: {extent}, {sides} of the die")
        else:
            print(f"ok   layer {info.layer}/{info.datatype} {label}: {extent}")

    if checked == 0:
        print(f"die-bounds: no shape in {args.gds}, so nothing was judged")
        return 2
    if faults:
        print(f"die-bounds: FAIL, {faults} of {checked} layers reach outside the die")
        return 1
    print(f"die-bounds: PASS, {checked} layers inside the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
