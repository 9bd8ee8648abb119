#!/usr/bin/env python3
"""Functional patch of a metal-only ECO: the routed netlist against the new RTL's synthesis."""

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import time

import numpy as np


class EcoError(Exception):
    pass


class SpareError(EcoError):
    """No free spare of a type within reach of a patch cell, which belongs to a cover."""
    def __init__(self, message, cell, cover, place):
        super().__init__(message)
        self.cell = cell
        self.cover = cover
        self.place = place


# Boolean expressions
# Liberty functions and the patch logic share one form: ("var", name), ("const", 0 or 1),
# ("not", x), and ("and" | "or" | "xor", [operands]).

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function '{text}'")
            return postfix(node)
        if token in ("0", "1"):
            return postfix(("const", int(token)))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"cannot read Liberty function '{text}'")
        return postfix(("var", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        operands = [primary()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            operands.append(primary())
        return operands[0] if len(operands) == 1 else ("and", operands)

    def exclusive():
        operands = [conjunction()]
        while peek() == "^":
            take()
            operands.append(conjunction())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def disjunction():
        operands = [exclusive()]
        while peek() in ("+", "|"):
            take()
            operands.append(exclusive())
        return operands[0] if len(operands) == 1 else ("or", operands)

    node = disjunction()
    if position != len(tokens):
        raise EcoError(f"cannot read Liberty function '{text}'")
    return node


def expression_vars(node):
    found = set()
    pending = [node]
    while pending:
        node = pending.pop()
        if node[0] == "var":
            found.add(node[1])
        elif node[0] == "not":
            pending.append(node[1])
        elif node[0] != "const":
            pending.extend(node[1])
    return sorted(found)


def evaluate(node, values, ones):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return ones if node[1] else np.zeros_like(ones)
    if kind == "not":
        return ~evaluate(node[1], values, ones)
    result = evaluate(node[1][0], values, ones)
    for operand in node[1][1:]:
        value = evaluate(operand, values, ones)
        if kind == "and":
            result = result & value
        elif kind == "or":
            result = result | value
        else:
            result = result ^ value
    return result


def truth_table(node, names):
    """Rows of (input bits, output) of node over names, for BLIF covers."""
    count = len(names)
    patterns = np.arange(1 << count, dtype=np.uint64)
    values = {name: np.where((patterns >> np.uint64(index)) & np.uint64(1), np.uint64(1), np.uint64(0))
              for index, name in enumerate(names)}
    ones = np.ones(1 << count, dtype=np.uint64)
    result = evaluate(node, values, ones) & np.uint64(1)
    return [(pattern, int(result[pattern])) for pattern in range(1 << count)]


# Liberty
# Only what the patch needs: pin directions, output functions, flop and clock gate groups.

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.widths = {}
        self.clock_pins = set()
        self.flop = None
        self.gate = None
        self.area = 0.0

    @property
    def kind(self):
        if self.flop:
            return "flop"
        if self.gate:
            return "gate"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "logic"
        return "macro"


def child_groups(text, start, end, braces):
    """Top-level groups between start and end as (head, body start, body end), and the own text."""
    groups = []
    own = []
    depth = 0
    cursor = start
    head_start = start
    for position, char in braces:
        if position < start or position >= end:
            continue
        if char == "{":
            if depth == 0:
                head_start = max(text.rfind(";", cursor, position), text.rfind("}", cursor, position)) + 1
                head_start = max(head_start, cursor)
                own.append(text[cursor:head_start])
                body_start = position + 1
                head = text[head_start:position].strip()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                groups.append((head, body_start, position))
                cursor = position + 1
    own.append(text[cursor:end])
    return groups, "".join(own)


def attribute(text, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*(\"[^\"]*\"|[^;\n]+)\s*;", text)
    return match.group(1).strip().strip('"') if match else None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start:end])
    return cells


def read_cell(name, text):
    cell = Cell(name)
    braces = [(match.start(), match.group(0)) for match in re.finditer(r"[{}]", text)]
    body_start = text.index("{") + 1
    body_end = max(position for position, char in braces if char == "}")
    groups, own = child_groups(text, body_start, body_end, braces)
    area = attribute(own, "area")
    cell.area = float(area) if area else 0.0
    types = {}
    for head, start, end in groups:
        match = re.match(r"(\w+)\s*\((.*)\)$", head, flags=re.S)
        if not match:
            continue
        kind, arguments = match.group(1), [word.strip().strip('"') for word in match.group(2).split(",")]
        _, body = child_groups(text, start, end, braces)
        if kind == "type":
            low, high = attribute(body, "bit_from"), attribute(body, "bit_to")
            if low is not None and high is not None:
                types[arguments[0]] = abs(int(high) - int(low)) + 1
        elif kind in ("pin", "bus"):
            pin = arguments[0]
            direction = attribute(body, "direction")
            if kind == "bus":
                cell.widths[pin] = types.get(attribute(body, "bus_type"), 0)
            if attribute(body, "clock") == "true" or attribute(body, "clock_gate_clock_pin") == "true":
                cell.clock_pins.add(pin)
            if direction == "input":
                cell.inputs.append(pin)
                for role in ("enable", "test", "clock"):
                    if attribute(body, f"clock_gate_{role}_pin") == "true":
                        cell.gate = dict(cell.gate or {}, **{role: pin})
            elif direction == "output":
                function = attribute(body, "function")
                cell.outputs[pin] = parse_function(function) if function else None
                if attribute(body, "clock_gate_out_pin") == "true":
                    cell.gate = dict(cell.gate or {}, out=pin)
        elif kind == "ff":
            flop = {"vars": arguments}
            for key in ("next_state", "clocked_on", "clear", "preset"):
                value = attribute(body, key)
                flop[key] = parse_function(value) if value else None
            cell.flop = flop
        elif kind in ("latch", "ff_bank", "latch_bank") and not cell.gate:
            cell.flop = {"vars": arguments, "unsupported": kind}
    return cell


# Structural Verilog
# Both Yosys and OpenROAD write one module of cell instances, with escaped names, buses
# as concatenations from the top bit down and a few assigns.

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:;,.=#]")


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def verilog_tokens(path):
    if not os.path.exists(path):
        raise EcoError(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # An escaped name keeps its brackets escaped, as the database spells it, so that it never
    # reads as a bus bit.
    return [token[1:].replace("[", "\\[").replace("]", "\\]") if token.startswith("\\") else token
            for token in TOKEN.findall(text)]


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xXzZ?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "xXzZ?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b1" if bit == "1" else "1'b0" for bit in bits]


def read_verilog(path, top):
    modules = read_verilog_modules(path)
    if top not in modules:
        raise EcoError(f"{path} has no module {top}")
    return modules[top]


def read_verilog_modules(path):
    tokens = verilog_tokens(path)
    position = 0
    modules = {}

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise EcoError(f"{path}: expected '{value}', found '{tokens[position]}'")
        position += 1

    def expression(netlist):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(expression(netlist))
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        if token in netlist.widths:
            high, low = netlist.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        netlist = Netlist(tokens[position + 1])
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if width:
                        netlist.widths[name] = width
                    if token in ("input", "output", "inout"):
                        netlist.ports[name] = token
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif token == "assign":
                position += 1
                left = expression(netlist)
                expect("=")
                right = expression(netlist)
                expect(";")
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                netlist.assigns.extend(zip(left, right))
            else:
                cell = token
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position]
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = expression(netlist) if tokens[position] != ")" else []
                    expect(")")
                    if bits:
                        pins[pin] = bits
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                netlist.instances.append((name, cell, pins))
        position += 1
        modules[netlist.name] = netlist
    return modules


def port_bits(netlist, name):
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# Combinational model
# Flops, clock gate outputs, macro outputs and input ports are the free variables. The
# points are output ports, flop next states (and their asynchronous set and clear), the
# clock of every flop and macro as its root, edge and the product of its gate enables, and
# macro inputs.

class Circuit:
    def __init__(self, netlist, cells, hold, skip_ports):
        self.netlist = netlist
        self.cells = cells
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in netlist.assigns:
            left, right = find(left), find(right)
            if left != right:
                if right.startswith("1'b"):
                    alias[left] = right
                else:
                    alias[right] = left
        self.find = find
        self.nodes = []
        self.driver = {}
        self.variables = {}
        self.points = {}
        self.clock_shape = {}
        self.loads = {}
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.instances = {}
        self.inputs = []
        missing = sorted({cell for _, cell, _ in netlist.instances if cell not in cells})
        if missing:
            raise EcoError(f"{netlist.name}: no Liberty for {', '.join(missing[:8])}")

        for name, direction in netlist.ports.items():
            for bit in port_bits(netlist, name):
                if direction == "input":
                    net = find(bit)
                    if bit in hold:
                        self.add_node(f"hold:{bit}", None, None, net, ("const", hold[bit]), {})
                    else:
                        self.add_variable(f"port:{bit}", net)
                        self.inputs.append(bit)
        self.add_node("const0", None, None, "1'b0", ("const", 0), {})
        self.add_node("const1", None, None, "1'b1", ("const", 1), {})

        for name, cell_name, pins in netlist.instances:
            cell = cells[cell_name]
            pins = {pin: [find(net) for net in nets] for pin, nets in pins.items()}
            self.instances[name] = (cell_name, pins)
            for pin, nets in pins.items():
                if pin in cell.outputs:
                    continue
                for bit, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"))
            kind = cell.kind
            if kind == "flop":
                if "unsupported" in cell.flop:
                    raise EcoError(f"{name}: {cell_name} has a {cell.flop['unsupported']}")
                self.flops[name] = cell_name
                state = cell.flop["vars"]
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        expression = substitute(function, {state[0]: ("var", f"@reg:{name}"),
                                                           state[1]: ("not", ("var", f"@reg:{name}"))})
                        self.add_node(name, cell_name, pin, pins[pin][0], expression, {f"@reg:{name}": f"@reg:{name}"})
                self.add_variable(f"reg:{name}", f"@reg:{name}")
            elif kind == "gate":
                self.gates[name] = cell_name
                if cell.gate["out"] in pins:
                    self.add_variable(f"gclk:{name}", pins[cell.gate["out"]][0])
            elif kind == "macro":
                self.macros[name] = cell_name
                for pin in cell.outputs:
                    for bit, net in enumerate(pins.get(pin, [])):
                        label = pin if len(pins[pin]) == 1 else f"{pin}[{len(pins[pin]) - 1 - bit}]"
                        self.add_variable(f"pin:{name}/{label}", net)
            else:
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        self.add_node(name, cell_name, pin, pins[pin][0], function,
                                      {var: pins[var][0] for var in expression_vars(function) if var in pins})
                        missing = set(expression_vars(function)) - set(pins)
                        if missing:
                            raise EcoError(f"{name} ({cell_name}): pins {sorted(missing)} are open")

        # points
        for name, direction in netlist.ports.items():
            if direction != "output":
                continue
            for bit in port_bits(netlist, name):
                if bit not in skip_ports:
                    self.points[f"port:{bit}"] = find(bit)
        for name, cell_name in self.flops.items():
            cell = cells[cell_name]
            pins = self.instances[name][1]
            for key in ("next_state", "clear", "preset"):
                function = cell.flop[key]
                if function is None:
                    continue
                net = f"@{key}:{name}"
                inputs = {var: pins[var][0] if var in pins else "1'b0" for var in expression_vars(function)}
                self.add_node(f"@{key}:{name}", None, None, net, function, inputs)
                self.points[f"{key}:{name}"] = net
            clock = [pin for pin in cell.inputs if pin in cell.clock_pins] or \
                    sorted(expression_vars(cell.flop["clocked_on"]))
            self.add_clock_point(f"clock:{name}", pins[clock[0]][0])
        for name, cell_name in self.macros.items():
            cell = cells[cell_name]
            for pin, nets in self.instances[name][1].items():
                if pin in cell.outputs:
                    continue
                for bit, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if pin in cell.clock_pins:
                        self.add_clock_point(f"clock:{name}/{label}", net)
                    else:
                        self.points[f"pin:{name}/{label}"] = net
        self.undriven = sorted(net for net in set(self.loads) | set(self.points.values())
                               if net not in self.driver)
        for net in self.undriven:
            self.add_node(f"undriven:{net}", None, None, net, ("const", 0), {})
        self.order = self.topological_order()

    def add_node(self, name, cell, pin, net, expression, inputs):
        if net in self.driver:
            raise EcoError(f"{self.netlist.name}: net {net} has several drivers")
        self.driver[net] = len(self.nodes)
        match = re.match(r"@(next_state|clear|preset|enable):(.*)$", name)
        inst = match.group(2) if match else (name if cell else None)
        self.nodes.append({"name": name, "cell": cell, "pin": pin, "net": net, "inst": inst,
                           "expr": expression, "inputs": inputs})

    def add_variable(self, key, net):
        if net in self.driver:
            raise EcoError(f"{self.netlist.name}: net {net} has several drivers")
        self.variables[key] = net
        self.driver[net] = ("var", key)

    def trace_clock(self, net):
        parity = 0
        enables = []
        for _ in range(10000):
            driver = self.driver.get(net)
            if isinstance(driver, tuple):
                key = driver[1]
                if key.startswith("port:"):
                    return (key[5:], parity), enables
                if key.startswith("gclk:"):
                    name = key[5:]
                    cell = self.cells[self.gates[name]]
                    pins = self.instances[name][1]
                    function = ("or", [("var", cell.gate["enable"])] +
                                ([("var", cell.gate["test"])] if "test" in cell.gate else []))
                    enable = f"@enable:{name}"
                    if enable not in self.driver:
                        self.add_node(enable, None, None, enable, function,
                                      {var: pins[var][0] if var in pins else "1'b0"
                                       for var in expression_vars(function)})
                    enables.append(enable)
                    net = pins[cell.gate["clock"]][0]
                    continue
                return None, enables
            if driver is None:
                return None, enables
            node = self.nodes[driver]
            expression = node["expr"]
            if expression[0] == "var":
                net = node["inputs"][expression[1]]
            elif expression[0] == "not" and expression[1][0] == "var":
                net = node["inputs"][expression[1][1]]
                parity ^= 1
            else:
                return None, enables
        raise EcoError(f"clock trace from {net} does not end")

    def add_clock_point(self, key, net):
        shape, enables = self.trace_clock(net)
        if shape is None:
            self.points[key] = net
            return
        self.clock_shape[key] = shape
        point = f"@{key}"
        if enables:
            self.add_node(point, None, None, point, ("and", [("var", enable) for enable in enables]),
                          {enable: enable for enable in enables})
        else:
            self.add_node(point, None, None, point, ("const", 1), {})
        self.points[key] = point

    def topological_order(self):
        order = []
        state = {}
        for start in range(len(self.nodes)):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    order.append(index)
                    continue
                if index in state:
                    if state[index] == 1:
                        raise EcoError(f"{self.netlist.name}: combinational loop at {self.nodes[index]['name']}")
                    continue
                state[index] = 1
                stack.append((index, True))
                for net in self.nodes[index]["inputs"].values():
                    driver = self.driver.get(net)
                    if isinstance(driver, int) and driver not in state:
                        stack.append((driver, False))
                    elif isinstance(driver, int) and state[driver] == 1:
                        raise EcoError(f"{self.netlist.name}: combinational loop at {self.nodes[driver]['name']}")
        return order

    def simulate(self, stimulus, words):
        ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        values = {}
        for key, net in self.variables.items():
            values[net] = stimulus[key]
        for index in self.order:
            node = self.nodes[index]
            inputs = {var: values[net] for var, net in node["inputs"].items()}
            values[node["net"]] = evaluate(node["expr"], inputs, ones)
        return values


def substitute(node, table):
    kind = node[0]
    if kind == "var":
        return table.get(node[1], node)
    if kind == "const":
        return node
    if kind == "not":
        return ("not", substitute(node[1], table))
    return (kind, [substitute(operand, table) for operand in node[1]])


def random_stimulus(keys, words, seed):
    """Uniform words, then words with a one in four and three in four."""
    generator = np.random.default_rng(seed)
    stimulus = {}
    quarter = max(1, words // 4)
    for key in sorted(keys):
        draw = generator.integers(0, 1 << 64, size=(3, words), dtype=np.uint64)
        value = draw[0].copy()
        value[words - 2 * quarter:words - quarter] &= draw[1][words - 2 * quarter:words - quarter]
        value[words - quarter:] |= draw[2][words - quarter:]
        stimulus[key] = value
    return stimulus


# Equivalence by ABC
# Each circuit goes out as BLIF with the same input and output names, and ABC's cec
# proves the outputs equal or names the ones that differ with an input pattern.

def write_blif(circuit, path, inputs, outputs, names):
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"n{len(net_names)}"
        return net_names[net]

    lines = [".model eco", ".inputs " + " ".join(names[key] for key in inputs),
             ".outputs " + " ".join(names[key] for key in outputs)]
    for key in inputs:
        if key in circuit.variables:
            lines.append(f".names {names[key]} {net_name(circuit.variables[key])}\n1 1")
    needed = set()
    pending = [circuit.points[key] for key in outputs]
    while pending:
        net = pending.pop()
        driver = circuit.driver.get(net)
        if not isinstance(driver, int) or driver in needed:
            continue
        needed.add(driver)
        pending.extend(circuit.nodes[driver]["inputs"].values())
    for index in circuit.order:
        if index not in needed:
            continue
        node = circuit.nodes[index]
        variables = sorted(node["inputs"])
        lines.append(".names " + " ".join([net_name(node["inputs"][var]) for var in variables] +
                                          [net_name(node["net"])]))
        for pattern, value in truth_table(node["expr"], variables):
            if value:
                bits = "".join(str((pattern >> position) & 1) for position in range(len(variables)))
                lines.append(f"{bits} 1" if variables else "1")
    for key in outputs:
        lines.append(f".names {net_name(circuit.points[key])} {names[key]}\n1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def abc_cec(first, second, inputs, outputs, folder, label, limit):
    """Outputs that differ and one input pattern that shows it, or ([], None) if all are equal."""
    names = {key: f"i{index}" for index, key in enumerate(inputs)}
    names.update({key: f"o{index}" for index, key in enumerate(outputs)})
    paths = [os.path.join(folder, f"{label}_{side}.blif") for side in ("base", "new")]
    write_blif(first, paths[0], inputs, outputs, names)
    write_blif(second, paths[1], inputs, outputs, names)
    command = ["yosys-abc", "-c", f"cec -v -T {limit} -C 100000 {paths[0]} {paths[1]}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=limit * 4 + 60)
    log = os.path.join(folder, f"{label}_cec.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    text = result.stdout
    if "Networks are equivalent" in text:
        return [], None
    if "NOT EQUIVALENT" not in text:
        raise EcoError(f"ABC's cec decided nothing (log {log})")
    by_name = {name: key for key, name in names.items()}
    failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
    pattern = re.search(r"Input pattern:\s*(.*)", text)
    if not failed or not pattern:
        raise EcoError(f"ABC's cec found a difference but no output or pattern (log {log})")
    differing = [by_name[name] for name in failed.group(1).split() if name in by_name]
    values = {}
    for item in pattern.group(1).split():
        name, _, bit = item.partition("=")
        if name in by_name:
            values[by_name[name]] = int(bit)
    return differing, values


def pattern_words(pattern, keys, generator, words=32):
    """Patterns around a counterexample: the first is the pattern itself, the others flip each of
    its support bits with a chance of one in eight; the other inputs are random."""
    stimulus = {key: generator.integers(0, 1 << 64, size=words, dtype=np.uint64) for key in keys}
    for key, value in pattern.items():
        draw = generator.integers(0, 1 << 64, size=(3, words), dtype=np.uint64)
        flips = draw[0] & draw[1] & draw[2]
        flips[0] &= ~np.uint64(1)
        stimulus[key] = (np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF)) if value else
                         np.zeros(words, dtype=np.uint64)) ^ flips
    return stimulus


def extend_stimulus(stimulus, words):
    for key in stimulus:
        stimulus[key] = np.append(stimulus[key], words[key])


def differing_points(first, second, first_values, second_values, keys):
    return [key for key in keys
            if not np.array_equal(first_values[first.points[key]], second_values[second.points[key]])]


def changed_points(base, new, folder, label, words=64, limit=600, log=print):
    """Points whose function differs, from random simulation and then ABC until it proves the rest."""
    keys = sorted(set(base.variables) | set(new.variables))
    common = sorted(key for key in base.points if key in new.points)
    stimulus = random_stimulus(keys, words, 1)
    generator = np.random.default_rng(2)
    proved = set()
    for round_number in range(1, 200):
        width = len(stimulus[keys[0]])
        base_values = base.simulate(stimulus, width)
        new_values = new.simulate(stimulus, width)
        found = set(differing_points(base, new, base_values, new_values, common)) | proved
        remaining = [key for key in common if key not in found]
        differing, pattern = abc_cec(base, new, keys, remaining, folder, label, limit)
        log(f"changed points, round {round_number}: {len(found)} by simulation of {64 * width} patterns, "
            f"ABC {'proves the other ' + str(len(remaining)) + ' equal' if not differing else 'finds ' + ', '.join(differing[:4])}")
        if not differing:
            shapes = sorted(key for key in base.clock_shape if key in new.clock_shape
                            and base.clock_shape[key] != new.clock_shape[key])
            return sorted(found), shapes, stimulus
        proved.update(differing)
        extend_stimulus(stimulus, pattern_words(pattern, keys, generator))
    raise EcoError("changed points: ABC kept finding differences after 200 rounds")


# Fan-out maps for the search
# A load is an instance pin (macro bus pins by bit); it feeds nodes through one input each,
# or is itself a point.

def fanout_maps(circuit):
    pin_nodes = {}
    users = {}
    for index, node in enumerate(circuit.nodes):
        for var, net in node["inputs"].items():
            users.setdefault(net, []).append(index)
            if node["inst"] is not None:
                pin_nodes.setdefault((node["inst"], var), []).append(index)
    pin_points = {}
    for key in circuit.points:
        if key.startswith("pin:"):
            inst, _, label = key[4:].partition("/")
            pin_points[(inst, label)] = key
    net_points = {}
    for key, net in circuit.points.items():
        net_points.setdefault(net, []).append(key)
    position = {index: order for order, index in enumerate(circuit.order)}
    return pin_nodes, pin_points, users, net_points, position


def transitive_fanin(circuit, nets):
    seen_nets = set()
    nodes = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = circuit.driver.get(net)
        if isinstance(driver, int):
            nodes.add(driver)
            pending.extend(circuit.nodes[driver]["inputs"].values())
    return seen_nets, nodes


def popcount_rows(arrays, patterns):
    """Per pattern, how many of the arrays have the bit set."""
    counts = np.zeros(patterns, dtype=np.int32)
    for array in arrays:
        counts += np.unpackbits(array.view(np.uint8), bitorder="little")[:patterns]
    return counts


def bits(array, patterns):
    return np.unpackbits(array.view(np.uint8), bitorder="little")[:patterns].astype(bool)


def pack(flags):
    padded = np.zeros(((len(flags) + 63) // 64) * 64, dtype=np.uint8)
    padded[:len(flags)] = flags
    return np.packbits(padded, bitorder="little").view(np.uint64)


# Patch model
# A patch is a list of added instances and a map of moved loads, applied to the base's
# netlist. Before mapping, each rectified net gets one cover, a small sum of products over
# existing nets.

class Patch:
    def __init__(self):
        self.instances = []
        self.moves = {}
        self.covers = []
        self.flops = {}
        self.count = 0

    def net(self, stem):
        self.count += 1
        return f"metal_eco_{stem}_{self.count}"


def cover_cell(name, width, expression):
    cell = Cell(name)
    cell.inputs = [f"I{index}" for index in range(width)]
    cell.outputs = {"Y": expression}
    return cell


def patched_netlist(netlist, patch):
    result = Netlist(netlist.name)
    result.ports = netlist.ports
    result.widths = netlist.widths
    result.assigns = netlist.assigns
    moves = {}
    for (inst, label), net in patch.moves.items():
        pin, _, bit = label.partition("[")
        moves.setdefault(inst, []).append((pin, int(bit.rstrip("]")) if bit else None, net))
    for name, cell, pins in netlist.instances + patch.instances:
        if name in moves:
            pins = {pin: list(nets) for pin, nets in pins.items()}
            for pin, bit, net in moves[name]:
                if pin not in pins:
                    pins[pin] = [net]
                elif bit is None:
                    pins[pin][0] = net
                else:
                    pins[pin][len(pins[pin]) - 1 - bit] = net
        result.instances.append((name, cell, pins))
    return result


def sop_cover(on_rows, off_rows, width):
    """A small cover of the on rows that avoids the off rows: cubes as (mask, value)."""
    cubes = []
    for mask in range(1 << width):
        subset = [row for row in range(1 << width) if row & ~mask == 0]
        for value in subset:
            if any((row & mask) == value for row in off_rows):
                continue
            cubes.append((mask, value))
    primes = [cube for cube in cubes
              if not any(other != cube and (other[0] & cube[0]) == other[0]
                         and (cube[1] & other[0]) == other[1] for other in cubes)]
    remaining = set(on_rows)
    chosen = []
    while remaining:
        best = max(primes, key=lambda cube: (sum(1 for row in remaining if (row & cube[0]) == cube[1]),
                                             -bin(cube[0]).count("1")))
        covered = {row for row in remaining if (row & best[0]) == best[1]}
        if not covered:
            raise EcoError("cover: an on row cannot be covered")
        chosen.append(best)
        remaining -= covered
    return chosen


def cover_expression(cubes, names):
    terms = []
    for mask, value in cubes:
        literals = [("var", name) if (value >> index) & 1 else ("not", ("var", name))
                    for index, name in enumerate(names) if (mask >> index) & 1]
        if not literals:
            return ("const", 1)
        terms.append(literals[0] if len(literals) == 1 else ("and", literals))
    if not terms:
        return ("const", 0)
    return terms[0] if len(terms) == 1 else ("or", terms)


def cover_cost(cubes):
    return sum(max(1, bin(mask).count("1")) for mask, _ in cubes) + len(cubes)


def signature_index(circuit, values, patterns):
    index = {}
    for net, array in values.items():
        if net.startswith("@") or net.startswith("1'b"):
            continue
        flags = bits(array, patterns)
        if flags[0]:
            index.setdefault((~array).tobytes(), []).append((net, 1))
        else:
            index.setdefault(array.tobytes(), []).append((net, 0))
    return index


def forced_values(circuit, maps, values, loads, forced):
    """Values of every net and point downstream of loads when they all see forced."""
    pin_nodes, pin_points, users, net_points, position = maps
    direct = {}
    for load in loads:
        for index in pin_nodes.get(load, []):
            node = circuit.nodes[index]
            for var, net in node["inputs"].items():
                if (node["inst"], var) == load:
                    direct.setdefault(index, set()).add(var)
    affected = set(direct)
    pending = list(direct)
    while pending:
        index = pending.pop()
        for user in users.get(circuit.nodes[index]["net"], []):
            if user not in affected:
                affected.add(user)
                pending.append(user)
    ones = np.full(len(forced), np.uint64(0xFFFFFFFFFFFFFFFF))
    overrides = {}
    for index in sorted(affected, key=position.get):
        node = circuit.nodes[index]
        inputs = {}
        for var, net in node["inputs"].items():
            if var in direct.get(index, ()):
                inputs[var] = forced
            else:
                inputs[var] = overrides.get(net, values[net])
        overrides[node["net"]] = evaluate(node["expr"], inputs, ones)
    points = {}
    for net, array in overrides.items():
        for key in net_points.get(net, []):
            points[key] = array
    for load in loads:
        if load in pin_points:
            points[pin_points[load]] = forced
    return overrides, points


def choose_support(onset, offset, candidates, patterns, limit=6):
    """Fewest candidate nets that tell every on pattern from every off pattern."""
    if not candidates:
        return None
    matrix = np.array([bits(array, patterns) for _, array in candidates], dtype=np.int64)
    classes = np.zeros(patterns, dtype=np.int64)
    chosen = []
    on_index = np.nonzero(onset)[0]
    off_index = np.nonzero(offset)[0]

    def pairs(keys, size):
        on = np.bincount(keys[:, on_index].ravel(), minlength=size)
        off = np.bincount(keys[:, off_index].ravel(), minlength=size)
        return on, off

    remaining = len(on_index) * len(off_index)
    while remaining > 0:
        if len(chosen) == limit:
            return None
        span = 2 * (int(classes.max()) + 1)
        keys = classes[None, :] * 2 + matrix + (np.arange(len(candidates)) * span)[:, None]
        on, off = pairs(keys, span * len(candidates))
        left = (on * off).reshape(len(candidates), span).sum(axis=1)
        best = int(np.argmin(left))
        if left[best] >= remaining:
            return None
        chosen.append(best)
        remaining = int(left[best])
        classes = classes * 2 + matrix[best]

    # drop any that the others make redundant
    for candidate in list(chosen):
        others = [index for index in chosen if index != candidate]
        classes = np.zeros(patterns, dtype=np.int64)
        for index in others:
            classes = classes * 2 + matrix[index]
        on = set(classes[on_index].tolist())
        if not on & set(classes[off_index].tolist()):
            chosen = others
    return chosen


def rows_of(chosen, candidates, patterns):
    rows = np.zeros(patterns, dtype=np.int64)
    for position, index in enumerate(chosen):
        rows |= bits(candidates[index][1], patterns).astype(np.int64) << position
    return rows


def next_state_polarity(cell, pins):
    """The flop's state after a clock with D high and every other data pin low."""
    flop = cell.flop
    values = {pin: np.array([np.uint64(0)]) for pin in expression_vars(flop["next_state"])}
    values["D"] = np.array([np.uint64(1)])
    return int(evaluate(flop["next_state"], values, np.array([np.uint64(1)]))[0] & np.uint64(1))


def clock_nets(circuit, new, new_values, base_values, register):
    """Base clock nets of the root, edge and enables that the new register's clock has."""
    key = f"clock:{register}"
    shape = new.clock_shape.get(key)
    if shape is None:
        raise EcoError(f"the new register {register} has no clock from a port")
    target = new_values[new.points[key]]
    found = []
    for point, base_shape in circuit.clock_shape.items():
        name = point[6:]
        if base_shape != shape or name not in circuit.flops:
            continue
        if np.array_equal(base_values[circuit.points[point]], target):
            found.append(circuit.instances[name][1]["CLK"][0])
    if not found:
        raise EcoError(f"no base clock net has the clock of {register} ({shape[0]}, its gating)")
    return sorted(set(found))


def search_patch(base_netlist, new, cells, hold, skip, stimulus, spare_flop, log, rounds=40):
    patterns = 64 * len(next(iter(stimulus.values())))
    new_values = new.simulate(stimulus, patterns // 64)
    work_cells = dict(cells)
    patch = Patch()
    base = Circuit(base_netlist, work_cells, hold, skip)
    base_values = base.simulate(stimulus, patterns // 64)

    # new registers as spare flops, their D first held low
    for key in sorted(new.variables):
        if not key.startswith("reg:") or key in base.variables:
            continue
        register = key[4:]
        cell = cells[new.flops[register]]
        if next_state_polarity(cell, {}) != next_state_polarity(cells[spare_flop], {}):
            raise EcoError(f"{register} ({cell.name}) stores its data inverted against {spare_flop}")
        clocks = clock_nets(base, new, new_values, base_values, register)
        output = patch.net("q")
        patch.flops[register] = {"qn": output, "clocks": clocks, "d": patch.net("d")}
        patch.instances.append((register, spare_flop, {"CLK": [clocks[0]], "D": [patch.flops[register]["d"]],
                                                       "SE": ["1'b0"], "SI": ["1'b0"], "QN": [output]}))
        log(f"new register {register}: a spare {spare_flop}, clocked like {len(clocks)} base clock nets")

    new_changed = None
    for round_number in range(1, rounds + 1):
        circuit = Circuit(patched_netlist(base_netlist, patch), work_cells, hold, skip)
        values = circuit.simulate(stimulus, patterns // 64)
        common = [key for key in circuit.points if key in new.points]
        wrong = {}
        for key in common:
            difference = values[circuit.points[key]] ^ new_values[new.points[key]]
            if difference.any():
                wrong[key] = difference
        if not wrong:
            return patch, circuit
        if new_changed is None:
            new_changed = sorted(wrong)
        maps = fanout_maps(circuit)
        pin_nodes, pin_points, users, net_points, position = maps
        # divisor candidates: the region in the base and the base twins of the new netlist's nets
        region_nets, marked = transitive_fanin(circuit, [circuit.points[key] for key in wrong])
        new_nets, _ = transitive_fanin(new, [new.points[key] for key in new_changed if key in new.points])
        signatures = signature_index(circuit, values, patterns)
        twins = []
        for net in new_nets:
            array = new_values[net]
            flags = bits(array, patterns)
            for twin, _ in signatures.get((~array if flags[0] else array).tobytes(), []):
                twins.append(twin)
        # Input port nets come last: a spare is better tied to the port's buffered copy than to
        # the wire from the pin.
        ports = {net for key, net in circuit.variables.items() if key.startswith("port:")}
        divisors = []
        ordered = [flop["qn"] for flop in patch.flops.values()] + \
            sorted(set(twins), key=lambda name: (name in ports, name)) + \
            sorted(region_nets, key=lambda name: (name in ports, name))
        for net in ordered:
            if net.startswith("@") or net.startswith("1'b") or net in divisors:
                continue
            divisors.append(net)

        # Every wrong point weighs one in the gain, spread over its wrong patterns, since the
        # patterns around each counterexample are not spread evenly over the points.
        weights = {key: 1.0 / max(1, int(popcount_rows([array], patterns).sum())) for key, array in wrong.items()}
        candidates = []
        # Each net offers all its loads that reach a wrong point, and those loads grouped by
        # the families (buses) of wrong points they reach, so that a decode net shared by the
        # read data and the handshake can be fixed for one of them alone.
        reach = {}
        for key in wrong:
            _, nodes = transitive_fanin(circuit, [circuit.points[key]])
            family = re.sub(r"\[\d+\]", "", key)
            for index in nodes:
                reach.setdefault(index, set()).add(family)
        locations = []
        for net in sorted(region_nets):
            if net.startswith("1'b") or net.startswith("@") or net in ports:
                continue
            groups = {}
            for load in circuit.loads.get(net, []):
                families = set()
                for index in pin_nodes.get(load, []):
                    families |= reach.get(index, set())
                if pin_points.get(load) in wrong:
                    families.add(re.sub(r"\[\d+\]", "", pin_points[load]))
                if families:
                    groups.setdefault(frozenset(families), []).append(load)
            everything = [load for group in groups.values() for load in group]
            if not everything:
                continue
            locations.append((net, everything))
            if len(groups) > 1:
                locations.extend((net, group) for group in groups.values())
        for net, loads in locations:
            outcome = []
            for forced in (np.zeros(patterns // 64, dtype=np.uint64),
                           np.full(patterns // 64, np.uint64(0xFFFFFFFFFFFFFFFF))):
                overrides, points = forced_values(circuit, maps, values, loads, forced)
                broken = np.zeros(patterns // 64, dtype=np.uint64)
                fixed = np.zeros(patterns)
                for key, array in points.items():
                    if key not in new.points:
                        continue
                    mismatch = array ^ new_values[new.points[key]]
                    if key in wrong:
                        broken |= mismatch & ~wrong[key]
                        fixed += weights[key] * bits(wrong[key] & ~mismatch, patterns)
                    else:
                        broken |= mismatch
                outcome.append((bits(broken, patterns), fixed, overrides))
            (broken_zero, fixed_zero, zero_nets), (broken_one, fixed_one, _) = outcome
            # The net's own value breaks nothing, so every pattern has a value that is allowed.
            take_one = broken_zero | (~broken_one & (fixed_one > fixed_zero))
            take_zero = broken_one | (~broken_zero & (fixed_zero > fixed_one))
            gain = float(np.where(take_one, fixed_one, fixed_zero).sum())
            if gain <= 1e-9:
                continue
            candidates.append((gain, net, loads, take_one, take_zero, set(zero_nets)))
        candidates.sort(key=lambda item: -item[0])
        if not candidates:
            raise EcoError(f"patch search, round {round_number}: no net can take a fix for "
                           f"{', '.join(sorted(wrong)[:4])}")

        # Candidates go by gain. A cover costs at least one, so once half the gain falls under
        # the best score no later candidate can win.
        best_choice = None
        seen = set()
        for gain, net, loads, onset, offset, downstream in candidates:
            if best_choice is not None and gain / 2.0 <= best_choice[0]:
                break
            signature = (pack(onset).tobytes(), pack(offset).tobytes())
            if signature in seen:
                continue
            seen.add(signature)
            usable = [(divisor, values[divisor]) for divisor in [net] + divisors
                      if divisor not in downstream]
            chosen = choose_support(onset, offset, usable, patterns)
            if chosen is None:
                continue
            rows = rows_of(chosen, usable, patterns)
            on_rows = sorted(set(rows[onset].tolist()))
            off_rows = sorted(set(rows[offset].tolist()))
            width = len(chosen)
            direct = sop_cover(on_rows, off_rows, width)
            inverse = sop_cover(off_rows, on_rows, width)
            names = [f"I{position}" for position in range(width)]
            if cover_cost(inverse) + 1 < cover_cost(direct):
                expression, cost = ("not", cover_expression(inverse, names)), cover_cost(inverse) + 1
            else:
                expression, cost = cover_expression(direct, names), cover_cost(direct)
            score = gain / (1.0 + cost)
            if best_choice is None or score > best_choice[0]:
                best_choice = (score, gain, net, loads, [usable[index][0] for index in chosen], expression, cost,
                               downstream)
        if best_choice is None:
            raise EcoError(f"patch search, round {round_number}: no fix is a function of a few existing nets")
        _, gain, net, loads, support, expression, cost, downstream = best_choice
        # a net of the opposite sense for each support net, which can save the mapping an inverter
        twins = {}
        for name in support:
            array = values[name]
            key = (~array if bits(array, patterns)[0] else array).tobytes()
            sense = 1 if bits(array, patterns)[0] else 0
            for twin, twin_sense in signatures.get(key, []):
                if twin_sense != sense and twin not in downstream and not twin.startswith("metal_eco_") \
                        and twin not in ports:
                    twins[name] = twin
                    break
        output = patch.net("fix")
        cell_name = f"@cover_{len(patch.covers)}"
        work_cells[cell_name] = cover_cell(cell_name, len(support), expression)
        patch.covers.append({"cell": cell_name, "net": output, "support": support, "expr": expression,
                             "old": net, "loads": loads, "twins": twins})
        patch.instances.append((f"metal_eco_cover_{len(patch.covers)}", cell_name,
                                dict({f"I{position}": [name] for position, name in enumerate(support)},
                                     Y=[output])))
        for load in loads:
            patch.moves[load] = output
        log(f"patch round {round_number}: {len(wrong)} points wrong ({', '.join(sorted(wrong)[:3])}, ...); "
            f"{net} gets a fix of {', '.join(support)} for {len(loads)} loads (gain {gain:.2f}, cover cost {cost})")
    raise EcoError(f"patch search: points still wrong after {rounds} rounds")


def find_patch(base_netlist, new, cells, hold, skip, stimulus, spare_flop, folder, log, attempts=12):
    """The patch search on simulation, then ABC over every point; each difference that ABC finds
    brings patterns around it, and the search starts again."""
    generator = np.random.default_rng(3)
    for attempt in range(1, attempts + 1):
        patch, circuit = search_patch(base_netlist, new, cells, hold, skip, stimulus, spare_flop, log)
        keys = sorted(set(circuit.variables) | set(new.variables))
        common = sorted(key for key in circuit.points if key in new.points)
        differing, pattern = abc_cec(circuit, new, keys, common, folder, "patch", 600)
        if not differing:
            log(f"patch attempt {attempt}: ABC proves all {len(common)} points equal")
            return patch, circuit
        log(f"patch attempt {attempt}: ABC finds {', '.join(differing[:4])} wrong, searching again")
        for key in keys:
            stimulus.setdefault(key, np.zeros(len(next(iter(stimulus.values()))), dtype=np.uint64))
        extend_stimulus(stimulus, pattern_words(pattern, keys, generator))
    raise EcoError(f"no patch that ABC proves after {attempts} attempts")


# Mapping onto the spare types
# ABC maps the covers onto a Liberty of the spare gates alone, each with an area of one, so that
# it counts cells. Each gate also comes with its pins joined or left on the group's tie net
# (an AO22 with B1 and B2 tied is an AND2), under a name that says how.

def spare_variants(cells, types):
    variants = []
    for cell_name in types:
        cell = cells[cell_name]
        (output, function), = cell.outputs.items()
        pins = list(cell.inputs)
        seen = set()
        for assignment in itertools.product(range(len(pins) + 1), repeat=len(pins)):
            formals = []
            for value in assignment:
                if value and value not in formals:
                    formals.append(value)
            if formals != sorted(formals) or (formals and formals[-1] != len(formals)):
                continue
            names = [f"P{index}" for index in range(len(formals))]
            table = {pin: ("var", names[value - 1]) if value else ("const", 0)
                     for pin, value in zip(pins, assignment)}
            expression = simplify(substitute(function, table))
            rows = tuple(value for _, value in truth_table(expression, names))
            used = [name for index, name in enumerate(names)
                    if any(rows[row] != rows[row ^ (1 << index)] for row in range(len(rows)))]
            if len(used) < len(names) or not names or (rows, len(names)) in seen:
                continue
            seen.add((rows, len(names)))
            label = "".join(str(value) for value in assignment)
            variant = cell_name if all(assignment[index] == index + 1 for index in range(len(pins))) \
                else f"{cell_name}__{label}"
            variants.append({"name": variant, "cell": cell_name, "output": output,
                             "pins": {pin: (names[value - 1] if value else None)
                                      for pin, value in zip(pins, assignment)},
                             "formals": names, "expr": expression})
    return variants


def simplify(node):
    """The expression with its constants folded away."""
    kind = node[0]
    if kind in ("var", "const"):
        return node
    if kind == "not":
        inner = simplify(node[1])
        if inner[0] == "const":
            return ("const", 1 - inner[1])
        return ("not", inner)
    operands = [simplify(operand) for operand in node[1]]
    constants = [operand[1] for operand in operands if operand[0] == "const"]
    others = [operand for operand in operands if operand[0] != "const"]
    if kind == "and":
        if 0 in constants:
            return ("const", 0)
    elif kind == "or":
        if 1 in constants:
            return ("const", 1)
    else:
        others = others if sum(constants) % 2 == 0 else [("not", (kind, others))] if len(others) > 1 else \
            [("not", others[0])] if others else [("const", 1)]
    if not others:
        return ("const", 1 if kind == "and" else 0)
    return others[0] if len(others) == 1 else (kind, others)


def liberty_function(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return str(node[1])
    if kind == "not":
        return f"!({liberty_function(node[1])})"
    operator = {"and": " * ", "or": " + ", "xor": " ^ "}[kind]
    return "(" + operator.join(liberty_function(operand) for operand in node[1]) + ")"


def write_spare_liberty(path, variants):
    lines = ["/* Spare gates of the metal-only ECO, written by flow/common/metal_eco.py from the kit's",
             "   functions, with pins joined or tied low; every cell counts one. */",
             "library (metal_eco_spares) {", "  delay_model : table_lookup;", '  time_unit : "1ps";',
             "  capacitive_load_unit (1, ff);"]
    for variant in variants:
        # Joined or tied variants cost a little more, so that a plain gate of the same function wins.
        lines.append(f"  cell ({variant['name']}) {{")
        lines.append(f"    area : {1 if variant['name'] == variant['cell'] else 1.01};")
        for formal in variant["formals"]:
            lines.append(f"    pin ({formal}) {{ direction : input; }}")
        lines.append(f'    pin (Y) {{ direction : output; function : "{liberty_function(variant["expr"])}"; }}')
        lines.append("  }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def verilog_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~({verilog_expression(node[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(operand, names) for operand in node[1]) + ")"


def live_covers(patch):
    """Covers whose output still has a load, a flop's data pin or another live cover."""
    used = set(patch.moves.values()) | {flop["d"] for flop in patch.flops.values()}
    live = []
    for cover in reversed(patch.covers):
        if cover["net"] in used:
            live.append(cover)
            used.update(cover["support"])
    return list(reversed(live))


def map_covers(covers, numbers, variants, folder, label, use_twins, choices, results):
    library = os.path.join(folder, f"metal_eco_spares_{label}.lib")
    write_spare_liberty(library, variants)
    source = os.path.join(folder, f"metal_eco_patch_logic_{label}.v")
    lines = []
    for number in numbers:
        cover = covers[number]
        flippable = [position for position, net in enumerate(cover["support"])
                     if use_twins and net in cover.get("twins", {})][:4]
        for choice in range(1 << len(flippable)):
            flipped = {flippable[bit] for bit in range(len(flippable)) if (choice >> bit) & 1}
            support = [cover["twins"][net] if position in flipped else net
                       for position, net in enumerate(cover["support"])]
            table = {f"I{position}": ("not", ("var", f"x{position}")) if position in flipped
                     else ("var", f"x{position}") for position in range(len(support))}
            expression = substitute(cover["expr"], table)
            module = f"cover_{number}_{choice}"
            choices[module] = (number, support)
            ports = [f"x{position}" for position in range(len(support))] + ["y"]
            lines.append(f"module {module}({', '.join(ports)});")
            lines += [f"  input x{position};" for position in range(len(support))]
            lines += ["  output y;", f"  assign y = {verilog_expression(expression, {name: name for name in ports})};",
                      "endmodule"]
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    scripts = {"area": "+strash;ifraig;dch,-f;map,-a;topo", "balanced": "+strash;dch,-f;map;topo"}
    for script_label, script in scripts.items():
        mapped_path = os.path.join(folder, f"metal_eco_patch_{label}_{script_label}.v")
        command = (f"read_verilog {source}; proc; opt -fast; techmap; opt -fast; "
                   f"abc -liberty {library} -script {script}; opt_clean -purge; write_verilog -noattr {mapped_path}")
        log_path = os.path.join(folder, f"metal_eco_map_{label}_{script_label}.log")
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", command], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(mapped_path):
            raise EcoError(f"mapping the patch failed (log {log_path})")
        for module, netlist in read_verilog_modules(mapped_path).items():
            if module in choices:
                results.setdefault(choices[module][0], []).append((len(netlist.instances), module, netlist))


def map_patch(patch, variants, folder, log, use_twins=True, excluded=None):
    """Spare cells for the covers: (type, {pin: net, or None on the tie}, output pin, output net).
    Each cover is mapped alone, once for each choice of sense of its support nets that have a
    twin of the opposite sense, by two ABC scripts; the fewest cells win."""
    covers = live_covers(patch)
    excluded = excluded or {}
    groups = {}
    for number in range(len(covers)):
        groups.setdefault(frozenset(excluded.get(number, ())), []).append(number)
    results = {}
    choices = {}
    for banned, numbers in groups.items():
        allowed = [variant for variant in variants if variant["cell"] not in banned]
        if not allowed:
            raise EcoError("no spare type is left to map the patch onto")
        label = "_".join(sorted(name.split("_")[0] for name in banned)) or "all"
        map_covers(covers, numbers, allowed, folder, label, use_twins, choices, results)
    by_name = {variant["name"]: variant for variant in variants}
    inverter = next((variant for variant in variants if variant["name"] == variant["cell"]
                     and variant["expr"] == ("not", ("var", "P0"))), None)
    mapped_cells = []
    alias = {}
    for number, cover in enumerate(covers):
        count, module, netlist = min(results[number], key=lambda item: (item[0] + (
            1 if item[2].assigns and item[2].assigns[0][1].startswith("1'b") else 0), item[1]))
        support = choices[module][1]
        back = {f"x{position}": net for position, net in enumerate(support)}
        back["y"] = cover["net"]
        internal = {}
        # A cover that ABC finds equal to one of its nets needs no cell: its loads move to that
        # net. A constant one is an inverter with its input left on the tie.
        if netlist.assigns:
            (left, right), = netlist.assigns
            if left != "y" or netlist.instances:
                raise EcoError(f"the mapped cover {cover['net']} joins {left} and {right} by an assign")
            if right in back:
                alias[cover["net"]] = back[right]
            elif right == "1'b1" and inverter:
                mapped_cells.append((inverter["cell"], {pin: None for pin in inverter["pins"]},
                                     inverter["output"], cover["net"], number))
            else:
                raise EcoError(f"the mapped cover {cover['net']} is the constant {right}")
            cover["mapped"] = len(netlist.instances) + (0 if right in back else 1)
            cover["mapped_support"] = support
            continue
        for name, cell, pins in netlist.instances:
            if cell not in by_name:
                raise EcoError(f"the mapped patch uses {cell}, which is no spare")
            variant = by_name[cell]
            connections = {}
            for pin, formal in variant["pins"].items():
                if formal is None:
                    connections[pin] = None
                    continue
                wire = pins[formal][0]
                if wire.startswith("1'b"):
                    raise EcoError(f"the mapped cover {cover['net']} ties {pin} of {cell} to {wire}")
                if wire not in back:
                    internal.setdefault(wire, patch.net("map"))
                connections[pin] = back.get(wire, internal.get(wire))
            output = pins["Y"][0]
            if output not in back:
                internal.setdefault(output, patch.net("map"))
            mapped_cells.append((variant["cell"], connections, variant["output"],
                                 back.get(output, internal.get(output)), number))
        cover["mapped"] = count
        cover["mapped_support"] = support
    for net in list(alias):
        while alias[net] in alias:
            alias[net] = alias[alias[net]]
    for number, cell in enumerate(mapped_cells):
        connections = {pin: alias.get(net, net) for pin, net in cell[1].items()}
        mapped_cells[number] = (cell[0], connections) + cell[2:]
    log(f"mapped the {len(covers)} covers onto {len(mapped_cells)} spare gates "
        f"({', '.join(str(cover['mapped']) for cover in covers)})")
    return mapped_cells, covers, alias


# Layout
# The first session writes one line a cell: name, master and centre in um.

def read_layout(path):
    if not os.path.exists(path):
        raise EcoError(f"cell table {path} is missing")
    places = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4:
                places[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return places


SPARE_NAME = re.compile(r"^(spare_g\d+)_(\w+)$")


def free_spares(netlist, places):
    """Spares whose inputs all sit on their group's tie net and whose outputs are open."""
    spares = {}
    for name, cell, pins in netlist.instances:
        match = SPARE_NAME.match(name)
        if not match or match.group(2) == "tie":
            continue
        group = match.group(1)
        tie = f"{group}_low"
        outputs = [pin for pin in pins if pin in ("Y", "QN")]
        inputs = [nets[0] for pin, nets in pins.items() if pin not in ("Y", "QN")]
        if outputs or any(net != tie for net in inputs) or name not in places:
            continue
        spares[name] = {"cell": cell, "group": group, "tie": tie, "x": places[name][1], "y": places[name][2]}
    return spares


class Anchors:
    """Places of the instances on each net, for the spare assignment."""
    def __init__(self, netlist, places):
        self.by_net = {}
        for name, cell, pins in netlist.instances:
            if name not in places:
                continue
            for nets in pins.values():
                for net in nets:
                    self.by_net.setdefault(net, []).append(name)
        self.places = places

    def of(self, net, loads=None):
        names = [load[0] for load in loads] if loads is not None else self.by_net.get(net, [])
        return [(self.places[name][1], self.places[name][2]) for name in names if name in self.places]


def nearest(spares, cell, x, y, taken):
    best = None
    for name, spare in spares.items():
        if name in taken or spare["cell"] != cell:
            continue
        distance = abs(spare["x"] - x) + abs(spare["y"] - y)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def assign_spares(mapped, patch, netlist, places, spares, reach, base, log):
    """Spare gate for each mapped cell and a spare flop for each new register, nearest to the
    cells it connects to; stops when none of its type is free within reach (um, Manhattan)."""
    anchors = Anchors(netlist, places)
    loads_of = {}
    for load, net in patch.moves.items():
        loads_of.setdefault(net, []).append(load)
    taken = {}
    placed = {}
    drivers = {cell[3]: index for index, cell in enumerate(mapped)}
    readers = {}
    for index, (_, connections, _, _, _) in enumerate(mapped):
        for net in connections.values():
            if net is not None:
                readers.setdefault(net, []).append(index)

    def base_points(index):
        _, connections, _, output, _ = mapped[index]
        points = []
        for net in connections.values():
            if net is not None and net not in drivers and not net.startswith("metal_eco_"):
                points += anchors.of(net)
        points += anchors.of(output, loads_of.get(output, []))
        return points

    order = sorted(range(len(mapped)), key=lambda index: -len(base_points(index)))
    for index in order:
        cell, connections, _, output, cover = mapped[index]
        points = base_points(index)
        for partner in [drivers.get(net) for net in connections.values()] + readers.get(output, []):
            if partner is not None and partner in placed:
                points.append(placed[partner])
        if not points:
            raise EcoError(f"patch cell {index} ({cell}) connects to no placed cell")
        x, y = centroid(points)
        found = nearest(spares, cell, x, y, taken)
        if found is None or found[0] > reach:
            raise SpareError(f"no free spare {cell} within {reach:g} um of ({x:.1f}, {y:.1f}) um"
                             + (f", the nearest is {found[0]:.1f} um away" if found else ""), cell, cover, (x, y))
        taken[found[1]] = index
        placed[index] = (spares[found[1]]["x"], spares[found[1]]["y"])
    gates = {index: name for name, index in taken.items()}

    flops = {}
    for register, flop in patch.flops.items():
        points = [placed[index] for index in readers.get(flop["qn"], []) if index in placed]
        if flop["d"] in drivers:
            points.append(placed[drivers[flop["d"]]])
        points = points or anchors.of(flop["clocks"][0])
        x, y = centroid(points)
        found = nearest(spares, "SDFHx1_ASAP7_75t_L", x, y, taken)
        if found is None or found[0] > reach:
            raise SpareError(f"no free spare SDFHx1_ASAP7_75t_L within {reach:g} um of ({x:.1f}, {y:.1f}) um"
                           + (f", the nearest is {found[0]:.1f} um away" if found else ""), "SDFHx1_ASAP7_75t_L", None,
                             (x, y))
        taken[found[1]] = register
        flops[register] = found[1]
    return gates, flops


def scan_neighbour(netlist, places, base, spare, clock_root, taken):
    """The chain flop of the same clock nearest the spare whose QN feeds exactly one next SI."""
    si_loads = {}
    for name, cell, pins in netlist.instances:
        if "SI" in pins and name in base.flops:
            si_loads.setdefault(pins["SI"][0], []).append(name)
    x, y = places[spare][1], places[spare][2]
    best = None
    for name, cell_name in base.flops.items():
        if name in taken or SPARE_NAME.match(name) or name not in places:
            continue
        pins = base.instances[name][1]
        if "QN" not in pins or "SE" not in pins or "SI" not in pins:
            continue
        if base.clock_shape.get(f"clock:{name}", (None,))[0] != clock_root:
            continue
        following = si_loads.get(pins["QN"][0], [])
        if len(following) != 1 or following[0] in taken:
            continue
        distance = abs(places[name][1] - x) + abs(places[name][2] - y)
        if best is None or distance < best[0]:
            best = (distance, name, following[0])
    if best is None:
        raise EcoError(f"no chain flop of {clock_root} can take {spare} after it")
    return best


def nearest_clock(netlist, places, clocks, spare):
    x, y = places[spare][1], places[spare][2]
    best = None
    anchors = Anchors(netlist, places)
    for net in clocks:
        for point in anchors.of(net):
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best[0]:
                best = (distance, net)
    return best


# Edits
# One line an edit, as the apply session reads them:
#   use SPARE CELL, register SPARE NAME, connect INST PIN NET, move INST PIN OLD NEW

def build_edits(mapped, gates, flops, patch, netlist, places, base, spares, alias, log):
    edits = []
    pins_of = {name: pins for name, _, pins in netlist.instances}
    for index, (cell, connections, output, net, _) in enumerate(mapped):
        spare = gates[index]
        edits.append(("use", spare, cell))
        for pin, source in sorted(connections.items()):
            if source is not None:
                edits.append(("connect", spare, pin, source))
        edits.append(("connect", spare, output, net))
    for (inst, label), net in sorted(patch.moves.items()):
        if inst in patch.flops:
            continue
        pin, _, bit = label.partition("[")
        nets = pins_of[inst][pin]
        old = nets[0] if not bit else nets[len(nets) - 1 - int(bit.rstrip("]"))]
        if alias.get(net, net) != old:
            edits.append(("move", inst, label, old, alias.get(net, net)))
    chain = {}
    for register, spare in sorted(flops.items()):
        flop = patch.flops[register]
        clock_root = base.clock_shape.get(f"clock:{base_flop_like(base, flop['clocks'])}", ("",))[0]
        distance, clock = nearest_clock(netlist, places, flop["clocks"], spare)
        _, previous, following = scan_neighbour(netlist, places, base, spare, clock_root,
                                                set(flops.values()) | set(chain.values()))
        chain[register] = following
        previous_out = pins_of[previous]["QN"][0]
        edits.append(("use", spare, spares[spare]["cell"]))
        edits.append(("register", spare, register))
        edits.append(("connect", spare, "CLK", clock))
        data = patch.moves.get((register, "D"), flop["d"])
        edits.append(("connect", spare, "D", alias.get(data, data)))
        edits.append(("connect", spare, "QN", flop["qn"]))
        edits.append(("connect", spare, "SI", previous_out))
        edits.append(("connect", spare, "SE", pins_of[previous]["SE"][0]))
        edits.append(("move", following, "SI", previous_out, flop["qn"]))
        log(f"scan: {spare} goes after {previous} and before {following}; clock {clock} ({distance:.1f} um)")
    return edits


def base_flop_like(base, clocks):
    for name, cell in base.flops.items():
        if base.instances[name][1].get("CLK", [None])[0] in clocks:
            return name
    return None


def apply_edits(netlist, edits):
    """The netlist after the edits, with each used spare flop named as its new register."""
    rename = {edit[1]: edit[2] for edit in edits if edit[0] == "register"}
    changes = {}
    for edit in edits:
        if edit[0] == "connect":
            changes.setdefault(edit[1], []).append((edit[2], None, edit[3]))
        elif edit[0] == "move":
            changes.setdefault(edit[1], []).append((edit[2], edit[3], edit[4]))
    result = Netlist(netlist.name)
    result.ports, result.widths, result.assigns = netlist.ports, netlist.widths, netlist.assigns
    for name, cell, pins in netlist.instances:
        if name in changes:
            pins = {pin: list(nets) for pin, nets in pins.items()}
            for label, old, net in changes[name]:
                pin, _, bit = label.partition("[")
                if pin not in pins:
                    pins[pin] = [net]
                    continue
                position = 0 if not bit else len(pins[pin]) - 1 - int(bit.rstrip("]"))
                if old is not None and pins[pin][position] != old:
                    raise EcoError(f"edit: {name}/{label} is on {pins[pin][position]}, not on {old}")
                pins[pin][position] = net
        result.instances.append((rename.get(name, name), cell, pins))
    return result


def read_edits(path):
    if not os.path.exists(path):
        raise EcoError(f"edit list {path} is missing")
    with open(path) as handle:
        return [tuple(line.split()) for line in handle if line.strip() and not line.startswith("#")]


def write_edits(path, edits):
    with open(path, "w") as handle:
        handle.write("# metal-only ECO edits, written by flow/common/metal_eco.py\n")
        for edit in edits:
            handle.write(" ".join(edit) + "\n")


# Report

def expression_text(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return str(node[1])
    if kind == "not":
        inner = expression_text(node[1], names)
        return f"!{inner}" if node[1][0] == "var" else f"!({inner})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(expression_text(operand, names) for operand in node[1]) + ")"


def write_report(path, changed, covers, mapped, gates, flops, edits, spares, places, summary):
    lines = ["Metal-only ECO patch", ""]
    lines += summary + [""]
    lines.append(f"Changed points ({len(changed)}):")
    families = {}
    for key in changed:
        families.setdefault(re.sub(r"\[\d+\]", "[*]", key), []).append(key)
    for family, keys in sorted(families.items()):
        lines.append(f"  {family}" + (f"  ({len(keys)} bits)" if len(keys) > 1 else ""))
    lines.append("")
    lines.append("Fixes (each rectified net, its new function over existing nets, and the loads moved):")
    for cover in covers:
        names = {f"I{position}": net for position, net in enumerate(cover["support"])}
        lines.append(f"  {cover['net']} = {expression_text(simplify(cover['expr']), names)}")
        lines.append(f"    replaces {cover['old']} on {len(cover['loads'])} loads: "
                     + ", ".join(f"{inst}/{pin}" for inst, pin in cover["loads"]))
    lines.append("")
    lines.append(f"Spare cells ({len(mapped)} gates, {len(flops)} flops):")
    for index, (cell, connections, output, net, _) in enumerate(mapped):
        spare = gates[index]
        pins = ", ".join(f"{pin}={source if source else 'tie'}" for pin, source in sorted(connections.items()))
        lines.append(f"  {spare:<22} {cell:<22} {pins} -> {output}={net}  at ({spares[spare]['x']:.1f}, "
                     f"{spares[spare]['y']:.1f}) um")
    for register, spare in sorted(flops.items()):
        lines.append(f"  {spare:<22} {spares[spare]['cell']:<22} new register {register} at "
                     f"({spares[spare]['x']:.1f}, {spares[spare]['y']:.1f}) um")
    lines.append("")
    lines.append("Edits:")
    for edit in edits:
        lines.append("  " + " ".join(edit))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Command line

def load_circuits(args, base_path):
    libraries = []
    for item in args.liberty:
        libraries.extend(item.split())
    base_netlist = read_verilog(base_path, args.top)
    new_netlist = read_verilog(args.new_netlist, args.top)
    wanted = {cell for _, cell, _ in base_netlist.instances} | {cell for _, cell, _ in new_netlist.instances}
    wanted |= set(args.spare_flop.split())
    cells = read_liberty(libraries, wanted)
    hold = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        hold[name] = int(value)
    skip = set(args.skip_ports.split())
    return base_netlist, new_netlist, cells, hold, skip


def command_patch(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    log_lines = []

    def log(text):
        print(f"metal-eco: {text}", flush=True)
        log_lines.append(text)

    base_netlist, new_netlist, cells, hold, skip = load_circuits(args, args.base_netlist)
    places = read_layout(args.layout)
    spares = free_spares(base_netlist, places)
    types = sorted({spare["cell"] for spare in spares.values() if spare["cell"] != args.spare_flop})
    if args.spare_types:
        types = sorted(set(types) | set(args.spare_types.split()))
    if not types:
        raise EcoError("the base has no free spare gates")
    cells.update(read_liberty([path for item in args.liberty for path in item.split()], set(types)))
    log(f"{len(spares)} free spares of {len({spare['group'] for spare in spares.values()})} groups, "
        f"gate types {', '.join(types)}")

    base = Circuit(base_netlist, cells, hold, skip)
    new = Circuit(new_netlist, cells, hold, skip)
    changed, shapes, stimulus = changed_points(base, new, args.out, "changed", log=log)
    if shapes:
        raise EcoError(f"clock roots or edges differ at {', '.join(shapes[:4])}")
    if not changed and not any(key.startswith("reg:") and key not in base.variables for key in new.variables):
        raise EcoError("the new netlist equals the base: there is nothing to patch")
    log(f"{len(changed)} changed points, proved by ABC ({time.time() - started:.0f} s)")

    # The greedy search follows its patterns, so it runs once for each seed of extra random
    # patterns, and the patch that maps onto the fewest spare gates is kept.
    variants = spare_variants(cells, types)
    best = None
    for seed in range(1, args.tries + 1):
        trial = {key: array.copy() for key, array in stimulus.items()}
        extend_stimulus(trial, random_stimulus(sorted(trial), 16, 100 + seed))
        patch, _ = find_patch(base_netlist, new, cells, hold, skip, trial, args.spare_flop, args.out, log)
        mapped, _, _ = map_patch(patch, variants, args.out, log)
        log(f"seed {seed}: {len(live_covers(patch))} covers on {len(mapped)} spare gates, {len(patch.moves)} loads moved")
        if best is None or (len(mapped), len(patch.moves)) < best[0]:
            best = ((len(mapped), len(patch.moves)), patch)
    patch = best[1]

    # Twins of the opposite sense are equal on the patterns only, so the edits are proved
    # again without them if they fail.
    for use_twins in (True, False):
        # A cover whose cell finds no spare of its type within reach is mapped again without
        # that type, until no type is left.
        excluded = {}
        while True:
            mapped, covers, alias = map_patch(patch, variants, args.out, log, use_twins, excluded)
            try:
                gates, flops = assign_spares(mapped, patch, base_netlist, places, spares, args.reach, base, log)
                break
            except SpareError as error:
                x, y = error.place
                near = {spare["cell"] for spare in spares.values()
                        if abs(spare["x"] - x) + abs(spare["y"] - y) <= args.reach}
                if error.cover is None or not near - {args.spare_flop} - excluded.get(error.cover, set()) - {error.cell} \
                        or len(excluded.get(error.cover, ())) + 1 >= len(types):
                    raise
                log(f"{error}; cover {error.cover} is mapped again without {error.cell}")
                excluded.setdefault(error.cover, set()).add(error.cell)
            except EcoError:
                raise
        edits = build_edits(mapped, gates, flops, patch, base_netlist, places, base, spares, alias, log)
        final = Circuit(apply_edits(base_netlist, edits), cells, hold, skip)
        keys = sorted(set(final.variables) | set(new.variables))
        common = sorted(key for key in final.points if key in new.points)
        differing, _ = abc_cec(final, new, keys, common, args.out, "edits", 600)
        shapes = sorted(key for key in final.clock_shape if key in new.clock_shape
                        and final.clock_shape[key] != new.clock_shape[key])
        missing = sorted(key for key in new.points if key not in final.points)
        if not differing and not shapes and not missing:
            break
        log(f"the edits leave {', '.join((differing + shapes + missing)[:4])} wrong")
    else:
        raise EcoError("the edits do not match the new netlist")
    log(f"the edits: ABC proves all {len(common)} points equal to the new netlist")

    write_edits(os.path.join(args.out, "metal_eco_edits.txt"), edits)
    moved = sum(1 for edit in edits if edit[0] == "move")
    summary = [f"Base netlist {args.base_netlist}, new netlist {args.new_netlist}.",
               f"{len(changed)} changed points; {len(covers)} fixes on {len(mapped)} spare gates and "
               f"{len(flops)} spare flops; {moved} loads moved; reach {args.reach:g} um.",
               f"ABC proves every one of the {len(common)} points of the edited base equal to the new netlist.",
               f"Run time {time.time() - started:.0f} s."]
    write_report(os.path.join(args.out, "metal_eco_patch.txt"), changed, covers, mapped, gates, flops, edits,
                 spares, places, summary)
    with open(os.path.join(args.out, "metal_eco_search.log"), "w") as handle:
        handle.write("\n".join(log_lines) + "\n")
    log(f"patch written: {len(mapped)} gates, {len(flops)} flops, {moved} loads moved "
        f"({time.time() - started:.0f} s)")


def command_check(args):
    """The routed netlist after the edits against the new netlist."""
    os.makedirs(args.out, exist_ok=True)
    edits = read_edits(args.edits)
    rename = {edit[1]: edit[2] for edit in edits if edit[0] == "register"}
    base_netlist, new_netlist, cells, hold, skip = load_circuits(args, args.netlist)
    base_netlist.instances = [(rename.get(name, name), cell, pins) for name, cell, pins in base_netlist.instances]
    final = Circuit(base_netlist, cells, hold, skip)
    new = Circuit(new_netlist, cells, hold, skip)
    keys = sorted(set(final.variables) | set(new.variables))
    common = sorted(key for key in final.points if key in new.points)
    missing = sorted(key for key in new.points if key not in final.points)
    shapes = sorted(key for key in final.clock_shape if key in new.clock_shape
                    and final.clock_shape[key] != new.clock_shape[key])
    differing, _ = abc_cec(final, new, keys, common, args.out, "check", 600)
    problems = [f"{key} differs" for key in differing] + [f"{key} has no match" for key in missing] + \
        [f"{key} has another clock" for key in shapes]
    for problem in problems[:10]:
        print(f"metal-eco check: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"metal-eco check: {args.netlist} against {args.new_netlist}, {len(common)} points compared by ABC, "
          f"{len(problems)} problems (ABC names the first outputs that differ): {verdict}")
    return 1 if problems else 0


def command_scan_netlist(args):
    """The netlist without its unused spare flops, which sit on no chain."""
    with open(args.netlist) as handle:
        text = handle.read()
    statements = re.split(r"(?<=;)\n", text)
    kept = []
    dropped = 0
    for statement in statements:
        match = re.match(r"\s*SDF\w+\s+\\?(spare_g\d+_\w+)\s", statement)
        if match and ".QN(" not in statement:
            dropped += 1
            continue
        kept.append(statement)
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept))
    print(f"metal-eco: {dropped} unused spare flops left out of {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("scan-netlist")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--out", required=True)
    for name in ("patch", "check"):
        command = commands.add_parser(name)
        command.add_argument("--new-netlist", required=True)
        command.add_argument("--liberty", action="append", required=True)
        command.add_argument("--top", default="sdfec_top")
        command.add_argument("--hold", action="append", default=[])
        command.add_argument("--skip-ports", default="")
        command.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_L")
        command.add_argument("--out", required=True)
    patch = commands.choices["patch"]
    patch.add_argument("--base-netlist", required=True)
    patch.add_argument("--layout", required=True)
    patch.add_argument("--reach", type=float, default=40.0)
    patch.add_argument("--spare-types", default="")
    patch.add_argument("--tries", type=int, default=3)
    check = commands.choices["check"]
    check.add_argument("--netlist", required=True)
    check.add_argument("--edits", required=True)
    args = parser.parse_args()
    if args.command == "scan-netlist":
        return command_scan_netlist(args)
    try:
        if args.command == "patch":
            command_patch(args)
            return 0
        return command_check(args)
    except (EcoError, subprocess.TimeoutExpired) as error:
        print(f"metal-eco: {error}")
        print("metal-eco: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
