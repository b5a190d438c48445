#!/usr/bin/env python3
"""Stuck-at and transition ATPG of a scan netlist"""

import argparse
import collections
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty  # noqa: E402
import netlist as verilog  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# where a pin's value goes
LOGIC, MACRO, CLOCK, SCAN, NONSCAN = "logic", "macro", "clock", "scan", "nonscan"

CLASSES = ["DT", "UT_UNUSED", "UT_BLOCKED_X", "UT_BLOCKED_CONSTANT", "UT_REDUNDANT", "UT_CAUSE_UNDECIDED", "AB"]
CLASS_TEXT = {
    "DT": "detected",
    "UT_UNUSED": "untestable: no path to any observation point",
    "UT_BLOCKED_X": "untestable: blocked by X (macro outputs, held inputs) or unobserved pins",
    "UT_BLOCKED_CONSTANT": "untestable: blocked by test-mode constants (resets, test pins)",
    "UT_REDUNDANT": "untestable: redundant",
    "UT_CAUSE_UNDECIDED": "untestable: proven, cause undecided",
    "AB": "aborted at the conflict limit",
}
UNTESTABLE = [c for c in CLASSES if c.startswith("UT_")]


class AtpgError(Exception):
    pass


def say(message):
    print(f"atpg: {message}", flush=True)


# Protocol file
class Protocol:
    def __init__(self, path):
        self.scan_in = self.scan_out = None
        self.clocks = {}
        self.domains = []
        self.controllers = {}
        self.shift = {}
        self.capture = {}
        self.pulse = {}
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.split("#", 1)[0].split()
                if not line:
                    continue
                key, rest = line[0], line[1:]
                try:
                    self.entry(key, rest)
                except (ValueError, IndexError) as error:
                    raise AtpgError(f"{path}:{number}: bad line ({error})") from None
        if not self.scan_in or not self.domains:
            raise AtpgError(f"{path}: no scan ports or no clock")

    @staticmethod
    def values(words):
        found = {}
        for word in words:
            name, value = word.split("=")
            found[name] = int(value)
        return found

    def entry(self, key, rest):
        if key == "scan_ports":
            self.scan_in, self.scan_out = rest
        elif key == "clock":
            self.clocks[rest[0]] = rest[1]
            if rest[1] not in self.domains:
                self.domains.append(rest[1])
        elif key == "controller":
            self.controllers[rest[0]] = rest[1]
        elif key == "shift":
            self.shift.update(self.values(rest))
        elif key == "capture":
            self.capture.update(self.values(rest))
        elif key == "pulse":
            self.pulse[rest[0]] = self.values(rest[1:])
        elif key == "inputs":
            self.inputs.extend(rest)
        elif key == "outputs":
            self.outputs.extend(rest)
        else:
            raise ValueError(f"unknown key {key}")


def depends(program, values, k):
    """Whether the single output follows input k, the other inputs as given."""
    trial = list(values)
    trial[k] = 0
    low = program.run(trial)[0]
    trial[k] = 1
    high = program.run(trial)[0]
    if low is None or high is None or low == high:
        return None
    return 0 if high == 1 else 1


class Design:
    def __init__(self, netlist_path, platform, protocol):
        self.protocol = protocol
        started = time.time()
        self.netlist = verilog.read(netlist_path)
        say(f"read {len(self.netlist.instances)} instances of {self.netlist.module} in {time.time() - started:.1f} s")
        started = time.time()
        wanted = {item.cell for item in self.netlist.instances}
        self.models = liberty.load_cells(platform, wanted)
        # A cell the Liberty files lack may only be a physical one, with no pins
        for item in self.netlist.instances:
            if item.cell not in self.models:
                if any(item.pins.values()):
                    raise AtpgError(f"no Liberty cell for {item.cell} ({item.name})")
                self.models[item.cell] = liberty.CellModel(item.cell)
        say(f"read {len(self.models)} cells from Liberty in {time.time() - started:.1f} s")
        self.build()

    # Nets, drivers and sinks
    def build(self):
        nl = self.netlist
        alias = dict(nl.assigns)
        self.net_id = {}
        self.net_names = []

        def net(name):
            seen = 0
            while name in alias and seen < 1000:
                name = alias[name]
                seen += 1
            if name not in self.net_id:
                self.net_id[name] = len(self.net_names)
                self.net_names.append(name)
            return self.net_id[name]

        self.net = net
        self.instances = nl.instances
        self.pin_nets = []          # per instance: pin -> list of net ids
        self.driver = {}            # net -> (instance, pin) or ("port", name) or ("const", v)
        self.sinks = collections.defaultdict(list)
        for n, value in ((verilog.CONSTANT0, 0), (verilog.CONSTANT1, 1)):
            self.driver[net(n)] = ("const", value)
        for port in nl.port_bits("input"):
            self.claim(net(port), ("port", port))
        for port in nl.port_bits("output"):
            self.sinks[net(port)].append(("port", port))
        self.physical = 0
        for index, item in enumerate(nl.instances):
            model = self.models[item.cell]
            pins = {}
            if not model.inputs and not model.outputs and not model.buses:
                self.physical += 1
            for pin, names in item.pins.items():
                direction = model.direction(pin)
                if direction is None:
                    raise AtpgError(f"{item.name}: {item.cell} has no pin {pin}")
                ids = [net(name) for name in names]
                pins[pin] = ids
                for n in ids:
                    if direction == "output":
                        self.claim(n, (index, pin))
                    else:
                        self.sinks[n].append((index, pin))
            self.pin_nets.append(pins)
            if model.kind in ("comb", "flop", "latch", "gate"):
                for pin in model.inputs:
                    if not pins.get(pin):
                        raise AtpgError(f"{item.name}: input {pin} of {item.cell} is not connected")
        self.undriven = [n for n in range(len(self.net_names)) if n not in self.driver]

    def claim(self, n, owner):
        if n in self.driver:
            raise AtpgError(f"net {self.net_names[n]} has two drivers")
        self.driver[n] = owner

    def model_of(self, index):
        return self.models[self.instances[index].cell]

    def pin_net(self, index, pin):
        ids = self.pin_nets[index].get(pin)
        return ids[0] if ids else None

    # Programs of each cell kind, compiled once
    def programs(self):
        self.comb_program = {}
        self.next_program = {}
        self.output_program = {}
        self.clear_program = {}
        self.preset_program = {}
        self.latch_programs = {}
        self.enable_program = {}
        for name, model in self.models.items():
            if model.kind == "comb":
                self.comb_program[name] = liberty.make_program(
                    model.inputs, [model.functions[p] for p in model.outputs])
            elif model.kind in ("flop", "latch"):
                first, second = model.state
                substitute = {second: ("not", ("var", first))}
                self.output_program[name] = liberty.make_program(
                    [first], [model.functions[p] for p in model.outputs], substitute)
                if model.kind == "flop":
                    data = [p for p in model.inputs if p in liberty.variables(model.next_state)]
                    self.next_program[name] = liberty.make_program(data, [model.next_state])
                    for key, target in (("clear", self.clear_program), ("preset", self.preset_program)):
                        node = getattr(model, key)
                        if node is not None:
                            pins = [p for p in model.inputs if p in liberty.variables(node)]
                            target[name] = liberty.make_program(pins, [node])
                else:
                    data = [p for p in model.inputs if p in liberty.variables(model.data_in)]
                    enable = [p for p in model.inputs if p in liberty.variables(model.enable)]
                    self.latch_programs[name] = (liberty.make_program(data, [model.data_in]),
                                                 liberty.make_program(enable, [model.enable]))
            elif model.kind == "gate":
                pins = [p for p in model.inputs if p in liberty.variables(model.gate_enable)]
                self.enable_program[name] = liberty.make_program(pins, [model.gate_enable])

    def order(self):
        """Combinational instances in topological order."""
        comb = [i for i, item in enumerate(self.instances) if self.models[item.cell].kind == "comb"]
        waiting = {}
        ready = []
        for i in comb:
            count = 0
            for pin in self.model_of(i).inputs:
                owner = self.driver.get(self.pin_net(i, pin))
                if owner and owner[0] not in ("port", "const") and self.model_of(owner[0]).kind == "comb":
                    count += 1
            waiting[i] = count
            if count == 0:
                ready.append(i)
        ordered = []
        for i in ready:
            ordered.append(i)
            for pin in self.model_of(i).outputs:
                for n in self.pin_nets[i].get(pin, []):
                    for sink, _pin in self.sinks.get(n, []):
                        if sink in waiting:
                            waiting[sink] -= 1
                            if waiting[sink] == 0:
                                ready.append(sink)
        if len(ordered) != len(comb):
            raise AtpgError(f"combinational loop through {len(comb) - len(ordered)} cells")
        self.comb_order = ordered

    # Three-valued evaluation of the whole netlist from port values and states
    def evaluate(self, ports, states):
        values = [None] * len(self.net_names)
        for n, owner in self.driver.items():
            if owner[0] == "const":
                values[n] = owner[1]
            elif owner[0] == "port":
                values[n] = ports.get(owner[1])
        for index, state in states.items():
            model = self.model_of(index)
            outputs = self.output_program[model.name].run([state])
            for pin, value in zip(model.outputs, outputs):
                for n in self.pin_nets[index].get(pin, []):
                    values[n] = value
        for index in self.comb_order:
            model = self.model_of(index)
            pins = self.pin_nets[index]
            outputs = self.comb_program[model.name].run([values[pins[p][0]] for p in model.inputs])
            for pin, value in zip(model.outputs, outputs):
                for n in pins.get(pin, []):
                    values[n] = value
        return values

    def next_state(self, index, values, state):
        model = self.model_of(index)
        pins = self.pin_nets[index]
        if model.kind == "latch":
            data, enable = self.latch_programs[model.name]
            on = enable.run([values[pins[p][0]] for p in enable.inputs])[0]
            new = data.run([values[pins[p][0]] for p in data.inputs])[0]
            if on == 1:
                return new
            return state if on == 0 or new == state else None
        program = self.next_program[model.name]
        new = program.run([values[pins[p][0]] for p in program.inputs])[0]
        clear = preset = 0
        if model.name in self.clear_program:
            p = self.clear_program[model.name]
            clear = p.run([values[pins[q][0]] for q in p.inputs])[0]
        if model.name in self.preset_program:
            p = self.preset_program[model.name]
            preset = p.run([values[pins[q][0]] for q in p.inputs])[0]
        if clear == 1 and preset == 1:
            return 1 if model.clear_preset == "H" else 0 if model.clear_preset == "L" else None
        if clear == 1:
            return 0
        if preset == 1:
            return 1
        if clear is None or preset is None:
            return None
        return new

    def settle(self):
        """Values of the state elements after shift, with the scan data unknown."""
        # Every clock runs during shift: the controllers pass scan_clk and
        # their own flops see the free-running fast clocks. So clock every
        # state element at each step, from unknown, with the shift pins at
        # their protocol values. A reset synchronizer whose reset pin is held
        # high clocks in its constant and so settles deasserted; the scan
        # flops stay X, as their scan inputs carry unknown data.
        self.storage = [i for i, item in enumerate(self.instances)
                        if self.models[item.cell].kind in ("flop", "latch")]
        states = {i: None for i in self.storage}
        history = []
        for _step in range(10):
            values = self.evaluate(self.protocol.shift, states)
            states = {i: self.next_state(i, values, states[i]) for i in self.storage}
            history.append(states)
        self.shift_values = self.evaluate(self.protocol.shift, states)
        # an element that still changes in the last steps is taken as unknown
        self.settled = {i: (v if history[-2][i] == v and history[-3][i] == v else None)
                        for i, v in states.items()}

    # Scan chains
    def trace_chains(self):
        nl = self.netlist
        outs = nl.bits(self.protocol.scan_out)
        ins = nl.bits(self.protocol.scan_in)
        if len(outs) != len(ins):
            raise AtpgError("scan_in and scan_out differ in width")
        self.chains = []
        self.on_chain = {}
        for index in range(len(outs)):
            out_name = f"{self.protocol.scan_out}[{index}]" if self.protocol.scan_out in nl.ranges else outs[0]
            in_name = f"{self.protocol.scan_in}[{index}]" if self.protocol.scan_in in nl.ranges else ins[0]
            self.chains.append(self.trace_chain(index, out_name, in_name))
        self.chains.sort(key=lambda chain: chain["index"])
        for chain in self.chains:
            for position, (flop, _unload) in enumerate(chain["flops"]):
                if flop in self.on_chain:
                    raise AtpgError(f"{self.instances[flop].name} lies on two chains")
                self.on_chain[flop] = (chain["index"], position)
        lengths = [len(c["flops"]) for c in self.chains]
        say(f"traced {len(self.chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")

    def trace_chain(self, index, out_name, in_name):
        n = self.net(out_name)
        parity = 0
        walked = []  # (flop, parity from its state to scan_out), from scan_out back
        seen = set()
        while True:
            if n in seen:
                raise AtpgError(f"chain {index} loops at {self.net_names[n]}")
            seen.add(n)
            owner = self.driver.get(n)
            if owner is None:
                raise AtpgError(f"chain {index}: net {self.net_names[n]} has no driver")
            if owner[0] == "port":
                if owner[1] != in_name:
                    raise AtpgError(f"chain {index} reaches {owner[1]}")
                break
            if owner[0] == "const":
                raise AtpgError(f"chain {index} is tied at {self.net_names[n]}")
            instance, pin = owner
            model = self.model_of(instance)
            pins = self.pin_nets[instance]
            if model.kind == "comb" and len(model.outputs) == 1:
                program = self.comb_program[model.name]
                values = [self.shift_values[pins[p][0]] for p in model.inputs]
                follows = [(k, depends(program, values, k)) for k in range(len(values))]
                follows = [(k, inv) for k, inv in follows if inv is not None]
                if len(follows) != 1:
                    raise AtpgError(f"chain {index}: cannot pass {self.instances[instance].name}")
                k, inversion = follows[0]
                parity ^= inversion
                n = pins[model.inputs[k]][0]
                continue
            if model.kind == "flop":
                out = self.output_program[model.name]
                position = model.outputs.index(pin)
                parity ^= 1 if out.run([0])[position] == 1 else 0
                walked.append((instance, parity))
                program = self.next_program[model.name]
                values = [self.shift_values[pins[p][0]] for p in program.inputs]
                follows = [(k, depends(program, values, k)) for k in range(len(values))]
                follows = [(k, inv) for k, inv in follows if inv is not None]
                if len(follows) != 1:
                    raise AtpgError(f"chain {index}: {self.instances[instance].name} has no single scan input")
                k, inversion = follows[0]
                parity ^= inversion
                n = pins[program.inputs[k]][0]
                continue
            raise AtpgError(f"chain {index}: net {self.net_names[n]} is driven by {model.name}")
        total = parity
        flops = [(flop, unload) for flop, unload in reversed(walked)]
        return {"index": index, "flops": flops, "parity": total}

    def scan_inputs(self, flop):
        """Data pins of a scan flop in capture, and the pins used only in shift."""
        model = self.model_of(flop)
        program = self.next_program[model.name]
        pins = self.pin_nets[flop]
        values = [self.capture_values[pins[p][0]] for p in program.inputs]
        data = [p for k, p in enumerate(program.inputs) if values[k] is None and depends(program, values, k) is not None]
        shift_only = [p for p in program.inputs if p not in data]
        return data, shift_only

    # Clock domains and clock gates
    def trace_clocks(self):
        ports = dict(self.protocol.capture)
        states = {i: v for i, v in self.settled.items() if i not in self.on_chain}
        states.update({i: None for i in self.on_chain})
        self.capture_values = self.evaluate(ports, states)
        self.clock_of = {}
        cache = {}
        for index in self.storage + [i for i, item in enumerate(self.instances)
                                     if self.models[item.cell].kind == "gate"]:
            model = self.model_of(index)
            if model.kind == "gate":
                clock_pin = model.gate_clock
            else:
                node = model.clocked_on if model.kind == "flop" else model.enable
                pins = sorted(liberty.variables(node))
                if len(pins) != 1:
                    raise AtpgError(f"{model.name}: clock of {len(pins)} pins")
                clock_pin = pins[0]
            self.clock_of[index] = (clock_pin,) + self.trace_clock(self.pin_net(index, clock_pin), cache, index)
        self.gate_domain = {}
        for index, item in enumerate(self.instances):
            if self.models[item.cell].kind != "gate":
                continue
            owner = next((c for c in self.protocol.controllers
                          if item.name.startswith(c + ".")), None)
            domain = self.clock_of[index][1]
            if owner and self.protocol.controllers[owner] != domain:
                raise AtpgError(f"{item.name} sits in controller {owner} but its clock comes from {domain}")
            self.gate_domain[index] = self.protocol.controllers[owner] if owner else None

    def trace_clock(self, n, cache, start):
        path = []
        gates = []
        for _ in range(500):
            if n in cache:
                domain, later = cache[n]
                result = (domain, gates + later)
                break
            path.append((n, len(gates)))
            owner = self.driver.get(n)
            if owner is None or owner[0] == "const":
                raise AtpgError(f"clock of {self.instances[start].name} is undriven or constant")
            if owner[0] == "port":
                if owner[1] not in self.protocol.clocks:
                    raise AtpgError(f"clock of {self.instances[start].name} comes from port {owner[1]}")
                result = (self.protocol.clocks[owner[1]], gates)
                break
            instance, _pin = owner
            model = self.model_of(instance)
            if model.kind == "gate":
                gates.append(instance)
                n = self.pin_net(instance, model.gate_clock)
                continue
            if model.kind == "comb" and len(model.outputs) == 1:
                program = self.comb_program[model.name]
                pins = self.pin_nets[instance]
                values = [self.capture_values[pins[p][0]] for p in model.inputs]
                follows = [k for k in range(len(values)) if values[k] is None and depends(program, values, k) is not None]
                if len(follows) == 1:
                    n = pins[model.inputs[follows[0]]][0]
                    continue
            raise AtpgError(f"clock of {self.instances[start].name} cannot be traced through "
                            f"{self.instances[instance].name} ({model.name})")
        else:
            raise AtpgError(f"clock of {self.instances[start].name} is too deep")
        domain, all_gates = result
        for net_id, count in path:
            cache[net_id] = (domain, all_gates[count:])
        return result

    # Where each net's value goes
    def reaches(self):
        self.reach = {}
        self.net_reach = {}
        scan_out = set(self.netlist.bits(self.protocol.scan_out))
        self.scan_data = {}
        for flop in self.on_chain:
            self.scan_data[flop] = self.scan_inputs(flop)

        def sink_reach(sink, pin):
            if sink == "port":
                return {SCAN} if pin in scan_out else {LOGIC}
            model = self.model_of(sink)
            if model.kind == "comb":
                return self.reach[sink]
            if model.kind == "macro":
                return {CLOCK} if pin in model.clock_pins else {MACRO}
            if model.kind == "gate":
                if pin == model.gate_clock or self.gate_domain[sink]:
                    return {CLOCK}
                return {LOGIC}
            clock_pin = self.clock_of[sink][0]
            if pin == clock_pin:
                return {CLOCK}
            if sink in self.on_chain:
                return {LOGIC} if pin in self.scan_data[sink][0] else {SCAN}
            return {NONSCAN}

        def of_net(n):
            if n not in self.net_reach:
                found = set()
                for sink, pin in self.sinks.get(n, []):
                    found |= sink_reach(sink, pin)
                self.net_reach[n] = found
            return self.net_reach[n]

        for index in reversed(self.comb_order):
            model = self.model_of(index)
            found = set()
            for pin in model.outputs:
                for n in self.pin_nets[index].get(pin, []):
                    found |= of_net(n)
            self.reach[index] = found
        self.of_net = of_net

    def not_modelled_class(self, index, found):
        name = self.instances[index].name
        if any(name.startswith(c + ".") for c in self.protocol.controllers):
            return "clock controllers (state, gates, muxes)"
        if CLOCK in found:
            return "clock network"
        if NONSCAN in found:
            return "non-scan flop inputs (reset synchronizers)"
        return "scan path only (SI, SE, scan enable tree, scan outputs)"

    # Fault sites
    def fault_sites(self):
        """Modelled pins as (instance, pin, where), and the not-modelled count by class."""
        modelled = []
        left = collections.Counter()
        for index, item in enumerate(self.instances):
            model = self.models[item.cell]
            pins = self.pin_nets[index]
            if model.kind == "comb":
                if not model.inputs:
                    left["tie cells"] += 2 * len(model.outputs)
                    continue
                found = self.reach[index]
                if found & {LOGIC, MACRO} or not found:
                    for pin in model.inputs + model.outputs:
                        modelled.append((index, pin))
                else:
                    left[self.not_modelled_class(index, found)] += 2 * (len(model.inputs) + len(model.outputs))
            elif model.kind == "macro":
                left["macro pins (black boxes)"] += 2 * sum(len(v) for v in pins.values())
            elif model.kind == "gate":
                for pin in model.inputs + model.outputs:
                    if self.gate_domain[index] or pin == model.gate_clock or pin in model.outputs:
                        left[self.not_modelled_class(index, {CLOCK})] += 2
                    else:
                        modelled.append((index, pin))
            else:
                clock_pin = self.clock_of[index][0]
                for pin in model.inputs:
                    if pin == clock_pin:
                        left[self.not_modelled_class(index, {CLOCK})] += 2
                    elif index in self.on_chain and pin in self.scan_data[index][0]:
                        modelled.append((index, pin))
                    elif index in self.on_chain:
                        left["scan path only (SI, SE, scan enable tree, scan outputs)"] += 2
                    else:
                        left[self.not_modelled_class(index, {NONSCAN})] += 2
                for pin in model.outputs:
                    nets = pins.get(pin, [])
                    found = set()
                    for n in nets:
                        found |= self.of_net(n)
                    if found & {LOGIC, MACRO} or not found:
                        modelled.append((index, pin))
                    else:
                        left[self.not_modelled_class(index, found)] += 2
        return modelled, left


class EngineModel:
    """The netlist in the engine's terms, for one way of treating the ports."""

    def __init__(self, design, inputs_free, outputs_observed, frames=1):
        self.design = design
        self.frames = frames
        d = design
        protocol = d.protocol
        self.types = []
        self.type_index = {}
        self.sources = []
        self.cells = []
        self.observe = []
        self.nets = len(d.net_names)
        self.cell_of_pin = {}  # (instance, pin) -> (engine cell, pin index)
        self.launch_net = {}   # (instance, pin) -> its net in the launch frame

        # free sources: the scan states in chain order, then the inputs
        self.state_net = {}
        self.flop_order = []
        for chain in d.chains:
            for flop, _unload in chain["flops"]:
                self.flop_order.append(flop)
                self.state_net[flop] = self.new_net()
                self.sources.append((self.state_net[flop], "F"))
        self.input_bits = []
        for name in protocol.inputs:
            self.input_bits.extend(d.netlist.bits(name))
        known = set(protocol.capture) | set(protocol.clocks) | {b for p in protocol.pulse.values() for b in p}
        self.input_bits = [b for b in self.input_bits if b not in known]
        for bit in self.input_bits:
            self.sources.append((d.net(bit), "F" if inputs_free else "X"))
        listed = set(self.input_bits)
        for bit in d.netlist.port_bits("input"):
            if bit in listed:
                continue
            n = d.net(bit)
            if bit in protocol.capture:
                self.sources.append((n, f"C {protocol.capture[bit]}"))
            elif any(bit in values for values in protocol.pulse.values()):
                values = " ".join(str(protocol.pulse[domain].get(bit, 0)) for domain in protocol.domains)
                self.sources.append((n, f"D {values}"))
            else:
                self.sources.append((n, "X"))

        # constants and undriven nets
        for n, owner in d.driver.items():
            if owner[0] == "const":
                self.add_cell(self.program_of("const", lambda: self.constant_program(owner[1])), [], [n])
        for n in d.undriven:
            self.sources.append((n, "X"))

        # one source a domain: 1 while that domain is pulsed
        self.domain_net = {}
        for k, domain in enumerate(protocol.domains):
            self.domain_net[domain] = self.new_net()
            values = " ".join("1" if j == k else "0" for j in range(len(protocol.domains)))
            self.sources.append((self.domain_net[domain], f"D {values}"))

        # cells
        self.enable_net = {}
        for index, item in enumerate(d.instances):
            model = d.models[item.cell]
            pins = d.pin_nets[index]
            if model.kind == "comb":
                program = d.comb_program[model.name]
                cell = self.add_cell(self.program_of(model.name, lambda: program),
                                     [pins[p][0] for p in model.inputs],
                                     [self.output_net(pins, p) for p in model.outputs])
                for k, pin in enumerate(model.inputs + model.outputs):
                    self.cell_of_pin[(index, pin)] = (cell, k)
                    self.launch_net[(index, pin)] = self.pin_of_cell(cell, k)
            elif model.kind == "macro":
                for pin, nets in pins.items():
                    if model.direction(pin) == "output":
                        for n in nets:
                            self.sources.append((n, "X"))
                    elif pin not in model.clock_pins and frames == 1:
                        for n in nets:
                            self.observe.append((n, -1, 1))
            elif model.kind == "gate":
                if d.gate_domain[index]:
                    self.enable_net[index] = self.domain_net[d.gate_domain[index]]
                else:
                    program = d.enable_program[model.name]
                    n = self.new_net()
                    cell = self.add_cell(self.program_of("enable " + model.name, lambda: program),
                                         [pins[p][0] for p in program.inputs], [n])
                    for k, pin in enumerate(program.inputs):
                        self.cell_of_pin[(index, pin)] = (cell, k)
                        self.launch_net[(index, pin)] = self.pin_of_cell(cell, k)
                    self.enable_net[index] = n
                for pin in model.outputs:
                    for n in pins.get(pin, []):
                        self.sources.append((n, "X"))
            else:
                if index in d.on_chain:
                    state = self.state_net[index]
                else:
                    state = self.new_net()
                    value = d.settled.get(index)
                    self.sources.append((state, "X" if value is None else f"C {value}"))
                program = d.output_program[model.name]
                cell = self.add_cell(self.program_of("output " + model.name, lambda: program), [state],
                                     [self.output_net(pins, p) for p in model.outputs])
                for k, pin in enumerate(model.outputs):
                    self.cell_of_pin[(index, pin)] = (cell, 1 + k)
                    self.launch_net[(index, pin)] = self.pin_of_cell(cell, 1 + k)

        # capture of each scan flop: next state where its clock is enabled, else hold
        self.capture_net = {}
        for flop in self.flop_order:
            model = d.model_of(flop)
            pins = d.pin_nets[flop]
            program = d.next_program[model.name]
            next_net = self.new_net()
            cell = self.add_cell(self.program_of("next " + model.name, lambda: program),
                                 [pins[p][0] for p in program.inputs], [next_net])
            for k, pin in enumerate(program.inputs):
                self.cell_of_pin[(flop, pin)] = (cell, k)
                self.launch_net[(flop, pin)] = self.pin_of_cell(cell, k)
            _pin, domain, gates = d.clock_of[flop]
            terms = [self.domain_net[domain]]
            for gate in gates:
                if self.enable_net[gate] not in terms:
                    terms.append(self.enable_net[gate])
            enable = terms[0]
            for term in terms[1:]:
                combined = self.new_net()
                self.add_cell(self.program_of("and2", lambda: self.and_program()), [enable, term], [combined])
                enable = combined
            captured = self.new_net()
            self.add_cell(self.program_of("hold", lambda: self.hold_program()),
                          [enable, next_net, self.state_net[flop]], [captured])
            self.capture_net[flop] = captured
            if frames == 1:
                self.observe.append((captured, protocol.domains.index(domain), 0))

        self.output_bits = []
        for name in protocol.outputs:
            self.output_bits.extend(d.netlist.bits(name))
        if frames == 1:
            for bit in self.output_bits:
                self.observe.append((d.net(bit), -1, 0 if outputs_observed else 1))
            return

        # The launch frame's outputs are compared only as a check of the
        # load, before either pulse; they detect no transition fault.
        self.capture_frame()
        for bit in self.output_bits:
            self.observe.append((d.net(bit), -1, 0))
        for bit in self.output_bits:
            self.observe.append((self.frame_net(d.net(bit)), -1, 1))

    def pin_of_cell(self, cell, k):
        _type_index, inputs, outputs = self.cells[cell]
        return inputs[k] if k < len(inputs) else outputs[k - len(inputs)]

    def frame_net(self, n):
        """Net n of the design in the capture frame: ports, constants and undriven nets are shared."""
        if n not in self.second:
            owner = self.design.driver.get(n)
            self.second[n] = n if owner is None or owner[0] in ("port", "const") else self.new_net()
        return self.second[n]

    def capture_frame(self):
        """Second copy of the logic, from the state after the launch pulse to the capture."""
        d = self.design
        protocol = d.protocol
        self.second = {}
        self.launch_capture = dict(self.capture_net)
        self.cell_of_pin = {}

        def output_nets(pins, pin):
            nets = pins.get(pin)
            return self.frame_net(nets[0]) if nets else self.new_net()

        # copy the cells; the black boxes and clock gate outputs are X again
        enable_net = {}
        for index, item in enumerate(d.instances):
            model = d.models[item.cell]
            pins = d.pin_nets[index]
            if model.kind == "comb":
                program = d.comb_program[model.name]
                cell = self.add_cell(self.program_of(model.name, lambda: program),
                                     [self.frame_net(pins[p][0]) for p in model.inputs],
                                     [output_nets(pins, p) for p in model.outputs])
                for k, pin in enumerate(model.inputs + model.outputs):
                    self.cell_of_pin[(index, pin)] = (cell, k)
            elif model.kind == "macro":
                for pin, nets in pins.items():
                    if model.direction(pin) == "output":
                        for n in nets:
                            self.sources.append((self.frame_net(n), "X"))
                    elif pin not in model.clock_pins:
                        for n in nets:
                            self.observe.append((self.frame_net(n), -1, 1))
            elif model.kind == "gate":
                if d.gate_domain[index]:
                    enable_net[index] = self.domain_net[d.gate_domain[index]]
                else:
                    program = d.enable_program[model.name]
                    n = self.new_net()
                    cell = self.add_cell(self.program_of("enable " + model.name, lambda: program),
                                         [self.frame_net(pins[p][0]) for p in program.inputs], [n])
                    for k, pin in enumerate(program.inputs):
                        self.cell_of_pin[(index, pin)] = (cell, k)
                    enable_net[index] = n
                for pin in model.outputs:
                    for n in pins.get(pin, []):
                        self.sources.append((self.frame_net(n), "X"))
            else:
                if index in d.on_chain:
                    state = self.launch_capture[index]
                else:
                    state = self.new_net()
                    value = d.settled.get(index)
                    self.sources.append((state, "X" if value is None else f"C {value}"))
                program = d.output_program[model.name]
                cell = self.add_cell(self.program_of("output " + model.name, lambda: program), [state],
                                     [output_nets(pins, p) for p in model.outputs])
                for k, pin in enumerate(model.outputs):
                    self.cell_of_pin[(index, pin)] = (cell, 1 + k)

        # capture from the launched state where the clock is enabled again
        self.capture_net = {}
        for flop in self.flop_order:
            model = d.model_of(flop)
            pins = d.pin_nets[flop]
            program = d.next_program[model.name]
            next_net = self.new_net()
            cell = self.add_cell(self.program_of("next " + model.name, lambda: program),
                                 [self.frame_net(pins[p][0]) for p in program.inputs], [next_net])
            for k, pin in enumerate(program.inputs):
                self.cell_of_pin[(flop, pin)] = (cell, k)
            _pin, domain, gates = d.clock_of[flop]
            terms = [self.domain_net[domain]]
            for gate in gates:
                if enable_net[gate] not in terms:
                    terms.append(enable_net[gate])
            enable = terms[0]
            for term in terms[1:]:
                combined = self.new_net()
                self.add_cell(self.program_of("and2", lambda: self.and_program()), [enable, term], [combined])
                enable = combined
            captured = self.new_net()
            self.add_cell(self.program_of("hold", lambda: self.hold_program()),
                          [enable, next_net, self.launch_capture[flop]], [captured])
            self.capture_net[flop] = captured
            self.observe.append((captured, protocol.domains.index(domain), 0))

    def new_net(self):
        self.nets += 1
        return self.nets - 1

    def output_net(self, pins, pin):
        nets = pins.get(pin)
        return nets[0] if nets else self.new_net()

    def program_of(self, key, make):
        program = make()
        signature = program.key()
        if signature not in self.type_index:
            self.type_index[signature] = len(self.types)
            self.types.append(program)
        return self.type_index[signature]

    @staticmethod
    def constant_program(value):
        program = liberty.Program([])
        program.result.append(program.emit(liberty.CONST1 if value else liberty.CONST0))
        return program

    @staticmethod
    def and_program():
        return liberty.make_program(["a", "b"], [("and", ("var", "a"), ("var", "b"))])

    @staticmethod
    def hold_program():
        node = ("or", ("and", ("var", "enable"), ("var", "next")),
                ("and", ("not", ("var", "enable")), ("var", "state")))
        return liberty.make_program(["enable", "next", "state"], [node])

    def add_cell(self, type_index, inputs, outputs):
        self.cells.append((type_index, inputs, outputs))
        return len(self.cells) - 1

    def write(self, path, faults):
        with open(path, "w") as out:
            out.write(f"model {self.frames}\ndomains {len(self.design.protocol.domains)}\ntypes {len(self.types)}\n")
            for program in self.types:
                code = " ".join(f"{op} {a} {b}" for op, a, b in program.code)
                result = " ".join(str(r) for r in program.result)
                out.write(f"{len(program.inputs)} {len(program.result)} {len(program.code)} {code} {result}\n")
            out.write(f"nets {self.nets}\nsources {len(self.sources)}\n")
            for n, kind in self.sources:
                out.write(f"{n} {kind}\n")
            out.write(f"cells {len(self.cells)}\n")
            for type_index, inputs, outputs in self.cells:
                out.write(f"{type_index} {' '.join(map(str, inputs))} {' '.join(map(str, outputs))}\n")
            out.write(f"observe {len(self.observe)}\n")
            for n, domain, relaxed in self.observe:
                out.write(f"{n} {domain} {relaxed}\n")
            out.write(f"faults {len(faults)}\n")
            for fault in faults:
                out.write(" ".join(map(str, fault)) + "\n")
            out.write("end\n")


def build_engine(binary):
    os.makedirs(os.path.dirname(os.path.abspath(binary)), exist_ok=True)
    sources = [os.path.join(HERE, name) for name in ("engine.cpp", "sat.cpp", "sat.h")]
    if os.path.exists(binary) and all(os.path.getmtime(binary) > os.path.getmtime(s) for s in sources):
        return binary
    say(f"compiling the engine to {binary}")
    command = ["g++", "-O2", "-std=c++17", "-pthread", "-o", binary, sources[0], sources[1]]
    if subprocess.run(command).returncode != 0:
        raise AtpgError("the engine does not compile")
    return binary


def run_engine(binary, model_path, work, tag, options):
    results = os.path.join(work, f"results_{tag}.txt")
    patterns = os.path.join(work, f"engine_patterns_{tag}.txt")
    command = [binary, "--model", model_path, "--results", results, "--patterns", patterns,
               "--threads", str(options.threads), "--seed", str(options.seed),
               "--conflicts", str(options.conflicts), "--budget", str(options.budget),
               "--random-blocks", str(options.random_blocks)]
    say("running " + " ".join(command))
    started = time.time()
    status = subprocess.run(command).returncode
    if status != 0:
        raise AtpgError(f"the engine stopped with exit {status}")
    return results, patterns, time.time() - started


def read_results(path, count):
    with open(path) as handle:
        header = handle.readline().split()
        if header[0] != "results" or int(header[1]) != count:
            raise AtpgError(f"{path}: results for {header[1]} faults, {count} asked")
        mismatches = int(header[3])
        untried = int(header[5])
        found = []
        for line in handle:
            name, pattern = line.split()
            found.append((name, int(pattern)))
    if len(found) != count:
        raise AtpgError(f"{path}: {len(found)} results for {count} faults")
    return found, mismatches, untried


def write_patterns(design, model, engine_patterns, path, tag, kind="stuck-at"):
    """Pattern file: per pattern the domain, inputs, chain loads and unloads, outputs."""
    protocol = design.protocol
    flop_count = len(model.flop_order)
    inputs_free = any(kind == "F" for _n, kind in model.sources[flop_count:])
    position = {flop: k for k, flop in enumerate(model.flop_order)}
    count = 0
    with open(engine_patterns) as handle, open(path, "w") as out:
        header = handle.readline().split()
        total = int(header[1])
        out.write(f"# {kind} patterns of {design.netlist.module}, {tag}\n")
        out.write(f"design {design.netlist.module}\n")
        if model.frames == 2:
            out.write("pulses 2\n")
        out.write(f"domains {' '.join(protocol.domains)}\n")
        out.write(f"inputs {' '.join(protocol.inputs)}\n")
        out.write(f"outputs {' '.join(protocol.outputs)}\n")
        out.write(f"chains {len(design.chains)}\n")
        for chain in design.chains:
            domain = design.clock_of[chain["flops"][0][0]][1]
            out.write(f"chain {chain['index']} {len(chain['flops'])} {domain}\n")
        out.write(f"patterns {total}\n")
        for line in handle:
            domain, bits, expected = line.split()
            domain = protocol.domains[int(domain)]
            out.write(f"pattern {count} {domain}\n")
            if inputs_free:
                values = bits[flop_count:]
            else:
                values = "X" * len(model.input_bits)
            out.write(f"inputs {values}\n")
            for chain in design.chains:
                flops = chain["flops"]
                length = len(flops)
                total_parity = chain["parity"]
                load = []
                unload = []
                for t in range(length):
                    flop, unload_parity = flops[length - 1 - t]
                    k = position[flop]
                    load.append(str(int(bits[k]) ^ total_parity ^ unload_parity))
                    value = expected[k]
                    unload.append(value if value == "X" else str(int(value) ^ unload_parity))
                out.write(f"load {chain['index']} {''.join(load)}\n")
                out.write(f"unload {chain['index']} {''.join(unload)}\n")
            out.write(f"outputs {expected[flop_count:]}\n")
            count += 1
        out.write("end\n")
    if count != total:
        raise AtpgError(f"{engine_patterns}: {count} patterns of {total}")
    return count


def group_name(instance):
    parts = instance.split(".")
    keep = []
    for part in parts[:-1]:
        keep.append(part)
        if len(keep) == 3:
            break
    return ".".join(keep) if keep else instance.split("[")[0]


def owners(design):
    """Group of each instance: its own name, or for an unnamed cell that of the first state element or port it feeds."""
    owner = {}
    for index in reversed(design.comb_order):
        model = design.model_of(index)
        found = None
        for pin in model.outputs:
            for n in design.pin_nets[index].get(pin, []):
                for sink, sink_pin in design.sinks.get(n, []):
                    if sink == "port":
                        found = found or "port " + sink_pin.split("[")[0]
                    elif design.model_of(sink).kind == "comb":
                        found = found or owner.get(sink)
                    else:
                        found = found or group_name(design.instances[sink].name)
        owner[index] = found or "(unused)"
    for index, item in enumerate(design.instances):
        if index not in owner:
            owner[index] = group_name(item.name)
        elif "." in item.name:
            owner[index] = group_name(item.name)
    return owner


def summarize(design, faults, results, left, tag, seconds, pattern_count, domain_counts):
    counts = collections.Counter(name for name, _p in results)
    modelled = len(results)
    detected = counts["DT"]
    untestable = sum(counts[c] for c in UNTESTABLE)
    fault_coverage = 100.0 * detected / modelled if modelled else 0.0
    test_coverage = 100.0 * detected / (modelled - untestable) if modelled > untestable else 0.0
    # Faults that only the SRAMs' unknown outputs or held inputs block stay in
    # the denominator of the customary test coverage, as ATPG-untestable
    structural = untestable - counts["UT_BLOCKED_X"]
    structural_coverage = 100.0 * detected / (modelled - structural) if modelled > structural else 0.0
    return {
        "tag": tag, "counts": counts, "modelled": modelled, "detected": detected,
        "untestable": untestable, "fault_coverage": fault_coverage, "test_coverage": test_coverage,
        "structural_coverage": structural_coverage,
        "seconds": seconds, "patterns": pattern_count, "domain_counts": domain_counts,
    }


def undetected_groups(design, faults, results, limit=15):
    owner = owners(design)
    groups = collections.Counter()
    for (index, pin, _stuck), (name, _p) in zip(faults, results):
        if name != "DT":
            groups[(name, owner[index])] += 1
    return groups.most_common(limit)


def fault_label(kind):
    return f"stuck-at-{kind}" if kind in (0, 1) else f"slow-to-{kind}"


def cause_examples(design, faults, results, limit=3):
    examples = collections.defaultdict(list)
    for (index, pin, kind), (name, _p) in zip(faults, results):
        if name != "DT" and len(examples[name]) < limit:
            item = design.instances[index]
            examples[name].append(f"{item.name}/{pin} {fault_label(kind)} ({item.cell})")
    return examples


def write_report(path, design, runs, left, fault_rows, total_pins, notes, title="Stuck-at ATPG"):
    with open(path, "w") as out:
        out.write(f"{title} of {design.netlist.module}\n\n")
        for line in notes:
            out.write(line + "\n")
        out.write("\nFault list\n")
        modelled = runs[0]["summary"]["modelled"]
        out.write(f"  pin faults in the netlist     {total_pins}\n")
        out.write(f"  modelled                      {modelled}\n")
        out.write("  not modelled\n")
        for name, count in sorted(left.items(), key=lambda item: -item[1]):
            out.write(f"    {count:8d}  {name}\n")
        for run in runs:
            s = run["summary"]
            out.write(f"\nRun {s['tag']}\n")
            out.write(f"  {run['title']}\n")
            for name in CLASSES:
                out.write(f"    {s['counts'][name]:8d}  {name:20s} {CLASS_TEXT[name]}\n")
            out.write(f"  fault coverage  {s['fault_coverage']:.2f}% (detected / modelled)\n")
            out.write(f"  test coverage   {s['test_coverage']:.2f}% (detected / (modelled - untestable))\n")
            out.write(f"  test coverage   {s['structural_coverage']:.2f}% (detected / (modelled - untestable "
                      f"other than UT_BLOCKED_X))\n")
            per_domain = ", ".join(f"{count} {domain}" for domain, count in s["domain_counts"].items())
            out.write(f"  patterns        {s['patterns']} ({per_domain})\n")
            out.write(f"  engine time     {s['seconds']:.1f} s\n")
            if s["untried"]:
                out.write(f"  {s['untried']} of the aborted faults were never targeted: the time budget ran out\n")
            out.write("  largest groups of faults not detected\n")
            for (name, group), count in run["groups"]:
                out.write(f"    {count:8d}  {name:20s} {group}\n")
            out.write("  examples\n")
            for name, lines in sorted(run["examples"].items()):
                for line in lines:
                    out.write(f"    {name:20s} {line}\n")
        out.write("\nFaults by class are in " + ", ".join(fault_rows) + "\n")


def command_run(arguments):
    started = time.time()
    protocol = Protocol(arguments.protocol)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design = Design(arguments.netlist, arguments.platform, protocol)
    if design.undriven:
        say(f"{len(design.undriven)} nets have no driver and are taken as X, "
            f"such as {design.net_names[design.undriven[0]]}")
    design.programs()
    design.order()
    design.settle()
    design.trace_chains()
    design.trace_clocks()
    if arguments.chains:
        compare_chains(design, arguments.chains)
    design.reaches()
    sites, left = design.fault_sites()
    settled = sum(1 for i, v in design.settled.items() if i not in design.on_chain and v is not None)
    unsettled = sum(1 for i, v in design.settled.items() if i not in design.on_chain and v is None)
    gates = collections.Counter("controller" if d else "functional" for d in design.gate_domain.values())
    notes = [
        f"netlist   {os.path.abspath(arguments.netlist)}",
        f"protocol  {os.path.abspath(arguments.protocol)}",
        f"instances {len(design.instances)}, scan flops {len(design.on_chain)} in {len(design.chains)} chains, "
        f"other state elements {settled} settled and {unsettled} unknown after shift",
        f"clock gates: {gates['controller']} in the controllers, {gates['functional']} functional",
        f"undriven nets taken as X: {len(design.undriven)}",
        f"fill and tap cells, which have no pins and so no faults: {design.physical}",
        f"threads {arguments.threads}, conflict limit {arguments.conflicts} a fault, seed {arguments.seed}, "
        + (f"time budget {arguments.budget:.0f} s a run" if arguments.budget else "no time budget"),
    ]
    say(f"{len(sites)} modelled pins, {sum(left.values())} pin faults not modelled")
    binary = build_engine(arguments.engine or os.path.join(work, "atpg_engine"))

    runs = []
    fault_rows = []
    if arguments.fault_model == "transition":
        figures = (("t", True, "launch on capture, two pulses; functional inputs controlled and held, "
                    "outputs not observed", 2),)
    else:
        figures = (("a", True, "functional inputs controlled, outputs observed", 1),
                   ("b", False, "functional inputs held at X, outputs not observed", 1))
    for tag, inputs_free, title, frames in figures:
        model = EngineModel(design, inputs_free, inputs_free and frames == 1, frames)
        faults = []
        descriptors = []
        for index, pin in sites:
            cell, k = model.cell_of_pin[(index, pin)]
            if frames == 1:
                for stuck in (0, 1):
                    faults.append((cell, k, stuck))
                    descriptors.append((index, pin, stuck))
                continue

            # slow to rise: 0 in the launch frame, stuck at 0 in the capture frame
            launch = model.launch_net[(index, pin)]
            for kind, value in (("rise", 0), ("fall", 1)):
                faults.append((cell, k, value, launch, value))
                descriptors.append((index, pin, kind))
        model_path = os.path.join(work, f"model_{tag}.txt")
        model.write(model_path, faults)
        say(f"run {tag}: {title}; model of {len(model.cells)} cells and {len(faults)} faults in {model_path}")
        results_path, engine_patterns, seconds = run_engine(binary, model_path, work, tag, arguments)
        results, mismatches, untried = read_results(results_path, len(faults))
        if mismatches:
            raise AtpgError(f"run {tag}: {mismatches} engine patterns failed to detect their faults")
        pattern_path = os.path.join(work, f"patterns_{tag}.txt")
        count = write_patterns(design, model, engine_patterns, pattern_path, title,
                               "transition" if frames == 2 else "stuck-at")
        domain_counts = collections.Counter()
        with open(pattern_path) as handle:
            for line in handle:
                if line.startswith("pattern "):
                    domain_counts[line.split()[2]] += 1
        rows = os.path.join(work, f"faults_{tag}.txt")
        with open(rows, "w") as out:
            for (index, pin, stuck), (name, pattern) in zip(descriptors, results):
                out.write(f"{design.instances[index].name} {pin} {stuck} {name} {pattern}\n")
        fault_rows.append(rows)
        summary = summarize(design, descriptors, results, left, tag, seconds, count, dict(domain_counts))
        summary["untried"] = untried
        runs.append({"summary": summary, "title": title,
                     "groups": undetected_groups(design, descriptors, results),
                     "examples": cause_examples(design, descriptors, results)})
        say(f"run {tag}: fault coverage {summary['fault_coverage']:.2f}%, test coverage "
            f"{summary['test_coverage']:.2f}%, {count} patterns, {seconds:.1f} s in the engine")
    total_pins = 2 * len(sites) + sum(left.values())
    notes.append(f"total time {time.time() - started:.1f} s")
    report = os.path.join(work, "report.txt")
    write_report(report, design, runs, left, fault_rows, total_pins, notes,
                 "Transition ATPG" if arguments.fault_model == "transition" else "Stuck-at ATPG")
    say(f"report in {report}")
    for run in runs:
        if run["summary"]["counts"]["AB"] or run["summary"]["counts"]["UT_CAUSE_UNDECIDED"]:
            say(f"run {run['summary']['tag']}: {run['summary']['counts']['AB']} faults aborted, "
                f"{run['summary']['counts']['UT_CAUSE_UNDECIDED']} untestable of undecided cause")
    return 0


def compare_chains(design, path):
    """Check the traced chains against a table of the scan tracer."""
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6:
                table[int(fields[0])] = fields
    problems = 0
    for chain in design.chains:
        row = table.get(chain["index"])
        flops = chain["flops"]
        head = design.instances[flops[0][0]].name
        tail = design.instances[flops[-1][0]].name
        domain = design.clock_of[flops[0][0]][1]
        if (row is None or int(row[1]) != len(flops) or int(row[2]) != chain["parity"] or row[3] != domain
                or row[4] != head or row[5] != tail):
            problems += 1
            say(f"chain {chain['index']} differs from {path}: {len(flops)} {chain['parity']} {domain} {head} {tail}")
    if problems:
        raise AtpgError(f"{problems} chains differ from {path}")
    say(f"all {len(design.chains)} chains agree with {path}")


def command_select(arguments):
    """Copy some patterns of each domain into a smaller file for simulation."""
    with open(arguments.patterns) as handle:
        lines = handle.read().splitlines()
    header = []
    patterns = []
    for line in lines:
        if line.startswith("pattern "):
            patterns.append([line])
        elif line == "end" or line.startswith("patterns "):
            continue
        elif patterns:
            patterns[-1].append(line)
        else:
            header.append(line)
    by_domain = collections.defaultdict(list)
    for k, pattern in enumerate(patterns):
        by_domain[pattern[0].split()[2]].append(k)
    chosen = []
    for domain, indices in sorted(by_domain.items()):
        step = max(1, len(indices) // arguments.per_domain)
        picked = indices[::step][:arguments.per_domain - 1] + [indices[-1]]
        chosen.extend(sorted(set(picked)))
    chosen.sort()
    # alternate the domains so that each capture follows a load of the other
    flipped = None
    with open(arguments.out, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write(f"patterns {len(chosen)}\n")
        for position, k in enumerate(chosen):
            pattern = list(patterns[k])
            pattern[0] = f"pattern {position} {pattern[0].split()[2]} was {k}"
            if arguments.flip and flipped is None and position == len(chosen) // 2:
                for row, line in enumerate(pattern):
                    if line.startswith("unload "):
                        name, chain, bits = line.split()
                        spot = next((j for j, b in enumerate(bits) if b in "01"), None)
                        if spot is not None:
                            bits = bits[:spot] + ("1" if bits[spot] == "0" else "0") + bits[spot + 1:]
                            pattern[row] = f"{name} {chain} {bits}"
                            flipped = (position, chain, spot)
                            break
            out.write("\n".join(pattern) + "\n")
        out.write("end\n")
    if arguments.flip and flipped is None:
        raise AtpgError("no known unload bit to flip")
    say(f"chose {len(chosen)} patterns ({', '.join(f'{len(v)} {d}' for d, v in sorted(by_domain.items()))} "
        f"in the file) into {arguments.out}")
    if flipped:
        say(f"flipped the expected unload of pattern {flipped[0]}, chain {flipped[1]}, bit {flipped[2]}")
    return 0


def command_check(arguments):
    """Compare a run's fault classes with the expected ones of a case."""
    found = {}
    with open(arguments.faults) as handle:
        for line in handle:
            instance, pin, kind, name, _pattern = line.split()
            found[(instance, pin, kind)] = name
    counts = collections.Counter(found.values())
    failures = 0
    checked = 0
    with open(arguments.expect) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            checked += 1
            if line[0] == "fault" and len(line) == 5:
                key = (line[1], line[2], line[3])
                got = found.get(key, "missing")
                if got != line[4]:
                    failures += 1
                    say(f"WRONG {' '.join(line[1:4])}: {got}, expected {line[4]}")
            elif line[0] == "count" and len(line) == 3:
                got = counts[line[1]]
                if got != int(line[2]):
                    failures += 1
                    say(f"WRONG count of {line[1]}: {got}, expected {line[2]}")
            elif line[0] == "total" and len(line) == 2:
                if len(found) != int(line[1]):
                    failures += 1
                    say(f"WRONG number of modelled faults: {len(found)}, expected {line[1]}")
            else:
                say(f"{arguments.expect}:{number}: bad line")
                return 2
    if checked == 0:
        say(f"{arguments.expect} checks nothing")
        return 2
    say(f"{checked - failures} of {checked} expectations hold")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("--netlist", required=True)
    run.add_argument("--protocol", required=True)
    run.add_argument("--platform", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("--chains")
    run.add_argument("--threads", type=int, default=1)
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--conflicts", type=int, default=1000)
    run.add_argument("--random-blocks", type=int, default=128)
    run.add_argument("--budget", type=float, default=0, help="seconds for the deterministic phase of each run")
    run.add_argument("--engine", help="where the compiled engine lives")
    run.add_argument("--fault-model", choices=["stuck-at", "transition"], default="stuck-at")
    select = commands.add_parser("select")
    select.add_argument("--patterns", required=True)
    select.add_argument("--out", required=True)
    select.add_argument("--per-domain", type=int, default=12)
    select.add_argument("--flip", action="store_true")
    check = commands.add_parser("check")
    check.add_argument("--faults", required=True)
    check.add_argument("--expect", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            return command_run(arguments)
        if arguments.command == "select":
            return command_select(arguments)
        return command_check(arguments)
    except (AtpgError, liberty.LibertyError, verilog.NetlistError, OSError) as error:
        say(f"no verdict: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
