#!/usr/bin/env python3
"""Copy a macro abstract with its pin-layer obstruction opened at each signal pin."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the kit's LEF of the macro")
    parser.add_argument("output", help="the run-time copy to write")
    parser.add_argument("--layer", default="M4", help="pin layer whose obstruction is opened")
    parser.add_argument("--depth", type=float, default=0.1, help="depth of the opening from the pin edge (um)")
    parser.add_argument("--margin", type=float, default=0.036, help="opening beyond each pin along the edge (um)")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("turned_macro_lef: no SIZE in %s" % arguments.source)
    width, height = float(size.group(1)), float(size.group(2))

    # Collect the signal pins on the left edge of the pin layer
    pins = []
    for name, body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, shapes in re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]+;\s*)+)", body):
            if layer != arguments.layer:
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", shapes):
                if float(x0) != 0.0 or float(x1) > arguments.depth:
                    sys.exit("turned_macro_lef: pin %s is not on the left edge" % name)
                pins.append((float(y0), float(y1)))
    if not pins:
        sys.exit("turned_macro_lef: no signal pin on %s" % arguments.layer)
    pins.sort()

    # Replace the whole-macro obstruction of the pin layer by one that leaves
    # a window around each pin, so that a via can land on it from above
    whole = re.compile(r"(LAYER %s ;\s*)RECT 0(?:\.0+)? 0(?:\.0+)? %s %s ;" % (
        arguments.layer, re.escape(size.group(1)), re.escape(size.group(2))))
    obstruction = re.search(r"\n\s*OBS\n(.*?)\n\s*END\b", text, re.S)
    if not obstruction or not whole.search(obstruction.group(1)):
        sys.exit("turned_macro_lef: no whole-macro %s obstruction" % arguments.layer)
    boxes = [(arguments.depth, 0.0, width, height)]
    bottom = 0.0
    for y0, y1 in pins:
        if y0 - arguments.margin > bottom:
            boxes.append((0.0, bottom, arguments.depth, y0 - arguments.margin))
        bottom = y1 + arguments.margin
    if bottom < height:
        boxes.append((0.0, bottom, arguments.depth, height))
    rects = "".join("RECT %.3f %.3f %.3f %.3f ;\n    " % box for box in boxes)
    opened = whole.sub(lambda match: match.group(1) + rects.rstrip(), obstruction.group(1), count=1)
    text = text[:obstruction.start(1)] + opened + text[obstruction.end(1):]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("turned_macro_lef: %s with %d pin windows on %s -> %s"
          % (arguments.source, len(pins), arguments.layer, arguments.output), flush=True)


if __name__ == "__main__":
    main()
