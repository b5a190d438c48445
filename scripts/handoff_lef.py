#!/usr/bin/env python3
"""Finish and check the LEF abstract of the block.

The layout tool's write_abstract_lef -bloat_occupied_layers covers every
layer in use with one obstruction, M8 and M9 too, where the block has
nothing but its VDD and VSS straps (flow/handoff_layout.tcl fails the build
if anything else is there). This script drops the M8 and M9 obstructions so
that the straps stand as pins the top can reach, allows mirrored copies
(SYMMETRY X Y; a turn would lay the M9 straps across the top's own), marks
the clock pins USE CLOCK, puts a header line on the file, and checks the
result against the layout:

- MACRO fgu, CLASS BLOCK, SIZE equal to the die, SYMMETRY X Y;
- the clock pins with USE CLOCK;
- every signal pin of the layout, on its layer;
- VDD and VSS with ports on M8 and M9, one for each strap;
- obstructions over M1 to M7 and none over M8 or M9.

Usage: handoff_lef.py --raw RAW.lef --pins pins.txt --straps straps.txt
                      --source TEXT --out fgu.lef
       handoff_lef.py --check fgu.lef --pins pins.txt --straps straps.txt
"""

import argparse
import re
import sys

ROUTING = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
CLOCK_PINS = ["clk_core", "clk_tx", "scan_clk"]


def read_rows(path):
    rows = []
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# die "):
                die = tuple(float(word) for word in line.split()[2:4])
            if not line.strip() or line.startswith("#"):
                continue
            rows.append(tcl_words(line.strip()))
    return rows, die


def tcl_words(line):
    # The session writes Tcl lists: braces only around names with brackets
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]


def drop_supply_obstructions(text):
    """Remove the LAYER M8 and LAYER M9 groups from the OBS block."""
    start = text.find("\n  OBS\n")
    if start < 0:
        sys.exit("handoff_lef: the abstract has no OBS block")
    end = text.find("\n  END\n", start)
    block = text[start:end]
    kept = []
    skipping = False
    dropped = []
    for line in block.split("\n"):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            skipping = match.group(1) in SUPPLY_LAYERS
            if skipping:
                dropped.append(match.group(1))
        if not skipping:
            kept.append(line)
    return text[:start] + "\n".join(kept) + text[end:], dropped


def add_symmetry_and_clocks(text):
    """SYMMETRY X Y after SIZE, and USE CLOCK on the clock pins."""
    text, count = re.subn(r"^(  SIZE [\d.]+ BY [\d.]+ ;\n)(?!  SYMMETRY)", r"\1  SYMMETRY X Y ;\n", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit("handoff_lef: the abstract has no SIZE line to put SYMMETRY after")
    for name in CLOCK_PINS:
        pattern = r"(^  PIN %s\n(?:(?!^  END %s\n).)*?USE )SIGNAL( ;)" % (re.escape(name), re.escape(name))
        text, count = re.subn(pattern, r"\1CLOCK\2", text, count=1, flags=re.M | re.S)
        if count != 1:
            sys.exit(f"handoff_lef: clock pin {name} has no USE SIGNAL line to mark")
    return text


def parse(text):
    """Pins with their layers and port counts, obstruction layers, size."""
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", text, re.M)
    klass = re.search(r"^\s*CLASS\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        layers = {}
        # count the rectangles on each layer over all ports
        for port in re.finditer(r"PORT\n(.*?)END\n", body, re.S):
            layer = None
            for line in port.group(1).split("\n"):
                named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if named:
                    layer = named.group(1)
                    layers.setdefault(layer, 0)
                elif layer and re.match(r"\s*(RECT|POLYGON)\b", line):
                    layers[layer] += 1
        pins[match.group(1)] = {"use": use.group(1) if use else "", "layers": layers}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    obs_layers = re.findall(r"LAYER\s+(\S+)\s*;", obs.group(1)) if obs else []
    return {
        "macro": macro.group(1) if macro else None,
        "class": klass.group(1) if klass else None,
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "symmetry": set(symmetry.group(1).split()) if symmetry else set(),
        "pins": pins,
        "obs": obs_layers,
        "ends": text.rstrip().endswith("END LIBRARY"),
    }


def check(text, pins_rows, die, strap_rows):
    faults = []
    lef = parse(text)
    if lef["macro"] != "fgu":
        faults.append(f"MACRO is {lef['macro']}, not fgu")
    if lef["class"] != "BLOCK":
        faults.append(f"CLASS is {lef['class']}, not BLOCK")
    if die and (lef["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(lef["size"], die))):
        faults.append(f"SIZE {lef['size']} differs from the die {die}")
    if lef["symmetry"] != {"X", "Y"}:
        faults.append(f"SYMMETRY is {' '.join(sorted(lef['symmetry'])) or 'missing'}, not X Y")
    for name in CLOCK_PINS:
        pin = lef["pins"].get(name)
        if pin is not None and pin["use"] != "CLOCK":
            faults.append(f"clock pin {name} has USE {pin['use'] or 'missing'}, not CLOCK")
    if not lef["ends"]:
        faults.append("the file does not end with END LIBRARY")
    for edge, _order, name, layer, *_ in pins_rows:
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"signal pin {name} ({edge}) is missing")
        elif layer not in pin["layers"]:
            faults.append(f"signal pin {name} is on {sorted(pin['layers'])}, not {layer}")
    expected = {}
    for net, layer, *_ in strap_rows:
        expected[(net, layer)] = expected.get((net, layer), 0) + 1
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if pin is None:
            faults.append(f"supply pin {net} is missing")
            continue
        for layer in SUPPLY_LAYERS:
            want = expected.get((net, layer), 0)
            have = pin["layers"].get(layer, 0)
            if want == 0:
                faults.append(f"{net} has no strap on {layer} in the layout")
            if have != want:
                faults.append(f"{net} has {have} shapes on {layer}, the layout {want} straps")
    for layer in ROUTING:
        if layer not in lef["obs"]:
            faults.append(f"no obstruction over {layer}")
    for layer in SUPPLY_LAYERS:
        if layer in lef["obs"]:
            faults.append(f"an obstruction over {layer} hides the supply straps")
    signals = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    return faults, lef, signals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--raw")
    parser.add_argument("--out")
    parser.add_argument("--source", default="")
    parser.add_argument("--check")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--straps", required=True)
    args = parser.parse_args()

    pins_rows, die = read_rows(args.pins)
    strap_rows, _ = read_rows(args.straps)
    if args.check:
        text = open(args.check).read()
    else:
        raw = open(args.raw).read()
        text, dropped = drop_supply_obstructions(raw)
        text = add_symmetry_and_clocks(text)
        lines = text.split("\n")
        # The tool's own first line is a comment; keep it below ours
        header = f"# fgu.lef: written by flow/handoff_layout.tcl and scripts/handoff_lef.py (make handoff) from {args.source}"
        text = header + "\n" + "\n".join(lines)
        print(f"handoff_lef: dropped the obstructions over {', '.join(dropped) or 'nothing'}")

    faults, lef, signals = check(text, pins_rows, die, strap_rows)
    for fault in faults:
        print(f"handoff_lef: FAIL {fault}")
    if faults:
        sys.exit(1)
    supply = {net: lef["pins"][net]["layers"] for net in ("VDD", "VSS")}
    print(f"handoff_lef: PASS {lef['macro']} {lef['size'][0]} x {lef['size'][1]} um, {signals} signal pins, "
          f"supplies {supply}, obstructions over {' '.join(lef['obs'])}")
    if not args.check:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
