#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist and a resynthesized one."""

import argparse
import gzip
import heapq
import os
import random
import re
import subprocess
import tempfile
from collections import defaultdict

CONST0 = "<const0>"
CONST1 = "<const1>"


def say(text):
    print(f"eco patch: {text}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.sequential = False
        self.area = 0.0


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        types = {}
        stack = []
        cell = None
        pin = None
        for line in text.splitlines():
            rest = line
            group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind, name = group.groups()
                name = name.strip().strip('"')
                stack.append((kind, name))
                rest = line[group.end():]
                if len(stack) == 2 and kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif len(stack) == 2 and kind == "type":
                    types[name] = {}
                elif len(stack) == 3 and cell and kind in ("pin", "bus"):
                    pin = {"kind": kind, "name": name}
                elif len(stack) == 3 and cell and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
            else:
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;", line)
                if attribute:
                    key, value = attribute.groups()
                    if len(stack) == 2 and stack[1][0] == "type":
                        types[stack[1][1]][key] = value
                    elif len(stack) == 2 and cell:
                        if key == "area":
                            cell.area = float(value)
                        elif key == "clock_gating_integrated_cell":
                            cell.sequential = True
                    elif len(stack) == 3 and pin:
                        pin[key] = value
            for _ in range(rest.count("}")):
                if not stack:
                    break
                kind, name = stack.pop()
                if len(stack) == 2 and pin and kind in ("pin", "bus"):
                    add_pin(cell, pin, types)
                    pin = None
                elif len(stack) == 1 and kind == "cell":
                    cell = None
    return cells


def add_pin(cell, pin, types):
    name = pin["name"]
    direction = pin.get("direction", "input")
    if pin["kind"] == "bus":
        bus_type = types.get(pin.get("bus_type", ""), {})
        high = int(bus_type.get("bit_from", 0))
        low = int(bus_type.get("bit_to", 0))
        cell.buses[name] = (high, low)
        bits = [f"{name}[{i}]" for i in range(high, low - 1 if high >= low else low + 1, -1 if high >= low else 1)]
    else:
        bits = [name]
    for bit in bits:
        (cell.outputs if direction == "output" else cell.inputs).append(bit)
        if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true":
            cell.clocks.add(bit)
    if direction == "output" and "function" in pin and pin["kind"] == "pin":
        cell.functions[name] = pin["function"]


# Boolean functions of Liberty, compiled to Python

def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            value = f"(~{parse_not()} & M)"
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            take()
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{inputs.index(token)}]"

    body = parse_or()
    return eval(f"lambda v, M: {body}")


def parse_function(text):
    """A Liberty function as a tree of ('var', name), ('const', bit), ('not', a),
    ('and', a, b), ('or', a, b) and ('xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            value = ("not", parse_not())
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            take()
            return value
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    return parse_or()


class Prover:
    """Proves nets of the two designs equal with a SAT solver that reads DIMACS."""

    def __init__(self, command, old, new, fixed, constants, folder, pin_net):
        self.command = command
        self.pin_net = pin_net
        self.designs = {"old": old, "new": new}
        self.fixed = fixed
        self.constants = constants
        self.folder = folder
        self.trees = {}
        self.checks = 0
        self.no_overrides = {}
        self.model = {}

    def prove(self, left, right, inverted=False):
        """left and right are (design, net[, overrides]); True if they are
        always equal, or always opposite when inverted."""
        self.clauses = []
        self.count = 1
        self.clauses.append((1,))
        self.sources = {}
        self.caches = {}
        a = self.encode(*left)
        b = self.encode(*right)
        differ = self.xor(a, -b if inverted else b)
        self.clauses.append((differ,))
        self.checks += 1
        handle, path = tempfile.mkstemp(suffix=".cnf", dir=self.folder)
        with os.fdopen(handle, "w") as stream:
            stream.write(f"p cnf {self.count} {len(self.clauses)}\n")
            for clause in self.clauses:
                stream.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(self.command.split() + [path], capture_output=True, text=True, timeout=120)
            answer = re.search(r"^(?:s\s+)?(UNSATISFIABLE|SATISFIABLE|unsat|sat)\s*$", result.stdout, re.M)
        except subprocess.TimeoutExpired:
            self.model = {}
            os.unlink(path)
            say(f"  the solver ran out of time on {left[1]} and {right[1]}; taken as different")
            return False
        os.unlink(path)
        if answer is None:
            raise SystemExit(f"the solver gave no answer: {self.command}")
        if answer.group(1).lower() in ("unsatisfiable", "unsat"):
            return True
        true = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                true.update(int(word) for word in line.split()[1:] if int(word) > 0)
        self.model = {key: int(number in true) for key, number in self.sources.items()}
        return False

    def variable(self):
        self.count += 1
        return self.count

    def xor(self, a, b):
        out = self.variable()
        self.clauses += [(-out, a, b), (-out, -a, -b), (out, -a, b), (out, a, -b)]
        return out

    def tree(self, node, pins):
        kind = node[0]
        if kind == "var":
            return pins[node[1]]
        if kind == "const":
            return 1 if node[1] else -1
        if kind == "not":
            return -self.tree(node[1], pins)
        a = self.tree(node[1], pins)
        b = self.tree(node[2], pins)
        if kind == "xor":
            return self.xor(a, b)
        out = self.variable()
        if kind == "and":
            self.clauses += [(-out, a), (-out, b), (out, -a, -b)]
        else:
            self.clauses += [(out, -a), (out, -b), (-out, a, b)]
        return out

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def encode(self, label, net, overrides=None):
        design = self.designs[label]
        overrides = self.no_overrides if overrides is None else overrides
        cache = self.caches.setdefault((label, id(overrides)), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in (CONST0, CONST1):
                cache[current] = 1 if current == CONST1 else -1
                stack.pop()
                continue
            if label == "old" and current in self.fixed:
                cache[current] = 1 if self.fixed[current] else -1
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                cache[current] = -1
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                base = re.sub(r"\[\d+\]$", "", pin)
                if pin in self.constants or base in self.constants:
                    cache[current] = 1 if self.constants.get(pin, self.constants.get(base)) else -1
                else:
                    cache[current] = self.source(f"port {pin}")
                stack.pop()
                continue
            if design.is_source(inst):
                cache[current] = self.source(f"{inst} {pin}")
                stack.pop()
                continue
            cell = design.master(inst)
            inputs = []
            waiting = []
            for bit in cell.inputs:
                if (inst, bit) in overrides:
                    inputs.append(("new", overrides[(inst, bit)]))
                    continue
                source = (self.pin_net(inst, bit) if label == "old" else design.pins[inst].get(bit)) or CONST0
                inputs.append((label, source))
                if source not in cache:
                    waiting.append(source)
            if waiting:
                stack.extend(waiting)
                continue
            pins = {}
            for bit, (side, source) in zip(cell.inputs, inputs):
                pins[bit] = cache[source] if side == label else self.encode("new", source)
            key = (cell.name, pin)
            if key not in self.trees:
                self.trees[key] = parse_function(cell.functions[pin])
            cache[current] = self.tree(self.trees[key], pins)
            stack.pop()
        return cache[net]


# Verilog netlist

class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def canonical(self, net):
        seen = []
        while net in self.aliases:
            seen.append(net)
            net = self.aliases[net]
        for name in seen:
            self.aliases[name] = net
        return net


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        if token == ";":
            read_statement(netlist, statement)
            statement = []
        elif token == "endmodule":
            statement = []
        else:
            statement.append(token)
    return netlist


def read_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        high, low = int(tokens[index + 1]), int(tokens[index + 3])
        return (high, low), index + 5
    return None, index


def read_statement(netlist, tokens):
    if not tokens:
        return
    head = tokens[0]
    if head == "module":
        netlist.name = tokens[1]
        return
    if head in ("input", "output", "inout", "wire"):
        bus, index = read_range(tokens, 1)
        for name in tokens[index:]:
            if name == ",":
                continue
            netlist.widths[name] = bus
            if head != "wire":
                netlist.ports[name] = (head, bus)
        return
    if head == "assign":
        left, index = read_expression(netlist, tokens, 1)
        right, _ = read_expression(netlist, tokens, index + 1)
        for target, source in zip(left, right):
            netlist.aliases[target] = source
        return
    master, name = tokens[0], tokens[1]
    index = 2
    if name == "#":
        raise SystemExit(f"parameters on instance of {master} are not read")
    connections = {}
    index = 3
    while index < len(tokens) and tokens[index] != ")":
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise SystemExit(f"positional connection on {name} is not read")
        pin = tokens[index + 1]
        bits, index = read_expression(netlist, tokens, index + 3)
        if tokens[index] != ")":
            raise SystemExit(f"bad connection of {name}.{pin}")
        connections[pin] = bits
        index += 1
    netlist.instances[name] = [master, connections]


def read_expression(netlist, tokens, index):
    if tokens[index] == ")":
        return [], index
    if tokens[index] == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            part, index = read_expression(netlist, tokens, index)
            bits.extend(part)
        return bits, index + 1
    token = tokens[index]
    constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", token)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [CONST1 if (value >> i) & 1 else CONST0 for i in range(width - 1, -1, -1)], index + 1
    if index + 1 < len(tokens) and tokens[index + 1] == "[":
        if tokens[index + 3] == ":":
            high, low = int(tokens[index + 2]), int(tokens[index + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)], index + 6
        return [f"{token}[{tokens[index + 2]}]"], index + 4
    bus = netlist.widths.get(token)
    if bus:
        high, low = bus
        step = -1 if high >= low else 1
        return [f"{token}[{i}]" for i in range(high, low + step, step)], index + 1
    return [token], index + 1


def read_locations(path):
    """Origins of the placed components of a DEF, by instance name."""
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)), int(match.group(3)))
    return locations


# Connectivity and signatures

class Design:
    def __init__(self, netlist, cells, label, constants):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = {}
        self.constants = constants
        unknown = set()
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            pins = {}
            for pin, bits in connections.items():
                names = self.pin_bits(cell, pin, len(bits))
                for bit, net in zip(names, bits):
                    pins[bit] = netlist.canonical(net)
            self.pins[name] = pins
            for bit, net in pins.items():
                if bit in cell.outputs:
                    self.driver[net] = (name, bit)
                else:
                    self.loads[net].append((name, bit))
        if unknown:
            raise SystemExit(f"{label}: no Liberty view for {', '.join(sorted(unknown))}")
        for port, (direction, bus) in netlist.ports.items():
            for bit in self.port_bits(port, bus):
                net = netlist.canonical(bit)
                if direction == "input":
                    self.inputs.add(net)
                    self.driver.setdefault(net, ("port", bit))
                else:
                    self.outputs[bit] = net
                    self.loads[net].append(("port", bit))

    @staticmethod
    def port_bits(port, bus):
        if not bus:
            return [port]
        high, low = bus
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]

    @staticmethod
    def pin_bits(cell, pin, width):
        if pin in cell.buses:
            high, low = cell.buses[pin]
            step = -1 if high >= low else 1
            return [f"{pin}[{i}]" for i in range(high, low + step, step)]
        if width == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]

    def master(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def is_source(self, name):
        cell = self.master(name)
        return cell.sequential or not cell.functions

    def clock_nets(self):
        """Nets that reach only clock pins, through buffers and clock gates."""
        marked = set()
        pending = [net for net, loads in self.loads.items()
                   if any(inst != "port" and pin in self.master(inst).clocks for inst, pin in loads)]
        while pending:
            net = pending.pop()
            if net in marked or net in (CONST0, CONST1):
                continue
            marked.add(net)
            driver = self.driver.get(net)
            if not driver or driver[0] == "port":
                continue
            inst, _ = driver
            cell = self.master(inst)
            if len(cell.inputs) == 1 and not cell.sequential:
                pending.append(self.pins[inst].get(cell.inputs[0]))
        return marked


def variable(key, width):
    """Random pattern of a source, the same in both designs, with biased blocks."""
    generator = random.Random(key)
    value = 0
    block = 512
    for start in range(0, width, block):
        bias = generator.choice((1, 2, 2, 3, 3, 4, 4))
        word = generator.getrandbits(block)
        if bias > 1:
            ones = generator.random() < 0.5
            for _ in range(bias - 1):
                word = (word | generator.getrandbits(block)) if ones else (word & generator.getrandbits(block))
        value |= word << start
    return value


def simulate(design, width, index, fixed=None, extra=()):
    """Patterns and structural support of every net; index numbers the sources.
    Nets in fixed hold a constant. Each entry of extra, a counterexample of
    the solver, adds one pattern."""
    mask = (1 << (width + len(extra))) - 1
    values = {CONST0: 0, CONST1: mask}
    support = {CONST0: 0, CONST1: 0}

    def source(net, key):
        value = variable(key, width)
        generator = random.Random(f"{key} extra")
        for position, model in enumerate(extra):
            bit = model.get(key)
            if bit is None:
                bit = generator.getrandbits(1)
            value |= bit << (width + position)
        values[net] = value
        support[net] = 1 << index.setdefault(key, len(index))

    for net in design.inputs:
        port = design.driver[net][1]
        base = re.sub(r"\[\d+\]$", "", port)
        if port in design.constants or base in design.constants:
            values[net] = mask if design.constants.get(port, design.constants.get(base)) else 0
            support[net] = 0
        else:
            source(net, f"port {port}")
    for name in design.pins:
        if design.is_source(name):
            for bit in design.master(name).outputs:
                net = design.pins[name].get(bit)
                if net is not None:
                    source(net, f"{name} {bit}")
    for net, value in (fixed or {}).items():
        values[net] = mask if value else 0
        support[net] = 0
    compiled = {}
    state = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                values[current] = 0
                support[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            cell = design.master(inst)
            inputs = [design.pins[inst].get(p, CONST0) for p in cell.inputs]
            missing = [n for n in inputs if n not in values]
            if missing:
                if state.get(current) == "open":
                    raise SystemExit(f"{design.label}: combinational loop at {current}")
                state[current] = "open"
                stack.extend(missing)
                continue
            key = (cell.name, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell.functions[pin], cell.inputs)
            values[current] = compiled[key]([values[n] for n in inputs], mask)
            combined = 0
            for n in inputs:
                combined |= support[n]
            support[current] = combined
            stack.pop()

    for net in list(design.driver):
        evaluate(net)
    for net in design.loads:
        evaluate(net)
    return values, support


def is_buffer(cell, pin):
    return len(cell.inputs) == 1 and cell.functions.get(pin, "").strip("() ") == cell.inputs[0]


# Patch

class Patch:
    """Edits of the routed netlist, with its loads kept up to date."""

    def __init__(self, old, prefix):
        self.old = old
        self.prefix = prefix
        self.lines = []
        self.loads = {net: list(items) for net, items in old.loads.items()}
        self.emptied = []
        self.count = 0
        self.added = []
        self.current = {}
        self.flavour = None

    def net_of(self, inst, pin):
        return self.current.get((inst, pin), self.old.pins[inst].get(pin))

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def net(self):
        name = self.fresh("net")
        self.lines.append(f"net {name}")
        return name

    def cell(self, master, connections, output_pin):
        if self.flavour:
            master = master.replace(*self.flavour)
        name = self.fresh("cell")
        output = self.net()
        self.lines.append(f"cell {name} {master}")
        self.added.append((name, master))
        for pin, net in connections:
            self.connect(name, pin, net)
        self.connect(name, output_pin, output, load=False)
        return output

    def connect(self, inst, pin, net, load=True):
        self.lines.append(f"connect {inst} {pin} {net}")
        self.current[(inst, pin)] = net
        if load:
            self.loads.setdefault(net, []).append((inst, pin))

    def move(self, inst, pin, net):
        """Move a routed input pin onto another net."""
        previous = self.old.pins[inst][pin]
        previous = self.current.get((inst, pin), previous)
        self.lines.append(f"disconnect {inst} {pin}")
        self.loads[previous].remove((inst, pin))
        self.emptied.append(previous)
        self.connect(inst, pin, net)

    def remove(self, inst):
        self.lines.append(f"remove {inst}")
        cell = self.old.master(inst)
        for pin in cell.inputs:
            net = self.net_of(inst, pin)
            if net in self.loads and (inst, pin) in self.loads[net]:
                self.loads[net].remove((inst, pin))
                self.emptied.append(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF of the routed design, to reuse nearby nets")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports left out of the comparison")
    parser.add_argument("--scan-flop", action="append", default=[], help="PLAIN=SCAN master pattern, e.g. DFFHQN=SDFH")
    parser.add_argument("--scan-input", default="SI", help="scan input pin of the scan flops")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--flavour", default=None, help="FROM=TO in the names of the new cells' masters, e.g. _75t_R=_75t_L")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R:L")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R:H")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--solver", default="z3 -dimacs", help="SAT solver command that reads a DIMACS file")
    parser.add_argument("--rounds", type=int, default=8, help="searches for pin moves, each with the last counterexamples")
    parser.add_argument("--witnesses", type=int, default=0,
                        help="most patterns taken from the proofs that sinks changed, and a search for whole-net moves first; 0 for neither")
    parser.add_argument("--counterexamples", type=int, default=32, help="most counterexamples kept from one search")
    parser.add_argument("--work", default=None, help="folder for the solver's files")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    constants = {}
    for item in options.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    say(f"reading {len(options.liberty)} Liberty files")
    cells = read_liberty(options.liberty)
    say(f"{len(cells)} cells")
    say(f"reading {options.routed}")
    old = Design(read_netlist(options.routed), cells, "routed", constants)
    say(f"reading {options.synthesized}")
    new = Design(read_netlist(options.synthesized), cells, "synthesized", constants)
    say(f"{len(old.pins)} routed and {len(new.pins)} synthesized instances")

    # Pair registers whose names differ only in the cell suffix of synthesis
    # (a register whose reset became redundant, say)
    def base(name):
        return re.sub(r"\$_\w+_$", "", name)

    routed_registers = {base(n): n for n in old.pins if old.master(n).sequential}
    renamed = 0
    for name in [n for n in new.pins if new.master(n).sequential and n not in old.pins]:
        match = routed_registers.get(base(name))
        if match and match not in new.pins:
            new.pins[match] = new.pins.pop(name)
            new.netlist.instances[match] = new.netlist.instances.pop(name)
            for net, (inst, bit) in list(new.driver.items()):
                if inst == name:
                    new.driver[net] = (match, bit)
            for net, items in new.loads.items():
                new.loads[net] = [(match if inst == name else inst, bit) for inst, bit in items]
            renamed += 1
    say(f"{renamed} registers paired by name without their cell suffix")

    # Registers that the patch removes hold a constant from now on
    removed_registers = sorted(name for name in old.pins if old.master(name).sequential
                               and old.master(name).functions and name not in new.pins)
    say(f"{len(removed_registers)} registers removed by the patch")

    # Sinks are the inputs of registers, clock gates and macros, and the
    # output ports
    def sinks(design):
        found = {}
        for name in design.pins:
            if not design.is_source(name):
                continue
            cell = design.master(name)
            for bit in cell.inputs:
                if bit in cell.clocks:
                    continue
                found[(name, bit)] = design.pins[name].get(bit, CONST0)
        for port, net in design.outputs.items():
            if not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in options.ignore_port):
                found[("port", port)] = net
        return found

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    sources = {}
    say(f"simulating {options.patterns} patterns")
    new_values, new_support = simulate(new, options.patterns, sources)
    total = options.patterns
    mask = (1 << total) - 1

    # A sink has changed where its patterns differ, or where it reads other
    # sources: random patterns rarely reach a change behind a wide condition
    def compare(values, support):
        differ = []
        for key, net in sorted(new_sinks.items()):
            if key[0] != "port" and key[0] not in old.pins:
                differ.append(key)
            elif key not in old_sinks:
                raise SystemExit(f"the routed design has no {key[0]}/{key[1]}")
            elif new_values[net] != values[old_sinks[key]] or new_support[net] != support[old_sinks[key]]:
                differ.append(key)
        return differ

    # Try each removed register at 0 and at 1, and keep the value that
    # leaves fewer sinks changed
    def outputs_fixed(held):
        fixed = {}
        for name, value in held.items():
            cell = old.master(name)
            for bit in cell.outputs:
                net = old.pins[name].get(bit)
                if net is not None:
                    fixed[net] = value ^ bit.endswith("N")
        return fixed

    held = {name: 0 for name in removed_registers}
    old_values, old_support = simulate(old, options.patterns, sources, outputs_fixed(held))
    changed = compare(old_values, old_support)
    for name in removed_registers:
        trial = dict(held, **{name: 1})
        values, support = simulate(old, options.patterns, sources, outputs_fixed(trial))
        differ = compare(values, support)
        say(f"  {name} held at 0 leaves {len(changed)} sinks changed, at 1 {len(differ)}")
        if len(differ) < len(changed):
            held, old_values, old_support, changed = trial, values, support, differ

    added_registers = []
    for key in changed:
        if key[0] != "port" and key[0] not in old.pins and key[0] not in added_registers:
            added_registers.append(key[0])
    say(f"{len(changed)} changed sinks, {len(added_registers)} new registers")
    for key in changed:
        say(f"  changed {key[0]}/{key[1]}")

    patch = Patch(old, options.prefix)
    if options.flavour:
        patch.flavour = options.flavour.split("=")
    ties = {}
    fixed = outputs_fixed(held)
    prover = Prover(options.solver, old, new, fixed, constants, options.work or tempfile.gettempdir(), patch.net_of)

    def tie(value):
        if value not in ties:
            master, pin = (options.tie_low if value == 0 else options.tie_high).split(":")
            ties[value] = patch.cell(master, [], pin)
            old_values[ties[value]] = mask if value else 0
            old_support[ties[value]] = 0
            fixed[ties[value]] = value
        return ties[value]

    # Prove the sinks whose patterns agree but whose sources differ: most
    # are the same logic built another way
    unchanged = {}

    def proved_changes(candidates):
        result = []
        for key in candidates:
            if key[0] != "port" and key[0] not in old.pins:
                result.append(key)
                continue
            if new_values[new_sinks[key]] == old_values[old_sinks[key]]:
                if key not in unchanged:
                    unchanged[key] = prover.prove(("old", old_sinks[key]), ("new", new_sinks[key]))
                    if not unchanged[key] and len(witnesses) < options.witnesses:
                        witnesses.append(prover.model)
                if unchanged[key]:
                    continue
            result.append(key)
        return result

    witnesses = []
    count = len(changed)
    changed = proved_changes(changed)
    say(f"{count - len(changed)} sinks proved unchanged, {len(changed)} changed")

    # Add the solver's witnesses of a change to the patterns
    # A change behind a wide condition shows in none of the random patterns,
    # and the search below cannot then tell a move that makes it from one that
    # does not.
    if witnesses:
        say(f"simulating again with {len(witnesses)} patterns that show a change")
        total = options.patterns + len(witnesses)
        mask = (1 << total) - 1
        new_values, new_support = simulate(new, options.patterns, sources, extra=witnesses)
        old_values, old_support = simulate(old, options.patterns, sources, outputs_fixed(held), witnesses)

    # Take out the removed registers. Their scan loads join the chain ahead,
    # and their other loads get the constant.
    def terminal_loads(net):
        found = []
        for inst, pin in patch.loads.get(net, []):
            if inst != "port" and is_buffer(old.master(inst), old.master(inst).outputs[0]) \
                    and len(old.master(inst).outputs) == 1:
                found.extend(terminal_loads(old.pins[inst][old.master(inst).outputs[0]]))
            else:
                found.append((inst, pin))
        return found

    constant_nets = {}
    for name, value in held.items():
        cell = old.master(name)
        chain = old.pins[name].get(options.scan_input)
        for bit in cell.outputs:
            net = old.pins[name].get(bit)
            if net is None:
                continue
            level = value ^ bit.endswith("N")
            for inst, pin in terminal_loads(net):
                if inst == "port":
                    raise SystemExit(f"removed register {name} drives port {pin}")
                if pin == options.scan_input and chain is not None:
                    patch.move(inst, pin, chain)
                else:
                    patch.move(inst, pin, tie(level))
                    constant_nets[inst] = True
        patch.remove(name)
        say(f"  removed {name}, its loads held at {value}")

    # Fold gates whose inputs are all constant now
    folded = 0
    pending = [inst for inst in constant_nets if not old.is_source(inst)]
    while pending:
        inst = pending.pop()
        if inst not in old.pins or old.is_source(inst):
            continue
        cell = old.master(inst)
        tied = set(ties.values())
        current = [patch.net_of(inst, p) or CONST0 for p in cell.inputs]
        if not all(n in tied or n in (CONST0, CONST1) for n in current):
            continue
        for bit in cell.outputs:
            net = old.pins[inst].get(bit)
            if net is None:
                continue
            level = 1 if old_values[net] == mask else 0
            for load, pin in list(patch.loads.get(net, [])):
                if load == "port":
                    raise SystemExit(f"constant gate {inst} drives port {pin}")
                patch.move(load, pin, tie(level))
                pending.append(load)
        folded += 1
    if folded:
        say(f"{folded} gates folded into constants")

    # Rectify at internal pins
    # Where a routed net carries nearly the function that the patched design
    # needs there, its loads move to the new function, which costs far fewer
    # cells than a copy of every changed register's cone.
    clock_nets = old.clock_nets()

    def combinational(inst):
        return inst != "port" and inst in old.pins and not old.is_source(inst)

    levels = {}

    def level(start):
        stack = [start]
        while stack:
            inst = stack[-1]
            if inst in levels:
                stack.pop()
                continue
            waiting = []
            deepest = 0
            for pin in old.master(inst).inputs:
                driver = old.driver.get(patch.net_of(inst, pin))
                if driver and combinational(driver[0]):
                    if driver[0] in levels:
                        deepest = max(deepest, levels[driver[0]] + 1)
                    else:
                        waiting.append(driver[0])
            if waiting:
                stack.extend(waiting)
            else:
                levels[inst] = deepest
                stack.pop()
        return levels[start]

    compiled = {}

    def propagate(overrides):
        """Values that the routed gates take with some input pins overridden."""
        local = {}
        touched = set()

        def read(inst, pin):
            if (inst, pin) in overrides:
                return overrides[(inst, pin)]
            net = old.outputs[pin] if inst == "port" else patch.net_of(inst, pin)
            if net in local:
                return local[net]
            return old_values.get(net, 0), old_support.get(net, 0)

        heap = []
        queued = set()

        def schedule(inst, pin):
            if combinational(inst):
                if inst not in queued:
                    queued.add(inst)
                    heapq.heappush(heap, (level(inst), inst))
            else:
                touched.add((inst, pin))

        for inst, pin in overrides:
            schedule(inst, pin)
        while heap:
            _, inst = heapq.heappop(heap)
            queued.discard(inst)
            cell = old.master(inst)
            inputs = [read(inst, pin) for pin in cell.inputs]
            combined = 0
            for _, support in inputs:
                combined |= support
            for bit in cell.outputs:
                net = old.pins[inst].get(bit)
                if net is None or bit not in cell.functions:
                    continue
                key = (cell.name, bit)
                if key not in compiled:
                    compiled[key] = compile_function(cell.functions[bit], cell.inputs)
                result = (compiled[key]([value for value, _ in inputs], mask), combined)
                if result != local.get(net, (old_values.get(net), old_support.get(net))):
                    local[net] = result
                    for load, pin in patch.loads.get(net, []):
                        schedule(load, pin)
        return read, local, touched

    changed_set = set(changed)

    def mismatch(read, keys):
        """Patterns in which the sinks differ; a sink that the patch keeps
        must not differ at all."""
        total = 0
        for key in keys:
            if key not in new_sinks or (key[0] != "port" and key[0] not in old.pins):
                continue
            value, support = read(*key)
            target = new_sinks[key]
            differ = (value ^ new_values[target]).bit_count()
            if support != new_support[target]:
                differ += 1
            if differ and key not in changed_set:
                return float("inf")
            total += differ
        return total

    def fan_in(design, nets):
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen or net in (CONST0, CONST1):
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if driver and driver[0] != "port" and not design.is_source(driver[0]):
                cell = design.master(driver[0])
                pending.extend(design.pins[driver[0]].get(p, CONST0) for p in cell.inputs)
        return seen

    def rectify():
        """Pins to move onto new functions, the nets whose values that moves,
        the sinks it reaches, the changed sinks left for copies and the
        solver's counterexamples to any sink that it claims to mend."""
        sink_keys = [key for key in changed if key[0] == "port" or key[0] in old.pins]
        original_values = {}
        for net, value in old_values.items():
            if net in clock_nets or net in (CONST0, CONST1) or net not in old.driver or old.driver[net][0] in held:
                continue
            original_values.setdefault((value, old_support[net]), []).append(net)
        routed_region = [net for net in sorted(fan_in(old, [patch.net_of(*key) if key[0] != "port" else old.outputs[key[1]]
                                                     for key in sink_keys]))
                         if net in old.driver and net not in clock_nets and old.driver[net][0] not in held]
        new_region = fan_in(new, [new_sinks[key] for key in changed])
        candidates = [net for net in new_region
                      if new.driver.get(net) and new.driver[net][0] != "port" and not new.is_source(new.driver[net][0])
                      and new_values[net] not in (0, mask)
                      and (new_values[net], new_support[net]) not in original_values]
        new_levels = {}

        def new_level(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in new_levels:
                    stack.pop()
                    continue
                driver = new.driver.get(current)
                if not driver or driver[0] == "port" or new.is_source(driver[0]):
                    new_levels[current] = 0
                    stack.pop()
                    continue
                inputs = [new.pins[driver[0]].get(p, CONST0) for p in new.master(driver[0]).inputs]
                waiting = [n for n in inputs if n not in new_levels and n not in (CONST0, CONST1)]
                if waiting:
                    stack.extend(waiting)
                else:
                    new_levels[current] = 1 + max([new_levels.get(n, 0) for n in inputs] or [0])
                    stack.pop()
            return new_levels[net]

        candidates.sort(key=lambda net: (new_level(net), net))
        say(f"rectification: {len(candidates)} new functions, {len(routed_region)} routed nets in the changed cones")

        accepted = {}
        read, local, touched = propagate({})
        current = mismatch(read, sink_keys)

        # Rank the routed nets for each new function, with the witnesses by
        # the random patterns alone, in which a function that carries the
        # change equals the routed net that it replaces
        compared = (1 << options.patterns) - 1 if options.witnesses else mask
        nearest = {}
        for candidate in candidates:
            value = new_values[candidate]
            nearest[candidate] = sorted(routed_region, key=lambda net: (((old_values[net] ^ value) & compared).bit_count(), net))[:3]

        # Move whole nets first, each time the one that mends most, among the
        # functions that read a new register
        # A change that enters the routed logic at one net is then made there
        # once, and not again at every gate behind it.
        added_support = 0
        for key, position in sources.items():
            if key.split(" ")[0] in added_registers:
                added_support |= 1 << position
        changes = [net for net in candidates if new_support[net] & added_support] if options.witnesses else []
        while changes and current > 0:
            best = None
            for candidate in changes:
                target = (new_values[candidate], new_support[candidate])
                for routed in nearest[candidate]:
                    loads = patch.loads.get(routed, [])
                    pins = [(inst, pin) for inst, pin in loads
                            if (inst, pin) not in accepted and (combinational(inst) or (inst, pin) in new_sinks)]
                    if not pins or len(pins) != len(loads):
                        continue
                    trial = {pin: (new_values[accepted[pin]], new_support[accepted[pin]]) for pin in accepted}
                    trial.update({pin: target for pin in pins})
                    read, local, touched = propagate(trial)
                    score = mismatch(read, set(sink_keys) | touched)
                    if score < current and (best is None or score < best[0]):
                        best = (score, candidate, routed, pins)
            if best is None:
                break
            current, candidate, routed, pins = best
            for pin in pins:
                accepted[pin] = candidate
            say(f"  every load of {routed} takes a new function, {current} mismatched patterns left")

        for candidate in candidates:
            if current == 0:
                break
            target = (new_values[candidate], new_support[candidate])
            for routed in nearest[candidate]:
                pins = [(inst, pin) for inst, pin in patch.loads.get(routed, [])
                        if (inst, pin) not in accepted and (combinational(inst) or (inst, pin) in new_sinks)]
                if not pins:
                    continue
                trial = {pin: (new_values[accepted[pin]], new_support[accepted[pin]]) for pin in accepted}
                trial.update({pin: target for pin in pins})
                read, local, touched = propagate(trial)
                score = mismatch(read, set(sink_keys) | touched)
                if score >= current:
                    kept = []
                    for pin in pins:
                        single = {p: (new_values[accepted[p]], new_support[accepted[p]]) for p in accepted}
                        single[pin] = target
                        read, local, touched = propagate(single)
                        if mismatch(read, set(sink_keys) | touched) < current:
                            kept.append(pin)
                    if not kept:
                        continue
                    trial = {pin: (new_values[accepted[pin]], new_support[accepted[pin]]) for pin in accepted}
                    trial.update({pin: target for pin in kept})
                    read, local, touched = propagate(trial)
                    score = mismatch(read, set(sink_keys) | touched)
                    pins = kept
                if score < current:
                    for pin in pins:
                        accepted[pin] = candidate
                    current = score
                    say(f"  {len(pins)} loads of {routed} take a new function, {current} mismatched patterns left")
                    break
        trial = {pin: (new_values[accepted[pin]], new_support[accepted[pin]]) for pin in accepted}
        read, shifted, touched = propagate(trial)
        remaining = []
        for key in changed:
            if key[0] != "port" and key[0] not in old.pins:
                remaining.append(key)
            elif mismatch(read, [key]):
                remaining.append(key)
        for key in sorted(touched):
            if key in new_sinks and key not in changed and mismatch(read, [key]):
                raise SystemExit(f"rectification changed {key[0]}/{key[1]}, which the patch keeps")
        say(f"rectification: {len(accepted)} pins moved, {len(remaining)} of {len(changed)} changed sinks left for copies")

        # Prove every sink that the moved pins reach
        counterexamples = []
        for key in sorted((set(changed) | touched) - set(remaining)):
            if key not in new_sinks or (key[0] != "port" and key[0] not in old.pins):
                continue
            if key in accepted:
                left = ("new", accepted[key])
            else:
                left = ("old", old.outputs[key[1]] if key[0] == "port" else patch.net_of(*key), accepted)
            if not prover.prove(left, ("new", new_sinks[key])):
                counterexamples.append(prover.model)
                if len(counterexamples) == options.counterexamples:
                    break
        return accepted, shifted, touched, remaining, counterexamples

    # Search, and where the solver refutes a mended sink, add its
    # counterexample to the patterns and search again
    extra = list(witnesses)
    for attempt in range(options.rounds):
        accepted, shifted, touched, remaining, counterexamples = rectify()
        if not counterexamples:
            if accepted:
                say("rectification: every sink that it reaches is proved")
            break
        extra.extend(counterexamples)
        say(f"rectification: {len(counterexamples)} counterexamples, simulating again with {len(extra)} more patterns")
        total = options.patterns + len(extra)
        mask = (1 << total) - 1
        new_values, new_support = simulate(new, options.patterns, sources, extra=extra)
        old_values, old_support = simulate(old, options.patterns, sources, fixed, extra)
        changed = proved_changes(compare(old_values, old_support))
        changed_set = set(changed)
    else:
        say("rectification: no proved set of moves; changed cones are copied whole")
        accepted, shifted, touched, remaining = {}, {}, set(), list(changed)


    # Candidates among the routed nets, by pattern and by its complement
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in clock_nets or net in (CONST0, CONST1) or net not in old.driver:
            continue
        if old.driver[net][0] in held or net in shifted:
            continue
        by_value[value].append(net)

    locations = read_locations(options.def_file) if options.def_file else {}
    if locations:
        say(f"{len(locations)} placed instances")
    anchor = [None]

    def best(nets):
        # prefer the net whose driver is nearest the changed register, then a
        # gate's net over a port's, then the one with fewest loads
        def distance(net):
            where = locations.get(old.driver[net][0])
            if where is None or anchor[0] is None:
                return 0
            return abs(where[0] - anchor[0][0]) + abs(where[1] - anchor[0][1])
        return min(nets, key=lambda n: (distance(n), old.driver[n][0] == "port", len(old.loads.get(n, [])), n))

    def register_master(master):
        for rule in options.scan_flop:
            plain, scan = rule.split("=")
            if master.startswith(plain):
                return scan + master[len(plain):]
        return master

    mapped = {}
    for name in added_registers:
        cell = new.master(name)
        for bit in cell.outputs:
            net = new.pins[name].get(bit)
            if net is not None:
                mapped[net] = patch.net()

    routed_ports = {old.driver[net][1]: net for net in old.inputs}

    proved = {}

    def matching(current, value):
        """The nearest routed net proved equal to a net of the patched design
        (or to its complement, given that pattern)."""
        key = (current, value)
        if key not in proved:
            proved[key] = None
            nets = [n for n in by_value.get(value, []) if old_support[n] == new_support[current]]
            single = new_support[current].bit_count() == 1
            for _ in range(3):
                if not nets:
                    break
                choice = best(nets)
                nets.remove(choice)
                if single:
                    proved[key] = choice
                    break
                equal = prover.prove(("old", choice), ("new", current), inverted=value != new_values[current])
                if equal:
                    proved[key] = choice
                    break
        return proved[key]

    def copy_net(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in mapped:
                pending.pop()
                continue
            value = new_values[current]
            driver = new.driver.get(current)
            if driver is None:
                raise SystemExit(f"{current} has no driver in the patched design")
            inst, pin = driver

            # Constants come from a tie cell
            if value == 0 or value == mask:
                mapped[current] = tie(1 if value else 0)
                pending.pop()
                continue

            # Ports, registers and macros are found by name, or by a buffered
            # copy of their net nearer the changed register
            if inst == "port":
                mapped[current] = matching(current, value) or routed_ports[pin]
                pending.pop()
                continue
            if new.is_source(inst):
                routed = old.pins.get(inst, {}).get(pin)
                if routed is None:
                    raise SystemExit(f"the routed design has no net on {inst}/{pin}")
                mapped[current] = matching(current, value) or routed
                pending.pop()
                continue

            # A buffer is looked through
            cell = new.master(inst)
            inputs = [new.pins[inst].get(p, CONST0) for p in cell.inputs]
            if is_buffer(cell, pin):
                if inputs[0] in mapped:
                    mapped[current] = mapped[inputs[0]]
                    pending.pop()
                else:
                    pending.append(inputs[0])
                continue

            # Reuse a routed net of the same function and sources, or its
            # complement through an inverter where the gate's cone is not
            # at hand
            match = matching(current, value)
            if match:
                mapped[current] = match
                pending.pop()
                continue
            complement = matching(current, value ^ mask)
            if complement and any(n not in mapped and matching(n, new_values[n]) is None for n in inputs):
                mapped[current] = patch.cell(options.inverter, [("A", complement)], "Y")
                pending.pop()
                continue

            # Copy the gate
            missing = [n for n in inputs if n not in mapped and n not in (CONST0, CONST1)]
            if missing:
                pending.extend(missing)
                continue
            for bit, source in zip(cell.inputs, inputs):
                if source in (CONST0, CONST1):
                    raise SystemExit(f"constant input {bit} of {inst} in a changed cone")
            mapped[current] = patch.cell(cell.name, [(b, mapped[n]) for b, n in zip(cell.inputs, inputs)], pin)
            pending.pop()

    # Move the rectified pins onto their new functions
    for pin in sorted(accepted):
        anchor[0] = locations.get(pin[0])
        copy_net(accepted[pin])
    for (inst, pin), candidate in sorted(accepted.items()):
        if (inst, pin) in new_sinks:
            remaining = [key for key in remaining if key != (inst, pin)]
        patch.move(inst, pin, mapped[candidate])

    # Copy the cones and move each changed sink onto its new net
    moved = 0
    for key in remaining:
        inst, bit = key
        anchor[0] = locations.get(inst)
        net = new_sinks[key]
        copy_net(net)
        if inst in added_registers:
            continue
        if inst == "port":
            patch.lines.append(f"port {bit} {mapped[net]}")
            continue
        # Keep the hold buffers that feed the sink alone
        target = (inst, bit)
        while True:
            source = old.pins[target[0]][target[1]]
            driver = old.driver.get(source)
            if not driver or driver[0] == "port" or len(patch.loads.get(source, [])) != 1:
                break
            cell = old.master(driver[0])
            if cell.sequential or not is_buffer(cell, driver[1]):
                break
            target = (driver[0], cell.inputs[0])
        patch.move(target[0], target[1], mapped[net])
        moved += 1

    # New registers, whose clock, scan enable and scan input the layout chooses
    for name in added_registers:
        master = new.netlist.instances[name][0]
        cell = cells[master]
        clock_pin = sorted(cell.clocks)[0]
        root = new.pins[name][clock_pin]
        while True:
            driver = new.driver.get(root)
            if not driver or driver[0] == "port":
                break
            gate = new.master(driver[0])
            if gate.sequential or len(gate.inputs) != 1:
                break
            root = new.pins[driver[0]][gate.inputs[0]]
        driver = new.driver[root]
        root_text = f"port {driver[1]}" if driver[0] == "port" else f"pin {driver[0]} {driver[1]}"
        patch.lines.append(f"register {name} {register_master(master)} {clock_pin} {root_text}")
        for bit in cell.inputs + cell.outputs:
            if bit in cell.clocks or new.pins[name].get(bit) is None:
                continue
            patch.connect(name, bit, mapped[new.pins[name][bit]], load=bit in cell.inputs)

    # Sweep the gates that drive nothing now
    removed = []
    pending = list(patch.emptied)
    while pending:
        net = pending.pop()
        if patch.loads.get(net):
            continue
        driver = old.driver.get(net)
        if not driver or driver[0] == "port" or driver[0] in removed or driver[0] in held or net in clock_nets:
            continue
        inst = driver[0]
        cell = old.master(inst)
        if cell.sequential or not cell.functions:
            continue
        if any(patch.loads.get(old.pins[inst].get(b)) for b in cell.outputs if old.pins[inst].get(b)):
            continue
        removed.append(inst)
        patch.remove(inst)
        pending.extend(patch.emptied)
        patch.emptied = []

    with open(options.edits, "w") as stream:
        stream.write("\n".join(patch.lines) + "\n")
    area = sum(cells[master].area for _, master in patch.added)
    removed_area = sum(old.master(inst).area for inst in removed + list(held))
    with open(options.report, "w") as stream:
        stream.write(f"changed sinks: {len(changed)}\n")
        for key in changed:
            stream.write(f"  {key[0]}/{key[1]}\n")
        stream.write(f"new registers: {len(added_registers)}\n")
        for name in added_registers:
            stream.write(f"  {name}\n")
        stream.write(f"removed registers: {len(held)}\n")
        for name, value in held.items():
            stream.write(f"  {name} (held at {value})\n")
        stream.write(f"cells added: {len(patch.added)} ({area:.2f} um2)\n")
        stream.write(f"cells removed: {len(removed) + len(held)} ({removed_area:.2f} um2)\n")
        stream.write(f"sinks moved: {moved}\n")
    say(f"{len(patch.added)} cells and {len(added_registers)} registers added, "
        f"{len(removed) + len(held)} cells removed")
    say(f"edits written to {options.edits}")


if __name__ == "__main__":
    main()
