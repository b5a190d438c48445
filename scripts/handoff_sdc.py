#!/usr/bin/env python3
"""Flatten a mode's SDC for the hand-off sessions.

Inline every `source constraints/...` line of the project's SDC files, in
order, so that one file holds the whole mode, and drop the commands named
with --drop (the timing models are written without set_driving_cell, whose
driver write_timing_model would count into every arc). Sourced files outside
the project (the sign-off helper /opt/signoff/sdc.tcl, which defines
at_mean_arrival) are kept as `source` lines: they hold procedures, not
constraints, and the session that reads the result needs them.

The dropped lines go to OUT.dropped, one command a line.

Usage: handoff_sdc.py --root ROOT --sdc constraints/fgu_func.sdc
                      [--drop set_driving_cell] --out FILE
"""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def command_name(line):
    words = line.strip().split()
    return words[0] if words else ""


def flatten(root, path, drop, dropped, depth=0):
    if depth > 10:
        sys.exit(f"handoff_sdc: sources nest too deep at {path}")
    full = path if os.path.isabs(path) else os.path.join(root, path)
    lines = []
    with open(full) as handle:
        text = handle.read()
    # A command that continues over a backslash is judged by its first line
    joined = text.replace("\\\n", "\x00")
    lines.append(f"# ---- from {path}")
    for raw in joined.split("\n"):
        line = raw.replace("\x00", "\\\n")
        match = SOURCE.match(line)
        if match:
            target = match.group(1)
            target_full = target if os.path.isabs(target) else os.path.join(root, target)
            inside = os.path.realpath(target_full).startswith(os.path.realpath(root) + os.sep)
            if inside:
                lines.extend(flatten(root, target, drop, dropped, depth + 1))
                lines.append(f"# ---- back in {path}")
                continue
        if command_name(line) in drop:
            dropped.append(f"{path}: {line.strip()}")
            lines.append(f"# dropped for the hand-off: {line.strip()}")
            continue
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--drop", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dropped = []
    body = flatten(args.root, args.sdc, set(args.drop), dropped)
    for name in args.drop:
        if not any(f": {name}" in line or f": {name} " in line for line in dropped):
            sys.exit(f"handoff_sdc: no {name} line found in {args.sdc}; nothing to drop means the SDC changed")
    header = [
        f"# {os.path.basename(args.out)}: {args.sdc} flattened by scripts/handoff_sdc.py",
        f"# dropped commands: {', '.join(args.drop) if args.drop else 'none'}",
        "# Read from the project's root, after the layout and its parasitics.",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    # The dropped commands, for a session that wants them back after the
    # model (the clock report measures with the SDC's own port drivers too)
    with open(args.out + ".dropped", "w") as handle:
        for line in dropped:
            handle.write(line.split(": ", 1)[1] + "\n")
    for line in dropped:
        print(f"handoff_sdc: dropped {line}")


if __name__ == "__main__":
    main()
