#!/usr/bin/env python3
"""Functional ECO patch that brings the routed netlist to a fresh synthesis."""

import argparse
import fnmatch
import gzip
import heapq
import os
import random
import re
import sys
import time

# Liberty

CELL_START = re.compile(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
TYPE_GROUP = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
CELL_ITEM = re.compile(
    r'\b(pin|bus|bundle|ff|latch|statetable|ff_bank|latch_bank|test_cell)\s*\(([^)]*)\)\s*\{'
    r'|\b(direction|function|next_state|clocked_on|data_in|enable|clock|bus_type|state_function'
    r'|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin)\s*:\s*("[^"]*"|[^;\n]*)\s*;')


def inversion(results, message):
    """False for values (1, 0) of inputs 1 and 0, True for (0, 1), else an error."""
    if results == [1, 0]:
        return False
    if results == [0, 1]:
        return True
    raise ValueError(message)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.ff = None
        self.latch = None
        self.statetable = False
        self.clock_gate = False
        self.kind = None
        self.unsupported = ""

    def base_pin(self, pin):
        return pin.split("[", 1)[0]

    def direction(self, pin):
        entry = self.pins.get(pin) or self.pins.get(self.base_pin(pin))
        return entry["direction"] if entry else None

    def attribute(self, pin, key):
        entry = self.pins.get(pin) or self.pins.get(self.base_pin(pin))
        return entry.get(key) if entry else None


def read_library(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        types = {}
        for match in TYPE_GROUP.finditer(text):
            fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            if "bit_from" in fields and "bit_to" in fields:
                types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text, start, end, types)
    return cells


def parse_cell(name, text, start, end, types):
    cell = Cell(name)
    context = None
    for match in CELL_ITEM.finditer(text, start, end):
        group = match.group(1)
        if group:
            argument = match.group(2).replace('"', "").strip()
            if group in ("pin", "bus"):
                context = {"direction": None}
                (cell.pins if group == "pin" else cell.buses)[argument] = context
                if group == "bus":
                    context["bus"] = True
            elif group == "ff":
                context = {"vars": [part.strip() for part in argument.split(",")]}
                cell.ff = context
            elif group == "latch":
                context = {"vars": [part.strip() for part in argument.split(",")]}
                cell.latch = context
            elif group == "statetable":
                cell.statetable = True
                context = {}
            elif group == "test_cell":
                break
            else:
                cell.unsupported = group
                context = {}
            continue
        key, value = match.group(3), match.group(4).strip().strip('"').strip()
        if key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif context is not None:
            context[key] = value

    # bus pins with their bit ranges
    for bus_name, entry in cell.buses.items():
        bits = types.get(entry.get("bus_type"))
        entry["range"] = bits
        cell.pins[bus_name] = entry

    outputs = [pin for pin, entry in cell.pins.items() if entry["direction"] == "output"]
    signal_pins = [pin for pin, entry in cell.pins.items() if entry["direction"] in ("input", "output", "inout")]
    if cell.unsupported:
        cell.kind = "unsupported"
    elif cell.clock_gate:
        cell.kind = "icg"
    elif cell.ff:
        cell.kind = "flop"
    elif cell.latch:
        cell.kind = "latch"
    elif cell.statetable:
        cell.kind = "unsupported"
        cell.unsupported = "statetable"
    elif not signal_pins:
        cell.kind = "physical"
    elif outputs and all(cell.pins[pin].get("function") for pin in outputs) and not cell.buses:
        cell.kind = "comb"
    else:
        cell.kind = "macro"
    return cell


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("id", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # precedence: inversion, then xor, then and, then or
    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def starts_primary(token):
        return token[0] in ("id", "const") or token in (("op", "("), ("op", "!"))

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_xor())
            elif starts_primary(token):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "id":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in function {text!r}")
            return node
        raise ValueError(f"unexpected {value!r} in function {text!r}")

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        function_variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            function_variables(term, found)
    return found


def function_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"({function_code(tree[1], names)} ^ M)"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(function_code(term, names) for term in tree[1]) + ")"


COMPILED = {}


def compile_function(text):
    """Returns (evaluator, variable names); evaluator(M, *values) on bit-parallel ints."""
    if text not in COMPILED:
        tree = parse_function(text)
        variables = sorted(function_variables(tree))
        names = {name: f"v{index}" for index, name in enumerate(variables)}
        arguments = ", ".join(["M"] + [names[name] for name in variables])
        evaluator = eval(f"lambda {arguments}: {function_code(tree, names)}")
        COMPILED[text] = (evaluator, variables)
    return COMPILED[text]


# Verilog

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
KEYWORDS_SKIPPED = {"supply0", "supply1", "tri", "wand", "wor", "reg"}


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.port_direction = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


def constant_bits(literal):
    size, rest = literal.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
    if any(char in "xXzZ" for char in digits):
        raise ValueError(f"constant {literal} with x or z")
    value = int(digits, radix)
    width = int(size) if size else max(1, value.bit_length())
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_verilog(path, library):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("id", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("const", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("num", match.group(4)))
        else:
            tokens.append(("op", match.group(5)))

    netlist = Netlist()
    position = 0

    def fail(message):
        raise ValueError(f"{path}: {message} near token {position}: {tokens[position:position + 8]}")

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            fail(f"expected {value!r}")
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position][1] != "[":
            return None
        msb = int(tokens[position + 1][1])
        if tokens[position + 2][1] == ":":
            lsb = int(tokens[position + 3][1])
            position += 5
        else:
            lsb = msb
            position += 3
        return msb, lsb

    def bits_of(name, bit_range):
        if bit_range is None:
            return [name]
        msb, lsb = bit_range
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def parse_expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{" and kind == "op":
            position += 1
            bits = []
            while True:
                bits += parse_expression()
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "id":
            position += 1
            bit_range = parse_range()
            if bit_range is not None:
                return bits_of(value, bit_range)
            if value in netlist.buses:
                return bits_of(value, netlist.buses[value])
            return [value]
        fail("unexpected expression")

    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            netlist.module = tokens[position + 1][1]
            position += 2
            if tokens[position][1] == "(":
                while tokens[position][1] != ")":
                    position += 1
                position += 1
            expect(";")
        elif value == "endmodule":
            position += 1
            break
        elif value in ("input", "output", "inout", "wire") or value in KEYWORDS_SKIPPED:
            position += 1
            while tokens[position][1] in ("wire", "signed"):
                position += 1
            bit_range = parse_range()
            while True:
                name = tokens[position][1]
                position += 1
                if bit_range is not None:
                    netlist.buses[name] = bit_range
                if value in ("input", "output", "inout"):
                    for bit in bits_of(name, bit_range):
                        netlist.ports.append(bit)
                        netlist.port_direction[bit] = value
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            position += 1
            left = parse_expression()
            expect("=")
            right = parse_expression()
            expect(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            netlist.assigns += list(zip(left, right))
        elif kind == "id":
            master = value
            position += 1
            if tokens[position][1] == "#":
                fail("parameterised instance")
            name = tokens[position][1]
            position += 1
            expect("(")
            pins = {}
            cell = library.get(master)
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = [] if tokens[position][1] == ")" else parse_expression()
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif len(bits) > 1:
                    entry = cell.pins.get(pin) if cell else None
                    bit_range = entry.get("range") if entry else None
                    if bit_range is None or abs(bit_range[0] - bit_range[1]) + 1 != len(bits):
                        bit_range = (len(bits) - 1, 0)
                    for pin_bit, net in zip(bits_of(pin, bit_range), bits):
                        pins[pin_bit] = net
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances.append(Instance(name, master, pins))
        else:
            fail("unexpected statement")
    return netlist


def masters_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(", text, re.M))


# Netlist model: sources, evaluation order, sequential targets

class Model:
    def __init__(self, netlist, library, holds, ignored_ports, label):
        self.label = label
        self.netlist = netlist
        self.library = library
        self.net_id = {}
        self.net_names = []
        self.driver = {}
        self.loads = {}
        self.leaves = []
        self.leaf_of = {}
        self.constants = []
        self.ops = []
        self.op_of_net = {}
        self.targets = {}
        self.target_pin = {}
        self.kind = []
        self.warnings = []
        self.instance_index = {}
        self.port_nets = {}

        for constant in ("1'b0", "1'b1"):
            self.net(constant)
        for port in netlist.ports:
            net = self.net(port)
            self.port_nets[port] = net
            if netlist.port_direction[port] == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))

        for index, instance in enumerate(netlist.instances):
            cell = library.get(instance.master)
            if cell is None:
                raise ValueError(f"{label}: no Liberty cell for {instance.master} ({instance.name})")
            if instance.name in self.instance_index:
                raise ValueError(f"{label}: instance {instance.name} appears twice")
            self.instance_index[instance.name] = index
            self.kind.append(cell.kind)
            if cell.kind == "unsupported":
                raise ValueError(f"{label}: cell {instance.master} ({cell.unsupported}) can't be evaluated")
            for pin, net_name in instance.pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise ValueError(f"{label}: {instance.master} has no pin {pin} ({instance.name})")
                net = self.net(net_name)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{label}: net {net_name} has two drivers")
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for left, right in netlist.assigns:
            net = self.net(left)
            if net in self.driver:
                raise ValueError(f"{label}: net {left} has two drivers")
            self.driver[net] = ("assign", right)
            self.loads.setdefault(self.net(right), []).append(("assign", left))

        # sources
        held = {}
        for port, value in holds.items():
            if port not in self.port_nets:
                raise ValueError(f"{label}: held port {port} is not a port")
            held[self.port_nets[port]] = value
        self.constants = [(self.net_id["1'b0"], 0), (self.net_id["1'b1"], 1)]
        for port in netlist.ports:
            net = self.port_nets[port]
            if netlist.port_direction[port] != "input":
                continue
            if net in held:
                self.constants.append((net, held[net]))
            else:
                self.add_leaf(net, f"port:{port}", False)

        pending_ops = []
        for index, instance in enumerate(netlist.instances):
            cell = library[instance.master]
            kind = cell.kind
            if kind == "comb":
                outputs = []
                for pin, net_name in sorted(instance.pins.items()):
                    if cell.direction(pin) != "output":
                        continue
                    evaluator, variables = compile_function(cell.attribute(pin, "function"))
                    inputs = []
                    for variable in variables:
                        if variable not in instance.pins:
                            raise ValueError(f"{label}: {instance.name} pin {variable} is not connected")
                        inputs.append(self.net_id[instance.pins[variable]])
                    outputs.append((evaluator, self.net_id[net_name], tuple(inputs), pin))
                pending_ops.append((index, outputs))
            elif kind == "flop":
                self.model_flop(index, instance, cell)
            elif kind == "latch":
                self.model_latch(index, instance, cell)
            elif kind == "icg":
                self.model_clock_gate(index, instance, cell)
            elif kind == "macro":
                self.model_macro(index, instance, cell)

        for net, source in sorted(self.driver.items()):
            if source[0] == "assign":
                pending_ops.append((("assign", net), [(lambda M, value: value, net, (self.net_id[source[1]],), "Y")]))

        # undriven nets with loads become free
        for net in sorted(self.loads):
            if net not in self.driver and net not in self.leaf_of and all(net != constant for constant, _ in self.constants):
                self.warnings.append(f"net {self.net_names[net]} has loads but no driver")
                self.add_leaf(net, f"undriven:{self.net_names[net]}", False)

        self.order_ops(pending_ops)
        self.constant_of = dict(self.constants)

        # output ports
        for port in netlist.ports:
            if netlist.port_direction[port] == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
                self.targets[f"port:{port}"] = ("net", self.port_nets[port])
                self.target_pin[f"port:{port}"] = ("port", port)

    def net(self, name):
        net = self.net_id.get(name)
        if net is None:
            net = len(self.net_names)
            self.net_id[name] = net
            self.net_names.append(name)
        return net

    def add_leaf(self, net, variable, invert):
        if net in self.leaf_of:
            raise ValueError(f"{self.label}: net {self.net_names[net]} has two sources")
        self.leaves.append((net, variable, invert))
        self.leaf_of[net] = (variable, invert)

    def state_polarity(self, cell, data_pin):
        """True when the first state variable holds the value taken from the data pin."""
        group = cell.ff or cell.latch
        expression = group.get("next_state") if cell.ff else group.get("data_in")
        evaluator, variables = compile_function(expression)
        results = []
        for data in (1, 0):
            values = [data if variable == data_pin else 0 for variable in variables]
            results.append(evaluator(1, *values))
        return inversion(results, f"{self.label}: {cell.name} state is no plain function of {data_pin}")

    def output_polarity(self, cell, pin, state_inverted):
        """Inversion from the register value to an output pin."""
        first, second = (cell.ff or cell.latch)["vars"]
        evaluator, variables = compile_function(cell.attribute(pin, "function"))
        results = []
        for value in (1, 0):
            state = value ^ 1 if state_inverted else value
            mapping = {first: state, second: state ^ 1}
            if any(variable not in mapping for variable in variables):
                raise ValueError(f"{self.label}: {cell.name} output {pin} depends on more than its state")
            results.append(evaluator(1, *[mapping[variable] for variable in variables]))
        return inversion(results, f"{self.label}: {cell.name} output {pin} is constant")

    def model_flop(self, index, instance, cell):
        if "D" not in cell.pins:
            raise ValueError(f"{self.label}: flop {cell.name} has no D pin")
        inverted = self.state_polarity(cell, "D")
        variable = f"reg:{instance.name}"
        for pin, net_name in instance.pins.items():
            if cell.direction(pin) == "output":
                self.add_leaf(self.net_id[net_name], variable, self.output_polarity(cell, pin, inverted))
        evaluator, variables = compile_function(cell.ff["next_state"])
        state_vars = cell.ff["vars"]
        inputs = []
        for name in variables:
            if name in state_vars:
                raise ValueError(f"{self.label}: {cell.name} next state depends on its own state")
            if name not in instance.pins:
                raise ValueError(f"{self.label}: {instance.name} pin {name} is not connected")
            inputs.append(self.net_id[instance.pins[name]])
        self.targets[variable] = ("flop", (evaluator, tuple(inputs), inverted))
        self.target_pin[variable] = ("pin", instance.name, "D")

    def model_latch(self, index, instance, cell):
        inverted = self.state_polarity(cell, "D")
        for pin, net_name in instance.pins.items():
            if cell.direction(pin) == "output":
                self.add_leaf(self.net_id[net_name], f"latch:{instance.name}", self.output_polarity(cell, pin, inverted))

    def model_clock_gate(self, index, instance, cell):
        enables = []
        for pin in sorted(cell.pins):
            entry = cell.pins[pin]
            if entry["direction"] == "output":
                if pin in instance.pins:
                    self.add_leaf(self.net_id[instance.pins[pin]], f"gated_clock:{instance.name}", False)
            elif entry.get("clock_gate_enable_pin") == "true" or entry.get("clock_gate_test_pin") == "true":
                if pin not in instance.pins:
                    raise ValueError(f"{self.label}: {instance.name} pin {pin} is not connected")
                enables.append((pin, self.net_id[instance.pins[pin]], entry.get("clock_gate_enable_pin") == "true"))
        # the gate opens on enable or test enable
        self.targets[f"icg:{instance.name}"] = ("or", tuple(net for _, net, _ in enables))
        enable_pins = [pin for pin, _, is_enable in enables if is_enable]
        self.target_pin[f"icg:{instance.name}"] = ("pin", instance.name, enable_pins[0] if enable_pins else None)

    def model_macro(self, index, instance, cell):
        for pin, net_name in sorted(instance.pins.items()):
            net = self.net_id[net_name]
            if cell.direction(pin) == "output":
                self.add_leaf(net, f"macro:{instance.name}:{pin}", False)
            elif cell.attribute(pin, "clock") != "true":
                self.targets[f"macro:{instance.name}:{pin}"] = ("net", net)
                self.target_pin[f"macro:{instance.name}:{pin}"] = ("pin", instance.name, pin)

    def order_ops(self, pending_ops):
        producer = {}
        for position, (key, outputs) in enumerate(pending_ops):
            for _, out, _, _ in outputs:
                producer[out] = position
        waiting = [0] * len(pending_ops)
        users = {}
        for position, (key, outputs) in enumerate(pending_ops):
            needed = set()
            for _, _, inputs, _ in outputs:
                needed.update(net for net in inputs if net in producer)
            waiting[position] = len(needed)
            for net in needed:
                users.setdefault(net, []).append(position)
        ready = [position for position in range(len(pending_ops)) if waiting[position] == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for _, out, _, _ in pending_ops[position][1]:
                for user in users.get(out, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(pending_ops):
            stuck = [pending_ops[position][0] for position in range(len(pending_ops)) if waiting[position] > 0][:5]
            raise ValueError(f"{self.label}: combinational loop through instances {stuck}")
        for position in order:
            key, outputs = pending_ops[position]
            for evaluator, out, inputs, pin in outputs:
                self.ops.append((evaluator, out, inputs))
                self.op_of_net[out] = (evaluator, inputs)


# Simulation

class Patterns:
    """Bit-parallel input words: biased random segments plus justified patterns."""

    # Uniform, mostly-0 (z, Z) and mostly-1 (o, O) segments, so that wide
    # decodes toggle, and segments where each variable leans its own way.
    SEGMENTS = "uuuuuuzzooZOmmmm"

    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.extra = []
        self.cache = {}
        self.segment = width // len(self.SEGMENTS)
        self.masks = {}
        for position, kind in enumerate(self.SEGMENTS):
            mask = ((1 << self.segment) - 1) << (position * self.segment)
            self.masks[kind] = self.masks.get(kind, 0) | mask
        self.masks["u"] |= ((1 << width) - 1) ^ ((1 << (self.segment * len(self.SEGMENTS))) - 1)
        self.extra_set = {}
        self.extra_clear = {}

    @property
    def total(self):
        return self.width + len(self.extra)

    @property
    def mask(self):
        return (1 << self.total) - 1

    def add(self, assignment):
        bit = 1 << len(self.extra)
        self.extra.append(assignment)
        for variable, value in assignment.items():
            table = self.extra_set if value else self.extra_clear
            table[variable] = table.get(variable, 0) | bit
        self.cache.clear()

    def word(self, variable):
        word = self.cache.get(variable)
        if word is not None:
            return word
        generator = random.Random(f"{self.seed}:{variable}")
        width = self.width
        uniform = generator.getrandbits(width)
        first, second, third, fourth = (generator.getrandbits(width) for _ in range(4))
        sparse = uniform & first & second
        sparser = sparse & third & fourth
        dense = uniform | first | second
        denser = dense | third | fourth
        mixed = (sparse, dense, uniform, sparser, denser)[generator.randrange(5)]
        word = ((uniform & self.masks["u"]) | (sparse & self.masks["z"]) | (dense & self.masks["o"])
                | (sparser & self.masks["Z"]) | (denser & self.masks["O"]) | (mixed & self.masks["m"]))
        if self.extra:
            tail = generator.getrandbits(len(self.extra))
            tail = (tail & ~self.extra_clear.get(variable, 0)) | self.extra_set.get(variable, 0)
            word |= tail << width
        self.cache[variable] = word
        return word


def simulate(model, patterns):
    mask = patterns.mask
    values = [0] * len(model.net_names)
    for net, value in model.constants:
        values[net] = mask if value else 0
    for net, variable, invert in model.leaves:
        word = patterns.word(variable)
        values[net] = word ^ mask if invert else word
    for evaluator, out, inputs in model.ops:
        if len(inputs) == 1:
            values[out] = evaluator(mask, values[inputs[0]])
        elif len(inputs) == 2:
            values[out] = evaluator(mask, values[inputs[0]], values[inputs[1]])
        else:
            values[out] = evaluator(mask, *[values[net] for net in inputs])
    return values


def target_values(model, values, mask):
    result = {}
    for name, (kind, spec) in model.targets.items():
        if kind == "net":
            result[name] = values[spec]
        elif kind == "or":
            word = 0
            for net in spec:
                word |= values[net]
            result[name] = word
        else:
            evaluator, inputs, inverted = spec
            word = evaluator(mask, *[values[net] for net in inputs])
            result[name] = word ^ mask if inverted else word
    return result


# SAT: justification of rare nets, miters of targets

class Solver:
    """Small CDCL solver with activity-ordered decisions."""

    def __init__(self, variable_count):
        self.value = [0] * (variable_count + 1)
        self.level = [0] * (variable_count + 1)
        self.reason = [None] * (variable_count + 1)
        self.activity = [0.0] * (variable_count + 1)
        self.clauses = []
        self.watches = [[] for _ in range(2 * variable_count + 2)]
        self.trail = []
        self.limits = []
        self.head = 0
        self.units = []
        self.empty = False
        self.size = variable_count
        self.bump = 1.0
        self.heap = []

    def slot(self, literal):
        return 2 * literal if literal > 0 else -2 * literal + 1

    def literal_value(self, literal):
        return self.value[literal] if literal > 0 else -self.value[-literal]

    def add_clause(self, literals):
        clause = sorted(set(literals))
        if any(-literal in clause for literal in clause):
            return
        if not clause:
            self.empty = True
        elif len(clause) == 1:
            self.units.append(clause[0])
        else:
            self.clauses.append(clause)
            index = len(self.clauses) - 1
            self.watches[self.slot(clause[0])].append(index)
            self.watches[self.slot(clause[1])].append(index)

    def assign(self, literal, reason):
        variable = abs(literal)
        self.value[variable] = 1 if literal > 0 else -1
        self.level[variable] = len(self.limits)
        self.reason[variable] = reason
        self.trail.append(literal)

    def propagate(self):
        value = self.value
        clauses = self.clauses
        watches = self.watches
        while self.head < len(self.trail):
            false_literal = -self.trail[self.head]
            self.head += 1
            slot = self.slot(false_literal)
            watching = watches[slot]
            kept = []
            conflict = None
            for position, index in enumerate(watching):
                clause = clauses[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], false_literal
                first = clause[0]
                first_value = value[first] if first > 0 else -value[-first]
                if first_value == 1:
                    kept.append(index)
                    continue
                moved = False
                for other in range(2, len(clause)):
                    literal = clause[other]
                    if (value[literal] if literal > 0 else -value[-literal]) != -1:
                        clause[1], clause[other] = literal, false_literal
                        watches[self.slot(literal)].append(index)
                        moved = True
                        break
                if moved:
                    continue
                kept.append(index)
                if first_value == -1:
                    conflict = index
                    kept.extend(watching[position + 1:])
                    break
                self.assign(first, index)
            watches[slot] = kept
            if conflict is not None:
                return conflict
        return None

    def backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        for literal in self.trail[start:]:
            variable = abs(literal)
            self.value[variable] = 0
            self.reason[variable] = None
            heapq.heappush(self.heap, (-self.activity[variable], variable))
        del self.trail[start:]
        del self.limits[level:]
        self.head = min(self.head, start)

    def analyze(self, conflict):
        seen = set()
        learnt = [0]
        counter = 0
        current = len(self.limits)
        clause = self.clauses[conflict]
        skip_first = False
        index = len(self.trail) - 1
        while True:
            for literal in clause[1 if skip_first else 0:]:
                variable = abs(literal)
                if variable in seen or self.level[variable] == 0:
                    continue
                seen.add(variable)
                self.activity[variable] += self.bump
                heapq.heappush(self.heap, (-self.activity[variable], variable))
                if self.level[variable] == current:
                    counter += 1
                else:
                    learnt.append(literal)
            while abs(self.trail[index]) not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            counter -= 1
            if counter == 0:
                break
            clause = self.clauses[self.reason[abs(literal)]]
            skip_first = True
        learnt[0] = -literal
        self.bump *= 1.05
        if self.bump > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.bump *= 1e-100
            self.heap[:] = [(-self.activity[variable], variable) for variable in range(1, self.size + 1)
                            if self.value[variable] == 0]
            heapq.heapify(self.heap)
        level = 0
        if len(learnt) > 1:
            deepest = max(range(1, len(learnt)), key=lambda position: self.level[abs(learnt[position])])
            learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
            level = self.level[abs(learnt[1])]
        return learnt, level

    def solve(self, generator, conflict_budget):
        """True, False (no solution) or None (budget spent); random phases."""
        if self.empty:
            return False
        self.backtrack(0)
        for literal in self.units:
            current = self.literal_value(literal)
            if current == -1:
                return False
            if current == 0:
                self.assign(literal, None)
        if self.propagate() is not None:
            return False
        heap = [(-self.activity[variable], variable) for variable in range(1, self.size + 1) if self.value[variable] == 0]
        heapq.heapify(heap)
        self.heap = heap
        conflicts = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                if not self.limits:
                    return False
                conflicts += 1
                if conflicts > conflict_budget:
                    self.backtrack(0)
                    return None
                learnt, level = self.analyze(conflict)
                self.backtrack(level)
                if len(learnt) == 1:
                    self.units.append(learnt[0])
                    self.assign(learnt[0], None)
                else:
                    self.clauses.append(learnt)
                    index = len(self.clauses) - 1
                    self.watches[self.slot(learnt[0])].append(index)
                    self.watches[self.slot(learnt[1])].append(index)
                    self.assign(learnt[0], index)
                continue
            variable = None
            while heap:
                negative, candidate = heapq.heappop(heap)
                if self.value[candidate] == 0 and -negative == self.activity[candidate]:
                    variable = candidate
                    break
            if variable is None:
                if any(self.value[candidate] == 0 for candidate in range(1, self.size + 1)):
                    heap.extend((-self.activity[candidate], candidate) for candidate in range(1, self.size + 1)
                                if self.value[candidate] == 0)
                    heapq.heapify(heap)
                    continue
                return True
            self.limits.append(len(self.trail))
            self.assign(variable if generator.random() < 0.5 else -variable, None)


TRUTH_TABLES = {}


def truth_table(evaluator, arity):
    key = (evaluator, arity)
    table = TRUTH_TABLES.get(key)
    if table is None:
        table = []
        for combination in range(1 << arity):
            table.append(evaluator(1, *[(combination >> bit) & 1 for bit in range(arity)]))
        TRUTH_TABLES[key] = table
    return table


class Encoder:
    """CNF of fan-in cones; free variables are shared by name between netlists."""

    def __init__(self):
        self.variables = {}
        self.decision = []
        self.count = 0
        self.clauses = []

    def fresh(self):
        self.count += 1
        return self.count

    def leaf(self, name):
        if name not in self.variables:
            self.variables[name] = self.fresh()
            self.decision.append(self.variables[name])
        return self.variables[name]

    def encode(self, model, roots, limit):
        """Literals of every net in the cones of roots; None past limit cells."""
        constants = model.constant_of
        op_of_net = model.op_of_net
        literal_of = {}
        stack = list(roots)
        ops = []
        while stack:
            current = stack.pop()
            if current in literal_of:
                continue
            if current in model.leaf_of:
                name, invert = model.leaf_of[current]
                variable = self.leaf(name)
                literal_of[current] = -variable if invert else variable
                continue
            variable = self.fresh()
            literal_of[current] = variable
            if current in constants:
                self.clauses.append([variable if constants[current] else -variable])
            elif current in op_of_net:
                ops.append(current)
                if len(ops) > limit:
                    return None
                stack.extend(op_of_net[current][1])
        for out in ops:
            evaluator, inputs = op_of_net[out]
            self.gate(evaluator, [literal_of[item] for item in inputs], literal_of[out])
        return literal_of

    def gate(self, evaluator, literals, output):
        table = truth_table(evaluator, len(literals))
        unique = []
        for literal in literals:
            if abs(literal) not in unique:
                unique.append(abs(literal))
        slots = [(unique.index(abs(literal)), literal < 0) for literal in literals]
        for key in range(1 << len(unique)):
            full = 0
            for index, (slot, negated) in enumerate(slots):
                if ((key >> slot) & 1) ^ negated:
                    full |= 1 << index
            clause = [-variable if (key >> slot) & 1 else variable for slot, variable in enumerate(unique)]
            clause.append(output if table[full] else -output)
            self.clauses.append(clause)

    def target(self, model, name, limit):
        kind, spec = model.targets[name]
        roots = [spec] if kind == "net" else list(spec) if kind == "or" else list(spec[1])
        literal_of = self.encode(model, roots, limit)
        if literal_of is None:
            return None
        if kind == "net":
            return literal_of[spec]
        output = self.fresh()
        if kind == "or":
            self.clauses.append([-output] + [literal_of[net] for net in spec])
            for net in spec:
                self.clauses.append([output, -literal_of[net]])
            return output
        evaluator, inputs, inverted = spec
        self.gate(evaluator, [literal_of[net] for net in inputs], output)
        return -output if inverted else output

    def solver(self):
        solver = Solver(self.count)
        for clause in self.clauses:
            solver.add_clause(clause)
        return solver

    def assignment(self, solver):
        names = {number: name for name, number in self.variables.items()}
        return {names[variable]: 1 if solver.value[variable] > 0 else 0 for variable in self.decision}


def prove_targets(new_model, patched_model, names, patterns, log, label="patched targets", limit=60000, budget=20000,
                  time_budget=300):
    """SAT miter of each target: proven, counterexample (added to the patterns) or undecided."""
    generator = random.Random("prove")
    outcome = {"proven": [], "different": [], "undecided": []}
    started = time.time()
    for name in names:
        if time.time() - started > time_budget:
            outcome["undecided"].append(name)
            continue
        encoder = Encoder()
        first = encoder.target(new_model, name, limit)
        second = encoder.target(patched_model, name, limit) if first is not None else None
        if second is None:
            outcome["undecided"].append(name)
            continue
        differ = encoder.fresh()
        encoder.clauses += [[-differ, first, second], [-differ, -first, -second],
                            [differ, -first, second], [differ, first, -second], [differ]]
        solver = encoder.solver()
        result = solver.solve(generator, budget)
        if result is False:
            outcome["proven"].append(name)
        elif result is True:
            outcome["different"].append(name)
            patterns.add(encoder.assignment(solver))
        else:
            outcome["undecided"].append(name)
    log(f"{label}: {len(outcome['proven'])} proven by SAT, {len(outcome['different'])} with a counterexample, "
        f"{len(outcome['undecided'])} undecided")
    return outcome


def targets_reached(model, seeds):
    """Targets with a seed net in their fan-in cone."""
    consumers = {}
    for _, out, inputs in model.ops:
        for net in inputs:
            consumers.setdefault(net, []).append(out)
    reached = set(seeds)
    stack = list(seeds)
    while stack:
        net = stack.pop()
        for out in consumers.get(net, ()):
            if out not in reached:
                reached.add(out)
                stack.append(out)
    found = []
    for name, (kind, spec) in model.targets.items():
        nets = [spec] if kind == "net" else list(spec) if kind == "or" else list(spec[1])
        if any(net in reached for net in nets):
            found.append(name)
    return found


def touched_targets(patched_model, patch):
    """Targets whose function the patch can change."""
    new_instances = {name for name, _ in patch.cells} | {name for name, _, _ in patch.flops}
    moved = {instance for instance, _, _, _ in patch.moves}
    seeds = []
    for name in sorted(new_instances | moved):
        index = patched_model.instance_index.get(name)
        if index is None:
            continue
        instance = patched_model.netlist.instances[index]
        cell = patched_model.library[instance.master]
        # a moved register keeps its own output function
        if cell.kind != "comb" and name not in new_instances:
            continue
        seeds += [patched_model.net_id[net] for pin, net in instance.pins.items() if cell.direction(pin) == "output"]
    seeds += [patched_model.port_nets[port] for port, _, _ in patch.port_moves]
    touched = set(targets_reached(patched_model, seeds))
    for name, pin in patched_model.target_pin.items():
        if pin[0] == "pin" and (pin[1] in moved or pin[1] in new_instances):
            touched.add(name)
    return sorted(touched)


def minority(word, total):
    ones = bin(word).count("1")
    return min(ones, total - ones)


def justify(models, patterns, log, seed, rare_limit=64, solutions=16, cone_limit=20000, rounds=12, time_budget=240):
    """Adds patterns that toggle nets which random patterns leave (nearly) constant."""
    started = time.time()
    generator = random.Random(f"{seed}:justify")
    settled = [set() for _ in models]
    stats = {"solved": 0, "constant": 0, "undecided": 0, "too_large": 0, "skipped": 0, "patterns": 0}
    for round_number in range(rounds):
        values = [simulate(model, patterns) for model in models]
        total = patterns.total
        known = set()
        for word in values[0]:
            known.add(word if not word & 1 else word ^ patterns.mask)
        queue = []
        for index, (model, model_values) in enumerate(zip(models, values)):
            for _, out, _ in reversed(model.ops):
                if out in settled[index]:
                    continue
                word = model_values[out]
                count = minority(word, total)
                if count >= rare_limit:
                    continue
                if index > 0 and count > 0 and (word if not word & 1 else word ^ patterns.mask) in known:
                    continue
                rare_value = 1 if bin(word).count("1") * 2 < total else 0
                queue.append((index, out, rare_value))
        if not queue:
            break
        added = 0
        for index, out, rare_value in queue:
            if time.time() - started > time_budget:
                stats["skipped"] += 1
                continue
            model = models[index]
            settled[index].add(out)
            encoder = Encoder()
            literal_of = encoder.encode(model, [out], cone_limit)
            if literal_of is None:
                stats["too_large"] += 1
                continue
            literal = literal_of[out]
            encoder.clauses.append([literal if rare_value else -literal])
            solver = encoder.solver()
            outcome = None
            found = 0
            for _ in range(solutions):
                outcome = solver.solve(generator, 3000)
                if not outcome:
                    break
                patterns.add(encoder.assignment(solver))
                found += 1
            added += found
            if found:
                stats["solved"] += 1
            elif outcome is False:
                stats["constant"] += 1
            else:
                stats["undecided"] += 1
        stats["patterns"] += added
        log(f"justify round {round_number}: {len(queue)} rare nets, {added} patterns added, {time.time() - started:.1f} s")
        if added == 0 or time.time() - started > time_budget:
            break
    return stats


# Layout nets that may be reused

def is_buffer_op(model, out):
    """Single-input cell whose output follows or inverts its input."""
    entry = model.op_of_net.get(out)
    if entry is None or len(entry[1]) != 1:
        return None
    table = truth_table(entry[0], 1)
    if table == [0, 1]:
        return "buffer"
    if table == [1, 0]:
        return "inverter"
    return None


def layout_constraints(model, file_nets):
    """Reasons that bar a layout net from reuse, and the input port nets kept as a last resort."""
    netlist = model.netlist
    barred = {}

    def bar(net, reason):
        barred.setdefault(net, reason)

    for name in file_nets:
        if name in model.net_id:
            bar(model.net_id[name], "listed")

    clock_pins = []
    scan_pins = []
    for instance in netlist.instances:
        cell = model.library[instance.master]
        for pin, net_name in instance.pins.items():
            if cell.direction(pin) == "output":
                if cell.kind in ("icg", "latch"):
                    bar(model.net_id[net_name], "clock" if cell.kind == "icg" else "scan")
                continue
            if cell.attribute(pin, "clock") == "true":
                clock_pins.append(model.net_id[net_name])
            elif cell.kind == "flop" and pin != "D":
                scan_pins.append(model.net_id[net_name])
            elif cell.kind == "icg" and cell.attribute(pin, "clock_gate_test_pin") == "true":
                scan_pins.append(model.net_id[net_name])
            elif cell.kind == "latch":
                scan_pins.append(model.net_id[net_name])

    # clock trees back to their ports, through buffers and clock gates
    stack = list(clock_pins)
    while stack:
        net = stack.pop()
        if barred.get(net) == "clock":
            continue
        barred[net] = "clock"
        source = model.driver.get(net)
        if source is None or source[0] in ("port",):
            continue
        if source[0] == "assign":
            stack.append(model.net_id[source[1]])
            continue
        instance = netlist.instances[source[0]]
        cell = model.library[instance.master]
        if cell.kind == "icg":
            stack += [model.net_id[net_name] for pin, net_name in instance.pins.items() if cell.attribute(pin, "clock") == "true"]
        elif is_buffer_op(model, net):
            stack.append(model.op_of_net[net][1][0])

    # scan enable and scan data, back to a register output that has functional loads
    scan_set = set(scan_pins)
    scan_loads = {}
    for index, instance in enumerate(netlist.instances):
        cell = model.library[instance.master]
        for pin, net_name in instance.pins.items():
            if cell.direction(pin) == "input" and (cell.kind == "latch" or (cell.kind == "flop" and pin not in ("D", "CLK"))
                                                  or cell.attribute(pin, "clock_gate_test_pin") == "true"):
                scan_loads[model.net_id[net_name]] = scan_loads.get(model.net_id[net_name], 0) + 1
    stack = sorted(scan_set)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = model.driver.get(net)
        functional = len(model.loads.get(net, ())) > scan_loads.get(net, 0)
        if source is not None and source[0] not in ("port", "assign") and model.kind[source[0]] == "flop" and functional:
            continue
        bar(net, "scan")
        if source is not None and source[0] not in ("port", "assign") and is_buffer_op(model, net):
            stack.append(model.op_of_net[net][1][0])

    # feedthroughs: buffer paths from an input port to an output port
    for port in netlist.ports:
        if netlist.port_direction[port] != "output":
            continue
        path = [model.port_nets[port]]
        while True:
            net = path[-1]
            source = model.driver.get(net)
            if source is None:
                break
            if source[0] == "port":
                # the input port's own net stays a last resort
                for item in path[:-1]:
                    bar(item, "feedthrough")
                break
            if source[0] == "assign":
                path.append(model.net_id[source[1]])
            elif is_buffer_op(model, net):
                path.append(model.op_of_net[net][1][0])
            else:
                break

    last_resort = set()
    for port in netlist.ports:
        net = model.port_nets[port]
        if netlist.port_direction[port] == "input":
            last_resort.add(net)
        else:
            bar(net, "port")
    return barred, last_resort


def chain_depths(model):
    """Buffer and inverter stages between a net and its logical source."""
    depth = {}
    for evaluator, out, inputs in model.ops:
        kind = is_buffer_op(model, out)
        if kind is None:
            depth[out] = 0
            continue
        source = inputs[0]
        origin = model.driver.get(source)
        if origin is not None and origin[0] == "port":
            depth[out] = 0
        else:
            depth[out] = depth.get(source, 0) + 1
    return depth


def canonical(word, mask):
    return word ^ mask if word & 1 else word


# Patch building

class Patch:
    def __init__(self):
        self.nets = []
        self.cells = []
        self.flops = []
        self.connections = []
        self.moves = []
        self.port_moves = []
        self.removals = []
        self.reused = {}
        self.changed = []
        self.new_registers = []
        self.notes = []


class PatchBuilder:
    def __init__(self, new_model, new_values, layout_model, layout_values, mask, barred, last_resort, new_registers):
        self.new = new_model
        self.new_values = new_values
        self.layout = layout_model
        self.layout_values = layout_values
        self.mask = mask
        self.barred = barred
        self.new_registers = new_registers
        self.patch = Patch()
        self.memo = {}
        self.plans = {}
        self.copies = {}
        self.inverted = {}
        self.stands_for = {}
        self.net_count = 0
        self.cell_count = 0
        self.inverter = self.pick_inverter()

        depth = chain_depths(layout_model)
        self.index = {}
        for net, word in enumerate(layout_values):
            if net in barred or net in (layout_model.net_id["1'b0"], layout_model.net_id["1'b1"]):
                continue
            if net not in layout_model.driver and net not in layout_model.leaf_of:
                continue
            if word == 0 or word == mask:
                entry = layout_model.op_of_net.get(net)
                if entry is None or entry[1]:
                    continue
            key = (1 if net in last_resort else 0, depth.get(net, 0), layout_model.net_names[net])
            self.index.setdefault(canonical(word, mask), []).append((key, net))
        for entries in self.index.values():
            entries.sort()

    def pick_inverter(self):
        counts = {}
        for instance in self.new.netlist.instances:
            cell = self.new.library[instance.master]
            if cell.kind != "comb" or len(instance.pins) != 2:
                continue
            outputs = [pin for pin in instance.pins if cell.direction(pin) == "output"]
            if len(outputs) == 1 and is_buffer_op(self.new, self.new.net_id[instance.pins[outputs[0]]]) == "inverter":
                counts[instance.master] = counts.get(instance.master, 0) + 1
        if not counts:
            return None
        return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]

    def new_net(self):
        self.net_count += 1
        name = f"eco_n_{self.net_count}"
        self.patch.nets.append(name)
        return name

    def new_cell(self, master):
        self.cell_count += 1
        name = f"eco_c_{self.cell_count}"
        self.patch.cells.append((name, master))
        return name

    def connect(self, instance, pin, net):
        self.patch.connections.append((instance, pin, net))
        if not net.startswith("eco_n_") and not net.startswith("1'b"):
            self.patch.reused.setdefault(net, 0)
            self.patch.reused[net] += 1

    def add_flop(self, name, master, clock):
        self.patch.flops.append((name, master, clock))
        index = self.new.instance_index[name]
        instance = self.new.netlist.instances[index]
        cell = self.new.library[master]
        for pin in sorted(instance.pins):
            if cell.direction(pin) == "output":
                net = self.new_net()
                self.memo[self.new.net_id[instance.pins[pin]]] = net
                self.connect(name, pin, net)

    def plan(self, net):
        plan = self.plans.get(net)
        if plan is not None:
            return plan
        name = self.new.net_names[net]
        word = self.new_values[net]
        candidates = self.index.get(canonical(word, self.mask), [])
        same = [entry for entry in candidates if self.layout_values[entry[1]] == word]
        opposite = [entry for entry in candidates if self.layout_values[entry[1]] != word]
        source = self.new.driver.get(net)
        if name in ("1'b0", "1'b1"):
            plan = ("literal", name)
        elif same and same[0][0][0] == 0:
            plan = ("reuse", same[0][1])
        elif source is not None and source[0] not in ("port", "assign") and self.new.netlist.instances[source[0]].name in self.new_registers:
            raise ValueError(f"new register output {name} was not created")
        elif opposite and opposite[0][0][0] == 0:
            plan = ("invert", opposite[0][1])
        elif same:
            plan = ("reuse", same[0][1])
        elif opposite:
            plan = ("invert", opposite[0][1])
        elif net in self.new.op_of_net and source[0] != "port":
            inputs = self.new.op_of_net[net][1]
            if is_buffer_op(self.new, net) == "buffer":
                plan = ("alias", inputs[0])
            elif source[0] == "assign":
                plan = ("alias", inputs[0])
            else:
                instance = self.new.netlist.instances[source[0]]
                cell = self.new.library[instance.master]
                pins = [pin for pin in sorted(instance.pins) if cell.direction(pin) != "output"]
                plan = ("copy", source[0], source[1], [self.new.net_id[instance.pins[pin]] for pin in pins])
        else:
            raise ValueError(f"no layout source for {name} of the new netlist ({self.new.leaf_of.get(net, ('logic',))[0]})")
        self.plans[net] = plan
        return plan

    def resolve(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            plan = self.plan(net)
            kind = plan[0]
            if kind == "literal":
                self.memo[net] = plan[1]
            elif kind == "reuse":
                self.memo[net] = self.layout.net_names[plan[1]]
                self.stands_for.setdefault(self.memo[net], []).append(self.new.net_names[net])
            elif kind == "invert":
                self.memo[net] = self.invert(plan[1])
                self.stands_for.setdefault(self.layout.net_names[plan[1]], []).append("!" + self.new.net_names[net])
            elif kind == "alias":
                if plan[1] not in self.memo:
                    stack.append(plan[1])
                    continue
                self.memo[net] = self.memo[plan[1]]
            else:
                missing = [item for item in plan[3] if item not in self.memo]
                if missing:
                    seen = set()
                    for item in reversed(missing):
                        if item not in seen:
                            seen.add(item)
                            stack.append(item)
                    continue
                self.memo[net] = self.copy(plan[1], plan[2])
            stack.pop()
        return self.memo[root]

    def invert(self, layout_net):
        if layout_net in self.inverted:
            return self.inverted[layout_net]
        if self.inverter is None:
            raise ValueError("the new netlist has no inverter to copy")
        cell = self.new.library[self.inverter]
        inputs = [pin for pin in cell.pins if cell.direction(pin) == "input"]
        outputs = [pin for pin in cell.pins if cell.direction(pin) == "output"]
        instance = self.new_cell(self.inverter)
        net = self.new_net()
        self.connect(instance, inputs[0], self.layout.net_names[layout_net])
        self.connect(instance, outputs[0], net)
        self.inverted[layout_net] = net
        return net

    def copy(self, index, output_pin):
        instance = self.new.netlist.instances[index]
        cell = self.new.library[instance.master]
        if index not in self.copies:
            name = self.new_cell(instance.master)
            self.copies[index] = (name, {})
            for pin in sorted(instance.pins):
                if cell.direction(pin) != "output":
                    self.connect(name, pin, self.memo[self.new.net_id[instance.pins[pin]]])
        name, outputs = self.copies[index]
        if output_pin not in outputs:
            net = self.new_net()
            outputs[output_pin] = net
            self.connect(name, output_pin, net)
        return outputs[output_pin]


def pair_renamed_registers(layout_netlist, new_netlist, library):
    """Renames new registers that differ from a layout register only in the type suffix after $."""
    def registers(netlist):
        return [instance for instance in netlist.instances
                if library.get(instance.master) is not None and library[instance.master].kind == "flop"]

    layout_names = {instance.name for instance in registers(layout_netlist)}
    new_names = {instance.name for instance in registers(new_netlist)}
    missing = {}
    for name in sorted(layout_names - new_names):
        missing.setdefault(name.split("$", 1)[0], []).append(name)
    added = {}
    for name in sorted(new_names - layout_names):
        added.setdefault(name.split("$", 1)[0], []).append(name)
    renamed = {}
    for base, names in added.items():
        if len(names) == 1 and len(missing.get(base, [])) == 1:
            renamed[names[0]] = missing[base][0]
    for instance in new_netlist.instances:
        if instance.name in renamed:
            instance.name = renamed[instance.name]
    return sorted(renamed.items())


def clock_root(model, net):
    """Clock port behind a net through buffers; fails on a clock gate."""
    for _ in range(256):
        source = model.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        if source[0] == "assign":
            net = model.net_id[source[1]]
            continue
        instance = model.netlist.instances[source[0]]
        if model.kind[source[0]] == "icg":
            raise ValueError(f"the clock of a new register passes the clock gate {instance.name}")
        if not is_buffer_op(model, net):
            return None
        net = model.op_of_net[net][1][0]
    return None


def sweep(layout_model, patch, barred):
    """Layout cells left without load by the patch, removed recursively."""
    netlist = layout_model.netlist
    loads = {net: len(items) for net, items in layout_model.loads.items()}
    touched = []
    for instance_name, pin, old_net, new_net in patch.moves:
        loads[old_net] -= 1
        touched.append(old_net)
    for port, old_net, new_net in patch.port_moves:
        loads[old_net] -= 1
        touched.append(old_net)
    for instance_name, pin, net_name in patch.connections:
        net = layout_model.net_id.get(net_name)
        if net is not None:
            loads[net] = loads.get(net, 0) + 1
    for _, _, _, new_net in patch.moves:
        net = layout_model.net_id.get(new_net)
        if net is not None:
            loads[net] = loads.get(net, 0) + 1

    port_nets = set(layout_model.port_nets.values())
    removed = set()
    stack = sorted(set(touched), reverse=True)
    while stack:
        net = stack.pop()
        if loads.get(net, 0) > 0:
            continue
        source = layout_model.driver.get(net)
        if source is None or source[0] in ("port", "assign"):
            continue
        index = source[0]
        if index in removed or layout_model.kind[index] != "comb":
            continue
        instance = netlist.instances[index]
        cell = layout_model.library[instance.master]
        nets = [layout_model.net_id[net_name] for net_name in instance.pins.values()]
        if any(item in barred or item in port_nets for item in nets):
            continue
        outputs = [layout_model.net_id[net_name] for pin, net_name in instance.pins.items() if cell.direction(pin) == "output"]
        if any(loads.get(item, 0) > 0 for item in outputs):
            continue
        removed.add(index)
        for pin, net_name in sorted(instance.pins.items()):
            if cell.direction(pin) != "output":
                item = layout_model.net_id[net_name]
                loads[item] -= 1
                stack.append(item)
    return sorted(netlist.instances[index].name for index in removed)


def apply_patch(layout_netlist, patch):
    """The layout netlist with the patch applied, for the self-check."""
    patched = Netlist()
    patched.module = layout_netlist.module
    patched.ports = list(layout_netlist.ports)
    patched.port_direction = dict(layout_netlist.port_direction)
    patched.buses = dict(layout_netlist.buses)
    patched.assigns = list(layout_netlist.assigns)
    removed = set(patch.removals)
    moved = {}
    for instance_name, pin, old_net, new_net in patch.moves:
        moved.setdefault(instance_name, {})[pin] = new_net
    detached = {}
    for port, old_net, new_net in patch.port_moves:
        detached[port] = f"eco_detached_{port}"
        patched.assigns.append((port, new_net))
    for instance in layout_netlist.instances:
        if instance.name in removed:
            continue
        pins = instance.pins
        if instance.name in moved or any(net in detached for net in pins.values()):
            pins = dict(pins)
            pins.update(moved.get(instance.name, {}))
            for pin, net in list(pins.items()):
                if net in detached:
                    pins[pin] = detached[net]
        patched.instances.append(Instance(instance.name, instance.master, pins))
    connections = {}
    for instance_name, pin, net in patch.connections:
        connections.setdefault(instance_name, {})[pin] = net
    for name, master in patch.cells:
        patched.instances.append(Instance(name, master, connections.get(name, {})))
    for name, master, clock in patch.flops:
        pins = dict(connections.get(name, {}))
        pins.setdefault("CLK", clock)
        patched.instances.append(Instance(name, master, pins))
    return patched


# Patch derivation from the two netlists

def chain_start(model, instance_name, pin, barred):
    """The pin to move for a new function at a register pin: the input of the
    buffer chain that feeds this pin alone, so hold buffers on it stay."""
    instance = model.netlist.instances[model.instance_index[instance_name]]
    net = model.net_id[instance.pins[pin]]
    while len(model.loads.get(net, ())) == 1 and net not in barred:
        source = model.driver.get(net)
        if source is None or source[0] in ("port", "assign") or is_buffer_op(model, net) != "buffer":
            break
        buffer = model.netlist.instances[source[0]]
        cell = model.library[buffer.master]
        input_pin = [name for name in buffer.pins if cell.direction(name) == "input"][0]
        input_net = model.net_id[buffer.pins[input_pin]]
        if input_net in barred or any(net in barred for net in map(model.net_id.get, buffer.pins.values())):
            break
        instance_name, pin, net = buffer.name, input_pin, input_net
    return instance_name, pin, net


def derive(new_model, new_values, layout_model, layout_values, mask, barred, last_resort, allow_removed, log):
    new_targets = target_values(new_model, new_values, mask)
    layout_targets = target_values(layout_model, layout_values, mask)
    changed = sorted(name for name in new_targets if name in layout_targets and new_targets[name] != layout_targets[name])
    added = sorted(name for name in new_targets if name not in layout_targets)
    missing = sorted(name for name in layout_targets if name not in new_targets)
    summary = {"targets": len(new_targets), "changed": changed, "added": added, "missing": missing}

    unsupported = [name for name in added if not name.startswith("reg:")]
    if unsupported:
        raise ValueError(f"the new netlist adds what the patch can't: {', '.join(unsupported[:8])}")
    absent = [name for name in missing if not name.startswith("reg:")]
    if absent:
        raise ValueError(f"the new netlist lacks layout targets: {', '.join(absent[:8])}")
    if missing and not allow_removed:
        bases = {name.split("$", 1)[0]: name for name in added}
        renamed = [f"{name[4:]} -> {bases[name.split('$', 1)[0]][4:]}" for name in missing if name.split("$", 1)[0] in bases]
        hint = f" ({len(renamed)} look renamed, first {renamed[0]})" if renamed else ""
        raise ValueError(f"{len(missing)} layout registers are not in the new netlist, first {missing[0][4:]}{hint}")

    new_registers = [name[4:] for name in added]
    for name in new_registers:
        if name in layout_model.instance_index:
            raise ValueError(f"new register {name} has the name of a layout instance")
    builder = PatchBuilder(new_model, new_values, layout_model, layout_values, mask, barred, last_resort, set(new_registers))
    patch = builder.patch
    patch.changed = changed
    patch.missing = missing

    # new registers first, so that their outputs exist
    for name in new_registers:
        index = new_model.instance_index[name]
        instance = new_model.netlist.instances[index]
        clock = clock_root(new_model, new_model.net_id[instance.pins["CLK"]])
        if clock is None:
            raise ValueError(f"the clock of new register {name} traces back to no port")
        builder.add_flop(name, instance.master, clock)

    for name in added + changed:
        kind = new_model.target_pin[name]
        if kind[0] == "port":
            port = kind[1]
            net_name = builder.resolve(new_model.port_nets[port])
            layout_net = layout_model.port_nets[port]
            source = layout_model.driver.get(layout_net)
            if source is not None and source[0] not in ("port", "assign") and is_buffer_op(layout_model, layout_net) == "buffer":
                instance = layout_model.netlist.instances[source[0]]
                cell = layout_model.library[instance.master]
                pin = [pin for pin in instance.pins if cell.direction(pin) == "input"][0]
                patch.moves.append((instance.name, pin, layout_model.net_id[instance.pins[pin]], net_name))
                patch.notes.append((name, f"{instance.name}/{pin}", instance.pins[pin], net_name))
            else:
                patch.port_moves.append((port, layout_net, net_name))
                patch.notes.append((name, f"port {port}", port, net_name))
            continue
        _, instance_name, pin = kind
        if pin is None:
            raise ValueError(f"target {name} has no pin to reconnect")
        new_instance = new_model.netlist.instances[new_model.instance_index[instance_name]]
        net_name = builder.resolve(new_model.net_id[new_instance.pins[pin]])
        if name in added:
            builder.connect(instance_name, pin, net_name)
            patch.new_registers.append((instance_name, new_instance.master, builder.patch.flops[new_registers.index(instance_name)][2], net_name))
            continue
        layout_instance = layout_model.netlist.instances[layout_model.instance_index[instance_name]]
        old_net = layout_instance.pins[pin]
        if old_net == net_name:
            raise ValueError(f"target {name} differs but resolves to its own net {old_net}")
        move_instance, move_pin, move_net = chain_start(layout_model, instance_name, pin, barred)
        patch.moves.append((move_instance, move_pin, move_net, net_name))
        patch.notes.append((name, f"{move_instance}/{move_pin}", layout_model.net_names[move_net], net_name))

    for _, _, _, net_name in patch.moves:
        if net_name in layout_model.net_id:
            patch.reused[net_name] = patch.reused.get(net_name, 0) + 1
    for _, _, net_name in patch.port_moves:
        if net_name in layout_model.net_id:
            patch.reused[net_name] = patch.reused.get(net_name, 0) + 1
    patch.copied = sorted(net for net, plan in builder.plans.items() if plan[0] == "copy")
    patch.removals = sweep(layout_model, patch, barred)
    patch.reused_for = builder.stands_for
    return patch, summary


def check(new_model, patched_model, patterns, allow_removed):
    """Target differences between the new netlist and the patched layout."""
    new_values = simulate(new_model, patterns)
    patched_values = simulate(patched_model, patterns)
    new_targets = target_values(new_model, new_values, patterns.mask)
    patched_targets = target_values(patched_model, patched_values, patterns.mask)
    problems = []
    for name in new_targets:
        if name not in patched_targets:
            problems.append(f"{name} missing in the patched layout")
        elif new_targets[name] != patched_targets[name]:
            word = new_targets[name] ^ patched_targets[name]
            problems.append(f"{name} differs on {bin(word).count('1')} of {patterns.total} patterns")
    for name in patched_targets:
        if name not in new_targets and not (allow_removed and name.startswith("reg:")):
            problems.append(f"{name} of the patched layout is not in the new netlist")
    return problems, len(new_targets)


# Output

def write_patch(path, patch, header):
    lines = [header]
    lines += [f"net\t{name}" for name in patch.nets]
    lines += [f"cell\t{name}\t{master}" for name, master in patch.cells]
    lines += [f"flop\t{name}\t{master}\t{clock}" for name, master, clock in patch.flops]
    order = {name: position for position, (name, _) in enumerate(patch.cells)}
    order.update({name: len(order) + position for position, (name, _, _) in enumerate(patch.flops)})
    connections = sorted(patch.connections, key=lambda item: (order[item[0]], item[1]))
    lines += [f"conn\t{instance}\t{pin}\t{net}" for instance, pin, net in connections]
    lines += [f"conn\t{instance}\t{pin}\t{net}" for instance, pin, _, net in sorted(patch.moves)]
    lines += [f"port\t{port}\t{net}" for port, _, net in sorted(patch.port_moves)]
    lines += [f"remove\t{name}" for name in patch.removals]
    reconnections = len(connections) + len(patch.moves) + len(patch.port_moves)
    lines.append(f"# summary: {len(patch.cells)} cells, {len(patch.flops)} flops, {reconnections} reconnections, "
                 f"{len(patch.removals)} removals, {len(patch.reused)} nets reused")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return reconnections


def write_report(path, args, patch, summary, facts, problems, reconnections):
    lines = ["ECO patch report", "", f"layout netlist: {args.layout_netlist}", f"new synthesis: {args.new_synth}",
             f"held ports: {', '.join(f'{port}={value}' for port, value in sorted(facts['holds'].items())) or 'none'}",
             f"patterns: {facts['patterns']} ({facts['random']} random, {facts['justified']} from SAT); "
             f"rare nets {facts['justify']}", f"barred layout nets: {facts['barred']}", ""]
    lines.append(f"targets: {summary['targets']} in the new netlist, {len(summary['changed'])} changed, "
                 f"{len(summary['added'])} new, {len(summary['missing'])} only in the layout")
    lines += proof_lines(facts["suspect_proof"], "unchanged-looking targets that reach copied logic, against the layout")
    lines.append("")
    lines.append("Changed targets (target, moved pin, old net, new net)")
    if not patch.notes:
        lines.append("  none")
    for name, pin, old, new in sorted(patch.notes):
        lines.append(f"  {name}\t{pin}\t{old}\t{new}")
    lines.append("")
    lines.append("Registers paired by name without the type suffix (new synthesis, layout)")
    lines += [f"  {new_name}\t{layout_name}" for new_name, layout_name in facts["renamed"]] or ["  none"]
    lines.append("")
    lines.append("New registers (instance, master, clock, D net)")
    if not patch.new_registers:
        lines.append("  none")
    for name, master, clock, net in patch.new_registers:
        lines.append(f"  {name}\t{master}\t{clock}\t{net}")
    lines.append("")
    lines.append("Reused layout nets (layout net, uses, nets of the new netlist)")
    if not patch.reused:
        lines.append("  none")
    for net in sorted(patch.reused):
        stand_for = ", ".join(sorted(patch.reused_for.get(net, []))[:4])
        lines.append(f"  {net}\t{patch.reused[net]}\t{stand_for}")
    lines.append("")
    lines.append("Removed cells")
    lines += [f"  {name}" for name in patch.removals] or ["  none"]
    lines.append("")
    lines.append(f"counts: {len(patch.cells)} cells, {len(patch.flops)} flops, {reconnections} reconnections "
                 f"({len(patch.moves)} layout pins moved, {len(patch.port_moves)} ports), {len(patch.removals)} removals, "
                 f"{len(patch.reused)} nets reused, {len(patch.nets)} new nets")
    lines += check_lines(problems, facts)
    lines.append(f"run time: {facts['seconds']:.0f} s")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_lines(problems, facts):
    if problems is None:
        lines = ["self-check: not run"]
    elif problems:
        lines = [f"self-check: FAILED with {len(problems)} problems"]
        lines += [f"  {problem}" for problem in problems[:50]]
    else:
        lines = [f"self-check: passed, {facts['checked']} targets equal on {facts['check_patterns']} fresh patterns"]
    return lines + proof_lines(facts["proof"])


def proof_lines(proof, subject="targets that the patch touches"):
    lines = [f"SAT miter of the {sum(len(names) for names in proof.values())} {subject}: "
             f"{len(proof['proven'])} proven, {len(proof['different'])} with a counterexample, "
             f"{len(proof['undecided'])} undecided (checked by simulation only)"]
    lines += [f"  undecided: {name}" for name in proof["undecided"][:50]]
    lines += [f"  counterexample: {name}" for name in proof["different"][:50]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--forbid-nets")
    parser.add_argument("--hold", action="append", default=None, help="PORT=0|1, scan_en_i=0 unless given")
    parser.add_argument("--ignore-port", action="append", default=None,
                        help="output ports left out of the comparison (glob), scan_out* unless given")
    parser.add_argument("--allow-removed-registers", action="store_true")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--check-seed", default="eco-check")
    parser.add_argument("--require-proof", action="store_true",
                        help="fail unless every target that the patch touches is proven by SAT")
    parser.add_argument("--verify", metavar="PATCH", help="check an existing patch instead of deriving one")
    parser.add_argument("--out")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    started = time.time()

    def log(message):
        print(f"eco_patch: {message} ({time.time() - started:.1f} s)", flush=True)

    holds = {}
    for entry in args.hold if args.hold is not None else ["scan_en_i=0"]:
        port, _, value = entry.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {entry}: the value must be 0 or 1")
        holds[port] = int(value)
    ignored = args.ignore_port if args.ignore_port is not None else ["scan_out*"]
    for path in [args.layout_netlist, args.new_synth] + args.liberty:
        if not os.path.isfile(path):
            parser.error(f"no file {path}")
    if not args.verify and not args.out:
        parser.error("--out is needed unless --verify is given")
    for stale in (args.out, args.report):
        if stale and os.path.exists(stale):
            os.remove(stale)

    wanted = masters_of(args.layout_netlist) | masters_of(args.new_synth)
    library = read_library(args.liberty, wanted)
    log(f"{len(library)} cells read from {len(args.liberty)} Liberty files")
    layout_netlist = read_verilog(args.layout_netlist, library)
    new_netlist = read_verilog(args.new_synth, library)
    renamed = pair_renamed_registers(layout_netlist, new_netlist, library)
    for new_name, layout_name in renamed:
        log(f"register {new_name} of the new synthesis taken as {layout_name}")
    layout_model = Model(layout_netlist, library, holds, ignored, "layout")
    new_model = Model(new_netlist, library, holds, ignored, "new synthesis")
    for model in (layout_model, new_model):
        for warning in model.warnings[:10]:
            log(f"{model.label}: {warning}")
    log(f"layout {len(layout_netlist.instances)} instances, new synthesis {len(new_netlist.instances)} instances")

    file_nets = []
    if args.forbid_nets:
        with open(args.forbid_nets) as handle:
            file_nets = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        unknown = [name for name in file_nets if name not in layout_model.net_id]
        if unknown:
            log(f"{len(unknown)} listed nets are not in the layout, first {unknown[0]}")
    barred, last_resort = layout_constraints(layout_model, file_nets)
    reasons = {}
    for reason in barred.values():
        reasons[reason] = reasons.get(reason, 0) + 1
    barred_text = ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items()))
    log(f"barred layout nets: {barred_text}")

    if args.verify:
        patch = read_patch(args.verify, layout_model, library)
        justify_stats = {}
        suspect_proof = None
        patterns = Patterns(args.seed, 0)
        summary = None
        log(f"read {args.verify}: {len(patch.cells)} cells, {len(patch.flops)} flops, {len(patch.moves)} moves, "
            f"{len(patch.port_moves)} ports, {len(patch.removals)} removals")
    else:
        patterns = Patterns(args.seed, args.patterns)
        justify_stats = justify([new_model, layout_model], patterns, log, args.seed)

        # A change can show on a few targets and hide on others that take the
        # same new logic, behind a condition that random patterns seldom meet.
        # Targets that reach logic the patch copies are compared by SAT, and
        # the counterexamples join the patterns until none is found.
        suspect_proof = {"proven": [], "different": [], "undecided": []}
        settled = set()
        for attempt in range(10):
            new_values = simulate(new_model, patterns)
            layout_values = simulate(layout_model, patterns)
            patch, summary = derive(new_model, new_values, layout_model, layout_values, patterns.mask,
                                    barred, last_resort, args.allow_removed_registers, log)
            known = set(summary["changed"]) | set(summary["added"]) | settled
            suspects = [name for name in targets_reached(new_model, patch.copied)
                        if name not in known and name in layout_model.targets]
            if not suspects:
                break
            if attempt == 9:
                raise ValueError(f"changed targets still grow after {attempt + 1} rounds of SAT comparison")
            proof = prove_targets(new_model, layout_model, suspects, patterns, log, "targets reaching copied logic")
            for key in suspect_proof:
                suspect_proof[key] += proof[key]
            settled.update(proof["proven"] + proof["undecided"])
            if not proof["different"]:
                break
        suspect_proof["different"] = sorted(set(suspect_proof["different"]))
        log(f"{len(summary['changed'])} changed and {len(summary['added'])} new targets; "
            f"{len(patch.cells)} cells, {len(patch.flops)} flops, {len(patch.moves)} moves, {len(patch.removals)} removals")

    patched_netlist = apply_patch(layout_netlist, patch)
    patched_model = Model(patched_netlist, library, holds, ignored, "patched layout")
    check_patterns = Patterns(args.check_seed, args.patterns)
    justify([new_model, patched_model], check_patterns, log, args.check_seed)
    touched = touched_targets(patched_model, patch)
    proof = prove_targets(new_model, patched_model, [name for name in touched if name in new_model.targets],
                          check_patterns, log)
    problems, checked = check(new_model, patched_model, check_patterns, args.allow_removed_registers)
    known_warnings = set(layout_model.warnings)
    problems += [f"patched layout: {warning}" for warning in patched_model.warnings if warning not in known_warnings]
    problems += [f"{name} has a SAT counterexample" for name in proof["different"]]
    if args.require_proof:
        problems += [f"{name} was not proven" for name in proof["undecided"]]
    facts = {"holds": holds, "patterns": patterns.total, "random": patterns.width, "justified": len(patterns.extra),
             "justify": ", ".join(f"{key} {value}" for key, value in justify_stats.items()), "barred": barred_text,
             "checked": checked, "check_patterns": check_patterns.total, "seconds": time.time() - started,
             "proof": proof, "renamed": renamed, "suspect_proof": suspect_proof}
    header = (f"# generated by flow/eco_patch.py from {args.layout_netlist} (layout) and {args.new_synth} "
              f"(new synthesis), held {' '.join(f'{port}={value}' for port, value in sorted(holds.items()))}")
    if args.verify:
        write_verify_report(args.report, args, patch, facts, problems)
        if problems:
            for problem in problems[:20]:
                log(f"self-check: {problem}")
            log(f"self-check of {args.verify} failed with {len(problems)} problems")
            return 1
        log(f"self-check of {args.verify} passed on {checked} targets")
        return 0
    if problems:
        write_report(args.report, args, patch, summary, facts, problems, 0)
        for problem in problems[:20]:
            log(f"self-check: {problem}")
        log(f"self-check failed with {len(problems)} problems, no patch written")
        return 1
    reconnections = write_patch(args.out, patch, header)
    facts["seconds"] = time.time() - started
    write_report(args.report, args, patch, summary, facts, problems, reconnections)
    log(f"self-check passed on {checked} targets; patch {args.out}")
    return 0


def read_patch(path, layout_model, library):
    patch = Patch()
    new_instances = set()
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        command, arguments = fields[0], fields[1:]
        expected = {"net": 1, "cell": 2, "flop": 3, "conn": 3, "port": 2, "remove": 1}
        if command not in expected or len(arguments) != expected[command]:
            raise ValueError(f"{path}:{number}: can't read {line!r}")
        if command == "net":
            patch.nets.append(arguments[0])
        elif command in ("cell", "flop"):
            if arguments[1] not in library:
                raise ValueError(f"{path}:{number}: no Liberty cell {arguments[1]}")
            new_instances.add(arguments[0])
            (patch.cells if command == "cell" else patch.flops).append(tuple(arguments))
        elif command == "conn":
            instance, pin, net = arguments
            if instance in new_instances:
                patch.connections.append((instance, pin, net))
            elif instance in layout_model.instance_index:
                pins = layout_model.netlist.instances[layout_model.instance_index[instance]].pins
                if pin not in pins:
                    raise ValueError(f"{path}:{number}: {instance} has no connected pin {pin}")
                patch.moves.append((instance, pin, layout_model.net_id[pins[pin]], net))
            else:
                raise ValueError(f"{path}:{number}: no instance {instance}")
        elif command == "port":
            port, net = arguments
            if port not in layout_model.port_nets:
                raise ValueError(f"{path}:{number}: no port {port}")
            patch.port_moves.append((port, layout_model.port_nets[port], net))
        else:
            if arguments[0] not in layout_model.instance_index:
                raise ValueError(f"{path}:{number}: no instance {arguments[0]} to remove")
            patch.removals.append(arguments[0])
    return patch


def write_verify_report(path, args, patch, facts, problems):
    lines = ["ECO patch check", "", f"patch: {args.verify}", f"layout netlist: {args.layout_netlist}",
             f"new synthesis: {args.new_synth}",
             f"patch size: {len(patch.cells)} cells, {len(patch.flops)} flops, {len(patch.connections) + len(patch.moves)} "
             f"connections, {len(patch.port_moves)} ports, {len(patch.removals)} removals"]
    lines += check_lines(problems, facts)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        sys.exit(1)
