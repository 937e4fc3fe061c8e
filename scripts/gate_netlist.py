# Gate-level netlists: cell functions, simulation and proof

import fnmatch
import itertools
import os
import re
import subprocess
import tempfile
import zlib

import numpy as np


class NetlistError(Exception):
    pass


# Liberty reading

class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([^\s(){};,:"\[\]]+(?:\[[^\]]*\])?)|([(){};,:])')


def parse_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        string, word, punctuation = match.groups()
        if string is not None:
            tokens.append(("s", string))
        elif word is not None:
            tokens.append(("w", word))
        else:
            tokens.append(("p", punctuation))

    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        kind, value = tokens[position]
        if kind == "p" and value == "}":
            stack.pop()
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            position += 1
            continue
        if kind == "p" and value == ";":
            position += 1
            continue
        name = value
        position += 1
        if position >= count:
            break
        kind, value = tokens[position]
        if kind == "p" and value == ":":
            stack[-1].attributes[name] = tokens[position + 1][1]
            position += 2
        elif kind == "p" and value == "(":
            position += 1
            args = []
            while position < count and tokens[position] != ("p", ")"):
                if tokens[position][0] != "p":
                    args.append(tokens[position][1])
                position += 1
            position += 1
            if position < count and tokens[position] == ("p", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
        else:
            raise NetlistError(f"{path}: cannot read the statement at '{name} {value}'")
    if len(stack) != 1:
        raise NetlistError(f"{path}: unbalanced braces")
    return root


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("v", name))
        elif constant:
            tokens.append(("c", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("o", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    # Inversion binds first, then XOR, then AND, then OR
    def parse_or():
        nonlocal position
        terms = [parse_and()]
        while peek() in (("o", "+"), ("o", "|")):
            position += 1
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        nonlocal position
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("o", "*"), ("o", "&")):
                position += 1
                terms.append(parse_xor())
            elif token[0] in ("v", "c") or token in (("o", "("), ("o", "!")):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        nonlocal position
        terms = [parse_unary()]
        while peek() == ("o", "^"):
            position += 1
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        nonlocal position
        if peek() == ("o", "!"):
            position += 1
            return ("not", [parse_unary()])
        term = parse_primary()
        while peek() == ("o", "'"):
            position += 1
            term = ("not", [term])
        return term

    def parse_primary():
        nonlocal position
        token = peek()
        position += 1
        if token == ("o", "("):
            term = parse_or()
            if peek() != ("o", ")"):
                raise NetlistError(f"cannot read the function '{text}'")
            position += 1
            return term
        if token[0] == "v":
            return ("var", token[1])
        if token[0] == "c":
            return ("const", token[1])
        raise NetlistError(f"cannot read the function '{text}'")

    tree = parse_or()
    if position != len(tokens):
        raise NetlistError(f"cannot read the function '{text}'")
    return tree


def function_variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    names = set()
    for term in tree[1]:
        names |= function_variables(term)
    return names


# Write a function as numpy source over the argument names given
def function_source(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "ONES" if tree[1] else "ZEROS"
    terms = [function_source(term, names) for term in tree[1]]
    if kind == "not":
        return f"(~{terms[0]})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(terms) + ")"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = None
        self.flop = None
        self.test_flop = None
        self.scan_pins = {}
        self.gate_enable = []
        self.gate_test = []
        self.gate_clock = None
        self.gate_output = None
        self.dont_use = False
        self.inverting = None

    # Bits of one pin, most significant first
    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])


def read_library(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.groups:
            types = {}
            for group in library.groups:
                if group.kind == "type" and group.args:
                    types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            for group in library.groups:
                if group.kind == "cell" and group.args:
                    cell = read_cell(group, types, path)
                    cells.setdefault(cell.name, cell)
    return cells


def read_cell(group, types, path):
    cell = Cell(group.args[0])
    cell.dont_use = group.attributes.get("dont_use") == "true"
    is_memory = any(child.kind == "memory" for child in group.groups)
    for child in group.groups:
        if child.kind == "bus":
            name = child.args[0]
            bus_type = child.attributes.get("bus_type")
            if bus_type not in types:
                raise NetlistError(f"{path}: bus {cell.name}/{name} has no known type")
            first, last = types[bus_type]
            step = -1 if first > last else 1
            cell.buses[name] = [f"{name}[{index}]" for index in range(first, last + step, step)]
            direction = child.attributes.get("direction")
            (cell.inputs if direction == "input" else cell.outputs).extend(cell.buses[name])
        elif child.kind == "pin":
            name = child.args[0]
            attributes = child.attributes
            direction = attributes.get("direction")
            if direction == "input":
                cell.inputs.append(name)
            elif direction == "output":
                cell.outputs.append(name)
                if "three_state" in attributes:
                    cell.kind = "three_state"
                elif "function" in attributes:
                    cell.functions[name] = parse_function(attributes["function"])
            if attributes.get("clock") == "true":
                cell.clock_pins.add(name)
            if attributes.get("clock_gate_enable_pin") == "true":
                cell.gate_enable.append(name)
            if attributes.get("clock_gate_test_pin") == "true":
                cell.gate_test.append(name)
            if attributes.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = name
            if attributes.get("clock_gate_out_pin") == "true":
                cell.gate_output = name
        elif child.kind == "ff":
            cell.flop = read_flop(child)
        elif child.kind == "test_cell":
            for test_child in child.groups:
                if test_child.kind == "ff":
                    cell.test_flop = read_flop(test_child)
                elif test_child.kind == "pin" and "signal_type" in test_child.attributes:
                    cell.scan_pins[test_child.attributes["signal_type"]] = test_child.args[0]
        elif child.kind == "latch":
            cell.kind = "latch"

    # Classify the cell
    if cell.kind == "three_state":
        cell.kind = "unknown"
    elif cell.kind == "latch":
        pass
    elif "clock_gating_integrated_cell" in group.attributes:
        # A precontrol gate passes the clock when its enable or its test pin is high
        cell.kind = "gate"
        if not cell.gate_enable or not cell.gate_clock or not cell.gate_output:
            raise NetlistError(f"{path}: clock gate {cell.name} lacks its enable, clock or output pin")
    elif cell.flop:
        cell.kind = "flop"
        for pin in cell.outputs:
            tree = cell.functions.get(pin)
            if tree not in (("var", cell.flop["state"]), ("var", cell.flop["inverse"])):
                raise NetlistError(f"{path}: flop {cell.name} pin {pin} is not its state")
    elif is_memory:
        cell.kind = "macro"
    elif not cell.outputs:
        cell.kind = "passive"
    elif all(pin in cell.functions for pin in cell.outputs):
        cell.kind = "logic"
        for pin, tree in cell.functions.items():
            unknown = function_variables(tree) - set(cell.inputs)
            if unknown:
                raise NetlistError(f"{path}: function of {cell.name}/{pin} names {sorted(unknown)}")
        if len(cell.inputs) == 1 and len(cell.outputs) == 1:
            tree = cell.functions[cell.outputs[0]]
            if tree == ("var", cell.inputs[0]):
                cell.inverting = False
            elif tree == ("not", [("var", cell.inputs[0])]):
                cell.inverting = True
    else:
        cell.kind = "unknown"
    return cell


def read_flop(group):
    flop = {"state": group.args[0], "inverse": group.args[1] if len(group.args) > 1 else None}
    for state in ("next_state", "clear", "preset", "clocked_on"):
        flop[state] = group.attributes.get(state)
        flop[state + "_tree"] = parse_function(flop[state]) if flop[state] else None
    return flop


# The single pin that a flop function reads, as D of next_state "D" or RESET_B of clear "!RESET_B"
def single_pin(tree):
    names = function_variables(tree) if tree else set()
    return next(iter(names)) if len(names) == 1 else None


# Verilog reading

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BIT_NAME = re.compile(r"(.*)\[(\d+)\]$")


class Instance:
    __slots__ = ("name", "master", "connections")

    def __init__(self, name, master, connections):
        self.name = name
        self.master = master
        self.connections = connections


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.wires = []
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            first, last = self.vectors[name]
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]

    # Port bits with their directions
    def port_bits(self):
        for name in self.port_order:
            for bit in self.bits(name):
                yield bit, self.ports[name]


def constant_bits(text):
    match = re.match(r"(\d*)'([bBhHdDoO])([0-9a-fA-F_]+)$", text)
    if not match:
        if re.match(r"\d+$", text):
            return [f"1'b{bit}" for bit in format(int(text), "032b")]
        raise NetlistError(f"cannot read the constant {text}")
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [f"1'b{bit}" for bit in format(value, f"0{width}b")[-width:]]


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("n", escaped))
        elif name is not None:
            tokens.append(("k" if name in KEYWORDS else "n", name))
        elif number is not None:
            tokens.append(("c", number))
        elif symbol is not None:
            tokens.append(("p", symbol))
    netlist = Netlist(path)
    position = 0
    count = len(tokens)

    def expect(symbol):
        nonlocal position
        if position >= count or tokens[position] != ("p", symbol):
            found = tokens[position][1] if position < count else "the end"
            raise NetlistError(f"{path}: expected '{symbol}' and found '{found}'")
        position += 1

    def read_range():
        nonlocal position
        if position < count and tokens[position] == ("p", "["):
            first = int(tokens[position + 1][1])
            if tokens[position + 2] != ("p", ":"):
                raise NetlistError(f"{path}: cannot read a range near {first}")
            last = int(tokens[position + 3][1])
            position += 4
            expect("]")
            return first, last
        return None

    # Read one expression as a nested form, resolved to bits later
    def read_expression():
        nonlocal position
        kind, value = tokens[position]
        if kind == "p" and value == "{":
            position += 1
            parts = []
            while tokens[position] != ("p", "}"):
                parts.append(read_expression())
                if tokens[position] == ("p", ","):
                    position += 1
            position += 1
            return ("cat", parts)
        if kind == "c":
            position += 1
            return ("const", value)
        if kind == "n":
            position += 1
            if position < count and tokens[position] == ("p", "["):
                first = int(tokens[position + 1][1])
                if tokens[position + 2] == ("p", ":"):
                    last = int(tokens[position + 3][1])
                    position += 4
                    expect("]")
                    return ("part", value, first, last)
                position += 2
                expect("]")
                return ("bit", value, first)
            return ("name", value)
        raise NetlistError(f"{path}: cannot read the expression at '{value}'")

    raw_instances = []
    raw_assigns = []
    while position < count:
        kind, value = tokens[position]
        if kind == "k" and value == "module":
            if netlist.top is not None:
                raise NetlistError(f"{path}: more than one module; a flat netlist is needed")
            netlist.top = tokens[position + 1][1]
            position += 2
            if tokens[position] == ("p", "("):
                position += 1
                while tokens[position] != ("p", ")"):
                    if tokens[position][0] == "n":
                        netlist.port_order.append(tokens[position][1])
                    position += 1
                position += 1
            expect(";")
        elif kind == "k" and value in ("input", "output", "inout", "wire"):
            position += 1
            if position < count and tokens[position] == ("k", "wire"):
                position += 1
            bounds = read_range()
            while True:
                name = tokens[position][1]
                position += 1
                if bounds:
                    netlist.vectors[name] = bounds
                if value == "wire":
                    netlist.wires.append(name)
                else:
                    netlist.ports[name] = value
                if tokens[position] == ("p", ","):
                    position += 1
                    continue
                break
            expect(";")
        elif kind == "k" and value == "assign":
            position += 1
            target = read_expression()
            expect("=")
            source = read_expression()
            expect(";")
            raw_assigns.append((target, source))
        elif kind == "k" and value == "endmodule":
            position += 1
        elif kind == "n":
            master = value
            position += 1
            if tokens[position] == ("p", "#"):
                raise NetlistError(f"{path}: instance of {master} has parameters, which a flat netlist lacks")
            name = tokens[position][1]
            position += 1
            expect("(")
            connections = []
            while tokens[position] != ("p", ")"):
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                if tokens[position] == ("p", ")"):
                    expression = None
                else:
                    expression = read_expression()
                expect(")")
                connections.append((pin, expression))
                if tokens[position] == ("p", ","):
                    position += 1
            position += 1
            expect(";")
            raw_instances.append((name, master, connections))
        else:
            raise NetlistError(f"{path}: cannot read the statement at '{value}'")
    if netlist.top is None:
        raise NetlistError(f"{path}: no module")
    missing = [name for name in netlist.port_order if name not in netlist.ports]
    if missing:
        raise NetlistError(f"{path}: ports without a direction: {missing[:5]}")

    # Keep escaped names apart from bits of vectors
    declared = set(netlist.wires) | set(netlist.ports)
    for name in declared:
        match = BIT_NAME.match(name)
        if match and match.group(1) in netlist.vectors:
            raise NetlistError(f"{path}: the name {name} is also a bit of a vector")

    def resolve(expression):
        kind = expression[0]
        if kind == "name":
            return netlist.bits(expression[1])
        if kind == "bit":
            return [f"{expression[1]}[{expression[2]}]"]
        if kind == "part":
            step = -1 if expression[2] > expression[3] else 1
            return [f"{expression[1]}[{index}]" for index in range(expression[2], expression[3] + step, step)]
        if kind == "const":
            return constant_bits(expression[1])
        bits = []
        for part in expression[1]:
            bits.extend(resolve(part))
        return bits

    for name, master, connections in raw_instances:
        resolved = [(pin, resolve(expression) if expression else []) for pin, expression in connections]
        netlist.instances.append(Instance(name, master, resolved))
    for target, source in raw_assigns:
        targets = resolve(target)
        sources = resolve(source)
        if len(targets) != len(sources):
            raise NetlistError(f"{path}: assign of {len(sources)} bits to {len(targets)}")
        netlist.assigns.extend(zip(targets, sources))
    return netlist


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


# Verilog writing

def verilog_name(name, vectors):
    match = BIT_NAME.match(name)
    if match and match.group(1) in vectors:
        return f"{verilog_name(match.group(1), {})}[{match.group(2)}]"
    if name.startswith("1'b"):
        return name
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def write_verilog(netlist, path, header):
    vectors = netlist.vectors
    with open(path, "w") as out:
        out.write(f"// {header}\n")
        ports = ",\n    ".join(verilog_name(name, {}) for name in netlist.port_order)
        out.write(f"module {netlist.top} ({ports});\n")
        for name in netlist.port_order:
            bounds = vectors.get(name)
            width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
            out.write(f" {netlist.ports[name]} {width}{verilog_name(name, {})};\n")
        out.write("\n")
        for name in netlist.wires:
            bounds = vectors.get(name)
            width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
            out.write(f" wire {width}{verilog_name(name, {})};\n")
        out.write("\n")
        for instance in netlist.instances:
            pins = []
            for pin, bits in instance.connections:
                if not bits:
                    pins.append(f".{pin}()")
                elif len(bits) == 1:
                    pins.append(f".{pin}({verilog_name(bits[0], vectors)})")
                else:
                    pins.append(f".{pin}({{" + ", ".join(verilog_name(bit, vectors) for bit in bits) + "})")
            out.write(f" {instance.master} {verilog_name(instance.name, {})} (" + ",\n    ".join(pins) + ");\n")
        for target, source in netlist.assigns:
            out.write(f" assign {verilog_name(target, vectors)} = {verilog_name(source, vectors)};\n")
        out.write("endmodule\n")


# Connectivity and simulation model

# Cells of a netlist by kind, with a topological order of the logic
class Model:
    def __init__(self, netlist, library, hold=None, label="", rename=None):
        self.netlist = netlist
        self.library = library
        self.label = label or netlist.path
        self.hold = dict(hold or {})
        self.rename = dict(rename or {})
        self.instances = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.logic = []
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.cuts = {}
        self.constants = {"1'b0": 0, "1'b1": 1}
        self.build()

    def build(self):
        library = self.library
        for bit, direction in self.netlist.port_bits():
            if direction == "input":
                self.inputs.add(bit)
                self.add_driver(bit, ("port", bit))
                if bit in self.hold:
                    self.constants[bit] = self.hold[bit]
                else:
                    self.cuts[bit] = (("port", bit), False)
            elif direction == "output":
                self.outputs.add(bit)
            else:
                raise NetlistError(f"{self.label}: inout port {bit} is not handled")
        for target, source in self.netlist.assigns:
            self.add_driver(target, ("assign", source))
            self.aliases[target] = source
            self.loads.setdefault(source, []).append(("assign", target))

        for instance in self.netlist.instances:
            cell = library.get(instance.master)
            if cell is None:
                raise NetlistError(f"{self.label}: no library cell {instance.master} for {instance.name}")
            if instance.name in self.instances:
                raise NetlistError(f"{self.label}: two instances named {instance.name}")
            self.instances[instance.name] = instance
            pins = {}
            for pin, bits in instance.connections:
                pin_bits = cell.pin_bits(pin)
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{self.label}: {instance.name}/{pin} has {len(bits)} bits, "
                                       f"{cell.name} has {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    pins[pin_bit] = net
            self.pins[instance.name] = pins
            if cell.kind == "passive":
                for pin, net in pins.items():
                    self.loads.setdefault(net, []).append((instance.name, pin))
                continue
            if cell.kind in ("unknown", "latch"):
                raise NetlistError(f"{self.label}: {instance.name} is a {cell.name}, whose function is not handled")
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None:
                    self.add_driver(net, (instance.name, pin))
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None:
                    self.loads.setdefault(net, []).append((instance.name, pin))

            # Make the outputs of registers, clock gates and macros cut points
            if cell.kind == "logic":
                self.logic.append(instance.name)
            elif cell.kind == "flop":
                self.flops[instance.name] = cell
                key = ("register", self.rename.get(instance.name, instance.name))
                for pin in cell.outputs:
                    if pins.get(pin) is not None:
                        self.cuts[pins[pin]] = (key, cell.functions[pin] == ("var", cell.flop["inverse"]))
            elif cell.kind == "gate":
                self.gates[instance.name] = cell
                if pins.get(cell.gate_output) is not None:
                    self.cuts[pins[cell.gate_output]] = (("gate", instance.name), False)
            elif cell.kind == "macro":
                self.macros[instance.name] = cell
                for pin in cell.outputs:
                    if pins.get(pin) is not None:
                        self.cuts[pins[pin]] = (("macro", f"{instance.name}/{pin}"), False)
        self.order_logic()

    def add_driver(self, net, source):
        if net.startswith("1'b"):
            raise NetlistError(f"{self.label}: a constant is driven by {source}")
        if net in self.driver:
            raise NetlistError(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def cell(self, name):
        return self.library[self.instances[name].master]

    # Order the logic from its inputs, and find loops
    def order_logic(self):
        waiting = {}
        ready = []
        dependents = {}
        for name in self.logic:
            cell = self.cell(name)
            pins = self.pins[name]
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    raise NetlistError(f"{self.label}: input {name}/{pin} is not connected")
                source = self.source(net)
                if source and source[0] in self.instances and self.cell(source[0]).kind == "logic":
                    dependents.setdefault(source[0], []).append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for dependent in dependents.get(name, ()):
                waiting[dependent] -= 1
                if waiting[dependent] == 0:
                    ready.append(dependent)
        if len(order) != len(self.logic):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            raise NetlistError(f"{self.label}: combinational loop through {len(stuck)} cells, such as {stuck[:5]}")
        self.logic = order

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > len(self.aliases):
                raise NetlistError(f"{self.label}: loop of assigns at {net}")
        return net

    def source(self, net):
        return self.driver.get(self.resolve(net))

    # Follow buffers and inverters up from a net to the cell that makes it
    def root(self, net):
        inverted = False
        while True:
            source = self.source(net)
            if source is None or source[0] == "port" or source[0] not in self.instances:
                return net, inverted
            cell = self.cell(source[0])
            if cell.kind != "logic" or cell.inverting is None:
                return net, inverted
            inverted ^= cell.inverting
            net = self.pins[source[0]][cell.inputs[0]]

    # Name the clock of a clock pin by the gate, port or cell at its root
    def clock_of(self, net):
        if net is None:
            return None
        net, inverted = self.root(net)
        source = self.source(net)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", source[1], inverted)
        cell = self.cell(source[0])
        if cell.kind == "gate":
            return ("gate", source[0], inverted)
        if cell.kind == "logic" and not cell.inputs:
            return ("constant", cell.functions[source[1]][1] ^ inverted, False)
        return ("cell", source[0], inverted)

    # Nets whose value follows a held input, up to the registers
    def held_nets(self):
        held = set()
        pending = [net for net in self.hold if net in self.inputs]
        while pending:
            net = pending.pop()
            if net in held:
                continue
            held.add(net)
            for load, pin in self.loads.get(net, ()):
                if load == "assign":
                    pending.append(pin)
                elif self.cell(load).kind == "logic":
                    for output in self.cell(load).outputs:
                        out_net = self.pins[load].get(output)
                        if out_net is not None:
                            pending.append(out_net)
        return held

    # A function of a cell's pins as a function of the nets on them
    def net_tree(self, name, tree):
        kind = tree[0]
        if kind == "var":
            net = self.pins[name].get(tree[1])
            if net is None:
                raise NetlistError(f"{self.label}: pin {name}/{tree[1]} is not connected")
            return ("var", net)
        if kind == "const":
            return tree
        return (kind, [self.net_tree(name, term) for term in tree[1]])

    # Simulate the logic on the patterns of every cut point
    def simulate(self, patterns):
        words = patterns.words
        ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(words, dtype=np.uint64)
        values = {}
        for net, value in self.constants.items():
            values[net] = ones if value else zeros
        for net, (key, inverted) in self.cuts.items():
            values[net] = ~patterns(key) if inverted else patterns(key)
        compiled = compile_cells(self.library, ones, zeros)
        for name in self.logic:
            cell = self.cell(name)
            pins = self.pins[name]
            try:
                arguments = [values[self.resolve(pins[pin])] for pin in cell.inputs]
            except KeyError as error:
                raise NetlistError(f"{self.label}: net {error.args[0]} at {name} has no driver") from None
            for pin, function in compiled[cell.name]:
                net = pins.get(pin)
                if net is not None:
                    result = function(*arguments)
                    values[net] = result if isinstance(result, np.ndarray) else np.full(words, result)
        for target in self.aliases:
            source = self.resolve(target)
            if source in values:
                values[target] = values[source]
        return values


def compile_cells(library, ones, zeros):
    compiled = {}
    for cell in library.values():
        if cell.kind != "logic":
            continue
        names = {pin: f"p{index}" for index, pin in enumerate(cell.inputs)}
        arguments = ", ".join(names[pin] for pin in cell.inputs)
        functions = []
        for pin in cell.outputs:
            source = f"lambda {arguments}: {function_source(cell.functions[pin], names)}"
            functions.append((pin, eval(source, {"ONES": ones, "ZEROS": zeros})))
        compiled[cell.name] = functions
    return compiled


# Value of a function of nets on simulated values
def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return values["1'b1"] if tree[1] else values["1'b0"]
    terms = [evaluate(term, values) for term in tree[1]]
    if kind == "not":
        return ~terms[0]
    result = terms[0]
    for term in terms[1:]:
        result = result & term if kind == "and" else result | term if kind == "or" else result ^ term
    return result


# Random patterns, the same for a cut point of either netlist
#
# Words are drawn at several densities of ones, so that wide AND and OR terms and compares against
# constants are seen at both values.
DENSITIES = [0, 0, 0, 0, 0, 0, 0, 0, 1, -1, 2, -2, 3, -3, 4, -4]


class Patterns:
    def __init__(self, seed, words):
        self.seed = seed
        self.words = words
        self.densities = np.array([DENSITIES[(word * 7 + seed) % len(DENSITIES)] for word in range(words)])
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            generator = np.random.default_rng([self.seed, zlib.crc32(repr(key).encode())])
            draws = generator.integers(0, 2 ** 64, size=(5, self.words), dtype=np.uint64, endpoint=False)
            value = draws[0].copy()
            for extra in range(1, 5):
                value = np.where(self.densities >= extra, value & draws[extra], value)
                value = np.where(self.densities <= -extra, value | draws[extra], value)
            self.cache[key] = value
        return self.cache[key]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Proof of equalities between functions of two netlists, over their shared cut points
#
# Every function asked about becomes an output of one network, which ABC's SAT sweep reduces. Two
# outputs are proved equal where the sweep leaves them on the same node with the same polarity, or
# where it leaves their exclusive OR at constant 0. The sweep does not merge a node into an input,
# so a function that equals a cut point is only proved through a pair.

class Prover:
    def __init__(self, abc):
        self.abc = abc
        self.nodes = []
        self.symbols = {}
        self.cut_symbols = {}
        self.outputs = []
        self.pairs = []
        self.report = ""

    def cut_symbol(self, key):
        if key not in self.cut_symbols:
            self.cut_symbols[key] = f"c{len(self.cut_symbols)}"
        return self.cut_symbols[key]

    def node(self, tree, names):
        symbol = f"n{len(self.nodes)}"
        self.nodes.append((symbol, tree, names))
        return symbol

    # Make a node for a net and its cone, inputs first
    def net_symbol(self, model, net):
        tag = id(model)
        pending = [net]
        while pending:
            current = model.resolve(pending[-1])
            if (tag, current) in self.symbols:
                pending.pop()
                continue
            if current in model.constants:
                self.symbols[(tag, current)] = self.node(("const", model.constants[current]), {})
                continue
            if current in model.cuts:
                key, inverted = model.cuts[current]
                symbol = self.cut_symbol(key)
                if inverted:
                    symbol = self.node(("not", [("var", "x")]), {"x": symbol})
                self.symbols[(tag, current)] = symbol
                continue
            source = model.driver.get(current)
            if source is None or source[0] not in model.instances:
                raise NetlistError(f"{model.label}: net {current} has no driver")
            cell = model.cell(source[0])
            if cell.kind != "logic":
                raise NetlistError(f"{model.label}: net {current} is driven by {cell.name}, not by logic")
            inputs = [model.resolve(model.pins[source[0]][pin]) for pin in cell.inputs]
            missing = [other for other in inputs if (tag, other) not in self.symbols]
            if missing:
                pending.extend(missing)
                continue
            names = {pin: self.symbols[(tag, other)] for pin, other in zip(cell.inputs, inputs)}
            self.symbols[(tag, current)] = self.node(cell.functions[source[1]], names)
        return self.symbols[(tag, model.resolve(net))]

    # Ask about a function of nets; run() gives its class
    def output(self, model, tree):
        names = {net: self.net_symbol(model, net) for net in sorted(function_variables(tree))}
        self.outputs.append(names[tree[1]] if tree[0] == "var" else self.node(tree, names))
        return len(self.outputs) - 1

    # Ask whether two outputs are equal; run() gives the answer
    def pair(self, first, second):
        self.pairs.append((first, second))
        return len(self.pairs) - 1

    # Give every output its class, the node that the sweep leaves it on with the polarity, and every
    # pair its proof
    def run(self):
        if not self.outputs:
            return [], []
        with tempfile.TemporaryDirectory(prefix="eco", dir="/tmp") as folder:
            network = os.path.join(folder, "network.blif")
            swept = os.path.join(folder, "swept.blif")
            self.write_network(network)
            command = self.abc + ["-c", f"read_blif {network}; strash; &get -n; &fraig -v; &put; write_blif {swept}"]
            try:
                result = subprocess.run(command, capture_output=True, text=True, check=False,
                                        env=dict(os.environ, TERM="xterm", TMPDIR="/tmp"))
            except OSError as error:
                raise NetlistError(f"ABC ({' '.join(self.abc)}) cannot run: {error}") from None
            if result.returncode != 0 or not os.path.exists(swept):
                raise NetlistError(f"ABC failed: {(result.stdout + result.stderr).strip()[-300:]}")
            calls = re.findall(r"Performed \d+ SAT calls: P = (\d+)\s+D = (\d+)\s+F = (\d+)", result.stdout)
            if calls:
                proved, disproved, undecided = calls[-1]
                self.report = f"{proved} proved, {disproved} disproved, {undecided} undecided node pairs"
            with open(swept) as source:
                text = source.read().replace("\\\n", " ")

        # Follow buffers and inverters of the swept network to the node behind each output
        drivers = {}
        for block in text.split(".names")[1:]:
            lines = [line.strip() for line in block.strip().splitlines()]
            names = lines[0].split()
            rows = [line for line in lines[1:] if line and not line.startswith(".")]
            drivers[names[-1]] = (names[:-1], rows)
        classes = [self.follow(drivers, f"o{index}") for index in range(len(self.outputs))]
        proofs = [self.follow(drivers, f"q{index}") == ("constant", 0) for index in range(len(self.pairs))]
        return classes, proofs

    @staticmethod
    def follow(drivers, name):
        inverted = False
        while True:
            inputs, rows = drivers.get(name, (None, None))
            if inputs is None:
                return (name, inverted)
            if not inputs:
                return ("constant", int(rows == ["1"]) ^ inverted)
            if len(inputs) == 1 and rows in (["1 1"], ["0 0"], ["0 1"], ["1 0"]):
                inverted ^= rows in (["0 1"], ["1 0"])
                name = inputs[0]
                continue
            return (name, inverted)

    def write_network(self, path):
        with open(path, "w") as out:
            out.write(".model network\n.inputs " + " ".join(self.cut_symbols.values()) + "\n")
            out.write(".outputs " + " ".join([f"o{index}" for index in range(len(self.outputs))]
                                             + [f"q{index}" for index in range(len(self.pairs))]) + "\n")
            for symbol, tree, names in self.nodes:
                variables = sorted(function_variables(tree))
                out.write(".names " + " ".join([names[name] for name in variables] + [symbol]) + "\n")
                for row in truth_rows(tree, variables):
                    out.write(row + "\n")
            for index, symbol in enumerate(self.outputs):
                out.write(f".names {symbol} o{index}\n1 1\n")
            for index, (first, second) in enumerate(self.pairs):
                first, second = self.outputs[first], self.outputs[second]
                if first == second:
                    out.write(f".names q{index}\n")
                else:
                    out.write(f".names {first} {second} q{index}\n10 1\n01 1\n")
            out.write(".end\n")


TRUTH_ROWS = {}


# On-set of a function as rows of a BLIF cover
def truth_rows(tree, variables):
    key = (repr(tree), tuple(variables))
    if key not in TRUTH_ROWS:
        rows = []
        for values in itertools.product((0, 1), repeat=len(variables)):
            if truth_value(tree, dict(zip(variables, values))):
                rows.append(("".join(str(value) for value in values) + " 1").strip())
        TRUTH_ROWS[key] = rows
    return TRUTH_ROWS[key]


def truth_value(tree, assignment):
    kind = tree[0]
    if kind == "var":
        return assignment[tree[1]]
    if kind == "const":
        return tree[1]
    terms = [truth_value(term, assignment) for term in tree[1]]
    if kind == "not":
        return 1 - terms[0]
    if kind == "and":
        return int(all(terms))
    if kind == "or":
        return int(any(terms))
    return sum(terms) % 2
