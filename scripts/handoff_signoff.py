#!/usr/bin/env python3
"""Collect the sign-off run's reports for the hand-off.

From the sign-off output folder (build/signoff/fgu by default) take:
- timing/MODE/CORNER/setup.rpt and hold.rpt, the worst paths of each mode
  and corner, copied as they are;
- ir/NET.log, the static IR drop of each rail;
- report.json, the whole verdict with its figures;
and write summary.txt: the verdict, the layout the run judged against the
one handed off, slack per mode and corner, clock arrival, power, IR drop per
rail and the macro powers that the IR analysis was given (each macro's
Liberty power from the workload plus power.macro_mw of the configuration).

It fails with a clear message when the output is missing or incomplete, and,
unless --allow-other-layout is given, when the run judged another DEF than
the one handed off.

Usage: handoff_signoff.py --signoff DIR --out DIR --def 6_final.def
                          --limits signoff/fgu.limits.toml --modes "func shift capture"
                          --corners "SS TT FF" [--allow-other-layout]
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib


def fail(message):
    sys.exit(f"handoff_signoff: FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def ir_watts(tcl_path):
    """The instance powers that the IR script gave the solver, in W."""
    text = open(tcl_path).read()
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    if not match:
        return {}
    words = re.findall(r'"([^"]*)"', match.group(1))
    return {name.replace("\\", ""): float(value) for name, value in zip(words[::2], words[1::2])}


def liberty_power(tsv_path, macros):
    """Each macro instance's cell and Liberty power from power/instances.tsv, in W."""
    found = {}
    if not os.path.exists(tsv_path):
        return found
    with open(tsv_path) as handle:
        next(handle)
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) >= 6 and words[1] in macros:
                found[words[0]] = (words[1], float(words[5]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--allow-other-layout", action="store_true")
    args = parser.parse_args()

    run = args.signoff
    # A summary left from an earlier collection must not outlive a failed one
    stale = os.path.join(args.out, "summary.txt")
    if os.path.exists(stale):
        os.remove(stale)
    report_path = os.path.join(run, "report.json")
    if not os.path.isdir(run):
        fail(f"no sign-off output at {run}: run 'make signoff' (or signoff run signoff/fgu.toml) "
             f"on this layout first, or point HANDOFF_SIGNOFF at a finished run")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing: the sign-off run at {run} did not finish")
    report = json.load(open(report_path))
    modes = args.modes.split()
    corners = args.corners.split()

    missing = []
    for mode in modes:
        for corner in corners:
            for name in ("setup.rpt", "hold.rpt"):
                path = os.path.join(run, "timing", mode, corner, name)
                if not os.path.exists(path):
                    missing.append(os.path.relpath(path, run))
    rails = sorted(name[:-4] for name in os.listdir(os.path.join(run, "ir"))
                   if name.endswith(".log") and not name.endswith(".log.cmd")) \
        if os.path.isdir(os.path.join(run, "ir")) else []
    if not rails:
        missing.append("ir/*.log")
    if missing:
        fail(f"the sign-off output at {run} lacks {', '.join(missing)}: its timing or IR check did not run")

    # The layout that the run judged, against the one handed off
    layout_sha = sha256(args.def_file)
    judged = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    same = layout_sha in judged.values()
    if not same and not args.allow_other_layout:
        fail(f"the sign-off run at {run} judged {', '.join(f'{p} sha256 {d[:12]}' for p, d in judged.items()) or 'no DEF'}, "
             f"not the hand-off layout {args.def_file} sha256 {layout_sha[:12]}: run sign-off on this layout, "
             f"or set HANDOFF_ALLOW_OTHER_SIGNOFF=1 to collect it marked as another layout's")

    os.makedirs(args.out, exist_ok=True)
    for mode in modes:
        for corner in corners:
            target = os.path.join(args.out, "timing", mode, corner)
            os.makedirs(target, exist_ok=True)
            for name in ("setup.rpt", "hold.rpt"):
                shutil.copyfile(os.path.join(run, "timing", mode, corner, name), os.path.join(target, name))
    os.makedirs(os.path.join(args.out, "ir"), exist_ok=True)
    for rail in rails:
        shutil.copyfile(os.path.join(run, "ir", f"{rail}.log"), os.path.join(args.out, "ir", f"{rail}.log"))
    shutil.copyfile(report_path, os.path.join(args.out, "report.json"))

    figures = report.get("figures", {})
    checks = report.get("checks", {})
    lines = []
    say = lines.append
    say("# Sign-off summary for the hand-off, written by scripts/handoff_signoff.py (make handoff)")
    say(f"sign-off output:   {os.path.abspath(run)}")
    say(f"verdict:           SIGNOFF {report.get('verdict', '?')} (release {report.get('release')})")
    failed = [name for name, check in checks.items() if check.get("status") == "fail"]
    say(f"failed checks:     {', '.join(failed) or 'none'}")
    for path, digest in judged.items():
        say(f"layout judged:     {path} sha256 {digest}")
    say(f"layout handed off: {args.def_file} sha256 {layout_sha}")
    say("LAYOUT MATCH:      yes" if same else
        "LAYOUT MATCH:      NO - these reports are of ANOTHER layout than the views (collected with HANDOFF_ALLOW_OTHER_SIGNOFF=1)")
    say("")
    say("Worst slack per mode and corner, ns (sign-off 'slack'; paths in timing/MODE/CORNER/setup.rpt, hold.rpt)")
    say(f"{'mode':8} {'corner':6} {'setup':>10} {'hold':>10}")
    for mode in modes:
        for corner in corners:
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            say(f"{mode:8} {corner:6} {setup if setup is not None else '-':>10} {hold if hold is not None else '-':>10}")
    worst = [item for item in checks.get("slack", {}).get("items", [])
             if re.match(r"(setup|hold)/", item.get("name", ""))]
    for item in worst:
        say(f"  {item['name']:16} {item['text']}")
    say("")
    say("Mean clock arrival at the registers, ns (sign-off 'clocks', SDC port drivers included)")
    for name, value in figures.items():
        match = re.match(r"clock_arrival_(\w+?)_(func|shift|capture)_(SS|TT|FF)_ns", name)
        if match:
            say(f"  {match.group(1):9} {match.group(2):8} {match.group(3):3} {value:.4f}")
    for item in checks.get("clocks", {}).get("items", []):
        if item["name"].startswith(("port_skew", "slew")):
            say(f"  {item['name']:28} {item['text']}")
    say("")
    say("Power (sign-off 'power'; one workload run of the bench, functional mode)")
    for item in checks.get("power", {}).get("items", []):
        say(f"  {item['name']:16} {item['text']}")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name in figures:
            say(f"  {name:24} {figures[name]:.3f}")
    say("  shift and capture: no power figure in sign-off (it prices the functional workload only)")
    say("")
    say("Static IR drop per rail (sign-off 'ir'; logs in ir/)")
    for item in checks.get("ir", {}).get("items", []):
        say(f"  {item['name']:10} {item['status']:5} {item['text']}")
    for note in checks.get("ir", {}).get("notes", []):
        say(f"  note: {note}")

    # Macro powers: what the solver was given, and what it is made of
    limits = tomllib.load(open(args.limits, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    say("")
    say("Macro powers used in the IR analysis, mW: Liberty power of the workload + power.macro_mw")
    say("  configured power.macro_mw: " + ", ".join(f"{name} {value}" for name, value in macro_mw.items()))
    tcl = os.path.join(run, "ir", f"{rails[0]}.tcl")
    watts = ir_watts(tcl) if os.path.exists(tcl) else {}
    libs = liberty_power(os.path.join(run, "power", "instances.tsv"), set(macro_mw))
    if not libs:
        say("  (no power/instances.tsv in the sign-off output: macro powers not listed)")
    total = 0.0
    for instance in sorted(libs):
        cell, liberty = libs[instance]
        given = watts.get(instance)
        total += given or 0.0
        added = f"{(given - liberty) * 1e3:6.3f}" if given is not None else "     -"
        say(f"  {instance:48} {cell:18} given {given * 1e3 if given is not None else float('nan'):7.3f}"
            f"  Liberty {liberty * 1e3:6.3f}  added {added}")
    if libs:
        say(f"  {len(libs)} macros, {total * 1e3:.2f} mW given to the solver")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines[1:8] if line))


if __name__ == "__main__":
    main()
