#!/usr/bin/env python3
"""Floorplan and scan check of a placed design."""

import argparse
import fnmatch
import glob
import os
import re
import sys

DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                    masters[site] = {"size": (0.0, 0.0), "class": "SITE", "pins": {}}
                elif site is not None and words[0] == "SIZE":
                    masters[site]["size"] = (float(words[1]), float(words[3]))
                elif site is not None and words[0] == "END" and words[1:2] == [site]:
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set()}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if die:
        points = [(int(x) / scale, int(y) / scale)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        design["die"] = (min(xs), min(ys), max(xs), max(ys))
    for words in re.findall(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                            text, re.M):
        _, site, x, y, _, count_x, count_y, step_x, step_y = words
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and words[index - 1] == "+":
                entry["status"] = word
                if word != "UNPLACED":
                    entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                    entry["orient"] = words[index + 5]
        design["components"][name] = entry

    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        entry = {"net": None, "layers": [], "at": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index - 1] == "+":
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][name] = entry

    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])

    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        connections = []
        layers = set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
        design["nets"][name] = {"connections": connections, "layers": layers}
    return design


def read_pending(path):
    """Rows of the pending list that name this script's checks."""
    rows = {}
    if path is None:
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan_"):
                rows[words[0][len("floorplan_"):]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Checker:
    def __init__(self, design, masters, settings, pending=None):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.pending = pending or {}
        self.failures = 0
        self.net_of = {}
        for net, entry in design["nets"].items():
            for connection in entry["connections"]:
                self.net_of[connection] = net

    def report(self, name, passed, detail):
        # A listed miss stays open; a listed check that passes must lose its row
        if name in self.pending:
            if passed:
                print("FAIL  %-12s passes but is listed as pending: %s" % (name, detail), flush=True)
                self.failures += 1
            else:
                print("OPEN  %-12s %s (pending: %s)" % (name, detail, self.pending[name]), flush=True)
            return
        print("%s  %-12s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failures += 1

    def setting(self, name):
        if name not in self.settings:
            raise KeyError("the flow settings lack %s" % name)
        return self.settings[name]

    def size(self, master):
        if master not in self.masters:
            raise KeyError("no LEF for %s" % master)
        return self.masters[master]["size"]

    def box(self, name):
        entry = self.design["components"][name]
        width, height = self.size(entry["master"])
        if DEF_ORIENTS.get(entry["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = entry["at"]
        return (x, y, x + width, y + height)

    def core(self):
        """The box of all rows, each as wide and high as its sites."""
        if not self.design["rows"]:
            raise ValueError("the DEF holds no rows")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.design["rows"]:
            width, height = self.size(site)
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def macros(self):
        return sorted(name for name, entry in self.design["components"].items()
                      if self.masters.get(entry["master"], {}).get("class") == "BLOCK")

    def check_outline(self):
        x0, y0, x1, y1 = self.design["die"]
        width, height = x1 - x0, y1 - y0
        ratio = width / height
        wanted = [float(value) for value in self.setting("DIE_AREA").split()]
        matches = all(abs(a - b) < 0.001 for a, b in zip((x0, y0, x1, y1), wanted))
        passed = abs(ratio / 2.0 - 1.0) <= 0.01 and matches
        self.report("outline", passed, "die %.3f x %.3f um, %.3f:1 west to east%s"
                    % (width, height, ratio, "" if matches else ", not the DIE_AREA of the settings"))

    def check_utilization(self):
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0)
        cells = macros = 0.0
        for entry in self.design["components"].values():
            width, height = self.size(entry["master"])
            if self.masters[entry["master"]]["class"] == "BLOCK":
                macros += width * height
            else:
                cells += width * height
        figure = 100.0 * (cells + macros) / core_area
        target = float(self.setting("FGU_UTILIZATION"))
        tolerance = float(self.setting("FGU_UTILIZATION_TOLERANCE"))
        self.report("utilization", abs(figure - target) <= tolerance,
                    "%.2f %% (cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.1f +- %.1f"
                    % (figure, cells, macros, core_area, target, tolerance))

    def check_orientation(self):
        upright = self.setting("FGU_UPRIGHT_MACROS").split()
        turned = self.setting("FGU_TURNED_MACROS").split()
        single = self.setting("FGU_SINGLE_HIGH_MACROS").split()
        faults = []
        for name in self.macros():
            entry = self.design["components"][name]
            orient = DEF_ORIENTS.get(entry["orient"], entry["orient"])
            if entry["master"] in turned:
                allowed = ("R90", "R270", "MX90", "MY90")
            elif entry["master"] in upright:
                allowed = ("R0", "MY", "MX", "R180")
            else:
                faults.append("%s has no orientation rule for %s" % (name, entry["master"]))
                continue
            if orient not in allowed:
                faults.append("%s %s" % (name, orient))

        # No two single-high macros may stand one above the other
        stacked = [name for name in self.macros() if self.design["components"][name]["master"] in single]
        for index, first in enumerate(stacked):
            for second in stacked[index + 1:]:
                a, b = self.box(first), self.box(second)
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6:
                    faults.append("%s stands above or below %s" % (first, second))
        self.report("orientation", not faults,
                    "; ".join(faults[:5]) if faults else "%d SRAMs, %s upright, %s turned, %s single high"
                    % (len(self.macros()), " ".join(upright) or "none", " ".join(turned) or "none",
                       " ".join(single) or "none"))

    def check_macros(self):
        core = self.core()
        halo_x = float(self.setting("MACRO_ROWS_HALO_X"))
        halo_y = float(self.setting("MACRO_ROWS_HALO_Y"))
        faults = []
        boxes = {}
        for name in self.macros():
            entry = self.design["components"][name]
            if entry["status"] not in ("FIXED", "COVER"):
                faults.append("%s is %s, not fixed" % (name, entry["status"]))
                continue
            box = self.box(name)
            boxes[name] = box
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                faults.append("%s lies outside the core" % name)
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                    faults.append("%s overlaps %s" % (first, second))
        intruders = 0
        for name, entry in self.design["components"].items():
            if name in boxes or entry["at"] is None:
                continue
            if self.masters[entry["master"]]["class"] == "BLOCK":
                continue
            cell = self.box(name)
            for macro, box in boxes.items():
                if (cell[0] < box[2] + halo_x - 1e-6 and box[0] - halo_x < cell[2] - 1e-6 and
                        cell[1] < box[3] + halo_y - 1e-6 and box[1] - halo_y < cell[3] - 1e-6):
                    intruders += 1
                    if intruders <= 3:
                        faults.append("%s inside the keep-out of %s" % (name, macro))
                    break
        if intruders > 3:
            faults.append("%d cells inside keep-outs in all" % intruders)
        self.report("macros", not faults, "; ".join(faults) if faults else
                    "%d SRAMs fixed inside the core, no overlap, keep-outs of %.1f x %.1f um clear"
                    % (len(boxes), halo_x, halo_y))

    def pin_side(self, at):
        x0, y0, x1, y1 = self.design["die"]
        gaps = {"west": at[0] - x0, "east": x1 - at[0], "south": at[1] - y0, "north": y1 - at[1]}
        return min(gaps, key=gaps.get)

    def check_pins(self):
        rules = []
        for group in self.setting("FGU_PIN_SIDES").split():
            side, patterns = group.split(":")
            rules.extend((pattern, side) for pattern in patterns.split(","))
        faults = []
        counts = {}
        for name, entry in sorted(self.design["pins"].items()):
            if entry["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
                continue
            wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
            if entry["at"] is None:
                faults.append("%s is not placed" % name)
                continue
            side = self.pin_side(entry["at"])
            counts[side] = counts.get(side, 0) + 1
            if wanted is None:
                faults.append("%s has no side in the settings" % name)
            elif side != wanted:
                faults.append("%s on the %s edge, not %s" % (name, side, wanted))
        detail = ", ".join("%s %d" % item for item in sorted(counts.items()))
        self.report("pins", not faults, "; ".join(faults[:5]) if faults else detail)

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, {}).get("connections", []):
            if component == "PIN":
                entry = self.design["pins"].get(pin)
                if entry is not None:
                    return ("PIN", pin)
                continue
            master = self.design["components"].get(component, {}).get("master")
            if self.masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                return (component, pin)
        return None

    def single_stage(self, component):
        master = self.masters.get(self.design["components"][component]["master"], {})
        inputs = [pin for pin, direction in master.get("pins", {}).items() if direction == "INPUT"]
        outputs = [pin for pin, direction in master.get("pins", {}).items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def domain(self, flop, roots):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return None
            if driver[0] in roots:
                return driver[0]
            stage = self.single_stage(driver[0])
            if "CLK" in self.masters[self.design["components"][driver[0]]["master"]]["pins"]:
                net = self.net_of.get((driver[0], "CLK"))
            elif stage:
                net = self.net_of.get((driver[0], stage[0]))
            else:
                return None
        return None

    def follow(self, net, seen):
        """The scan inputs and ports that a net reaches, through buffers."""
        reached = []
        for component, pin in self.design["nets"].get(net, {}).get("connections", []):
            if component == "PIN":
                reached.append(("PIN", pin))
            elif pin == "SI":
                reached.append((component, pin))
            else:
                stage = self.single_stage(component)
                master = self.design["components"][component]["master"]
                if stage and pin == stage[0] and re.match(r"(BUF|INV|HB)", master) and component not in seen:
                    seen.add(component)
                    reached.extend(self.follow(self.net_of.get((component, stage[1])), seen))
        return reached

    def check_chains(self):
        longest = int(self.setting("SCAN_MAX_LENGTH"))
        count = int(self.setting("SCAN_CHAINS"))
        roots = self.setting("SCAN_CLOCK_ROOTS").split()
        scan_flops = {name for name, entry in self.design["components"].items()
                      if entry["master"].startswith("SDFH")}
        faults = []
        lengths = []
        domains = {}
        chained = set()
        for index in range(count):
            port = "scan_in[%d]" % index
            if port not in self.design["pins"]:
                faults.append("%s is missing" % port)
                continue
            reached = self.follow(self.design["pins"][port]["net"], set())
            chain = []
            end = None
            while True:
                flops = [item for item in reached if item[1] == "SI"]
                ports = [item[1] for item in reached if item[0] == "PIN" and item[1].startswith("scan_out")]
                if len(flops) == 1 and not ports:
                    flop = flops[0][0]
                    if flop in chained:
                        faults.append("chain %d loops at %s" % (index, flop))
                        break
                    chain.append(flop)
                    chained.add(flop)
                    reached = self.follow(self.net_of.get((flop, "QN")), set())
                elif len(ports) == 1 and not flops:
                    end = ports[0]
                    break
                else:
                    faults.append("chain %d forks or breaks after %d registers" % (index, len(chain)))
                    break
            if end is None:
                continue
            if end != "scan_out[%d]" % index:
                faults.append("chain %d ends on %s" % (index, end))
            kinds = {self.domain(flop, roots) for flop in chain}
            domains[index] = kinds
            lengths.append(len(chain))
            if len(chain) > longest:
                faults.append("chain %d holds %d registers" % (index, len(chain)))
            if len(kinds) != 1 or None in kinds:
                faults.append("chain %d spans %s" % (index, ", ".join(sorted(str(kind) for kind in kinds))))
        missed = len(scan_flops - chained)
        if missed:
            faults.append("%d scan registers on no chain" % missed)
        per_domain = {}
        for kinds in domains.values():
            for kind in kinds:
                per_domain[kind] = per_domain.get(kind, 0) + 1
        detail = "%d chains, %d to %d registers, %s" % (
            len(lengths), min(lengths or [0]), max(lengths or [0]),
            ", ".join("%d on %s" % (number, kind) for kind, number in sorted(per_domain.items(), key=str)))
        self.report("scan", not faults, "; ".join(faults[:5]) if faults else detail)

    def check_layers(self):
        order = ["M%d" % level for level in range(1, 10)]
        low = self.setting("MIN_ROUTING_LAYER")
        high = self.setting("MAX_ROUTING_LAYER")
        allowed = set(order[:7])
        faults = []
        if low not in allowed or high != "M7":
            faults.append("settings route signals on %s to %s" % (low, high))
        for name, entry in self.design["pins"].items():
            if entry["net"] in ("VDD", "VSS"):
                continue
            for layer in entry["layers"]:
                if layer not in allowed:
                    faults.append("pin %s on %s" % (name, layer))
        for name, entry in self.design["nets"].items():
            for layer in entry["layers"] - allowed:
                faults.append("net %s on %s" % (name, layer))
        supply = sorted(layer for layer in self.design["special_layers"] if layer in ("M8", "M9"))
        if supply != ["M8", "M9"]:
            faults.append("the supply straps use %s" % (" ".join(supply) or "no layer") + " of M8 and M9")
        self.report("layers", not faults, "; ".join(faults[:5]) if faults else
                    "signals %s to %s, supply straps on M8 and M9" % (low, high))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--pending", help="pending list whose floorplan_NAME rows keep a miss open")
    arguments = parser.parse_args()

    print("check_floorplan: %s" % arguments.def_file, flush=True)
    try:
        settings = read_settings(arguments.config)
        masters = read_lef(sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))))
        design = read_def(arguments.def_file)
        pending = read_pending(arguments.pending)
        if design["die"] is None:
            raise ValueError("the DEF has no DIEAREA")
    except (OSError, ValueError, IndexError) as error:
        print("FAIL  input        %s" % error)
        return 1

    checker = Checker(design, masters, settings, pending)
    for check in (checker.check_outline, checker.check_utilization, checker.check_orientation,
                  checker.check_macros, checker.check_pins, checker.check_chains, checker.check_layers):
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError) as error:
            checker.report(check.__name__[6:], False, "could not run: %s" % error)
    print("%d failed" % checker.failures if checker.failures else "all passed", flush=True)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
