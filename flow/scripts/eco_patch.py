import argparse
import math
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

# Three blocks of random words: even, mostly low and mostly high, so that wide
# AND and OR terms also toggle.
BLOCK = 1024
WIDTH = 3 * BLOCK
MASK = (1 << WIDTH) - 1

# A net is cut at an existing net of equal signature only when the signature has
# this many ones and zeros, since rare-event nets of different function can agree.
MIN_TOGGLES = 24

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
SCAN_PINS = {"SCD", "SCE"}  # clock pins are left out too: the stage picks the clock leaves


# CELL FUNCTIONS
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n    cell \("(\w+)"\) \{(.*?)\n    \}', text, re.DOTALL):
        name, body = match.groups()
        pins = {}
        for pin, pin_body in re.findall(r'\n        pin \("(\w+)"\) \{(.*?)\n        \}', body, re.DOTALL):
            direction = re.search(r'direction : "(\w+)"', pin_body)
            function = re.search(r'\n            function : "([^"]*)"', pin_body)
            pins[pin] = (direction[1] if direction else "", function[1] if function else None)
        state = bool(re.search(r"\n        (ff|latch|statetable) \(", body)) or "clock_gating_integrated_cell" in body
        cells[name] = {"pins": pins, "state": state, "functions": {}}
        if state:
            continue
        for pin, (direction, function) in pins.items():
            if direction == "output" and function is not None:
                cells[name]["functions"][pin] = compile_function(function, [p for p, (d, _) in pins.items() if d == "input"])
    return cells


def compile_function(text, inputs):
    text = text.strip()
    if text == "1":
        return lambda values: MASK
    if text == "0":
        return lambda values: 0
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values[{m[1]!r}]", expression)
    return eval(f"lambda values: ({expression}) & {MASK}")


# NETLISTS
class Netlist:
    def __init__(self):
        self.insts = {}            # name -> (master, {pin: net})
        self.inputs = {}           # port -> net
        self.outputs = {}          # port -> net
        self.driver = {}           # net -> (inst, pin) or ("", port)
        self.loads = defaultdict(list)
        self.location = {}         # inst -> (x, y) in um
        self.original = {}         # name as read -> name in the database

    def index(self, library):
        for name, (master, pins) in self.insts.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell["pins"][pin][0] if cell and pin in cell["pins"] else ("output" if is_output_pin(pin) else "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in self.inputs.items():
            self.driver[net] = ("", port)
        for port, net in self.outputs.items():
            self.loads[net].append(("", port))


def is_output_pin(pin):
    return re.match(r"dout[01]\[", pin) is not None


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    for kind, msb, lsb, name in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text):
        name = name.lstrip("\\")
        bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)] if msb else [name]
        widths[name] = bits
        for bit in bits:
            (netlist.inputs if kind == "input" else netlist.outputs)[bit] = bit
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.DOTALL):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
            terms = split_expression(expression.strip())
            if len(terms) == 1:
                pins[pin] = terms[0]
            else:
                for index, term in enumerate(reversed(terms)):
                    pins[f"{pin}[{index}]"] = term
        netlist.insts[name.lstrip("\\")] = (master, pins)
    for target, source in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        raise ValueError(f"{path}: assign {target} = {source} is not read")
    return netlist


def split_expression(expression):
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    terms = []
    for part in parts:
        if part == "":
            terms.append(None)
        elif re.fullmatch(r"1'[bh]0", part):
            terms.append("'0")
        elif re.fullmatch(r"1'[bh]1", part):
            terms.append("'1")
        elif re.fullmatch(r"\d+'[bh][01x]+", part):
            raise ValueError(f"constant {part} wider than a bit")
        else:
            terms.append(part.lstrip("\\").strip())
    return terms


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_database(path):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    netlist = Netlist()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs[plain(bterm.getName())] = plain(net.getName())
        else:
            netlist.outputs[plain(bterm.getName())] = plain(net.getName())
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = plain(net.getName())
            netlist.original[plain(net.getName())] = net.getName()
        if not pins:
            continue
        name = plain(inst.getName())
        netlist.original[name] = inst.getName()
        netlist.insts[name] = (inst.getMaster().getName(), pins)
        box = inst.getBBox()
        netlist.location[name] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    return netlist


# SIMULATION
def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def random_value(key):
    generator = random.Random(key)
    even = generator.getrandbits(BLOCK)
    low = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
    high = generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK)
    return even | (low << BLOCK) | (high << 2 * BLOCK)


SOURCES = {}


def source_bit(key):
    if key not in SOURCES:
        SOURCES[key] = 1 << len(SOURCES)
    return SOURCES[key]


class Simulation:
    """Signatures of every net, from random values at ports, register and macro
    outputs, and each net's support: the set of those sources, as a bit mask."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {"'0": 0, "'1": MASK, None: 0}
        self.supports = {"'0": 0, "'1": 0, None: 0}

    def is_state(self, master):
        cell = self.library.get(master)
        return cell is None or cell["state"]

    def source_value(self, inst, pin):
        key = register_key(inst)
        if pin == "Q_N":
            return ~random_value(f"{key}/Q") & MASK, source_bit(f"{key}/Q")
        return random_value(f"{key}/{pin}"), source_bit(f"{key}/{pin}")

    def support(self, net):
        self.value(net)
        return self.supports[net]

    def port_value(self, port):
        return random_value(f"port/{port}")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                self.supports[current] = 0
                stack.pop()
                continue
            inst, pin = source
            if inst == "":
                self.values[current] = self.port_value(pin)
                self.supports[current] = source_bit(f"port/{pin}")
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            if self.is_state(master):
                self.values[current], self.supports[current] = self.source_value(inst, pin)
                stack.pop()
                continue
            cell = self.library[master]
            inputs = [pins.get(p) for p, (d, _) in cell["pins"].items() if d == "input"]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[pins.get(p)] for p, (d, _) in cell["pins"].items() if d == "input"}
            support = 0
            for input_net in inputs:
                support |= self.supports[input_net]
            for out_pin, function in cell["functions"].items():
                out_net = pins.get(out_pin)
                if out_net is not None:
                    self.values[out_net] = function(values)
                    self.supports[out_net] = support
            if current not in self.values:
                self.values[current] = 0
                self.supports[current] = 0
            stack.pop()
        return self.values[net]


def endpoints(netlist, library):
    """Every input of a register, clock gate or macro, and every output port, by key."""
    points = {}
    for name, (master, pins) in netlist.insts.items():
        cell = library.get(master)
        if cell is not None and not cell["state"]:
            continue
        key = register_key(name)
        for pin, net in pins.items():
            direction = cell["pins"][pin][0] if cell and pin in cell["pins"] else ("output" if is_output_pin(pin) else "input")
            if direction == "output":
                continue
            if "sdf" in master and pin in SCAN_PINS or re.fullmatch(r"CLK|clk\d", pin):
                continue
            points[(key, pin)] = (name, net)
    for port, net in netlist.outputs.items():
        if not port.startswith("scan_out"):
            points[("port", port)] = ("", net)
    return points


def toggles(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


# RECTIFICATION
class Patch:
    def __init__(self, base, base_sim, new, new_sim, library, anchor):
        self.base = base
        self.base_sim = base_sim
        self.new = new
        self.new_sim = new_sim
        self.library = library
        self.anchor = anchor
        self.gates = []                # (name, master, {pin: net})
        self.flops = []                # (name, master, {pin: net})
        self.connections = []          # (inst, pin, net)
        self.mapped = {}               # new net -> base or created net
        self.count = 0
        self.excluded = set()          # base nets whose function the patch changes
        self.by_value = defaultdict(list)
        for net in base.driver:
            self.by_value[base_sim.value(net)].append(net)
        self.clock_values = {random_value(f"port/{port}") for port in base.inputs if port.startswith("clk_")}

    def net_location(self, net):
        inst, _ = self.base.driver.get(net, ("", ""))
        return self.base.location.get(inst)

    def nearest(self, candidates, anchor):
        def distance(net):
            place = self.net_location(net)
            if place is None or anchor is None:
                return math.inf
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return min(candidates, key=lambda net: (distance(net), net))

    def usable(self, net):
        if net in self.excluded:
            return False
        if self.base.driver[net][0] == "":
            return False
        if any(inst == "" for inst, _ in self.base.loads.get(net, [])):
            return False
        return True

    def new_name(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

    def map_net(self, net, anchor):
        """A base net with the new net's function, or a copy of its driving cone."""
        if net in self.mapped:
            return self.mapped[net]
        if net in ("'0", "'1"):
            value = 0 if net == "'0" else MASK
            ties = [n for n in self.by_value.get(value, []) if self.usable(n)
                    and "conb" in self.base.insts[self.base.driver[n][0]][0]]
            if not ties:
                raise ValueError("no tie cell to take a constant from")
            self.mapped[net] = self.nearest(ties, anchor)
            return self.mapped[net]
        value = self.new_sim.value(net)
        inst, pin = self.new.driver[net]
        source = inst == "" or self.new_sim.is_state(self.new.insts[inst][0])
        if value not in self.clock_values and (source or toggles(value) >= MIN_TOGGLES):
            support = self.new_sim.support(net)
            candidates = [n for n in self.by_value.get(value, [])
                          if self.usable(n) and self.base_sim.support(n) == support]
            if candidates:
                self.mapped[net] = self.nearest(candidates, anchor)
                return self.mapped[net]
        if source:
            if inst != "" and inst in self.new_registers:
                return self.mapped.setdefault(net, escaped(register_key(inst)))
            raise ValueError(f"{net}: source {inst}/{pin} has no net in the database")
        master, pins = self.new.insts[inst]
        cell = self.library[master]
        if re.search(r"__(clk)?buf_", master):
            self.mapped[net] = self.map_net(pins["A"], anchor)
            return self.mapped[net]
        created = {}
        name = self.new_name("gate")
        for out_pin in cell["functions"]:
            if pins.get(out_pin) is not None:
                out_net = self.new_name("net")
                created[out_pin] = out_net
                self.mapped[pins[out_pin]] = out_net
        for in_pin, (direction, _) in cell["pins"].items():
            if direction == "input":
                created[in_pin] = self.map_net(pins.get(in_pin, "'0"), anchor)
        self.gates.append((name, master, created))
        return self.mapped[net]


def fanout_region(netlist, simulation, net):
    """Cells reached from a net through logic, in order, and the endpoints reached."""
    order, seen, reached = [], set(), set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for inst, pin in netlist.loads.get(current, []):
            if inst == "" or simulation.is_state(netlist.insts[inst][0]):
                reached.add((inst, pin))
                continue
            if inst in seen:
                continue
            seen.add(inst)
            order.append(inst)
            master, pins = netlist.insts[inst]
            for out_pin in simulation.library[master]["functions"]:
                if pins.get(out_pin) is not None:
                    frontier.append(pins[out_pin])
    return order, reached


def topological(netlist, simulation, cells):
    inside = set(cells)
    placed, order = set(), []
    def visit(inst):
        stack = [(inst, False)]
        while stack:
            current, done = stack.pop()
            if done:
                if current not in placed:
                    placed.add(current)
                    order.append(current)
                continue
            if current in placed:
                continue
            stack.append((current, True))
            master, pins = netlist.insts[current]
            for pin, (direction, _) in simulation.library[master]["pins"].items():
                if direction == "input":
                    source = netlist.driver.get(pins.get(pin), ("", ""))[0]
                    if source in inside and source not in placed:
                        stack.append((source, False))
    for inst in cells:
        visit(inst)
    return order


def resimulate(netlist, simulation, order, cut, forced):
    """Values and supports of a region again, with the cell inputs of a cut forced."""
    values, supports = {}, {}
    pins_cut = set(cut)
    for inst in order:
        master, pins = netlist.insts[inst]
        cell = simulation.library[master]
        inputs = {}
        support = 0
        for pin, (direction, _) in cell["pins"].items():
            if direction != "input":
                continue
            net = pins.get(pin)
            if (inst, pin) in pins_cut:
                inputs[pin], net_support = forced[(inst, pin)] if isinstance(forced, dict) else forced
            elif net in values:
                inputs[pin], net_support = values[net], supports[net]
            else:
                inputs[pin], net_support = simulation.value(net), simulation.support(net)
            support |= net_support
        for out_pin, function in cell["functions"].items():
            if pins.get(out_pin) is not None:
                values[pins[out_pin]] = function(inputs)
                supports[pins[out_pin]] = support
    return values, supports


def reach_masks(netlist, simulation, nets, bits):
    """Endpoints reached from each net through logic, as a bit mask. An endpoint
    without a bit (an output port) sets bit 0."""
    masks = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in masks:
                stack.pop()
                continue
            mask = 0
            waiting = []
            for inst, pin in netlist.loads.get(net, []):
                if inst == "" or simulation.is_state(netlist.insts[inst][0]):
                    mask |= bits.get((inst, pin), 1)
                    continue
                master, pins = netlist.insts[inst]
                for out_pin in simulation.library[master]["functions"]:
                    out = pins.get(out_pin)
                    if out is None:
                        continue
                    if out in masks:
                        mask |= masks[out]
                    else:
                        waiting.append(out)
            if waiting:
                stack.extend(waiting)
                continue
            masks[net] = mask
            stack.pop()
    return masks


# PROOF
# Random patterns rarely reach a change that needs seven losses in a row, so each
# substitution is proved with Yosys before it is taken: the base's cones with the
# cut fed by the new function, against the new netlist's cones, from shared sources.
def identifier(text):
    return "\\" + text.replace(" ", "_") + " "


class ConeWriter:
    """Verilog assigns for the logic before some nets, back to shared sources."""

    def __init__(self, netlist, simulation, prefix, cuts=None):
        self.netlist = netlist
        self.simulation = simulation
        self.prefix = prefix
        self.cuts = cuts or {}     # (inst, pin) -> Verilog name
        self.lines = []
        self.sources = set()
        self.done = set()

    def source_name(self, net):
        inst, pin = self.netlist.driver.get(net, ("", None))
        if pin is None:
            return None
        if inst == "":
            return f"port/{pin}"
        if self.simulation.is_state(self.netlist.insts[inst][0]):
            return f"{register_key(inst)}/{'Q' if pin == 'Q_N' else pin}"
        return None

    def net(self, net):
        if net in ("'0", "'1", None):
            return "1'b1" if net == "'1" else "1'b0"
        name = identifier(f"{self.prefix}{net}")
        if name in self.done:
            return name
        self.done.add(name)
        stack = [net]
        while stack:
            current = stack[-1]
            current_name = identifier(f"{self.prefix}{current}")
            source = self.source_name(current)
            if source is not None:
                self.sources.add(source)
                pin = self.netlist.driver[current][1]
                self.lines.append(f"  assign {current_name} = {'~' if pin == 'Q_N' else ''}{identifier('s/' + source)};")
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.lines.append(f"  assign {current_name} = 1'b0;")
                stack.pop()
                continue
            inst, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            cell = self.simulation.library[master]
            names = {}
            waiting = []
            for pin, (direction, _) in cell["pins"].items():
                if direction != "input":
                    continue
                input_net = pins.get(pin)
                if (inst, pin) in self.cuts:
                    names[pin] = self.cuts[(inst, pin)]
                elif input_net in ("'0", "'1", None):
                    names[pin] = "1'b1" if input_net == "'1" else "1'b0"
                else:
                    input_name = identifier(f"{self.prefix}{input_net}")
                    names[pin] = input_name
                    if input_name not in self.done:
                        self.done.add(input_name)
                        waiting.append(input_net)
            if waiting:
                stack.extend(waiting)
                continue
            function = cell["pins"][out_pin][1].strip()
            if function in ("0", "1"):
                expression = f"1'b{function}"
            else:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names[m[1]], expression)
            self.lines.append(f"  assign {current_name} = {expression};")
            stack.pop()
        return name


def prove(base, base_sim, new, new_sim, pairs, substitutions, work):
    """Proves that each base endpoint net, with the substitutions, equals its new
    netlist net. pairs: (base net, new net)."""
    helper = ConeWriter(new, new_sim, "n/")
    cuts = {}
    for cut, (new_net, inverted) in substitutions:
        source = helper.net(new_net)
        if inverted:
            inverse = identifier(f"inverse/{new_net}")
            if inverse not in helper.done:
                helper.done.add(inverse)
                helper.lines.append(f"  assign {inverse} = ~{source};")
            source = inverse
        for pin in cut:
            cuts[pin] = source
    gate = ConeWriter(base, base_sim, "b/", cuts)
    gate.done = set(helper.done)
    gate.lines = helper.lines
    gate.sources = helper.sources
    gold = ConeWriter(new, new_sim, "g/")
    gate_outputs = [gate.net(base_net) for base_net, _ in pairs]
    gold_outputs = [gold.net(new_net) for _, new_net in pairs]
    sources = sorted(gate.sources | gold.sources)
    ports = [identifier("s/" + source) for source in sources]

    def module(name, writer, outputs):
        lines = [f"module {name} ({', '.join(ports + ['result'])});"]
        lines += [f"  input {port};" for port in ports]
        lines.append(f"  output [{len(outputs) - 1}:0] result;")
        wires = sorted({line.split()[1] + " " for line in writer.lines if line.startswith("  assign ")})
        lines += [f"  wire {wire};" for wire in wires]
        lines += writer.lines
        lines.append(f"  assign result = {{{', '.join(reversed(outputs))}}};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "cones.v")
    with open(path, "w") as stream:
        stream.write(module("gold", gold, gold_outputs))
        stream.write(module("gate", gate, gate_outputs))
    script = (f"read_verilog {path}; proc; opt_clean; miter -equiv -flatten -make_assert gold gate miter; "
              "hierarchy -top miter; sat -verify -prove-asserts -set-init-zero -show-inputs -timeout 600 miter")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    with open(os.path.join(work, "proof.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode == 0:
        return True, None
    pattern = {key: int(bit) for key, bit in re.findall(r"^\s+\\in_s/(\S+)\s+\d+\s+\S+\s+([01])\s*$", result.stdout, re.M)}
    return False, pattern or None


class PatternSimulation(Simulation):
    """One pattern (a proof's counterexample) in every bit."""

    def __init__(self, netlist, library, pattern):
        super().__init__(netlist, library)
        self.pattern = pattern

    def source_value(self, inst, pin):
        key = register_key(inst)
        bit = self.pattern.get(f"{key}/Q" if pin == "Q_N" else f"{key}/{pin}", 0)
        value = MASK if bit else 0
        return (~value & MASK if pin == "Q_N" else value), 0

    def port_value(self, port):
        return MASK if self.pattern.get(f"port/{port}", 0) else 0


# HOST SLOT AT ITS SOURCE
# Synthesis merged the logic behind the slot announcement into fetch and the
# scheduler, which read the announcement gate's two inputs directly. Their cells
# take a pair of new inputs whose NOR is the new slot, and the announcement's own
# loads in that logic take the new slot itself.
BUFFER = re.compile(r"__(clkbuf|buf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(clk)?inv_\d+$")


def buffer_root(netlist, net):
    inverted = False
    while True:
        inst, _ = netlist.driver.get(net, ("", ""))
        if inst == "" or not BUFFER.search(netlist.insts[inst][0]):
            return net, inverted
        master, pins = netlist.insts[inst]
        inverted ^= bool(INVERTER.search(master))
        net = pins["A"]


def buffer_loads(netlist, net):
    """Loads of a net through its buffers and inverters: (inst, pin, inverted)."""
    loads = []
    frontier = [(net, False)]
    while frontier:
        current, inverted = frontier.pop()
        for inst, pin in netlist.loads.get(current, []):
            master = netlist.insts[inst][0] if inst else ""
            if BUFFER.search(master):
                output = netlist.insts[inst][1].get("Y" if INVERTER.search(master) else "X")
                if output is not None:
                    frontier.append((output, inverted ^ bool(INVERTER.search(master))))
            else:
                loads.append((inst, pin, inverted))
    return loads


def collapse(netlist, net, cuts):
    """Cuts move to the input of a buffer or inverter whose every load is cut
    alike, so the tree keeps its buffers and no cell is left without loads."""
    for inst, pin in list(netlist.loads.get(net, [])):
        master = netlist.insts[inst][0] if inst else ""
        if not BUFFER.search(master):
            continue
        invert = bool(INVERTER.search(master))
        output = netlist.insts[inst][1].get("Y" if invert else "X")
        collapse(netlist, output, cuts)
        loads = netlist.loads.get(output, [])
        entries = {cuts.get(load) for load in loads}
        if loads and len(entries) == 1 and None not in entries:
            kind, inverted = entries.pop()
            for load in loads:
                del cuts[load]
            cuts[(inst, pin)] = (kind, inverted ^ invert)


def slot_at_source(base, base_sim, new, new_sim, library, register, changed, base_points, new_points,
                   bits, target, new_sources, work, prior, reached, select=None, rounds=6, share=8):
    if (register, "D") not in base_points:
        print(f"slot: no register {register} in the database")
        return None
    announcement = base_points[(register, "D")][1]
    announcer, announce_inverted = buffer_root(base, announcement)
    inst, _ = base.driver[announcer]
    master, pins = base.insts[inst]
    if not re.search(r"__nor[234]_\d+$", master) or announce_inverted:
        print(f"slot: the announcement {announcement} comes from {master}, not a NOR")
        return None
    sides = [side for side in "ABCD" if side in pins]
    print(f"slot: announcement {announcer} = nor({', '.join(pins[side] for side in sides)}) at {inst}")

    # One input's tree takes the inverse of the new slot and the others a 0, so the
    # NOR's function becomes the slot. Synthesis may have folded any of the inputs
    # into other gates, so each is tried in turn, the last first.
    for slot_side in reversed(sides):
        found = slot_with_side(base, base_sim, new, new_sim, library, register, changed, base_points, new_points,
                               bits, target, new_sources, work, prior, reached, select, rounds, share,
                               announcer, inst, pins, sides, slot_side)
        if found:
            return found
    return None


def slot_with_side(base, base_sim, new, new_sim, library, register, changed, base_points, new_points,
                   bits, target, new_sources, work, prior, reached, select, rounds, share,
                   announcer, inst, pins, sides, slot_side):
    print(f"slot: input {slot_side} takes the inverse of the new slot")
    masks = {}

    def reach(load_inst, load_pin):
        if load_inst == "":
            return 1
        load_master, load_pins = base.insts[load_inst]
        if base_sim.is_state(load_master):
            return bits.get((load_inst, load_pin), 1)
        mask = 0
        for out_pin in library[load_master]["functions"]:
            out = load_pins.get(out_pin)
            if out is not None:
                if out not in masks:
                    masks.update(reach_masks(base, base_sim, [out], bits))
                mask |= masks[out]
        return mask

    # The endpoints that read the announcement, other than the slot register
    changed_mask = 0
    for point in changed:
        changed_mask |= bits.get((base_points[point][0], point[1]), 0)
    slot_loads = [load for load in buffer_loads(base, announcer) if load[:2] != (base_points[(register, "D")][0], "D")]
    slot_mask = 0
    for load_inst, load_pin, _ in slot_loads:
        slot_mask |= reach(load_inst, load_pin)
    slot_mask &= changed_mask
    slot_points = {point for point in changed if bits.get((base_points[point][0], point[1]), 0) & slot_mask}
    print(f"slot: {len(slot_points)} changed endpoints read the announcement")
    reached.update(slot_points)

    # Cell inputs on the NOR's inputs, through their buffer trees, that reach only
    # those endpoints. Each gets a constant 0 (input A) or the inverse of the new
    # slot (input B), in the polarity of its tree.
    cuts = {}                          # (inst, pin) -> (kind, inverted)
    mixed = []
    for side in sides:
        kind = "slot_inverse" if side == slot_side else "low"
        root, side_inverted = buffer_root(base, pins[side])
        for load_inst, load_pin, inverted in buffer_loads(base, root):
            if load_inst == inst:
                continue
            mask = reach(load_inst, load_pin)
            if mask & slot_mask == 0:
                continue
            if mask & ~slot_mask:
                mixed.append(f"{load_inst}/{load_pin}")
                continue
            cuts[(load_inst, load_pin)] = (kind, inverted ^ side_inverted)
    for load_inst, load_pin, inverted in slot_loads:
        cuts[(load_inst, load_pin)] = ("slot", inverted)
    for net in [announcer] + [buffer_root(base, pins[side])[0] for side in sides]:
        collapse(base, net, cuts)
    if mixed:
        print(f"slot: {len(mixed)} inputs also reach other endpoints and keep their nets: {', '.join(mixed)}")

    # The new slot, found by function: the net of the new netlist that, put in
    # place, gives every such endpoint its new function
    region = []
    for load_inst, _ in cuts:
        region.append(load_inst)
        load_master, load_pins = base.insts[load_inst]
        for out_pin in library[load_master]["functions"]:
            if load_pins.get(out_pin) is not None:
                region += fanout_region(base, base_sim, load_pins[out_pin])[0]
    region = topological(base, base_sim, list(dict.fromkeys(region)))
    cone = set()
    frontier = [new_points[point][1] for point in slot_points]
    while frontier:
        net = frontier.pop()
        if net in cone or net is None or net.startswith("'"):
            continue
        cone.add(net)
        driver, _ = new.driver.get(net, ("", ""))
        if driver == "" or new_sim.is_state(new.insts[driver][0]):
            continue
        driver_master, driver_pins = new.insts[driver]
        frontier.extend(driver_pins.get(p) for p, (d, _) in library[driver_master]["pins"].items() if d == "input")
    candidates = sorted((net for net in cone if new_sim.support(net) & new_sources),
                        key=lambda net: (bin(new_sim.support(net)).count("1"), net))

    def forced(value, support):
        result = {}
        for pin, (kind, inverted) in cuts.items():
            if kind == "low":
                result[pin] = (MASK if inverted else 0, 0)
            elif kind == "slot":
                result[pin] = ((~value & MASK) if inverted else value, support)
            else:
                result[pin] = (value if inverted else (~value & MASK), support)
        return result

    # ARBITER SELECT AT ITS SOURCE
    # E's decisions read the arbiter's select, so most of these endpoints also see
    # its change. The register behind the select is read only through it, so each
    # of its loads takes the new select, which implies the host's enable.
    select_cuts = {}                   # (inst, pin) -> inverted
    select_points = set()
    select_candidates = []
    select_cell = base_points.get((select, "D"), (None,))[0] if select else None
    if select_cell:
        select_mask = 0
        for load_inst, load_pin, inverted in buffer_loads(base, base.insts[select_cell][1]["Q"]):
            if load_inst == "" or base_sim.is_state(base.insts[load_inst][0]):
                continue
            select_cuts[(load_inst, load_pin)] = inverted
            select_mask |= reach(load_inst, load_pin)
        if select_mask & 1:
            print(f"slot: the select register {select} reaches an output port")
            return None
        select_points = {point for point in base_points
                         if bits.get((base_points[point][0], point[1]), 0) & select_mask}
        print(f"slot: select {select}, {len(select_cuts)} inputs, {len(select_points & set(changed))} "
              f"changed and {len(select_points - set(changed))} unchanged endpoints behind them")
        for load_inst, _ in select_cuts:
            region.append(load_inst)
            load_master, load_pins = base.insts[load_inst]
            for out_pin in library[load_master]["functions"]:
                if load_pins.get(out_pin) is not None:
                    region += fanout_region(base, base_sim, load_pins[out_pin])[0]
        region = topological(base, base_sim, list(dict.fromkeys(region)))
        cone = set()
        frontier = [new_points[point][1] for point in select_points & set(changed)]
        while frontier:
            net = frontier.pop()
            if net in cone or net is None or net.startswith("'"):
                continue
            cone.add(net)
            driver, _ = new.driver.get(net, ("", ""))
            if driver == "" or new_sim.is_state(new.insts[driver][0]):
                continue
            driver_master, driver_pins = new.insts[driver]
            frontier.extend(driver_pins.get(p) for p, (d, _) in library[driver_master]["pins"].items() if d == "input")
        select_candidates = sorted((net for net in cone if new_sim.support(net) & new_sources),
                                   key=lambda net: (bin(new_sim.support(net)).count("1"), net))[:400]
    proof_points = slot_points | select_points

    def pin_values(slot, chosen):
        """Cut inputs for a slot and a select, each (net, inverted)."""
        slot_value = new_sim.value(slot[0])
        slot_value = ~slot_value & MASK if slot[1] else slot_value
        result = forced(slot_value, new_sim.support(slot[0]))
        if chosen:
            value = new_sim.value(chosen[0])
            value = ~value & MASK if chosen[1] else value
            for pin, inverted in select_cuts.items():
                result[pin] = ((~value & MASK) if inverted else value, new_sim.support(chosen[0]))
        return result

    def agreeing(pins_forced, points):
        values, supports = resimulate(base, base_sim, region, tuple(pins_forced), pins_forced)
        for point in points:
            net = base_points[point][1]
            if (values.get(net, base_sim.value(net)), supports.get(net, base_sim.support(net)) & new_sources) \
                    != target[f"{base_points[point][0]}/{point[1]}"]:
                return None
        return values, supports

    # Signatures miss the rare patterns where a near miss differs from the new slot
    # or select, so each proof's counterexample gives the pairs of slot and select
    # values that suit it, and later choices must fit every such pattern.
    patterns = []

    def fits(slot, chosen):
        for new_pattern, allowed in patterns:
            slot_bit = (new_pattern.value(slot[0]) & 1) ^ slot[1]
            select_bit = (new_pattern.value(chosen[0]) & 1) ^ chosen[1] if chosen else 0
            if (slot_bit, select_bit) not in allowed:
                return False
        return True

    def choose():
        for net in candidates[:400]:
            for inverted in (False, True):
                slot = (net, inverted)
                if any(((new_pattern.value(net) & 1) ^ inverted) not in {pair[0] for pair in allowed}
                       for new_pattern, allowed in patterns):
                    continue
                if agreeing(pin_values(slot, None), slot_points - select_points) is None:
                    continue
                if not select_cuts:
                    found = agreeing(pin_values(slot, None), proof_points)
                    if found:
                        return slot, None, found
                    continue
                for other in select_candidates:
                    for flip in (False, True):
                        chosen = (other, flip)
                        if not fits(slot, chosen):
                            continue
                        found = agreeing(pin_values(slot, chosen), proof_points)
                        if found:
                            return slot, chosen, found
        return None

    checking = set(proof_points)
    for round_index in range(rounds):
        choice = choose()
        if choice is None:
            print(f"slot: no nets of the new netlist give the endpoints their function "
                  f"({len(candidates)} for the slot, {len(select_candidates)} for the select)")
            return None
        slot, chosen, (values, supports) = choice
        print(f"slot: new slot {'~' if slot[1] else ''}{slot[0]} ({bin(new_sim.support(slot[0])).count('1')} sources)"
              + (f", new select {'~' if chosen[1] else ''}{chosen[0]} ({bin(new_sim.support(chosen[0])).count('1')} sources)"
                 if chosen else ""), flush=True)
        substitutions = []
        for kind, inverted in sorted(set(cuts.values())):
            group = tuple(sorted(pin for pin, entry in cuts.items() if entry == (kind, inverted)))
            if kind == "low":
                substitutions.append((group, ("'1" if inverted else "'0", False)))
            elif kind == "slot":
                substitutions.append((group, (slot[0], slot[1] ^ inverted)))
            else:
                substitutions.append((group, (slot[0], not (slot[1] ^ inverted))))
        for inverted in sorted(set(select_cuts.values())):
            group = tuple(sorted(pin for pin, entry in select_cuts.items() if entry == inverted))
            substitutions.append((group, (chosen[0], chosen[1] ^ inverted)))

        pairs = [(base_points[point][1], new_points[point][1]) for point in sorted(checking)]
        started = time.monotonic()
        proved, pattern = prove(base, base_sim, new, new_sim, pairs, prior + substitutions,
                                os.path.join(work, f"slot_{len(prior)}_{round_index}"))
        print(f"slot: proof of {len(pairs)} endpoints {'passed' if proved else 'failed'} "
              f"in {time.monotonic() - started:.0f} s", flush=True)
        if proved:
            for group, (net, inverted) in substitutions:
                print(f"slot: {describe(group)} take {'the inverse of ' if inverted else ''}{net}")
            break
        if not pattern:
            return None

        # The counterexample, with every pair of slot and select values
        base_pattern = PatternSimulation(base, library, pattern)
        new_pattern = PatternSimulation(new, library, pattern)
        failing = {}
        for slot_bit in (0, 1):
            for select_bit in ((0, 1) if select_cuts else (0,)):
                pattern_cuts = {}
                for pin, (kind, inverted) in cuts.items():
                    bit = {"low": 0, "slot": slot_bit, "slot_inverse": 1 - slot_bit}[kind] ^ inverted
                    pattern_cuts[pin] = (MASK if bit else 0, 0)
                for pin, inverted in select_cuts.items():
                    pattern_cuts[pin] = (MASK if select_bit ^ inverted else 0, 0)
                pattern_values, _ = resimulate(base, base_pattern, region, tuple(pattern_cuts), pattern_cuts)
                failing[(slot_bit, select_bit)] = {
                    point for point in checking
                    if pattern_values.get(base_points[point][1], base_pattern.value(base_points[point][1])) & 1
                    != new_pattern.value(new_points[point][1]) & 1}
        allowed = {bits_pair for bits_pair, points in failing.items() if not points}
        current = ((new_pattern.value(slot[0]) & 1) ^ slot[1],
                   (new_pattern.value(chosen[0]) & 1) ^ chosen[1] if chosen else 0)
        names = sorted(f"{base_points[point][0]}/{point[1]}" for point in failing[current])
        print(f"slot: counterexample with slot {current[0]}, select {current[1]}, announcement "
              f"{base_pattern.value(announcer) & 1}, fails {len(names)} endpoints: {', '.join(names[:6])}; "
              f"values that suit it: {sorted(allowed) or 'none'}", flush=True)
        if allowed:
            patterns.append((new_pattern, allowed))
            continue
        dropped = failing[current]
        checking -= dropped
        if not dropped or dropped - set(changed) or len(checking) * share < len(proof_points) * (share - 1):
            return None
    else:
        return None

    # SLOT REGISTER
    # The slot register's next state is the announcement or the new slot, so the
    # announcement gate keeps its load through an OR and no cell of it is removed.
    register_inst, _ = base_points[(register, "D")]
    new_register_net = new_points[(register, "D")][1]
    slot_value = new_sim.value(slot[0])
    slot_value = ~slot_value & MASK if slot[1] else slot_value
    register_gate = None
    if (register, "D") in changed and new_sim.value(new_register_net) == base_sim.value(announcer) | slot_value:
        base.insts["eco_slot_or"] = ("sky130_fd_sc_hd__or2_1", {"A": announcer, "B": "'0", "X": "eco_slot_next"})
        base.driver["eco_slot_next"] = ("eco_slot_or", "X")
        proved, _ = prove(base, base_sim, new, new_sim, [("eco_slot_next", new_register_net)],
                          prior + substitutions + [((("eco_slot_or", "B"),), slot)],
                          os.path.join(work, f"slot_{len(prior)}_register"))
        del base.insts["eco_slot_or"], base.driver["eco_slot_next"]
        print(f"slot: {register}/D as the OR of {announcer} and the new slot: {'proved' if proved else 'refuted'}")
        if proved:
            register_gate = (register_inst, announcer, slot)
            checking.add((register, "D"))
    return substitutions, checking & set(changed), values, supports, register_gate


def select_at_source(base, base_sim, new, new_sim, library, register, changed, base_points, new_points,
                     bits, target, new_sources, work, prior):
    """Every load of a select register, through its buffers, takes one net of the
    new netlist, found by function and proved on every endpoint behind it."""
    if (register, "D") not in base_points:
        print(f"select: no register {register} in the database")
        return None
    select_cell = base_points[(register, "D")][0]
    select_cuts = {}
    select_mask = 0
    masks = {}
    for load_inst, load_pin, inverted in buffer_loads(base, base.insts[select_cell][1]["Q"]):
        if load_inst != "" and base_sim.is_state(base.insts[load_inst][0]) and load_pin in SCAN_PINS:
            continue
        if load_inst == "" or base_sim.is_state(base.insts[load_inst][0]):
            print(f"select: {register} reaches {load_inst or 'port'}/{load_pin} directly")
            return None
        select_cuts[(load_inst, load_pin)] = inverted
        load_master, load_pins = base.insts[load_inst]
        for out_pin in library[load_master]["functions"]:
            out = load_pins.get(out_pin)
            if out is not None:
                if out not in masks:
                    masks.update(reach_masks(base, base_sim, [out], bits))
                select_mask |= masks[out]
    if select_mask & 1:
        print(f"select: {register} reaches an output port")
        return None
    points = {point for point in base_points if bits.get((base_points[point][0], point[1]), 0) & select_mask}
    print(f"select: {register}, {len(select_cuts)} inputs, {len(points & set(changed))} changed and "
          f"{len(points - set(changed))} unchanged endpoints behind them")
    region = []
    for load_inst, _ in select_cuts:
        region.append(load_inst)
        load_master, load_pins = base.insts[load_inst]
        for out_pin in library[load_master]["functions"]:
            if load_pins.get(out_pin) is not None:
                region += fanout_region(base, base_sim, load_pins[out_pin])[0]
    region = topological(base, base_sim, list(dict.fromkeys(region)))
    cone = set()
    frontier = [new_points[point][1] for point in points & set(changed)]
    while frontier:
        net = frontier.pop()
        if net in cone or net is None or net.startswith("'"):
            continue
        cone.add(net)
        driver, _ = new.driver.get(net, ("", ""))
        if driver == "" or new_sim.is_state(new.insts[driver][0]):
            continue
        driver_master, driver_pins = new.insts[driver]
        frontier.extend(driver_pins.get(p) for p, (d, _) in library[driver_master]["pins"].items() if d == "input")
    candidates = sorted((net for net in cone if new_sim.support(net) & new_sources),
                        key=lambda net: (bin(new_sim.support(net)).count("1"), net))[:400]
    for net in candidates:
        for flip in (False, True):
            value = new_sim.value(net)
            value = ~value & MASK if flip else value
            forced = {pin: ((~value & MASK) if inverted else value, new_sim.support(net))
                      for pin, inverted in select_cuts.items()}
            values, supports = resimulate(base, base_sim, region, tuple(forced), forced)
            if any((values.get(base_points[point][1], base_sim.value(base_points[point][1])),
                    supports.get(base_points[point][1], base_sim.support(base_points[point][1])) & new_sources)
                   != target[f"{base_points[point][0]}/{point[1]}"] for point in points):
                continue
            substitutions = []
            for inverted in sorted(set(select_cuts.values())):
                group = tuple(sorted(pin for pin, entry in select_cuts.items() if entry == inverted))
                substitutions.append((group, (net, flip ^ inverted)))
            pairs = [(base_points[point][1], new_points[point][1]) for point in sorted(points)]
            started = time.monotonic()
            proved, _ = prove(base, base_sim, new, new_sim, pairs, prior + substitutions,
                              os.path.join(work, f"select_{len(prior)}_{net}_{int(flip)}"))
            print(f"select: {'~' if flip else ''}{net}, proof of {len(pairs)} endpoints "
                  f"{'passed' if proved else 'failed'} in {time.monotonic() - started:.0f} s", flush=True)
            if proved:
                for group, (chosen, inverted) in substitutions:
                    print(f"select: {describe(group)} take {'the inverse of ' if inverted else ''}{chosen}")
                return substitutions, points & set(changed), values, supports
    print(f"select: no net of the new netlist gives the endpoints behind {register} their function")
    return None


def describe(cut):
    return ", ".join(f"{inst}/{pin}" for inst, pin in cut)


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    parser = argparse.ArgumentParser(prog="eco_patch.py")
    parser.add_argument("--db", required=True, help="the base revision's database")
    parser.add_argument("--netlist", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--patch", required=True, help="edits for the ECO stage, one a line")
    parser.add_argument("--anchor", nargs=2, type=float, required=True, help="where new registers go, um")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--work", default="build/eco_patch", help="folder for the proofs")
    parser.add_argument("--trace", action="store_true", help="print every cut tried")
    parser.add_argument("--rounds", type=int, default=20, help="proofs for one replacement")
    parser.add_argument("--share", type=int, default=8, help="a replacement must fix one in this many endpoints")
    parser.add_argument("--cuts", type=int, default=3000, help="cuts ranked for each substitution")
    parser.add_argument("--misses", type=int, default=20, help="cuts tried for one set of endpoints")
    parser.add_argument("--slot", default="u_lsu.host_d_q", help="register of the host slot announcement, or empty")
    parser.add_argument("--select", default="u_lsu.host_e_q", help="register read only through the arbiter's select")
    parser.add_argument("--row-select", default="u_lsu.host_select_q",
                        help="register read only through the select of the lane row and data, or empty")
    parser.add_argument("--minutes", type=float, default=10, help="time for the search of substitutions")
    options = parser.parse_args(arguments)
    sys.setrecursionlimit(100000)
    started = time.monotonic()

    library = read_liberty(options.liberty)
    base = read_database(options.db)
    base.index(library)
    new = read_verilog(options.netlist)
    new.index(library)
    base_sim = Simulation(base, library)
    new_sim = Simulation(new, library)
    print(f"base {len(base.insts)} cells, new netlist {len(new.insts)} cells")

    # RENAMED REGISTERS
    # Synthesis keeps one name for registers of one function (m_thread,
    # redirect_thread and trap_thread all take e_thread), and the name kept can
    # differ between the two netlists. A database register that the new netlist
    # lacks takes the name of a new-only register whose D input has the same
    # signature.
    base_keys = {register_key(name): name for name, (master, _) in base.insts.items() if base_sim.is_state(master)}
    new_keys = {register_key(name): name for name, (master, _) in new.insts.items() if new_sim.is_state(master)}
    by_input = defaultdict(list)
    for key in sorted(set(new_keys) - set(base_keys)):
        net = new.insts[new_keys[key]][1].get("D")
        if net is not None:
            by_input[(new_sim.value(net), new.insts[new_keys[key]][0].replace("sdf", "df"))].append(key)
    renamed = {}
    for key in sorted(set(base_keys) - set(new_keys)):
        master, pins = base.insts[base_keys[key]]
        if pins.get("D") is None or "dlclkp" in master:
            continue
        match = by_input.get((base_sim.value(pins["D"]), master.replace("sdf", "df")))
        if match:
            renamed[new_keys[match.pop(0)]] = base_keys[key]
    if renamed:
        for old_name, base_name in sorted(renamed.items()):
            print(f"renamed register {old_name} as {base_name}")
            new.insts[base_name] = new.insts.pop(old_name)
        new.driver.clear()
        new.loads.clear()
        new.index(library)
        new_sim = Simulation(new, library)

    # CHANGED ENDPOINTS
    base_points = endpoints(base, library)
    new_points = endpoints(new, library)
    base_registers = {register_key(name) for name in base.insts}
    new_registers = {name for name, (master, _) in new.insts.items()
                     if new_sim.is_state(master) and register_key(name) not in base_registers}
    for name in sorted(new_registers):
        print(f"new register {name} ({new.insts[name][0]})")
    # Clock gates cloned in the layout (name_1, name_2, name_twinN) take their
    # original's inputs in the new netlist, so each clone's pins are endpoints with
    # the original's function and are patched with it if the change reaches them.
    new_keys = {key for key, _ in new_points}
    for key in sorted({key for key, _ in base_points} - new_keys - {"port"}):
        original = max((k for k in new_keys if key.startswith(k + "_")), key=len, default=None)
        if original is None:
            raise SystemExit(f"{key} of the database is not in the new netlist")
        changes = []
        for (point_key, pin), (_, net) in list(base_points.items()):
            if point_key != key:
                continue
            if (original, pin) not in new_points:
                raise SystemExit(f"{key}/{pin}, a clone of {original}, has no pin {pin} in the new netlist")
            new_points[(key, pin)] = new_points[(original, pin)]
            if base_sim.value(net) != new_sim.value(new_points[(original, pin)][1]):
                changes.append(pin)
        print(f"clone {key} of {original}: {'changes at ' + ', '.join(changes) if changes else 'unchanged'}")
    for point in list(new_points):
        if point not in base_points and (point[0], point[1] + "[0]") in base_points:
            new_points[(point[0], point[1] + "[0]")] = new_points.pop(point)
    # Signatures miss a change that shows only on rare patterns (the host's grant
    # needs seven losses in a row), so an endpoint that gains a new register in its
    # support counts as changed too.
    new_sources = 0
    for name in new_registers:
        for pin, net in new.insts[name][1].items():
            if net is not None and new.driver.get(net) == (name, pin):
                new_sources |= new_sim.support(net)
    changed = []
    for point, (inst, net) in sorted(new_points.items()):
        if inst in new_registers:
            continue
        if point not in base_points:
            raise SystemExit(f"{point} has no counterpart in the database")
        base_net = base_points[point][1]
        if base_sim.value(base_net) != new_sim.value(net) or new_sim.support(net) & new_sources:
            changed.append(point)
    print(f"changed endpoints: {len(changed)}")
    for point in changed:
        print(f"  {point[0]}/{point[1]}")

    patch = Patch(base, base_sim, new, new_sim, library, tuple(options.anchor))
    patch.new_registers = new_registers

    # SUBSTITUTIONS
    # A base net whose loads can all take a new function, so that every endpoint
    # behind it gets its new function and no other changes, is rewired in place of
    # copying the endpoints' cones.
    cones = set()
    for point in changed:
        frontier = [base_points[point][1]]
        while frontier:
            net = frontier.pop()
            if net in cones or net is None:
                continue
            cones.add(net)
            inst, _ = base.driver.get(net, ("", ""))
            if inst == "" or base_sim.is_state(base.insts[inst][0]):
                continue
            master, pins = base.insts[inst]
            frontier.extend(pins.get(p) for p, (d, _) in library[master]["pins"].items() if d == "input")
    base_values = set(patch.by_value)
    new_nets = set()
    for point in changed:
        frontier = [new_points[point][1]]
        while frontier:
            net = frontier.pop()
            if net in new_nets or net is None or net.startswith("'"):
                continue
            new_nets.add(net)
            inst, _ = new.driver.get(net, ("", ""))
            if inst == "" or new_sim.is_state(new.insts[inst][0]):
                continue
            master, pins = new.insts[inst]
            frontier.extend(pins.get(p) for p, (d, _) in library[master]["pins"].items() if d == "input")
    replacements = {}
    for net in sorted(new_nets):
        value = new_sim.value(net)
        if value not in base_values and (~value & MASK) not in base_values and 0 < value < MASK:
            replacements.setdefault(value, (net, False, new_sim.support(net)))
            replacements.setdefault(~value & MASK, (net, True, new_sim.support(net)))
    print(f"substitution candidates: {len(cones)} base nets, {len(replacements)} new functions", flush=True)

    target = {base_points[point][0] + "/" + point[1]: (new_sim.value(new_points[point][1]),
                                                       new_sim.support(new_points[point][1]) & new_sources)
              for point in new_points if point in base_points and base_points[point][0] != ""}
    remaining = set(changed)
    substitutions = []
    misses = defaultdict(int)
    proofs = 0
    endpoint_names = {f"{base_points[point][0]}/{point[1]}": point for point in base_points}
    bits = {}
    point_of_bit = {}
    for point, (inst, _) in base_points.items():
        if inst != "":
            bit = 1 << (len(bits) + 1)
            bits[(inst, point[1])] = bit
            point_of_bit[bit] = point
    candidates = [net for net in sorted(cones) if base.driver.get(net, ("", ""))[0] != ""
                  and not base_sim.is_state(base.insts[base.driver[net][0]][0])
                  and base_sim.value(net) not in patch.clock_values]
    masks = reach_masks(base, base_sim, candidates, bits)

    def points_of(mask):
        found = set()
        mask >>= 1
        index = 1
        while mask:
            low = (mask & -mask).bit_length() - 1
            index += low
            found.add(point_of_bit[1 << index])
            mask >>= low + 1
            index += 1
        return found

    # A cut is a set of cell inputs on one net: all its cells' inputs, or one of
    # them. A register input on the net is an endpoint and never part of a cut.
    regions = {}
    for net in candidates:
        loads = [(inst, pin) for inst, pin in base.loads.get(net, [])
                 if inst != "" and not base_sim.is_state(base.insts[inst][0])]
        masks_of = {}
        for inst, pin in loads:
            master, pins = base.insts[inst]
            mask = 0
            for out_pin in library[master]["functions"]:
                if pins.get(out_pin) is not None:
                    mask |= masks.get(pins[out_pin], 0)
            masks_of[(inst, pin)] = mask
            regions[((inst, pin),)] = mask
        if len(loads) > 1:
            mask = 0
            for value in masks_of.values():
                mask |= value
            regions[tuple(sorted(loads))] = mask
    # Nets of one function (a buffer tree, or logic that synthesis duplicated) are
    # also cut together, at all their cells' inputs.
    by_function = defaultdict(list)
    for net in candidates:
        value = base_sim.value(net)
        if toggles(value) >= MIN_TOGGLES:
            by_function[(value, base_sim.support(net))].append(net)
    for nets in by_function.values():
        if len(nets) < 2:
            continue
        loads = []
        mask = 0
        for net in nets:
            for inst, pin in base.loads.get(net, []):
                if inst != "" and not base_sim.is_state(base.insts[inst][0]):
                    loads.append((inst, pin))
                    mask |= regions[((inst, pin),)]
        if loads:
            regions[tuple(sorted(loads))] = mask
    print(f"cut candidates: {len(regions)}", flush=True)

    # Logic depth of each net from the sources. Of cuts that reach as many changed
    # endpoints, the shallowest is nearest the front of the change, where the new
    # function enters the old logic.
    levels = {}
    def level(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            inst = base.driver.get(current, ("",))[0]
            if inst == "" or base_sim.is_state(base.insts[inst][0]):
                levels[current] = 0
                stack.pop()
                continue
            master, pins = base.insts[inst]
            inputs = [pins.get(p) for p, (d, _) in library[master]["pins"].items() if d == "input" and pins.get(p)]
            waiting = [n for n in inputs if n not in levels]
            if waiting:
                stack.extend(waiting)
                continue
            levels[current] = 1 + max((levels[n] for n in inputs), default=0)
            stack.pop()
        return levels[net]

    # Of cuts that reach as many changed endpoints, those that reach fewest
    # unchanged ones come first, and of those the one with the most logic behind
    # it, which lies furthest upstream: cuts downstream of the front of the change
    # have less.
    sizes = {}

    def region_size(cut):
        if cut not in sizes:
            cells = set()
            for inst, pin in cut:
                master, pins = base.insts[inst]
                cells.add(inst)
                for out_pin in library[master]["functions"]:
                    if pins.get(out_pin) is not None:
                        cells.update(fanout_region(base, base_sim, pins[out_pin])[0])
            sizes[cut] = len(cells)
        return sizes[cut]

    def cut_level(cut):
        inst, pin = cut[0]
        return level(base.insts[inst][1][pin])

    # The slot and the select are tried first and again after every substitution,
    # until their endpoints are proved.
    slot_taken = not options.slot
    slot_tried = -1
    slot_points = set()
    slot_register = None
    while remaining:
        if not slot_taken and slot_tried < len(substitutions):
            slot_tried = len(substitutions)
            slot = slot_at_source(base, base_sim, new, new_sim, library, options.slot, changed, base_points,
                                  new_points, bits, target, new_sources, options.work, list(substitutions),
                                  slot_points, options.select)
            if slot:
                slot_substitutions, fixes, values, supports, slot_register = slot
                substitutions += slot_substitutions
                patch.excluded.update(values)
                base_sim.values.update(values)
                base_sim.supports.update(supports)
                remaining -= fixes
                slot_taken = True
                slot_tried = len(substitutions)
                if options.row_select:
                    row = select_at_source(base, base_sim, new, new_sim, library, options.row_select, changed,
                                           base_points, new_points, bits, target, new_sources, options.work,
                                           list(substitutions))
                    if row:
                        row_substitutions, fixes, values, supports = row
                        substitutions += row_substitutions
                        patch.excluded.update(values)
                        base_sim.values.update(values)
                        base_sim.supports.update(supports)
                        remaining -= fixes
                continue
        best = None
        remaining_mask = 0
        for point in remaining:
            remaining_mask |= bits[(base_points[point][0], point[1])]
        # Cuts that reach most changed endpoints first. Unchanged endpoints behind a
        # cut must keep their function, and an output port behind it rules it out.
        ranked = sorted((cut for cut, mask in regions.items() if mask & remaining_mask and not mask & 1),
                        key=lambda cut: (-bin(regions[cut] & remaining_mask).count("1"),
                                         bin(regions[cut] & ~remaining_mask).count("1"),
                                         -region_size(cut), cut_level(cut), cut))
        for cut in ranked[:options.cuts]:
            if time.monotonic() - started > options.minutes * 60:
                print(f"search stopped after {options.minutes} minutes", flush=True)
                break
            points = points_of(regions[cut])
            fixes = points & remaining
            # Until the slot is taken, cuts that serve only its endpoints are left to it
            if not slot_taken and fixes <= slot_points:
                continue
            # Cuts for one set of endpoints are given up after a number of misses,
            # so the search reaches the other sets.
            group = frozenset(fixes)
            if misses[group] >= options.misses:
                continue
            misses[group] += 1
            # A replacement must bring every new source that the endpoints need and
            # no source that none of them has.
            needed = 0
            allowed = 0
            for point in fixes:
                needed |= new_sim.support(new_points[point][1]) & new_sources
            for point in points:
                allowed |= new_sim.support(new_points[point][1])
            trials = [(value, entry) for value, entry in replacements.items()
                      if entry[2] & needed == needed and entry[2] & ~allowed == 0]
            if not trials:
                continue
            if options.trace:
                print(f"try {describe(cut)}: {len(fixes)} changed endpoints, {len(trials)} replacements, at {time.monotonic() - started:.0f} s", flush=True)
            trials.sort(key=lambda trial: (bin(trial[1][2]).count("1"), trial[1][0], trial[1][1]))
            order = []
            for inst, pin in cut:
                master, pins = base.insts[inst]
                order.append(inst)
                for out_pin in library[master]["functions"]:
                    if pins.get(out_pin) is not None:
                        order += fanout_region(base, base_sim, pins[out_pin])[0]
            order = topological(base, base_sim, list(dict.fromkeys(order)))

            # The region simulated with the cut held at 0 and at 1 gives, for every
            # pattern where an endpoint sees the cut, the value that the cut must
            # take. A cut that some endpoint needs changed where it cannot see it
            # is no cut, and a replacement must give the needed value wherever it
            # is seen. A few endpoints, with only the cells before them, go first.
            def requirement(checked, cells):
                low, _ = resimulate(base, base_sim, cells, cut, (0, 0))
                high, _ = resimulate(base, base_sim, cells, cut, (MASK, 0))
                care = 0
                required = 0
                for point in checked:
                    endpoint_net = base_points[point][1]
                    wanted = target[f"{base_points[point][0]}/{point[1]}"][0]
                    at_low = low.get(endpoint_net, base_sim.value(endpoint_net))
                    at_high = high.get(endpoint_net, base_sim.value(endpoint_net))
                    seen = at_low ^ at_high
                    if (wanted ^ at_low) & ~seen & MASK or ((wanted ^ at_low) ^ required) & seen & care:
                        return None
                    required |= (wanted ^ at_low) & seen
                    care |= seen
                return care, required

            sample = sorted(fixes)[::max(1, len(fixes) // 4)][:4]
            inside = set(order)
            before = set()
            frontier = [base_points[point][1] for point in sample]
            while frontier:
                net = frontier.pop()
                driver = base.driver.get(net, ("",))[0]
                if driver in inside and driver not in before:
                    before.add(driver)
                    driver_master, driver_pins = base.insts[driver]
                    frontier.extend(driver_pins.get(p) for p, (d, _) in library[driver_master]["pins"].items() if d == "input")
            if requirement(sample, [cell for cell in order if cell in before]) is None:
                continue
            found = requirement(points, order)
            if found is None:
                continue
            care, required = found
            trials = [(value, entry) for value, entry in trials if (value ^ required) & care == 0]
            # For each counterexample, the cut values that give every endpoint it
            # checked the new function's value
            refuted = 0
            for value, (new_net, inverted, support) in trials:
                if refuted >= 40 or time.monotonic() - started > options.minutes * 60:
                    break
                values, supports = resimulate(base, base_sim, order, cut, (value, support))
                # A replacement may fix only part of the endpoints behind the cut (the
                # rest keep their cones for later), but every unchanged one must stay.
                agreeing = set()
                for point in points:
                    endpoint_net = base_points[point][1]
                    result = (values.get(endpoint_net, base_sim.value(endpoint_net)),
                              supports.get(endpoint_net, base_sim.support(endpoint_net)) & new_sources)
                    if result == target.get(f"{base_points[point][0]}/{point[1]}"):
                        agreeing.add(point)
                good = (points - remaining) <= agreeing and len(agreeing & fixes) * options.share >= len(fixes)
                if not good:
                    continue

                # Proofs, each counterexample dropping the endpoints that it fails,
                # until the rest is proved. An unchanged endpoint that fails ends it.
                attempt = substitutions + [(cut, (new_net, inverted))]
                proved_points = None
                candidates_left = set(agreeing)
                sample = set(sorted(agreeing & fixes)[::max(1, len(agreeing & fixes) // 4)][:4])
                for round_index in range(options.rounds):
                    checking = sample if sample else candidates_left
                    proofs += 1
                    work = os.path.join(options.work, f"proof_{proofs}")
                    pairs = [(base_points[point][1], new_points[point][1]) for point in sorted(checking)]
                    proved, pattern = prove(base, base_sim, new, new_sim, pairs, attempt, work)
                    if proved and not sample:
                        proved_points = candidates_left
                        break
                    if proved:
                        sample = set()
                        continue
                    if not pattern:
                        break
                    base_pattern = PatternSimulation(base, library, pattern)
                    new_pattern = PatternSimulation(new, library, pattern)
                    cut_value = new_pattern.value(new_net) & 1
                    cut_value = 1 - cut_value if inverted else cut_value
                    pattern_values, _ = resimulate(base, base_pattern, order, cut, (MASK if cut_value else 0, 0))
                    failing = {point for point in checking
                               if pattern_values.get(base_points[point][1], base_pattern.value(base_points[point][1])) & 1
                               != new_pattern.value(new_points[point][1]) & 1}
                    if not failing or failing - remaining:
                        break
                    candidates_left -= failing
                    sample -= failing
                    if len(candidates_left & fixes) * options.share < len(fixes):
                        break
                if proved_points:
                    best = (cut, (new_net, inverted), proved_points & fixes, (values, supports), order)
                    break
                refuted += 1
                print(f"refuted: {describe(cut)} with {'the inverse of ' if inverted else ''}{new_net}", flush=True)
            if best:
                break
        if best is None:
            break
        cut, replacement, fixes, (values, supports), order = best
        print(f"substitution: {describe(cut)} takes {'the inverse of ' if replacement[1] else ''}new net "
              f"{replacement[0]}, {len(fixes)} endpoints, {len(order)} cells behind it", flush=True)
        substitutions.append((cut, replacement))
        patch.excluded.update(values)
        base_sim.values.update(values)
        base_sim.supports.update(supports)
        remaining -= set(fixes)
        del regions[cut]

    # MATERIALIZATION
    if slot_register:
        register_inst, announcer, (new_net, inverted) = slot_register
        source = patch.map_net(new_net, base.location.get(register_inst))
        if inverted:
            if (new_net, "inverse") not in patch.mapped:
                output = patch.new_name("net")
                patch.gates.append((patch.new_name("gate"), "sky130_fd_sc_hd__inv_1", {"A": source, "Y": output}))
                patch.mapped[(new_net, "inverse")] = output
            source = patch.mapped[(new_net, "inverse")]
        output = patch.new_name("net")
        patch.gates.append((patch.new_name("gate"), "sky130_fd_sc_hd__or2_1", {"A": announcer, "B": source, "X": output}))
        patch.connections.append((register_inst, "D", output))
    for cut, (new_net, inverted) in substitutions:
        anchor = base.location.get(cut[0][0])
        source = patch.map_net(new_net, anchor)
        if inverted:
            if (new_net, "inverse") not in patch.mapped:
                output = patch.new_name("net")
                patch.gates.append((patch.new_name("gate"), "sky130_fd_sc_hd__inv_1", {"A": source, "Y": output}))
                patch.mapped[(new_net, "inverse")] = output
            source = patch.mapped[(new_net, "inverse")]
        for inst, pin in cut:
            patch.connections.append((inst, pin, source))

    # The remaining cones may use the nets behind the cuts, whose functions are now
    # known, since nothing before a cut depends on them.
    patch.excluded = set()
    patch.by_value = defaultdict(list)
    for net in base.driver:
        patch.by_value[base_sim.value(net)].append(net)

    for point in sorted(remaining):
        inst, _ = base_points[point]
        anchor = base.location.get(inst)
        patch.connections.append((inst, point[1], patch.map_net(new_points[point][1], anchor)))

    # New registers keep the netlist's names, in the database's escaped form. The
    # stage picks their clock leaf, so CLK names only the clock's source: a port
    # or a clock gate.
    for name in sorted(new_registers):
        master, pins = new.insts[name]
        connections = {}
        for pin, net in pins.items():
            direction = library[master]["pins"][pin][0]
            if direction == "output":
                connections[pin] = patch.mapped.setdefault(net, escaped(register_key(name)))
        for pin, net in pins.items():
            direction = library[master]["pins"][pin][0]
            if pin == "CLK":
                source, _ = new.driver[net]
                connections[pin] = net if source == "" else escaped(source)
            elif direction == "input":
                connections[pin] = patch.map_net(net, patch.anchor)
        patch.flops.append((escaped(name), master, connections))

    # PATCH
    def original(name):
        return base.original.get(name, name)
    patch.gates = [(name, master, {p: original(n) for p, n in pins.items()}) for name, master, pins in patch.gates]
    patch.flops = [(name, master, {p: original(n) for p, n in pins.items()}) for name, master, pins in patch.flops]
    patch.connections = [(original(inst), pin, original(net)) for inst, pin, net in patch.connections]
    with open(options.patch, "w") as stream:
        for name, master, pins in patch.flops:
            stream.write("\t".join(["flop", name, master] + [f"{p}={n}" for p, n in sorted(pins.items())]) + "\n")
        for name, master, pins in patch.gates:
            stream.write("\t".join(["gate", name, master] + [f"{p}={n}" for p, n in sorted(pins.items())]) + "\n")
        for inst, pin, net in patch.connections:
            stream.write("\t".join(["connect", inst, pin, net]) + "\n")
    print(f"patch: {len(patch.flops)} registers, {len(patch.gates)} gates, {len(patch.connections)} pins rewired")
    print(f"unchanged by substitution, cones copied: {len(remaining)} endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
