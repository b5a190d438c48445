#!/usr/bin/env python3
"""Die bounds case builder"""

import sys

import klayout.db as kdb


def layer_of(layout, text):
    number, datatype = text.split("/")
    return layout.layer(int(number), int(datatype))


def main(case_path, gds_path, def_path):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case_top")
    die = None
    for line in open(case_path):
        words = line.split("#")[0].split()
        if not words or words[0] == "expect":
            continue

        # Add the die, a shape, a label or a shape in a placed child cell
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
        elif words[0] == "box":
            top.shapes(layer_of(layout, words[1])).insert(kdb.DBox(*map(float, words[2:6])))
        elif words[0] == "text":
            top.shapes(layer_of(layout, words[1])).insert(
                kdb.DText(words[4], kdb.DTrans(float(words[2]), float(words[3]))))
        elif words[0] == "child":
            child = layout.create_cell(words[1])
            child.shapes(layer_of(layout, words[2])).insert(kdb.DBox(*map(float, words[3:7])))
            top.insert(kdb.DCellInstArray(child.cell_index(),
                                          kdb.DTrans(float(words[8]), float(words[9]))))
        else:
            raise SystemExit(f"{case_path}: unknown line: {line.strip()}")
    layout.write(gds_path)

    # Write the DEF header that gives the die, or none
    with open(def_path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN case_top ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        if die is not None:
            x0, y0, x1, y1 = (round(value * 1000) for value in die)
            handle.write(f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;\n")
        handle.write("END DESIGN\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
