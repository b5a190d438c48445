#!/usr/bin/env python3
"""Block pins reached by the top's routing."""

import argparse
import re
import sys


def read_lef_pins(path, macro):
    """Signal pin rectangles of one macro, in um: name -> [(layer, x0, y0, x1, y1)]."""
    text = open(path).read()
    body = re.search(r"MACRO %s\b(.*?)\nEND %s\b" % (macro, macro), text, re.S).group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*\n((?:\s*RECT[^;]*;\s*\n?)+)", pin):
            for rect in re.findall(r"RECT\s+([\d.\s-]+);", rects):
                shapes.append((layer, *map(float, rect.split())))
        pins[name] = shapes
    return float(size.group(1)), float(size.group(2)), pins


def place(shape, origin, orient, width, height):
    """A macro shape in the top's coordinates for the DEF orientations used here."""
    layer, x0, y0, x1, y1 = shape
    ox, oy = origin
    if orient == "N":
        return layer, ox + x0, oy + y0, ox + x1, oy + y1
    if orient == "FN":
        return layer, ox + width - x1, oy + y0, ox + width - x0, oy + y1
    if orient == "FS":
        return layer, ox + x0, oy + height - y1, ox + x1, oy + height - y0
    if orient == "S":
        return layer, ox + width - x1, oy + height - y1, ox + width - x0, oy + height - y0
    raise ValueError("orientation %s is not handled" % orient)


def read_def(path, macro):
    """Block instances, and for each net its block pins and its wiring."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blocks = {}
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master == macro:
            blocks[name] = ((int(x) / unit, int(y) / unit), orient)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    wired = {}
    for entry in re.split(r"\n\s*- ", nets)[1:]:
        head, _, rest = entry.partition("+")
        pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst in blocks]
        if not pins:
            continue
        segments = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = route.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            for match in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)(?: (RECT) \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))?", route):
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1)) / unit
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2)) / unit
                if match.group(3):
                    dx0, dy0, dx1, dy1 = (int(match.group(i)) / unit for i in range(4, 8))
                    segments.append((layer, x + dx0, y + dy0, x + dx1, y + dy1, 0.0))
                    continue
                points.append((x, y))
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                segments.append((layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb), 0.012))
            for x, y in points:
                segments.append(("via", x, y, x, y, 0.0))
        wired[re.sub(r"\\", "", head.split()[0])] = (pins, segments)
    return blocks, wired


def touches(segment, rect):
    layer, x0, y0, x1, y1, half = segment
    pin_layer, px0, py0, px1, py1 = rect
    if layer not in (pin_layer, "via"):
        return False
    return x0 - half <= px1 and x1 + half >= px0 and y0 - half <= py1 and y1 + half >= py0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fgu")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, lef_pins = read_lef_pins(args.lef, args.macro)
    blocks, wired = read_def(args.def_file, args.macro)
    print("block pins: %d blocks, %d signal pins each in %s" % (len(blocks), len(lef_pins), args.lef))

    seen = {name: set() for name in blocks}
    reached = {name: 0 for name in blocks}
    missing = []
    for net, (pins, segments) in sorted(wired.items()):
        for inst, pin in pins:
            pin = pin.replace("\\", "")
            seen[inst].add(pin)
            origin, orient = blocks[inst]
            shapes = [place(shape, origin, orient, width, height) for shape in lef_pins[pin]]
            if any(touches(segment, shape) for segment in segments for shape in shapes):
                reached[inst] += 1
            else:
                missing.append("%s/%s (net %s)" % (inst, pin, net))
    unconnected = ["%s/%s" % (inst, pin) for inst in blocks for pin in sorted(set(lef_pins) - seen[inst])]

    with open(args.out, "w") as out:
        out.write("# block pins reached by a wire or via of their net in %s\n" % args.def_file)
        out.write("%-10s %-6s %8s %8s %8s\n" % ("block", "orient", "pins", "reached", "no net"))
        for inst in sorted(blocks):
            out.write("%-10s %-6s %8d %8d %8d\n" % (inst, blocks[inst][1], len(lef_pins), reached[inst],
                                                   sum(1 for name in unconnected if name.startswith(inst + "/"))))
        for name in missing:
            out.write("not reached: %s\n" % name)
        for name in unconnected:
            out.write("no net: %s\n" % name)
        verdict = "PASS" if not missing and not unconnected and blocks else "FAIL"
        out.write("%s: %d of %d block pins reached\n" % (verdict, sum(reached.values()), len(lef_pins) * len(blocks)))
    print(open(args.out).read().rstrip())
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
