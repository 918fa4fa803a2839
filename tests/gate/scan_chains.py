#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.directions = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = format(int(digits), f"0{width}b")
    else:
        bits = "".join(c * per_digit if c in "xXzZ?" else format(int(c, 16), f"0{per_digit}b") for c in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.words[self.position]
        if expected is not None and word != expected:
            context = " ".join(self.words[max(0, self.position - 8):self.position + 8])
            raise SyntaxError(f"expected {expected!r}, found {word!r} near: {context}")
        self.position += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if word[0].isdigit() or word[0] == "'":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.vectors:
            msb, lsb = module.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                bounds = self.range()
                while True:
                    name = self.take()
                    if bounds:
                        module.vectors[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                cell = word
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        part = self.take()
                        depth += part == "("
                        depth -= part == ")"
                        if depth == 0:
                            break
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))


def read_netlist(path, modules):
    with open(path) as handle:
        parser = Parser(tokens(handle.read()))
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions[macro] = {}
                elif fields[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", fields[1])
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1].lower()
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return directions


def port_bits(module, name):
    if name in module.vectors:
        msb, lsb = module.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def is_flop(cell):
    return re.match(r"(SDF|DFF)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def buffer_kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return 0
    # Repair also uses the kit's clock inverters on data nets
    if cell.startswith(("INV", "CKINV")):
        return 1
    return None


class Level:
    """Connectivity of one module, bit by bit."""

    def __init__(self, module, modules, lef):
        self.module = module
        self.loads = defaultdict(list)
        self.driver = {}
        self.instances = {}
        for cell, name, connections in module.instances:
            self.instances[name] = (cell, connections)
            if cell in modules:
                sub = modules[cell]
                directions = sub.directions
                widths = {pin: port_bits(sub, pin) for pin in directions}
            elif cell in lef:
                directions = lef[cell]
                widths = None
            else:
                raise SystemExit(f"FAIL: {module.name}: no view of cell {cell} ({name})")
            for pin, bits in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"FAIL: {module.name}: cell {cell} has no pin {pin}")
                names = widths[pin] if widths else ([pin] if len(bits) == 1 else
                                                    [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)])
                if len(names) != len(bits):
                    raise SystemExit(f"FAIL: {module.name}: {name}.{pin} has {len(bits)} bits, "
                                     f"the cell {len(names)}")
                for pin_bit, net in zip(names, bits):
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for left, right in module.assigns:
            self.driver[left] = ("=", right)
            self.loads[right].append(("=", left))
        self.outputs = {bit for port, direction in module.directions.items() if direction == "output"
                        for bit in port_bits(module, port)}

    def output_net(self, instance, pin):
        return self.instances[instance][1][pin][0]

    def pin_net(self, instance, pin_bit):
        cell, connections = self.instances[instance]
        base = re.sub(r"\[\d+\]$", "", pin_bit)
        bits = connections[base]
        if base == pin_bit:
            return bits[0]
        return bits[len(bits) - 1 - int(re.search(r"\[(\d+)\]$", pin_bit).group(1))]

    def source(self, net, through_gates=True):
        """Walk back through buffers, inverters and assigns to a port or another driver."""
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return net, inverted, None
            instance, pin = driver
            if instance == "=":
                net = pin
                continue
            cell, connections = self.instances[instance]
            kind = buffer_kind(cell)
            if kind is not None:
                inverted ^= kind
                net = connections["A"][0]
            elif through_gates and cell.startswith("ICG") and pin == "GCLK":
                net = connections["CLK"][0]
            else:
                return net, inverted, (instance, cell, pin)
        return net, inverted, ("loop", "loop", "")


class ChainError(Exception):
    pass


def trace_level(module_name, modules, lef, results, clocks_of, report, members_out):
    module = modules[module_name]
    level = Level(module, modules, lef)
    ports = module.directions

    def port_source(net, what, instance):
        source, inverted, gate = level.source(net)
        if gate is not None or source not in ports:
            raise ChainError(f"{what} of {instance} is not driven from a port "
                             f"(reaches {gate[0] + '.' + gate[2] if gate else source})")
        return source, inverted

    # Successors of a scan net: the next flop, partition, or scan output
    def successors(net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if net in level.outputs and re.match(r"scan_out(\[\d+\])?$", net):
            found.append(("out", net, None, inverted))
        for instance, pin in level.loads.get(net, []):
            if instance == "=":
                found += successors(pin, inverted, seen)
                continue
            cell, connections = level.instances[instance]
            kind = buffer_kind(cell)
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, None, inverted))
            elif kind is not None:
                found += successors(connections["Y"][0], inverted ^ kind, seen)
            elif cell in modules and re.match(r"scan_in(\[\d+\])?$", pin):
                found.append(("partition", instance, pin, inverted))
        return found

    on_chain = {}
    partition_inputs = set()
    chains = {}
    for scan_in in port_bits(module, "scan_in"):
        length = 0
        inverted = 0
        chain_clocks = set()
        net = scan_in
        members = []
        while True:
            found = successors(net, inverted, set())
            if len(found) != 1:
                where = members[-1] if members else scan_in
                if not found:
                    raise ChainError(f"chain from {scan_in} is broken after {where} "
                                     f"({length} flops): its output reaches no flop or scan output")
                names = ", ".join(f"{kind} {name}{'.' + pin if pin else ''}" for kind, name, pin, _ in found)
                raise ChainError(f"chain from {scan_in} forks after {where}: {names}")
            kind, name, pin, inverted = found[0]
            if kind == "out":
                break
            if kind == "flop":
                if name in on_chain:
                    raise ChainError(f"flop {name} is on the chain from {on_chain[name]} and again "
                                     f"on the chain from {scan_in}")
                on_chain[name] = scan_in
                cell, connections = level.instances[name]
                se_port, se_inverted = port_source(connections["SE"][0], "SE", name)
                if se_port != "scan_en" or se_inverted:
                    raise ChainError(f"SE of {name} comes from {'inverted ' if se_inverted else ''}{se_port}")
                clock, _ = port_source(connections["CLK"][0], "CLK", name)
                chain_clocks.add(clock)
                length += 1
                inverted ^= 1
                members.append(name)
                net = connections["QN"][0]
            else:
                cell = level.instances[name][0]
                key = (name, pin)
                if key in partition_inputs:
                    raise ChainError(f"{name}.{pin} is reached by two chains")
                partition_inputs.add(key)
                inner = results[cell].get(pin)
                if inner is None:
                    raise ChainError(f"{cell} has no traced chain at {pin}")
                inner_out, inner_length, inner_inverted = inner
                for inner_clock in clocks_of[cell][pin]:
                    clock_net = level.pin_net(name, inner_clock)
                    clock, _ = port_source(clock_net, inner_clock, name)
                    chain_clocks.add(clock)
                se_net = level.pin_net(name, "scan_en")
                se_port, se_inverted = port_source(se_net, "scan_en", name)
                if se_port != "scan_en" or se_inverted:
                    raise ChainError(f"scan_en of {name} comes from {'inverted ' if se_inverted else ''}{se_port}")
                length += inner_length
                inverted ^= inner_inverted
                members.append(f"{name}({pin}->{inner_out}, {inner_length})")
                net = level.pin_net(name, inner_out)
        if len(chain_clocks) > 1:
            raise ChainError(f"chain from {scan_in} mixes the clocks {', '.join(sorted(chain_clocks))}")
        chains[scan_in] = (name, length, inverted, chain_clocks, members)

    # Every flop and every partition input on exactly one chain
    flops = [name for cell, name, _ in module.instances if is_flop(cell)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        raise ChainError(f"{len(missing)} of {len(flops)} flops are on no chain, for example "
                         f"{', '.join(missing[:5])}")
    for cell, name, _ in module.instances:
        if cell in modules:
            for pin in port_bits(modules[cell], "scan_in"):
                if (name, pin) not in partition_inputs:
                    raise ChainError(f"partition input {name}.{pin} is on no chain")
    outs = [chain[0] for chain in chains.values()]
    if sorted(outs) != sorted(port_bits(module, "scan_out")):
        raise ChainError(f"scan outputs reached: {', '.join(outs)}")

    results[module_name] = {}
    clocks_of[module_name] = {}
    for scan_in, (scan_out, length, inverted, chain_clocks, members) in chains.items():
        results[module_name][scan_in] = (scan_out, length, inverted)
        clocks_of[module_name][scan_in] = sorted(chain_clocks)
        if members_out:
            members_out.write(f"{module_name} {scan_in} -> {scan_out}\n")
            members_out.writelines(f"  {member}\n" for member in members)
        report.write(f"{module_name}: {scan_in} -> {scan_out}: {length} flops, "
                     f"{'inverting' if inverted else 'not inverting'}, clock {', '.join(sorted(chain_clocks))}\n")
    return len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[], help="CHAIN=PORT, the clock a chain must use")
    parser.add_argument("--table", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("--members", help="file that lists each chain's flops and partitions in shift order")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        print(f"scan trace: reading {path}", flush=True)
        read_netlist(path, modules)
    lef = read_lef_directions(arguments.lef)
    if arguments.top not in modules:
        raise SystemExit(f"FAIL: no module {arguments.top} in the netlists")

    # Partitions before the level that holds them
    order = []

    def visit(name):
        if name in order:
            return
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                visit(cell)
        order.append(name)

    visit(arguments.top)
    results = {}
    clocks_of = {}
    members_out = open(arguments.members, "w") if arguments.members else None
    try:
        for name in order:
            flops = trace_level(name, modules, lef, results, clocks_of, sys.stdout, members_out)
            print(f"scan trace: {name}: {flops} flops of its own, all on chains", flush=True)
    except ChainError as error:
        print(f"FAIL: {name}: {error}")
        sys.exit(1)

    # Clocks the chains must use
    top = modules[arguments.top]
    for rule in arguments.clock:
        chain, clock = rule.split("=")
        scan_in = f"scan_in[{chain}]"
        if clocks_of[arguments.top].get(scan_in) != [clock]:
            print(f"FAIL: chain {chain} shifts on {clocks_of[arguments.top].get(scan_in)}, not {clock}")
            sys.exit(1)

    # Write the chain table and the instance for the shift testbench
    bits = port_bits(top, "scan_in")
    table = results[arguments.top]
    lengths = [table[f"scan_in[{index}]"][1] for index in range(len(bits))]
    inverted = [table[f"scan_in[{index}]"][2] for index in range(len(bits))]
    outputs = [int(re.search(r"\[(\d+)\]", table[f"scan_in[{index}]"][0]).group(1)) for index in range(len(bits))]
    with open(arguments.table, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(bits)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
        handle.write(f"localparam int SCAN_OUTPUT [CHAINS] = '{{{', '.join(map(str, outputs))}}};\n")
        handle.write(f"localparam string LEVEL = \"{arguments.top}\";\n")
        connections = []
        for port, direction in top.directions.items():
            if port in ("clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
                connections.append(f".{port}({port})")
            elif port in ("rst_n", "ring_rst_n"):
                connections.append(f".{port}(1'b1)")
            elif direction == "input":
                connections.append(f".{port}('0)")
            else:
                connections.append(f".{port}()")
        handle.write(f"`define SCAN_DUT {arguments.top} dut ({', '.join(connections)});\n")
    print(f"scan trace: chain lengths {', '.join(map(str, lengths))}, "
          f"inverting {', '.join(map(str, inverted))}", flush=True)


if __name__ == "__main__":
    main()
