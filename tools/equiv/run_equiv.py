#!/usr/bin/env python3
"""Equivalence check of a netlist against the RTL.

Writes the RTL reference with gatesyn, copies the netlist without its scan
outputs, copies the synthesis stages as hints and runs eqcheck in the real
work folder with all inputs in its folder in/. With --fault one AND gate of
the copy becomes an OR gate first, so that the check must fail.

Exit: eqcheck's own (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5
refused or not run), or 6 when the inputs are missing and 7 when the pass
dropped more than the netlist's unconnected cells.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def say(message):
    print(f"equiv: {message}", flush=True)


def fail(message, code=6):
    say(message)
    sys.exit(code)


def instances(text):
    """Yield (cell, name, pins) for each cell instance of a flat netlist."""
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        yield cell, name.strip(), pins


def remove_outputs(text, top, ports):
    """Turn the given outputs of the top into plain wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)"
                                 + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text, 1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def inject_fault(text, scope):
    """Swap one AND2 gate in the input cone of a register under scope for an OR2."""
    cells = list(instances(text))
    driver = {}
    for index, (cell, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = index
    registers = sorted((name.lstrip("\\"), index) for index, (cell, name, pins) in enumerate(cells)
                       if name.lstrip("\\").startswith(scope) and "D" in pins and "CLK" in pins)
    for register, start in registers:
        seen = {start}
        frontier = [driver[cells[start][2]["D"]]] if cells[start][2]["D"] in driver else []
        for _depth in range(6):
            following = []
            for index in frontier:
                if index in seen:
                    continue
                seen.add(index)
                cell, name, pins = cells[index]
                if re.fullmatch(r"AND2x2_ASAP7_75t_\w+", cell):
                    faulty = cell.replace("AND2x2", "OR2x2", 1)
                    gate = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+)" + re.escape(name) + r"(\s*\()", re.M)
                    text, count = gate.subn(lambda m: m.group(1) + faulty + m.group(2) + name + m.group(3), text)
                    if count != 1:
                        fail(f"could not rewrite the gate {name}")
                    say(f"fault: {name} {cell} -> {faulty}, output {pins.get('Y')}, "
                        f"in the input cone of {register}")
                    return text
                if "CLK" in pins:
                    continue
                following += [driver[net] for pin, net in pins.items()
                              if pin not in OUTPUT_PINS and net in driver]
            frontier = following
    fail(f"no AND2 gate found before the registers of {scope}")


def library_files(libraries, netlist_text):
    """The given libraries, plus the slow corner of any other cell flavour the netlist uses."""
    used = set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", netlist_text, re.M))
    cells, macros = [], []
    for library in libraries:
        (cells if "asap7sc7p5t_" in os.path.basename(library) else macros).append(library)
    folder = os.path.dirname(cells[0]) if cells else ""
    for suffix in sorted(used):
        flavour = FLAVOURS.get(suffix)
        if not flavour:
            fail(f"unknown cell flavour _{suffix} in the netlist")
        if any(f"_{flavour}_SS_" in os.path.basename(library) for library in cells):
            continue
        extra = sorted(path for path in glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_SS_nldm_*"))
                       if not path.endswith("FAKE.lib"))
        if not extra:
            fail(f"no slow-corner library for the {flavour} cells of the netlist")
        say(f"adding the {flavour} libraries that the netlist uses")
        cells += extra
    return cells + macros


def quoted(items):
    return ", ".join("'" + item + "'" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis")
    parser.add_argument("--libs", required=True, help="Liberty files, cells first")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=900, help="wall budget in seconds")
    parser.add_argument("--fault", metavar="SCOPE", help="inject a fault before the registers of SCOPE")
    args = parser.parse_args()

    started = time.time()
    design = json.load(open(os.path.join(args.root, "design.json")))
    top = design["top"]
    rtl = [os.path.join(args.root, path) for path in design["files"]]
    clocks = [clock["port"] for clock in design["clocks"]]
    scan_outputs = args.scan_outputs.split()
    for path in [args.netlist] + rtl:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not os.path.isfile(os.path.join(args.stages, "hints.lec")):
        fail(f"no synthesis stages in {args.stages}: synthesize again")

    # Work in the real folder, with every input one folder below
    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out", "ref.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    say(f"work folder {work}")

    say(f"reading {os.path.relpath(args.netlist, args.root)}")
    text = open(args.netlist).read()
    libraries = library_files(args.libs.split(), text)
    unconnected = sum(1 for cell, name, pins in instances(text) if not pins)
    text = remove_outputs(text, top, scan_outputs)
    if args.fault:
        text = inject_fault(text, args.fault)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    say(f"netlist copied without {' '.join(scan_outputs)}; {unconnected} cells without connections")

    say(f"writing the reference of {top} from {len(rtl)} RTL files")
    command = ["gatesyn", "ref", "--top", top, "-o", "in/ref.v", "--findings", "in/ref.findings"]
    for library in libraries:
        command += ["--lib", library]
    for port in scan_outputs:
        command += ["--remove-port", port]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(command + rtl, cwd=work, stdout=log, stderr=subprocess.STDOUT) != 0:
            print(open(os.path.join(work, "ref.log")).read()[-3000:])
            fail("the reference was not written", 4)
    kinds = {}
    for line in open(os.path.join(inputs, "ref.findings")):
        kind = line.split(" ", 1)[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    notable = {kind: count for kind, count in kinds.items()
               if kind in ("x", "z", "undriven", "latch", "init", "full_case", "parallel_case", "stop")}
    say(f"reference findings of note: {notable or 'none'}")

    say("copying the synthesis stages as hints")
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    template = open(os.path.join(HERE, "job.yaml.in")).read()
    job = (template.replace("@TOP@", top).replace("@LIBS@", quoted(libraries))
           .replace("@CLOCKS@", quoted(clocks)).replace("@BUDGET@", str(args.budget))
           .replace("@THREADS@", str(args.threads)))
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    say(f"running the check, clocks {' '.join(clocks)}, budget {args.budget} s, {args.threads} threads")
    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            if "search is at work" in line or "Verdict" in line:
                print(line.rstrip(), flush=True)
        status = process.wait()

    report_path = os.path.join(work, "report.json")
    assumes = []
    if os.path.exists(report_path):
        report = json.load(open(report_path))
        assumes = report.get("assumes", [])
        say(f"verdict {report.get('verdict')} (exit {status}) after {report.get('resources', {}).get('wall_s', 0):.0f} s of search")
        if status != 0 and report.get("why"):
            say(f"  {report['why']}")
        for reason in report.get("reasons", []):
            say(f"  {reason.get('code')}: {reason.get('detail')}")
    else:
        say(f"no report (exit {status})")

    # Accept a pass that dropped only cells without connections, such as taps
    if status == 0:
        dropped = (0, 0)
        for item in assumes:
            match = re.search(r"instances dropped: (\d+) in the golden, (\d+) in the candidate", item)
            if match:
                dropped = (int(match.group(1)), int(match.group(2)))
        if dropped != (0, unconnected):
            say(f"the pass dropped other cells than the {unconnected} without connections")
            status = 7

    say(f"done in {time.time() - started:.0f} s, exit {status}; report {report_path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
