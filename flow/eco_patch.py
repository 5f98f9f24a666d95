#!/usr/bin/env python3
"""Netlist patch of a metal-only ECO, from the base, patched and final netlists."""

import fnmatch
import os
import random
import re
import sys
import time

USAGE = ("usage: eco_patch.py [--black-box-liberty FILE]... [--changed PATTERN]... [--avoid FILE] BASE_SYNTH ECO_SYNTH "
         "FINAL LIBERTY [LOCATIONS] OUT")

# Functional mode
HELD_PORTS = {"scan_en": 0, "test_mode": 0}

SPARE_PREFIX = "spare_"
INVERTER = "sg13g2_inv_1"

BLOCK = 1024
BIASED_BLOCKS = 10
WORD_BLOCKS = 8
VECTORS = (2 + BIASED_BLOCKS + WORD_BLOCKS) * BLOCK
# Values that a word's bits take together in the word blocks
WORD_PATTERNS = ("zero", "ones", "one", "cold", "small", "full", "sparse", "dense", "even")

# Chances of a 1 per block, as draws combined by AND or by OR: 1/16, 1/4, 1/2, 3/4 and 15/16
BIASES = ((4, False), (2, False), (1, False), (2, True), (4, True))
PATCH_SEED = 1
CHECK_SEED = 2
ROUNDS = 4

# A signature with fewer ones or zeros than this tells too little to match one net to another: a rare
# event such as a 13-bit compare can look equal to an unrelated rare event, so we rebuild such nets.
MINIMUM_COUNT = 16

CONSTANT_0 = "1'b0"
CONSTANT_1 = "1'b1"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Liberty reading

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(/\*.*?\*/)|("[^"]*")|([{}();:,])|(\\)|((?:[^\s{}();:,"\\/]|/(?!\*))+))', re.S)


class Group:
    __slots__ = ("kind", "arguments", "attributes", "children")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def unquote(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


def liberty_tokens(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: Liberty text not understood")
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        tokens.append(match.group(2) or match.group(3) or match.group(5))
    if text[position:].strip():
        fail(f"{path}: Liberty text not understood near the end")
    return tokens


def read_liberty_tree(path):
    tokens = liberty_tokens(path)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= count:
            fail(f"{path}: Liberty ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            # one value, and a semicolon that some files leave out
            if index + 2 >= count or tokens[index + 2] in "{}();:,":
                fail(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = unquote(tokens[index + 2])
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
        elif following == "(":
            end = index + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 1
            elif end < count and tokens[end] == ";":
                index = end + 1
            else:
                index = end
        else:
            fail(f"{path}: Liberty statement {token} {following} not understood")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def compile_function(text, variables):
    """Python source of a Liberty function over v[0..], with M the all-ones mask."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"function {text!r} not understood")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token is None:
            fail(f"function {text!r} ends early")
        if token == "(":
            source = disjunction()
            if take() != ")":
                fail(f"function {text!r} has unbalanced parentheses")
        elif token == "!":
            source = f"(M ^ {primary()})"
            return source
        elif token == "0":
            source = "0"
        elif token == "1":
            source = "M"
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            if token not in variables:
                variables.append(token)
            source = f"v[{variables.index(token)}]"
        else:
            fail(f"function {text!r} not understood at {token}")
        while peek() == "'":
            take()
            source = f"(M ^ {source})"
        return source

    def exclusive():
        source = primary()
        while peek() == "^":
            take()
            source = f"({source} ^ {primary()})"
        return source

    def conjunction():
        source = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in (")", "+", "|"):
                return source
            source = f"({source} & {exclusive()})"

    def disjunction():
        source = conjunction()
        while peek() in ("+", "|"):
            take()
            source = f"({source} | {conjunction()})"
        return source

    source = disjunction()
    if index != len(tokens):
        fail(f"function {text!r} not understood")
    return source


def make_function(source):
    return eval(f"lambda v, M: {source}")


def function_variables(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin: (function, input pins used)
        self.sources = {}          # pin: the function's Python source over v[..]
        self.kind = "logic"
        self.problem = None
        self.state_outputs = {}    # pin: function over [state, inverted state]
        self.endpoint_pins = []
        self.scan_enable_pins = []


def read_liberty(path):
    root = read_liberty_tree(path)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    cells = {}
    for group in libraries[0].children:
        if group.kind != "cell":
            continue
        cell = Cell(group.arguments[0])
        functions = {}
        state = None
        scan_pins = {"test_scan_enable": [], "test_scan_in": []}
        for child in group.children:
            if child.kind == "pin":
                direction = child.attributes.get("direction")
                for pin in child.arguments:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        if "three_state" in child.attributes:
                            cell.problem = "three-state output"
                        if "function" in child.attributes:
                            functions[pin] = child.attributes["function"]
                        else:
                            cell.problem = f"output {pin} has no function"
                    elif direction == "inout":
                        cell.problem = "inout pin"
            elif child.kind in ("bus", "bundle"):
                cell.problem = "bus pins"
            elif child.kind == "statetable":
                cell.problem = "state table"
            elif child.kind in ("ff", "latch"):
                state = child
            elif child.kind == "test_cell":
                for pin in child.children:
                    signal = pin.attributes.get("signal_type")
                    if pin.kind == "pin" and signal in scan_pins:
                        scan_pins[signal].extend(pin.arguments)
        if state is not None:
            cell.kind = "state"
            names = state.arguments
            if len(names) != 2:
                fail(f"{path}: cell {cell.name} state group needs two names")
            data = ("next_state",) if state.kind == "ff" else ("data_in",)
            used = set()
            for attribute in data + ("clear", "preset"):
                if attribute in state.attributes:
                    used |= function_variables(state.attributes[attribute])
            scan = set(scan_pins["test_scan_enable"]) | set(scan_pins["test_scan_in"])
            cell.endpoint_pins = sorted(pin for pin in used if pin in cell.inputs and pin not in scan)
            cell.scan_enable_pins = scan_pins["test_scan_enable"]
            for pin, text in functions.items():
                variables = list(names)
                source = compile_function(text, variables)
                if len(variables) > 2:
                    fail(f"{path}: cell {cell.name} output {pin} depends on more than its state")
                cell.state_outputs[pin] = make_function(source)
        elif functions:
            for pin, text in functions.items():
                variables = []
                source = compile_function(text, variables)
                unknown = [name for name in variables if name not in cell.inputs]
                if unknown:
                    fail(f"{path}: cell {cell.name} function {text!r} uses {unknown}")
                cell.outputs[pin] = (make_function(source), variables)
                cell.sources[pin] = source
        else:
            cell.kind = "passive"
        cells[cell.name] = cell
    if not cells:
        fail(f"{path}: no cells")
    return cells


def read_black_boxes(paths):
    """Pin directions of macros and pads, bus pins as bits in declaration order, and any output that
    is a plain copy of one input pin (a pad's core-side output)."""
    boxes = {}
    for path in paths:
        libraries = [group for group in read_liberty_tree(path).children if group.kind == "library"]
        if len(libraries) != 1:
            fail(f"{path}: expected one library group")
        types = {}
        for group in libraries[0].children:
            if group.kind == "type":
                try:
                    first = int(group.attributes["bit_from"])
                    last = int(group.attributes["bit_to"])
                except (KeyError, ValueError):
                    fail(f"{path}: bus type {group.arguments[0]} has no bit range")
                step = -1 if first >= last else 1
                types[group.arguments[0]] = list(range(first, last + step, step))
        for group in libraries[0].children:
            if group.kind != "cell":
                continue
            pins = {}
            for child in group.children:
                direction = child.attributes.get("direction")
                function = child.attributes.get("function", "").strip()
                copy = function if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", function) else None
                if child.kind == "pin":
                    for pin in child.arguments:
                        pins[pin] = (direction, None, copy)
                elif child.kind == "bus":
                    bus_type = child.attributes.get("bus_type")
                    if bus_type not in types:
                        fail(f"{path}: bus {child.arguments[0]} of {group.arguments[0]} has no known type")
                    pins[child.arguments[0]] = (direction, types[bus_type], None)
            for pin, (direction, _, _) in pins.items():
                if direction not in ("input", "output", "inout"):
                    fail(f"{path}: pin {pin} of {group.arguments[0]} has no direction")
            boxes[group.arguments[0]] = pins
    return boxes


# Verilog reading

VERILOG_TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-F_xXzZ?]+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)|([()\[\]{},;:.=#]))", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}         # name: direction
        self.ranges = {}        # name: (msb, lsb)
        self.instances = []     # (instance, cell, {pin: expression}, offset)
        self.assigns = []       # (left, right, offset)
        self.text = ""

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"


def verilog_tokens(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    lines = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: Verilog text not understood")
        position = match.end()
        kind = match.lastindex
        if kind == 1:
            continue
        if kind == 2:
            tokens.append(("name", match.group(2)))
        elif kind == 4:
            word = match.group(4)
            tokens.append(("keyword" if word in KEYWORDS else "name", word))
        elif kind == 3:
            tokens.append(("constant", match.group(3)))
        elif kind == 5:
            tokens.append(("number", match.group(5)))
        else:
            tokens.append(("symbol", match.group(6)))
        lines.append(match.start(kind))
    if text[position:].strip():
        line = text.count("\n", 0, position) + 1
        fail(f"{path}:{line}: Verilog text not understood")
    return tokens, lines, text


def constant_bits(text, where):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        fail(f"{where}: constant {text} holds x or z")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width)
    if number >> width:
        fail(f"{where}: constant {text} is wider than {width} bits")
    return [CONSTANT_1 if number >> bit & 1 else CONSTANT_0 for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    tokens, starts, text = verilog_tokens(path)
    netlist = Netlist(path)
    netlist.text = text
    index = 0

    def offset():
        return starts[min(index, len(starts) - 1)] if starts else 0

    def where():
        return netlist.where(offset())

    def peek():
        return tokens[index] if index < len(tokens) else ("end", "")

    def take():
        nonlocal index
        if index >= len(tokens):
            fail(f"{path}: ends inside a statement")
        index += 1
        return tokens[index - 1]

    def expect(value):
        token = take()
        if token[1] != value or token[0] not in ("symbol", "keyword"):
            fail(f"{where()}: expected {value!r}, found {token[1]!r}")

    def name():
        token = take()
        if token[0] != "name":
            fail(f"{where()}: expected a name, found {token[1]!r}")
        return token[1]

    def number():
        token = take()
        if token[0] != "number":
            fail(f"{where()}: expected a number, found {token[1]!r}")
        return int(token[1])

    def bus_range():
        if peek() == ("symbol", "["):
            take()
            msb = number()
            expect(":")
            lsb = number()
            expect("]")
            return (msb, lsb)
        return None

    def expression():
        token = take()
        if token == ("symbol", "{"):
            parts = [expression()]
            while peek() == ("symbol", ","):
                take()
                parts.append(expression())
            expect("}")
            return ("concat", parts)
        if token[0] == "constant":
            return ("constant", constant_bits(token[1], where()))
        if token[0] != "name":
            fail(f"{where()}: expression {token[1]!r} not understood")
        if peek() == ("symbol", "["):
            take()
            high = number()
            if peek() == ("symbol", ":"):
                take()
                low = number()
                expect("]")
                return ("part", token[1], high, low)
            expect("]")
            return ("bit", token[1], high)
        return ("ref", token[1])

    def declaration(direction):
        if peek() == ("keyword", "wire"):
            take()
        width = bus_range()
        while True:
            signal = name()
            if width:
                netlist.ranges[signal] = width
            if direction:
                if signal not in netlist.ports:
                    fail(f"{where()}: {signal} is declared {direction} but is not in the port list")
                netlist.ports[signal] = direction
            if peek() == ("symbol", ","):
                take()
                continue
            expect(";")
            return

    expect("module")
    netlist.name = name()
    if peek() == ("symbol", "#"):
        fail(f"{where()}: module parameters are not supported")
    expect("(")
    if peek() != ("symbol", ")"):
        while True:
            if peek()[0] == "keyword":
                fail(f"{where()}: port declarations in the module header are not supported")
            netlist.ports[name()] = None
            if peek() == ("symbol", ","):
                take()
                continue
            break
    expect(")")
    expect(";")
    while True:
        token = take()
        start = starts[index - 1]
        if token == ("keyword", "endmodule"):
            break
        if token[0] == "keyword" and token[1] in ("input", "output", "inout"):
            declaration(token[1])
        elif token == ("keyword", "wire"):
            index -= 1
            declaration(None)
        elif token == ("keyword", "assign"):
            while True:
                left = expression()
                expect("=")
                netlist.assigns.append((left, expression(), start))
                if peek() == ("symbol", ","):
                    take()
                    continue
                expect(";")
                break
        elif token[0] == "name":
            cell = token[1]
            if peek() == ("symbol", "#"):
                fail(f"{where()}: parameters on instance of {cell} are not supported")
            instance = name()
            expect("(")
            pins = {}
            if peek() != ("symbol", ")"):
                while True:
                    if peek() != ("symbol", "."):
                        fail(f"{where()}: {instance} connects pins by position")
                    take()
                    pin = name()
                    expect("(")
                    if pin in pins:
                        fail(f"{where()}: {instance} connects pin {pin} twice")
                    pins[pin] = None if peek() == ("symbol", ")") else expression()
                    expect(")")
                    if peek() == ("symbol", ","):
                        take()
                        continue
                    break
            expect(")")
            expect(";")
            netlist.instances.append((instance, cell, pins, start))
        else:
            fail(f"{where()}: statement {token[1]!r} not understood")
    if index != len(tokens):
        fail(f"{where()}: text after endmodule (one module expected)")
    for port, direction in netlist.ports.items():
        if direction is None:
            fail(f"{path}: port {port} has no direction")
    return netlist


def expand(netlist, expression):
    kind = expression[0]
    if kind == "ref":
        signal = expression[1]
        if signal in netlist.ranges:
            msb, lsb = netlist.ranges[signal]
            step = -1 if msb >= lsb else 1
            return [f"{signal}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [signal]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "part":
        signal, high, low = expression[1:]
        if signal not in netlist.ranges:
            fail(f"{netlist.path}: part select of undeclared bus {signal}")
        step = -1 if high >= low else 1
        return [f"{signal}[{bit}]" for bit in range(high, low + step, step)]
    if kind == "constant":
        return list(expression[1])
    bits = []
    for part in expression[1]:
        bits.extend(expand(netlist, part))
    return bits


# Design model

class Design:
    """A netlist as logic between leaves and endpoints, in evaluation order."""

    def __init__(self, path, cells, boxes, label):
        self.label = label
        netlist = read_verilog(path)
        self.path = path

        # aliases from assign statements
        alias = {}
        for left, right, offset in netlist.assigns:
            left_bits = expand(netlist, left)
            right_bits = expand(netlist, right)
            if len(left_bits) != len(right_bits):
                fail(f"{netlist.where(offset)}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if target in (CONSTANT_0, CONSTANT_1) or target in alias:
                    fail(f"{netlist.where(offset)}: {target} is assigned twice or is a constant")
                alias[target] = source

        def resolve(bit):
            seen = 0
            while bit in alias:
                bit = alias[bit]
                seen += 1
                if seen > len(alias):
                    fail(f"{path}: assign loop through {bit}")
            return bit

        drivers = {CONSTANT_0: "constant", CONSTANT_1: "constant"}

        def drive(net, driver):
            if net in drivers:
                fail(f"{label} netlist: net {net} is driven by {drivers[net]} and by {driver}")
            drivers[net] = driver

        # ports
        self.port_leaves = []      # (net, key, held value or None)
        self.port_endpoints = {}   # key: net
        pad_side = set()
        held_nets = {CONSTANT_0: 0, CONSTANT_1: 1}
        for port, direction in netlist.ports.items():
            bits = expand(netlist, ("ref", port))
            for bit in bits:
                net = resolve(bit)
                if direction == "input":
                    if net != bit:
                        fail(f"{path}: input port {bit} is assigned")
                    drive(net, f"port {bit}")
                    self.port_leaves.append((net, bit, HELD_PORTS.get(port)))
                    if port in HELD_PORTS:
                        held_nets[net] = HELD_PORTS[port]
                elif direction == "output":
                    self.port_endpoints[bit] = net
                else:
                    drive(net, f"port {bit}")
                    self.port_leaves.append((net, bit, None))
                    pad_side.add(net)
        for port in HELD_PORTS:
            if netlist.ports.get(port) != "input":
                fail(f"{label} netlist: no input port {port} to hold at {HELD_PORTS[port]}")

        # cells
        self.nodes = []            # (instance, cell, pin, net, input pins, input nets, function)
        self.registers = {}        # instance: cell name
        self.register_leaves = []  # (net, instance, function)
        self.register_endpoints = {}
        self.scan_enables = []     # (instance/pin, net)
        self.driver_instance = {}  # net: instance
        self.instances = set()
        box_pins = []
        box_nets = {}
        for instance, cell_name, pins, offset in netlist.instances:

            def where():
                return netlist.where(offset)

            if instance in self.instances:
                fail(f"{where()}: instance {instance} appears twice")
            self.instances.add(instance)
            connected = {}
            for pin, expression in pins.items():
                if expression is not None:
                    connected[pin] = [resolve(bit) for bit in expand(netlist, expression)]
            cell = cells.get(cell_name)
            if cell is None and cell_name in boxes:
                for pin, nets in connected.items():
                    if pin not in boxes[cell_name]:
                        fail(f"{where()}: cell {cell_name} has no pin {pin} ({instance})")
                    direction, bits, copy = boxes[cell_name][pin]
                    if bits is None and len(nets) != 1:
                        fail(f"{where()}: {instance} pin {pin} takes {len(nets)} bits")
                    if bits is not None and len(nets) != len(bits):
                        fail(f"{where()}: {instance} bus {pin} takes {len(nets)} bits, not {len(bits)}")
                    names = [pin] if bits is None else [f"{pin}[{bit}]" for bit in bits]
                    for name, net in zip(names, nets):
                        box_pins.append((instance, name, direction, net, copy))
                        box_nets[(instance, name)] = net
                continue
            if cell is None:
                fail(f"{where()}: unknown cell {cell_name} ({instance}); "
                     "macros and pads take --black-box-liberty")
            if cell.problem:
                fail(f"{where()}: cell {cell_name} ({instance}) is not supported: {cell.problem}")
            for pin, nets in connected.items():
                if pin not in cell.inputs and pin not in cell.outputs and pin not in cell.state_outputs:
                    fail(f"{where()}: cell {cell_name} has no pin {pin} ({instance})")
                if len(nets) != 1:
                    fail(f"{where()}: {instance} pin {pin} takes {len(nets)} bits")
            if cell.kind == "passive":
                continue
            if cell.kind == "state":
                self.registers[instance] = cell_name
                for pin in cell.endpoint_pins:
                    if pin not in connected:
                        fail(f"{where()}: register {instance} has no net on {pin}")
                    self.register_endpoints[f"{instance}/{pin}"] = connected[pin][0]
                for pin in cell.scan_enable_pins:
                    if pin not in connected:
                        fail(f"{where()}: register {instance} has no net on {pin}")
                    self.scan_enables.append((f"{instance}/{pin}", connected[pin][0]))
                for pin, function in cell.state_outputs.items():
                    if pin in connected:
                        net = connected[pin][0]
                        drive(net, f"{instance}/{pin}")
                        self.driver_instance[net] = instance
                        self.register_leaves.append((net, instance, function))
                continue
            for pin, (function, variables) in cell.outputs.items():
                if pin not in connected:
                    continue
                missing = [name for name in variables if name not in connected]
                if missing:
                    fail(f"{where()}: {instance} has no net on {', '.join(missing)}")
                net = connected[pin][0]
                drive(net, f"{instance}/{pin}")
                self.driver_instance[net] = instance
                self.nodes.append((instance, cell_name, pin, net, variables,
                                   [connected[name][0] for name in variables], function))

        # Macro and pad outputs are leaves, their inputs endpoints; an inout pin only meets the board.
        # A pad that copies a held port or a constant passes its value on, so that the scan enables are
        # seen at 0.
        self.box_leaves = []       # (net, key, held value or None)
        self.box_endpoints = {}
        for instance, pin, direction, net, copy in box_pins:
            key = f"{instance}/{pin}"
            if direction == "output":
                drive(net, key)
                self.driver_instance[net] = instance
                self.box_leaves.append((net, key, held_nets.get(box_nets.get((instance, copy)))))
            elif direction == "input":
                self.box_endpoints[key] = net
            elif net not in pad_side:
                fail(f"{label} netlist: inout pin {key} is on net {net}, which is no inout port")
        self.drivers = drivers

        # every read net has a driver
        read = [(node[0], net) for node in self.nodes for net in node[5]]
        read += [(key, net) for key, net in self.register_endpoints.items()]
        read += [(key, net) for key, net in self.port_endpoints.items()]
        read += [(key, net) for key, net in self.scan_enables]
        read += [(key, net) for key, net in self.box_endpoints.items()]
        for reader, net in read:
            if net not in drivers:
                fail(f"{label} netlist: net {net} at {reader} has no driver")

        self.endpoints = {}
        self.endpoints.update(self.register_endpoints)
        self.endpoints.update(self.port_endpoints)
        self.endpoints.update(self.box_endpoints)
        self.leaf_keys = ({key for _, key, _ in self.port_leaves} |
                          {f"{instance}/*" for instance in self.registers} |
                          {key for _, key, _ in self.box_leaves})

        # evaluation order
        producer = {node[3]: position for position, node in enumerate(self.nodes)}
        waiting = [0] * len(self.nodes)
        readers = {}
        for position, node in enumerate(self.nodes):
            for net in node[5]:
                if net in producer:
                    waiting[position] += 1
                    readers.setdefault(net, []).append(position)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(self.nodes[position])
            for reader in readers.get(self.nodes[position][3], ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.nodes):
            stuck = [self.nodes[position][0] for position, count in enumerate(waiting) if count][:5]
            fail(f"{label} netlist: combinational loop through {', '.join(stuck)}")
        self.nodes = order
        self.producer = {node[3]: node for node in order}

        # Nets with no leaf in their cone are constants; held ports count as constants
        support = {CONSTANT_0: False, CONSTANT_1: False}
        for net, _, held in self.port_leaves:
            support[net] = held is None
        for net, _, _ in self.register_leaves:
            support[net] = True
        for net, _, held in self.box_leaves:
            support[net] = held is None
        for node in order:
            support[node[3]] = any(support[net] for net in node[5])
        self.support = support


# Simulation

class Stimulus:
    """Leaf values by leaf name, so that every netlist sees the same values.

    The vectors come in blocks. In the first two every leaf is 1 at half the vectors, and in each of
    the next BIASED_BLOCKS every leaf takes its own chance of a 1, so that long carries, wide compares
    and state decodes are reached, which even vectors alone seldom reach. In the last WORD_BLOCKS the
    bits of one register, port or macro bus (a word) take a value together in each vector: 0, all ones,
    one bit set or clear, a small or nearly full count, or sparse, dense or even bits. A count whose low
    bits are all 0 (the dictionary's 4096) is then common, where independent bits almost never give it.
    """

    def __init__(self, seeds, vectors, keys):
        if vectors % BLOCK or vectors != (2 + BIASED_BLOCKS + WORD_BLOCKS) * BLOCK:
            fail(f"vector count must be {2 + BIASED_BLOCKS + WORD_BLOCKS} blocks of {BLOCK}")
        self.seeds = seeds
        self.vectors = vectors
        self.mask = (1 << (vectors * len(seeds))) - 1
        self.cache = {}
        self.word_cache = {}

        # Bits of each word, in order
        self.word_of = {}
        self.word_bits = {}
        for key in keys:
            word, bit = word_key(key)
            self.word_of[key] = (word, bit)
            self.word_bits.setdefault(word, set()).add(bit)
        self.word_bits = {word: sorted(bits) for word, bits in self.word_bits.items()}

    def value(self, key):
        if key not in self.cache:
            if key not in self.word_of:
                fail(f"internal: leaf {key} has no word")
            value = 0
            for position, seed in enumerate(self.seeds):
                value |= self.seed_value(seed, key) << (position * self.vectors)
            self.cache[key] = value
        return self.cache[key]

    def seed_value(self, seed, key):
        generator = random.Random(f"{seed}/{key}")
        value = generator.getrandbits(2 * BLOCK)
        for block in range(2, 2 + BIASED_BLOCKS):
            draws, wide = generator.choice(BIASES)
            bits = generator.getrandbits(BLOCK)
            for _ in range(draws - 1):
                if wide:
                    bits |= generator.getrandbits(BLOCK)
                else:
                    bits &= generator.getrandbits(BLOCK)
            value |= bits << (block * BLOCK)
        word, bit = self.word_of[key]
        rank = self.word_bits[word].index(bit)
        value |= self.word_values(seed, word)[rank] << ((2 + BIASED_BLOCKS) * BLOCK)
        return value

    def word_values(self, seed, word):
        """The word blocks' values of each bit of a word, by the bit's rank in the word."""
        if (seed, word) in self.word_cache:
            return self.word_cache[(seed, word)]
        width = len(self.word_bits[word])
        generator = random.Random(f"{seed}/word/{word}")
        values = [0] * width
        for block in range(WORD_BLOCKS):
            shift = block * BLOCK
            kinds = [0] * len(WORD_PATTERNS)
            single = {}   # rank: vectors with that bit alone set (one-hot) or clear (one-cold)
            cold = {}
            short = {}    # rank: vectors whose low bits up to it are free (small or nearly full count)
            nearly_full = {}
            for vector in range(BLOCK):
                pattern = generator.randrange(len(WORD_PATTERNS))
                kinds[pattern] |= 1 << vector
                name = WORD_PATTERNS[pattern]
                if name in ("one", "cold"):
                    rank = generator.randrange(width)
                    table = single if name == "one" else cold
                    table[rank] = table.get(rank, 0) | 1 << vector
                elif name in ("small", "full"):
                    table = short if name == "small" else nearly_full
                    for rank in range(min(width, generator.randint(1, 3))):
                        table[rank] = table.get(rank, 0) | 1 << vector
            kind = dict(zip(WORD_PATTERNS, kinds))
            for rank in range(width):
                bits = kind["ones"] | single.get(rank, 0)
                bits |= kind["cold"] & ~cold.get(rank, 0)
                bits |= short.get(rank, 0) & generator.getrandbits(BLOCK)
                bits |= kind["full"] & ~(nearly_full.get(rank, 0) & ~generator.getrandbits(BLOCK))
                sparse = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
                dense = generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK)
                bits |= kind["sparse"] & sparse | kind["dense"] & dense | kind["even"] & generator.getrandbits(BLOCK)
                values[rank] |= bits << shift
        self.word_cache[(seed, word)] = values
        return values


def word_key(key):
    """A leaf's word and bit: u_seq.count[4]$_DFF_P_/* is bit 4 of u_seq.count."""
    name = key[:-2] if key.endswith("/*") else key
    match = re.fullmatch(r"(.*)\[([0-9]+)\](\$[^\[\]]*)?", name)
    if not match:
        return name, 0
    return match.group(1), int(match.group(2))


def simulate(design, stimulus):
    mask = stimulus.mask
    values = {CONSTANT_0: 0, CONSTANT_1: mask}
    for net, key, held in design.port_leaves:
        values[net] = (mask if held else 0) if held is not None else stimulus.value(key)
    for net, instance, function in design.register_leaves:
        state = stimulus.value(f"{instance}/*")
        values[net] = function([state, mask ^ state], mask)
    for net, key, held in design.box_leaves:
        values[net] = (mask if held else 0) if held is not None else stimulus.value(key)
    for node in design.nodes:
        values[node[3]] = node[6]([values[net] for net in node[5]], mask)

    # Scan flops must see functional mode
    for key, net in design.scan_enables:
        if values[net]:
            fail(f"{design.label} netlist: scan enable {key} is not 0 in functional mode")
    return values


def ones(value):
    return bin(value).count("1")


# Patch

class Patch:
    def __init__(self, eco, eco_values, final_candidates, inverter, mask, fallbacks):
        self.eco = eco
        self.values = eco_values
        self.candidates = final_candidates
        self.fallbacks = fallbacks
        self.inverter = inverter.name
        self.inverter_input = inverter.inputs[0]
        self.inverter_output = next(iter(inverter.outputs))
        self.mask = mask
        self.sources = {}
        self.input_signatures = []   # per input
        self.input_index = {}        # signature: input
        self.eco_nets = []           # per input, the first patched-netlist net that it stands for
        self.cells = []              # (cell, output pin, {pin: source}, instance in patched netlist)
        self.inverted = {}           # input: cell index

    def matchable(self, signature):
        count = ones(signature)
        return MINIMUM_COUNT <= count <= self.mask.bit_length() - MINIMUM_COUNT

    def input(self, signature, net):
        if signature not in self.input_index:
            self.input_index[signature] = len(self.input_signatures)
            self.input_signatures.append(signature)
            self.eco_nets.append(net)
        return ("input", self.input_index[signature])

    def resolve(self, net):
        if net in self.sources:
            return self.sources[net]
        signature = self.values[net]
        if not self.eco.support[net]:
            if signature not in (0, self.mask):
                fail(f"internal: net {net} has no leaves but is not constant")
            source = ("constant", 1 if signature else 0)
        elif self.matchable(signature) and signature in self.candidates:
            source = self.input(signature, net)
        elif self.matchable(signature) and self.mask ^ signature in self.candidates:
            _, index = self.input(self.mask ^ signature, net)
            if index not in self.inverted:
                self.inverted[index] = len(self.cells)
                self.cells.append((self.inverter, self.inverter_output,
                                   {self.inverter_input: ("input", index)}, None))
            source = ("cell", self.inverted[index])
        elif self.matchable(signature) and signature in self.fallbacks and net not in self.eco.producer:
            source = self.input(signature, net)
        else:
            node = self.eco.producer.get(net)
            if node is None:
                fail(f"net {net} of the patched netlist matches no final net and no gate drives it")
            instance, cell, pin, _, input_pins, input_nets, _ = node
            connections = {}
            for input_pin, input_net in zip(input_pins, input_nets):
                connections[input_pin] = self.resolve(input_net)
            self.cells.append((cell, pin, connections, instance))
            source = ("cell", len(self.cells) - 1)
        self.sources[net] = source
        return source

    def inputs_reached(self, source):
        reached = set()
        stack = [source]
        while stack:
            kind, value = stack.pop()
            if kind == "input":
                reached.add(value)
            elif kind == "cell":
                stack.extend(self.cells[value][2].values())
        return reached


def evaluate_patch(patch, cells, input_values, mask):
    values = []
    for cell_name, pin, connections, _ in patch.cells:
        function, variables = cells[cell_name].outputs[pin]
        values.append(function([source_value(connections[name], values, input_values, mask)
                                for name in variables], mask))
    return values


def source_value(source, cell_values, input_values, mask):
    kind, value = source
    if kind == "constant":
        return mask if value else 0
    if kind == "input":
        return input_values[value]
    return cell_values[value]


def read_locations(path):
    locations = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: expected instance, x and y separated by tabs")
            try:
                locations[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                fail(f"{path}:{number}: location not understood")
    if not locations:
        fail(f"{path}: no locations")
    return locations


def main(arguments):
    box_paths = []
    # Endpoints that the RTL patch changes only on vectors too rare for the simulation, given by name: their cones
    # are rebuilt all the same
    changed_patterns = []
    # Final nets that the patch takes as inputs only where it cannot rebuild them: rerouting them would change
    # layers that the ECO must keep
    avoid_paths = []
    options = {"--black-box-liberty": box_paths, "--changed": changed_patterns, "--avoid": avoid_paths}
    while arguments and arguments[0] in options and len(arguments) > 1:
        options[arguments[0]].append(arguments[1])
        arguments = arguments[2:]
    if len(arguments) not in (5, 6) or any(argument.startswith("-") for argument in arguments):
        fail(USAGE)
    base_path, eco_path, final_path, liberty_path = arguments[:4]
    locations_path = arguments[4] if len(arguments) == 6 else None
    out = arguments[-1]
    for path in arguments[:-1] + box_paths + avoid_paths:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    started = time.time()

    # Reading
    cells = read_liberty(liberty_path)
    if INVERTER not in cells or len(cells[INVERTER].outputs) != 1 or len(cells[INVERTER].inputs) != 1:
        fail(f"{liberty_path}: no single-input inverter {INVERTER}")
    boxes = read_black_boxes(box_paths)
    base = Design(base_path, cells, boxes, "base")
    eco = Design(eco_path, cells, boxes, "patched")
    final = Design(final_path, cells, boxes, "final")
    locations = read_locations(locations_path) if locations_path else None
    avoided = set()
    for path in avoid_paths:
        with open(path) as file:
            avoided.update(file.read().split())
    leaf_keys = base.leaf_keys | eco.leaf_keys | final.leaf_keys

    # Registers and endpoints across netlists
    new_registers = sorted(set(eco.registers) - set(base.registers))
    if new_registers:
        fail("registers only in the patched netlist, which a metal-only ECO cannot add: "
             + ", ".join(new_registers[:10]))
    missing = sorted(set(eco.registers) - set(final.registers))
    if missing:
        fail(f"final netlist lacks {len(missing)} registers: {', '.join(missing[:10])}")
    missing = sorted(eco.leaf_keys - final.leaf_keys)
    if missing:
        fail(f"final netlist lacks {len(missing)} leaves: {', '.join(missing[:10])}")
    missing = sorted(set(eco.endpoints) - set(final.endpoints))
    if missing:
        fail(f"final netlist lacks {len(missing)} endpoints: {', '.join(missing[:10])}")
    base_only = sorted(set(base.endpoints) - set(eco.endpoints))
    eco_only = sorted(set(eco.endpoints) - set(base.endpoints))
    named = set()
    for pattern in changed_patterns:
        matches = [key for key in eco.endpoints if fnmatch.fnmatchcase(key, pattern)]
        if not matches:
            fail(f"--changed {pattern} matches no endpoint of the patched netlist")
        named.update(matches)

    # A check that fails on rare vectors gives its vectors to the next round, up to ROUNDS rounds
    seeds = [PATCH_SEED]
    check_seed = CHECK_SEED
    for round_number in range(1, ROUNDS + 1):
        # Changed endpoints
        stimulus = Stimulus(seeds, VECTORS, leaf_keys)
        mask = stimulus.mask
        base_values = simulate(base, stimulus)
        eco_values = simulate(eco, stimulus)
        final_values = simulate(final, stimulus)
        changed = sorted(key for key, net in eco.endpoints.items()
                         if key in named or key not in base.endpoints or base_values[base.endpoints[key]] != eco_values[net])

        # Final nets that a patch may take
        spare_nets = {net for net, instance in final.driver_instance.items() if instance.startswith(SPARE_PREFIX)}
        candidates = {}
        fallbacks = {}
        for net, value in final_values.items():
            if net in spare_nets or not final.support.get(net):
                continue
            if not MINIMUM_COUNT <= ones(value) <= stimulus.mask.bit_length() - MINIMUM_COUNT:
                continue
            (fallbacks if net in avoided else candidates).setdefault(value, []).append(net)

        # Walk back from each changed endpoint
        patch = Patch(eco, eco_values, candidates, cells[INVERTER], mask, fallbacks)
        outputs = [(key, patch.resolve(eco.endpoints[key])) for key in changed]

        # Final net for each input
        users = {}
        for key, source in outputs:
            for index in patch.inputs_reached(source):
                users.setdefault(index, []).append(key)
        chosen = []
        for index, signature in enumerate(patch.input_signatures):
            points = []
            if locations:
                for key in users.get(index, []):
                    instance = key.rsplit("/", 1)[0] if "/" in key else None
                    if instance is not None:
                        if instance not in locations:
                            fail(f"{locations_path}: no location for {instance}")
                        points.append(locations[instance])
            centre = None
            if points:
                centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

            def rank(net):
                instance = final.driver_instance.get(net)
                leaf = instance is None or instance in final.registers
                distance = 0.0
                if centre is not None:
                    if instance is None:
                        distance = float("inf")
                    else:
                        if instance not in locations:
                            fail(f"{locations_path}: no location for {instance}")
                        x, y = locations[instance]
                        distance = abs(x - centre[0]) + abs(y - centre[1])
                return (distance, not leaf, len(net), net)
            chosen.append(min(candidates.get(signature) or fallbacks[signature], key=rank))

        # Check on fresh vectors
        check = Stimulus([check_seed], VECTORS, leaf_keys)
        eco_check = simulate(eco, check)
        final_check = simulate(final, check)
        input_values = [final_check[net] for net in chosen]
        cell_values = evaluate_patch(patch, cells, input_values, check.mask)
        patched = {key: source_value(source, cell_values, input_values, check.mask) for key, source in outputs}
        mismatches = []
        for key, net in sorted(eco.endpoints.items()):
            value = patched[key] if key in patched else final_check[final.endpoints[key]]
            if value != eco_check[net]:
                mismatches.append(key)
        if not mismatches:
            break
        print(f"eco_patch: round {round_number}: the patch differs at {len(mismatches)} endpoints on seed "
              f"{check_seed}, which joins the next round")
        seeds.append(check_seed)
        check_seed += 1
    else:
        fail(f"final netlist with the patch differs from the patched netlist at {len(mismatches)} endpoints "
             f"after {ROUNDS} rounds: " + ", ".join(mismatches[:10]))


    # patch.v
    os.makedirs(out, exist_ok=True)
    input_names = [f"in{index}" for index in range(len(chosen))]
    output_names = [f"out{index}" for index in range(len(outputs))]

    def expression(source):
        kind, value = source
        if kind == "constant":
            return CONSTANT_1 if value else CONSTANT_0
        if kind == "input":
            return input_names[value]
        return f"n{value}"

    lines = [f"module eco_patch ({', '.join(input_names + output_names)});"]
    lines += [f"  input {name};" for name in input_names]
    lines += [f"  output {name};" for name in output_names]
    lines += [f"  wire n{index};" for index in range(len(patch.cells))]
    # Each gate as its Liberty function, so that synthesis maps the patch afresh onto the spares' cells
    for index, (cell_name, pin, connections, _) in enumerate(patch.cells):
        _, variables = cells[cell_name].outputs[pin]
        text = cells[cell_name].sources[pin].replace("(M ^ ", "(~")
        text = re.sub(r"\bM\b", CONSTANT_1, re.sub(r"(?<![\w\[])0(?![\w\]])", CONSTANT_0, text))
        text = re.sub(r"v\[([0-9]+)\]", lambda match: expression(connections[variables[int(match.group(1))]]), text)
        lines.append(f"  assign n{index} = {text};  // {cell_name}")
    for name, (_, source) in zip(output_names, outputs):
        lines.append(f"  assign {name} = {expression(source)};")
    lines.append("endmodule")
    with open(os.path.join(out, "patch.v"), "w") as file:
        file.write("\n".join(lines) + "\n")

    # patch.tsv
    rows = [f"input\t{name}\t{net}" for name, net in zip(input_names, chosen)]
    for name, (key, _) in zip(output_names, outputs):
        rows.append(f"output\t{name}\t{key}\t{final.endpoints[key]}")
    with open(os.path.join(out, "patch.tsv"), "w") as file:
        file.write("\n".join(rows) + "\n")

    # report.txt
    counts = {}
    for cell_name, _, _, _ in patch.cells:
        counts[cell_name] = counts.get(cell_name, 0) + 1
    elapsed = time.time() - started
    report = [
        "ECO patch",
        "",
        f"base netlist      {base_path}",
        f"patched netlist   {eco_path}",
        f"final netlist     {final_path}",
        f"Liberty           {liberty_path}",
        f"macros and pads   {', '.join(box_paths) or 'none'}",
        f"locations         {locations_path or 'none (register outputs, ports and short names first)'}",
        f"held ports        {', '.join(f'{port}={value}' for port, value in HELD_PORTS.items())}",
        f"named as changed  {', '.join(changed_patterns) or 'none'}",
        f"nets avoided      {len(avoided)}, from {', '.join(avoid_paths) or 'no list'}",
        "",
        f"Changed endpoints ({len(changed)})",
    ]
    report += [f"  {key}" for key in changed]
    report += ["", f"Endpoints only in the base netlist ({len(base_only)})"]
    report += [f"  {key}" for key in base_only]
    report += ["", f"Endpoints only in the patched netlist ({len(eco_only)})"]
    report += [f"  {key}" for key in eco_only]
    report += ["", f"Patch cells ({len(patch.cells)})"]
    report += [f"  {name:24} {count}" for name, count in sorted(counts.items())]
    report += ["", f"Inputs ({len(chosen)}): port, final net, net of the patched netlist"]
    for index, net in enumerate(chosen):
        note = " (inverted in the patch)" if index in patch.inverted else ""
        report.append(f"  {input_names[index]:6} {net}   {patch.eco_nets[index]}{note}")
    report += ["", f"Outputs ({len(outputs)}): port, final pin, final net now on it"]
    for name, (key, _) in zip(output_names, outputs):
        report.append(f"  {name:6} {key}   {final.endpoints[key]}")
    report += [
        "",
        "Vectors",
        f"  {VECTORS} a seed, seeds {', '.join(map(str, seeds))} to find the changes and the patch "
        f"({len(seeds) * VECTORS} vectors), seed {check_seed} to check it, in {round_number} rounds",
        f"  in blocks of {BLOCK}: the first two with leaf ones at 1/2, the next {BIASED_BLOCKS} with a chance of "
        "1/16, 1/4, 1/2, 3/4 or 15/16 drawn for every leaf,",
        f"  the last {WORD_BLOCKS} with each word's bits drawn together ({', '.join(WORD_PATTERNS)})",
        f"  nets with fewer than {MINIMUM_COUNT} ones or zeros are rebuilt, never matched",
        "",
        "Check",
        f"  pass: all {len(eco.endpoints)} endpoints of the final netlist with the patch equal the patched "
        "netlist",
        f"  {len(set(final.endpoints) - set(eco.endpoints))} endpoints only in the final netlist, "
        "not compared",
        "",
        f"Time {elapsed:.1f} s",
    ]
    with open(os.path.join(out, "report.txt"), "w") as file:
        file.write("\n".join(report) + "\n")

    print(f"eco_patch: {len(changed)} changed endpoints, {len(patch.cells)} patch cells, {len(chosen)} inputs, "
          f"checked on {VECTORS} fresh vectors after {round_number} rounds, {elapsed:.1f} s")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        main(sys.argv[1:])
    except Failure as error:
        print(f"eco_patch: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"eco_patch: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
