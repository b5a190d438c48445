#!/usr/bin/env python3
"""Scan chain tracer and fault maker

trace NETLIST --out FILE
    Follow every scan_out pin back through buffers, inverters and scan
    registers to its scan_in pin, and write one line a chain: index,
    length, parity, domain, head and tail. Exit 1 if a chain is broken or
    a scan register lies on no chain.

fault NETLIST --kind tie_si|swap --out FILE
    Write a copy of the netlist with one chain broken.
"""

import argparse
import re
import sys

PORTS = 40
SCAN_CELL = re.compile(r"SDFH")
BUFFER_CELL = re.compile(r"(BUF|HB)")
INVERTER_CELL = re.compile(r"(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# clock controller instance and the short name of its domain
DOMAINS = {"u_occ_core": "core", "u_occ_tx": "tx"}

STATEMENT = re.compile(
    r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
    re.S | re.M,
)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}


class Netlist:
    """Instances of a flat netlist, with each single-bit net's driver."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.driver = {}
        for match in STATEMENT.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                pins[pin.group(1)] = pin.group(2).strip()
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net and not net.startswith("{"):
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def scan_registers(self):
        return [name for name, cell in self.cells.items() if SCAN_CELL.match(cell)]

    def domain(self, register):
        """Follow the clock back through buffers to a controller."""
        net = self.pins[register].get("CLK")
        for _ in range(64):
            if net not in self.driver:
                return "none"
            name, _pin = self.driver[net]
            for controller, domain in DOMAINS.items():
                if name.lstrip("\\").startswith(controller + "."):
                    return domain
            cell = self.cells[name]
            if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                return "none"
            net = self.pins[name].get("A")
        return "none"


def trace_chain(netlist, index):
    """Return (registers from scan_in to scan_out, parity, error)."""
    net = f"scan_out[{index}]"
    registers = []
    parity = 0
    seen = set()
    while True:
        if net == f"scan_in[{index}]":
            registers.reverse()
            return registers, parity, ""
        if net.startswith("scan_in["):
            return registers[::-1], parity, f"reaches {net}"
        if net in seen:
            return registers[::-1], parity, f"loops at {net}"
        seen.add(net)
        if net not in netlist.driver:
            return registers[::-1], parity, f"net {net} has no driver"
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if SCAN_CELL.match(cell) and pin == "QN":
            registers.append(name)
            parity ^= 1
            net = netlist.pins[name].get("SI", "")
        elif BUFFER_CELL.match(cell) and pin == "Y":
            net = netlist.pins[name].get("A", "")
        elif INVERTER_CELL.match(cell) and pin == "Y":
            parity ^= 1
            net = netlist.pins[name].get("A", "")
        else:
            return registers[::-1], parity, f"net {net} is driven by {cell} {name}"


def trace(netlist):
    chains = []
    for index in range(PORTS):
        chains.append(trace_chain(netlist, index))
    return chains


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    chains = trace(netlist)
    registers = set(netlist.scan_registers())
    failures = 0
    owner = {}
    with open(arguments.out, "w") as out:
        for index, (chain, parity, error) in enumerate(chains):
            length = len(chain) if not error else -1
            domain = netlist.domain(chain[0]) if chain else "none"
            head = chain[0].lstrip("\\") if chain else "-"
            tail = chain[-1].lstrip("\\") if chain else "-"
            out.write(f"{index} {length} {parity} {domain} {head} {tail}\n")
            if error:
                failures += 1
                print(f"trace: chain {index} broken: {error} "
                      f"after {len(chain)} registers from scan_out")
            for register in chain:
                if register in owner:
                    failures += 1
                    print(f"trace: {register} lies on chains {owner[register]} and {index}")
                owner[register] = index
    missing = registers - set(owner)
    if missing:
        failures += 1
        print(f"trace: {len(missing)} scan registers lie on no chain, "
              f"such as {sorted(missing)[0]}")
    lengths = [len(chain) for chain, _parity, error in chains if not error]
    domains = {}
    for index, (chain, _parity, error) in enumerate(chains):
        if chain and not error:
            name = netlist.domain(chain[0])
            domains[name] = domains.get(name, 0) + 1
    summary = ", ".join(f"{count} in {name}" for name, count in sorted(domains.items()))
    if lengths:
        print(f"trace: {len(lengths)} of {PORTS} chains whole ({summary}), "
              f"{min(lengths)} to {max(lengths)} registers, "
              f"{sum(lengths)} of {len(registers)} scan registers")
    return 1 if failures else 0


def command_fault(arguments):
    netlist = Netlist(arguments.netlist)
    chains = trace(netlist)
    text = netlist.text
    edits = []
    if arguments.kind == "tie_si":
        # Tie the scan input of the middle register of chain 5 low.
        chain = chains[5][0]
        stage = len(chain) // 2
        victim = chain[stage]
        edits.append((victim, "SI", "1'b0"))
        print(f"fault: chain 5 stage {stage} ({victim.lstrip(chr(92))}) has its SI tied low")
    elif arguments.kind == "swap":
        # Cross chains 12 and 30 by swapping two registers' scan inputs, so
        # that each chain continues along the other from there. Both crossed
        # paths stay shorter than the default shift, so the run can name them.
        first, second = chains[12][0], chains[30][0]
        a, b = first[150], second[180]
        net_a, net_b = netlist.pins[a]["SI"], netlist.pins[b]["SI"]
        edits.append((a, "SI", net_b))
        edits.append((b, "SI", net_a))
        print(f"fault: chain 12 stage 150 and chain 30 stage 180 swap their SI nets "
              f"({a.lstrip(chr(92))}, {b.lstrip(chr(92))})")
    else:
        raise SystemExit(f"unknown fault {arguments.kind}")
    # Apply the edits from the end of the text backwards so spans stay valid.
    edits.sort(key=lambda edit: netlist.spans[edit[0]][0], reverse=True)
    for name, pin, net in edits:
        start, end = netlist.spans[name]
        body = text[start:end]
        old = netlist.pins[name][pin]
        pattern = re.compile(r"\." + pin + r"\s*\(\s*" + re.escape(old) + r"\s*\)")
        # An escaped name ends at white space, so it keeps one before ")".
        connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
        body, count = pattern.subn(lambda _match: connection, body)
        if count != 1:
            raise SystemExit(f"fault: could not rewrite {pin} of {name}")
        text = text[:start] + body + text[end:]
    with open(arguments.out, "w") as out:
        out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("netlist")
    tracer.add_argument("--out", required=True)
    faulter = commands.add_parser("fault")
    faulter.add_argument("netlist")
    faulter.add_argument("--kind", required=True, choices=["tie_si", "swap"])
    faulter.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_fault(arguments)


if __name__ == "__main__":
    sys.exit(main())
