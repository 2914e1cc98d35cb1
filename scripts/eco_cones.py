#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py : changed register cones between two gate-level netlists
# ---------------------------------------------------------------------------

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys
import time


class InputError(Exception):
    pass


# ===========================================================================
# Liberty
# ===========================================================================

CELL_START = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)', re.M)
LIB_ITEM = re.compile(
    r'(?<![\w])(pin|bus|ff|latch|statetable|type)\s*\(\s*"?([^")]*?)"?\s*\)'
    r'|(?<![\w])(function|next_state|clocked_on|clear|preset|direction|bus_type'
    r'|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin'
    r'|clock_gate_clock_pin|clock_gate_out_pin|bit_from|bit_to)\s*:\s*("[^"]*"|[^;\s]+)')


class Master:
    __slots__ = ("name", "kind", "inputs", "outputs", "functions", "widths",
                 "data_pin", "clock_pin", "clock_inverted", "state_inverted",
                 "enable_pin", "test_pin", "gate_out_pin", "constant", "state_vars")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.widths = {}
        self.data_pin = None
        self.clock_pin = None
        self.clock_inverted = False
        self.state_inverted = False
        self.enable_pin = None
        self.test_pin = None
        self.gate_out_pin = None
        self.constant = None
        self.state_vars = None


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def parse_cell_text(name, text, types, origin):
    master = Master(name)
    pins = {}
    group = None
    ff = None
    sequential = []
    gating = False
    for match in LIB_ITEM.finditer(text):
        if match.group(1):
            kind, arg = match.group(1), match.group(2).strip()
            if kind in ("pin", "bus"):
                group = pins.setdefault(arg, {"bus": kind == "bus"})
            elif kind == "ff":
                ff = {"vars": [part.strip() for part in arg.split(",")]}
                group = ff
            elif kind in ("latch", "statetable"):
                sequential.append(kind)
                group = {}
            else:
                group = {}
            continue
        key, value = match.group(3), match.group(4).strip('"').strip()
        if key == "clock_gating_integrated_cell":
            gating = True
        elif group is not None:
            group[key] = value

    for pin, attrs in pins.items():
        direction = attrs.get("direction")
        width = 1
        if attrs["bus"]:
            bus_type = types.get(attrs.get("bus_type"))
            if bus_type is None:
                raise InputError("%s: bus %s of %s has no known bus_type" % (origin, pin, name))
            width = bus_type
        if direction == "input":
            master.inputs.append(pin)
            master.widths[pin] = width
        elif direction == "output":
            master.outputs.append(pin)
            master.widths[pin] = width
            if "function" in attrs:
                master.functions[pin] = attrs["function"]
        for role in ("enable", "test", "clock", "out"):
            if attrs.get("clock_gate_%s_pin" % role) == "true":
                setattr(master, {"enable": "enable_pin", "test": "test_pin",
                                 "clock": "clock_pin", "out": "gate_out_pin"}[role], pin)

    if gating:
        if not (master.enable_pin and master.clock_pin and master.gate_out_pin):
            raise InputError("%s: clock gate %s lacks an enable, clock or output pin" % (origin, name))
        master.kind = "gate"
        return master
    if ff is not None:
        master.kind = "flop"
        if "clear" in ff or "preset" in ff or sequential:
            master.kind = "unsupported"
            return master
        clocked = ff.get("clocked_on", "").replace(" ", "")
        state = ff.get("next_state", "").replace(" ", "")
        master.clock_inverted = clocked.startswith("!")
        master.clock_pin = clocked.lstrip("!")
        master.state_inverted = state.startswith("!")
        master.data_pin = state.lstrip("!")
        if master.clock_pin not in master.inputs or master.data_pin not in master.inputs:
            master.kind = "unsupported"
            return master
        master.state_vars = ff["vars"]
        for pin in master.outputs:
            function = master.functions.get(pin, "").replace(" ", "")
            master.functions[pin] = function
            if function not in master.state_vars[:2]:
                master.kind = "unsupported"
                return master
        return master
    if sequential:
        master.kind = "unsupported"
        return master
    if master.outputs and all(pin in master.functions for pin in master.outputs):
        constants = set(master.functions[pin].strip() for pin in master.outputs)
        if not master.inputs and constants <= {"0", "1"} and len(master.outputs) == 1:
            master.kind = "tie"
            master.constant = int(constants.pop())
        else:
            master.kind = "comb"
        return master
    master.kind = "unsupported"
    return master


class Library:
    def __init__(self, paths, macro_dir):
        self.macro_dir = macro_dir
        self.index = {}
        self.masters = {}
        for path in paths:
            if not os.path.exists(path):
                raise InputError("%s: Liberty file not found" % path)
            text = read_text(path)
            starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
            for position, (start, name) in enumerate(starts):
                end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
                self.index.setdefault(name, (path, text, start, end))

    def master(self, name):
        if name in self.masters:
            return self.masters[name]
        if name in self.index:
            path, text, start, end = self.index[name]
            master = parse_cell_text(name, text[start:end], {}, path)
        else:
            path = os.path.join(self.macro_dir, name + ".lib") if self.macro_dir else None
            if not path or not os.path.exists(path):
                self.masters[name] = None
                return None
            text = read_text(path)
            types = {}
            for block in re.finditer(r'type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', text):
                width = re.search(r'bit_width\s*:\s*(\d+)', block.group(2))
                if width:
                    types[block.group(1)] = int(width.group(1))
            found = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
            chosen = [start for start, cell in found if cell == name]
            if not chosen:
                raise InputError("%s: no cell %s" % (path, name))
            master = parse_cell_text(name, text[chosen[0]:], types, path)
            master.kind = "macro"
        if master.kind == "comb":
            master.functions = {pin: compile_function(function, master, pin)
                                for pin, function in master.functions.items()}
        self.masters[name] = master
        return master


# ===========================================================================
# Liberty functions to Python expressions
# ===========================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def compile_function(text, master, pin):
    """Template for str.format over the master's input pins, in their order."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError("%s: cannot read function of pin %s: %s" % (master.name, pin, text))
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    state = {"i": 0}

    def peek():
        return tokens[state["i"]] if state["i"] < len(tokens) else None

    def take():
        token = peek()
        state["i"] += 1
        return token

    def factor():
        token = take()
        if token == "!":
            result = "(M^%s)" % factor()
        elif token == "(":
            result = expression()
            if take() != ")":
                raise InputError("%s: unbalanced function of pin %s" % (master.name, pin))
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        elif token and (token[0].isalpha() or token[0] == "_"):
            if token not in master.inputs:
                raise InputError("%s: function of pin %s names %s, not an input"
                                 % (master.name, pin, token))
            result = "{%d}" % master.inputs.index(token)
        else:
            raise InputError("%s: cannot read function of pin %s" % (master.name, pin))
        while peek() == "'":
            take()
            result = "(M^%s)" % result
        return result

    def xor_term():
        result = factor()
        while peek() == "^":
            take()
            result = "(%s^%s)" % (result, factor())
        return result

    def and_term():
        result = xor_term()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")"):
                return result
            result = "(%s&%s)" % (result, xor_term())

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            result = "(%s|%s)" % (result, and_term())
        return result

    result = expression()
    if state["i"] != len(tokens):
        raise InputError("%s: trailing text in function of pin %s" % (master.name, pin))
    return result


# ===========================================================================
# Netlist reader
# ===========================================================================

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
PUNCTUATION = set("()[]{},;.:=")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def plain(token):
    return token[1:] if token.startswith("\\") else token


def register_name(instance):
    position = instance.find("$_")
    return instance[:position] if position > 0 else instance


class Netlist:
    __slots__ = ("path", "module", "ports", "port_order", "decls", "instances", "assigns")

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.decls = {}
        self.instances = []
        self.assigns = []


class Statement:
    __slots__ = ("tokens", "lines", "i", "path")

    def __init__(self, tokens, lines, path):
        self.tokens = tokens
        self.lines = lines
        self.i = 0
        self.path = path

    def error(self, message, index=None):
        index = self.i if index is None else index
        index = min(index, len(self.lines) - 1)
        return InputError("%s:%d: %s" % (self.path, self.lines[index], message))

    def peek(self):
        return self.tokens[self.i] if self.i < len(self.tokens) else None

    def take(self):
        if self.i >= len(self.tokens):
            raise self.error("statement ends early")
        token = self.tokens[self.i]
        self.i += 1
        return token

    def expect(self, token):
        if self.take() != token:
            raise self.error("expected '%s'" % token, self.i - 1)

    def identifier(self):
        token = self.take()
        if token in PUNCTUATION or not (token[0].isalpha() or token[0] in "_\\") \
                or token in KEYWORDS:
            raise self.error("expected a name, found '%s'" % token, self.i - 1)
        return plain(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise self.error("expected a number, found '%s'" % token, self.i - 1)
        return int(token)


def constant_bits(token, statement):
    match = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_]+)", token)
    if not match:
        raise statement.error("constant %s is not understood (x or z bits are refused)" % token)
    width = int(match.group(1))
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    if value >> width:
        raise statement.error("constant %s is wider than its size" % token)
    return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def declared_bits(name, decl):
    if decl is None:
        return [name]
    msb, lsb = decl
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def parse_connection(statement, netlist):
    token = statement.peek()
    if token == "{":
        statement.take()
        bits = []
        while True:
            bits.extend(parse_connection(statement, netlist))
            token = statement.take()
            if token == "}":
                return bits
            if token != ",":
                raise statement.error("expected ',' or '}' in a concatenation", statement.i - 1)
    if token is not None and token[0].isdigit():
        statement.take()
        return constant_bits(token, statement)
    start = statement.i
    name = statement.identifier()
    if name not in netlist.decls:
        raise statement.error("net %s is not declared" % name, start)
    decl = netlist.decls[name]
    if statement.peek() != "[":
        return declared_bits(name, decl)
    statement.take()
    if decl is None:
        raise statement.error("net %s is not a bus" % name, start)
    first = statement.number()
    last = first
    if statement.peek() == ":":
        statement.take()
        last = statement.number()
    statement.expect("]")
    low, high = min(decl), max(decl)
    if not (low <= first <= high and low <= last <= high):
        raise statement.error("index out of the range of %s" % name, start)
    step = -1 if first >= last else 1
    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]


def parse_declaration(statement, netlist):
    keyword = statement.take()
    decl = None
    if statement.peek() == "[":
        statement.take()
        msb = statement.number()
        statement.expect(":")
        lsb = statement.number()
        statement.expect("]")
        decl = (msb, lsb)
    while True:
        start = statement.i
        name = statement.identifier()
        previous = netlist.decls.get(name, "none")
        if keyword == "wire":
            if previous != "none" and (name not in netlist.ports or previous != decl):
                raise statement.error("net %s is declared twice" % name, start)
        else:
            if name not in netlist.port_order or name in netlist.ports:
                raise statement.error("%s is not a port of the header or is declared twice"
                                      % name, start)
            if previous != "none":
                raise statement.error("net %s is declared twice" % name, start)
            netlist.ports[name] = keyword
        netlist.decls[name] = decl
        token = statement.take()
        if token == ";":
            return
        if token != ",":
            raise statement.error("expected ',' or ';'", statement.i - 1)


def parse_instance(statement, netlist):
    master = statement.identifier()
    if statement.peek() == "#":
        raise statement.error("parameters on an instance are not understood")
    start = statement.i
    name = statement.identifier()
    statement.expect("(")
    pins = {}
    if statement.peek() != ")":
        while True:
            if statement.peek() != ".":
                raise statement.error("only named connections (.PIN(net)) are understood")
            statement.take()
            pin = statement.identifier()
            if pin in pins:
                raise statement.error("pin %s is connected twice" % pin, statement.i - 1)
            statement.expect("(")
            if statement.peek() == ")":
                pins[pin] = []
            else:
                pins[pin] = parse_connection(statement, netlist)
            statement.expect(")")
            token = statement.take()
            if token == ")":
                break
            if token != ",":
                raise statement.error("expected ',' or ')'", statement.i - 1)
    else:
        statement.take()
    statement.expect(";")
    netlist.instances.append((master, name, pins, statement.lines[start]))


def parse_statement(statement, netlist):
    head = statement.peek()
    if head == "module":
        if netlist.module is not None:
            raise statement.error("a second module is not understood (flat netlists only)")
        statement.take()
        netlist.module = statement.identifier()
        if statement.peek() == "(":
            statement.take()
            if statement.peek() != ")":
                while True:
                    netlist.port_order.append(statement.identifier())
                    token = statement.take()
                    if token == ")":
                        break
                    if token != ",":
                        raise statement.error("expected ',' or ')' in the port list",
                                              statement.i - 1)
            else:
                statement.take()
        statement.expect(";")
        return
    if netlist.module is None:
        raise statement.error("text before the module header")
    if head in ("input", "output", "wire"):
        parse_declaration(statement, netlist)
    elif head == "assign":
        statement.take()
        left = parse_connection(statement, netlist)
        statement.expect("=")
        right = parse_connection(statement, netlist)
        statement.expect(";")
        if len(left) != len(right):
            raise statement.error("assign of unequal widths")
        netlist.assigns.append((left, right, statement.lines[0]))
    elif head in PUNCTUATION or head[0].isdigit() or head in ("inout", "reg", "always",
                                                              "initial", "parameter"):
        raise statement.error("'%s' is not understood" % head)
    else:
        parse_instance(statement, netlist)
    if statement.i != len(statement.tokens):
        raise statement.error("trailing text in the statement")


def read_netlist(path):
    if not os.path.exists(path):
        raise InputError("%s: netlist not found" % path)
    netlist = Netlist(path)
    tokens = []
    lines = []
    in_comment = False
    ended = False
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if in_comment or "/" in line:
                kept = []
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            rest = rest[end + 2:]
                            in_comment = False
                        continue
                    block = rest.find("/*")
                    single = rest.find("//")
                    if single >= 0 and (block < 0 or single < block):
                        kept.append(rest[:single])
                        rest = ""
                    elif block >= 0:
                        kept.append(rest[:block] + " ")
                        rest = rest[block + 2:]
                        in_comment = True
                    else:
                        kept.append(rest)
                        rest = ""
                line = "".join(kept)
            found = VERILOG_TOKEN.findall(line)
            if not found:
                continue
            if ended:
                raise InputError("%s:%d: text after endmodule" % (path, number))
            for token in found:
                if len(token) == 1 and token not in PUNCTUATION and not token.isalnum() \
                        and token != "_":
                    raise InputError("%s:%d: character '%s' is not understood"
                                     % (path, number, token))
                if token == "endmodule" and not tokens:
                    ended = True
                    continue
                tokens.append(token)
                lines.append(number)
                if token == ";":
                    parse_statement(Statement(tokens, lines, path), netlist)
                    tokens = []
                    lines = []
    if in_comment:
        raise InputError("%s: comment not closed" % path)
    if tokens:
        raise InputError("%s:%d: statement without ';'" % (path, lines[0]))
    if netlist.module is None or not ended:
        raise InputError("%s: no complete module" % path)
    for name in netlist.port_order:
        if name not in netlist.ports:
            raise InputError("%s: port %s has no direction" % (path, name))
    return netlist


# ===========================================================================
# Elaborated design
# ===========================================================================

class Design:
    __slots__ = ("path", "names", "ids", "driver", "cells", "registers", "gates",
                 "macros", "outputs", "order", "undriven")

    def net(self, name):
        index = self.ids.get(name)
        if index is None:
            index = len(self.names)
            self.ids[name] = index
            self.names.append(name)
            self.driver.append(None)
        return index


class Cell:
    __slots__ = ("name", "master", "pins", "inputs", "outputs")

    def __init__(self, name, master, pins, inputs, outputs):
        self.name = name
        self.master = master
        self.pins = pins
        self.inputs = inputs
        self.outputs = outputs


def resolve_aliases(netlist):
    alias = {}
    for left, right, line in netlist.assigns:
        for target, source in zip(left, right):
            if target.startswith("1'b"):
                raise InputError("%s:%d: assign to a constant" % (netlist.path, line))
            if target in alias:
                raise InputError("%s:%d: net %s has two drivers (assign)"
                                 % (netlist.path, line, target))
            alias[target] = source
    resolved = {}
    for name in alias:
        seen = [name]
        target = alias[name]
        while target in alias:
            if target in seen:
                raise InputError("%s: assign loop through %s" % (netlist.path, name))
            seen.append(target)
            target = alias[target]
        resolved[name] = target
    return resolved


def elaborate(netlist, library):
    design = Design()
    design.path = netlist.path
    design.names = []
    design.ids = {}
    design.driver = []
    design.cells = []
    design.registers = {}
    design.gates = {}
    design.macros = []
    design.outputs = []
    design.undriven = []
    alias = resolve_aliases(netlist)
    path = netlist.path

    def net(name):
        return design.net(alias.get(name, name))

    def drive(index, source, line):
        if design.driver[index] is not None:
            raise InputError("%s:%d: net %s has two drivers" % (path, line, design.names[index]))
        design.driver[index] = source

    for bit in ("1'b0", "1'b1"):
        design.driver[design.net(bit)] = ("const", int(bit[-1]))

    for name in netlist.port_order:
        bits = declared_bits(name, netlist.decls[name])
        for bit in bits:
            if netlist.ports[name] == "input":
                index = design.net(bit)
                if bit in alias:
                    raise InputError("%s: input port %s is driven by an assign" % (path, bit))
                drive(index, ("port", bit), 0)
            else:
                design.outputs.append((bit, net(bit)))

    for left, right, line in netlist.assigns:
        for target in left:
            if target in netlist.ports and netlist.ports[target] == "input":
                raise InputError("%s:%d: assign to input port %s" % (path, line, target))

    def single(pins, pin, line, name, required=True):
        bits = pins.get(pin)
        if not bits:
            if required:
                raise InputError("%s:%d: pin %s of %s is not connected" % (path, line, pin, name))
            return None
        if len(bits) != 1:
            raise InputError("%s:%d: pin %s of %s takes one bit, not %d"
                             % (path, line, pin, name, len(bits)))
        return net(bits[0])

    for master_name, name, pins, line in netlist.instances:
        master = library.master(master_name)
        if master is None or master.kind == "unsupported":
            raise InputError("%s:%d: cell %s (%s) is unknown or unsupported"
                             % (path, line, master_name, name))
        for pin in pins:
            if pin not in master.widths:
                raise InputError("%s:%d: %s has no pin %s" % (path, line, master_name, pin))
        if master.kind == "comb":
            inputs = [single(pins, pin, line, name) for pin in master.inputs]
            outputs = []
            index = len(design.cells)
            for pin in master.outputs:
                out = single(pins, pin, line, name, required=False)
                if out is not None:
                    drive(out, ("cell", index, pin), line)
                    outputs.append((pin, out))
            pin_nets = {pin: net(bits[0]) for pin, bits in pins.items() if bits}
            design.cells.append(Cell(name, master, pin_nets, inputs, outputs))
        elif master.kind == "tie":
            out = single(pins, master.outputs[0], line, name, required=False)
            if out is not None:
                drive(out, ("const", master.constant), line)
        elif master.kind == "flop":
            register = register_name(name)
            if register in design.registers:
                raise InputError("%s:%d: register %s appears twice"
                                 % (path, line, register))
            data = single(pins, master.data_pin, line, name)
            clock = single(pins, master.clock_pin, line, name)
            outputs = {}
            for pin in master.outputs:
                out = single(pins, pin, line, name, required=False)
                if out is not None:
                    drive(out, ("reg", register, pin), line)
                    outputs[pin] = out
            design.registers[register] = (name, master, data, clock, outputs)
        elif master.kind == "gate":
            gate = register_name(name)
            if gate in design.gates:
                raise InputError("%s:%d: clock gate %s appears twice" % (path, line, gate))
            enable = single(pins, master.enable_pin, line, name)
            test = single(pins, master.test_pin, line, name) if master.test_pin else None
            clock = single(pins, master.clock_pin, line, name)
            out = single(pins, master.gate_out_pin, line, name, required=False)
            if out is not None:
                drive(out, ("gate", gate), line)
            design.gates[gate] = (name, master, enable, test, clock)
        else:
            inputs = []
            for pin, bits in sorted(pins.items()):
                width = master.widths[pin]
                if bits and len(bits) != width:
                    raise InputError("%s:%d: pin %s of %s is %d bits wide, connection %d"
                                     % (path, line, pin, name, width, len(bits)))
                for position, bit in enumerate(bits):
                    label = pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)
                    if pin in master.outputs:
                        drive(net(bit), ("macro", name, label), line)
                    else:
                        inputs.append((label, net(bit)))
            design.macros.append((name, inputs))

    for index, source in enumerate(design.driver):
        if source is None:
            design.driver[index] = ("undriven", design.names[index])
            design.undriven.append(index)
    order_cells(design)
    return design


def order_cells(design):
    cells = design.cells
    driver = design.driver
    readers = {}
    waiting = [0] * len(cells)
    for index, cell in enumerate(cells):
        sources = set()
        for net in cell.inputs:
            source = driver[net]
            if source[0] == "cell":
                sources.add(source[1])
        waiting[index] = len(sources)
        for source in sources:
            readers.setdefault(source, []).append(index)
    ready = [index for index in range(len(cells)) if waiting[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for reader in readers.get(index, ()):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != len(cells):
        stuck = sorted(cells[index].name for index in range(len(cells)) if waiting[index] > 0)
        raise InputError("%s: combinational loop through %d cells, for example %s"
                         % (design.path, len(stuck), ", ".join(stuck[:5])))
    design.order = order


# ===========================================================================
# Random simulation
# ===========================================================================

def leaf_name(source):
    kind = source[0]
    if kind == "port":
        return "port:" + source[1]
    if kind == "reg":
        return "reg:" + source[1]
    if kind == "macro":
        return "macro:%s/%s" % (source[1], source[2])
    if kind == "gate":
        return "gate:" + source[1]
    return "undriven:" + source[1]


def leaf_pattern(name, patterns, seed):
    """Random values of one leaf: a third of the patterns even, a third
    mostly 1 and a third mostly 0, so that wide AND and OR terms such as a
    saturated count or a full compare also take both values."""
    generator = random.Random("%d:%s" % (seed, name))
    third = patterns // 3
    rest = patterns - 2 * third
    even = generator.getrandbits(rest)
    high = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
    low = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
    return even | (high << rest) | (low << (rest + third))


def simulate(design, patterns, seed, values):
    mask = (1 << patterns) - 1
    value = [0] * len(design.names)

    def pattern(name):
        if name not in values:
            values[name] = leaf_pattern(name, patterns, seed)
        return values[name]

    for index, source in enumerate(design.driver):
        kind = source[0]
        if kind == "const":
            value[index] = mask if source[1] else 0
        elif kind == "reg":
            state = pattern("reg:" + source[1])
            master = design.registers[source[1]][1]
            stored = state ^ mask if master.state_inverted else state
            # The first ff variable holds next_state, the second its complement.
            if master.functions[source[2]] == master.state_vars[0]:
                value[index] = stored
            else:
                value[index] = stored ^ mask
        elif kind != "cell":
            value[index] = pattern(leaf_name(source))

    compiled = {}
    steps = []
    cells = design.cells
    for index in design.order:
        cell = cells[index]
        for pin, out in cell.outputs:
            key = (cell.master.name, pin)
            function = compiled.get(key)
            if function is None:
                names = ["a%d" % position for position in range(len(cell.inputs))]
                source = "lambda M, %s: %s" % (", ".join(names),
                                               cell.master.functions[pin].format(*names))
                function = compiled[key] = eval(source)
            steps.append((function, out, tuple(cell.inputs)))
    fetch = value.__getitem__
    for function, out, inputs in steps:
        value[out] = function(mask, *map(fetch, inputs))
    return value


# ===========================================================================
# Clocks and cones
# ===========================================================================

def buffer_kind(master):
    if master.kind != "comb" or len(master.inputs) != 1 or len(master.outputs) != 1:
        return None
    template = master.functions[master.outputs[0]]
    low = eval(template.format("0"), {"M": 1})
    high = eval(template.format("1"), {"M": 1})
    if (low, high) == (0, 1):
        return "buffer"
    if (low, high) == (1, 0):
        return "inverter"
    return None


def trace_clock(design, net, inverted=False):
    seen = set()
    while True:
        if net in seen:
            break
        seen.add(net)
        source = design.driver[net]
        if source[0] == "port":
            return {"kind": "port", "name": source[1]}, inverted
        if source[0] == "gate":
            return {"kind": "gate", "instance": source[1]}, inverted
        if source[0] == "cell":
            cell = design.cells[source[1]]
            kind = buffer_kind(cell.master)
            if kind is not None:
                inverted ^= kind == "inverter"
                net = cell.inputs[0]
                continue
        break
    return {"kind": "net", "name": design.names[net]}, inverted


def clock_key(design, net, edge_inverted):
    clock, inverted = trace_clock(design, net, edge_inverted)
    return (clock["kind"], clock.get("name") or clock.get("instance"), inverted), clock


def cone(design, roots, cuts=None):
    cells = set()
    leaves = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver[net]
        if cuts and net in cuts and net not in roots:
            leaves.add(net)
        elif source[0] == "cell":
            if source[1] not in cells:
                cells.add(source[1])
                stack.extend(design.cells[source[1]].inputs)
        else:
            leaves.add(net)
    return cells, leaves


def live_roots(design, skip_registers):
    roots = [net for _, net in design.outputs]
    for name, (instance, master, data, clock, outputs) in design.registers.items():
        roots.append(clock)
        if name not in skip_registers:
            roots.append(data)
    for instance, master, enable, test, clock in design.gates.values():
        roots.extend(net for net in (enable, test, clock) if net is not None)
    for instance, inputs in design.macros:
        roots.extend(net for _, net in inputs)
    return roots


def describe_net(design, net, internal, cuts=None):
    if net in internal:
        return {"kind": "internal"}
    if cuts and net in cuts:
        instance, master, pin = cuts[net]
        return {"kind": "start", "instance": instance, "master": master, "pin": pin}
    source = design.driver[net]
    kind = source[0]
    if kind == "port":
        return {"kind": "port", "port": source[1]}
    if kind == "reg":
        return {"kind": "register", "register": source[1], "pin": source[2]}
    if kind == "macro":
        return {"kind": "macro", "instance": source[1], "pin": source[2]}
    if kind == "const":
        return {"kind": "constant", "value": source[1]}
    if kind == "gate":
        return {"kind": "gate", "instance": source[1]}
    return {"kind": "undriven"}


# ===========================================================================
# Comparison and output
# ===========================================================================

def compare(old, new, patterns, seed):
    values = {}
    old_values = simulate(old, patterns, seed, values)
    new_values = simulate(new, patterns, seed, values)
    result = {"changed": [], "added": [], "removed": [], "gates": [], "ports": [], "macros": []}

    for name in sorted(set(old.registers) | set(new.registers)):
        if name not in new.registers:
            result["removed"].append(name)
            continue
        if name not in old.registers:
            result["added"].append(name)
            continue
        old_reg, new_reg = old.registers[name], new.registers[name]
        reasons = []
        if old_values[old_reg[2]] != new_values[new_reg[2]]:
            reasons.append("D")
        if clock_key(old, old_reg[3], old_reg[1].clock_inverted)[0] != \
                clock_key(new, new_reg[3], new_reg[1].clock_inverted)[0]:
            reasons.append("clock")
        if reasons:
            result["changed"].append((name, "+".join(reasons)))

    for name in sorted(set(old.gates) | set(new.gates)):
        if name not in new.gates:
            result["gates"].append((name, "removed"))
            continue
        if name not in old.gates:
            result["gates"].append((name, "added"))
            continue
        old_gate, new_gate = old.gates[name], new.gates[name]
        reasons = []
        if old_values[old_gate[2]] != new_values[new_gate[2]]:
            reasons.append("ENA")
        old_test = old_values[old_gate[3]] if old_gate[3] is not None else None
        new_test = new_values[new_gate[3]] if new_gate[3] is not None else None
        if old_test != new_test:
            reasons.append("SE")
        if clock_key(old, old_gate[4], False)[0] != clock_key(new, new_gate[4], False)[0]:
            reasons.append("clock")
        if reasons:
            result["gates"].append((name, "+".join(reasons)))

    old_ports = dict(old.outputs)
    for bit, net in new.outputs:
        if bit not in old_ports or old_values[old_ports[bit]] != new_values[net]:
            result["ports"].append(bit)
    old_macros = {name: dict(inputs) for name, inputs in old.macros}
    for name, inputs in new.macros:
        before = old_macros.get(name, {})
        for pin, net in inputs:
            if pin not in before or old_values[before[pin]] != new_values[net]:
                result["macros"].append("%s/%s" % (name, pin))
    result["macros"].sort()
    result["values"] = (old_values, new_values, (1 << patterns) - 1)
    return result


def family(master):
    """A cell's function without its drive strength and threshold voltage"""
    return re.sub(r"x[0-9p]+(DC)?_ASAP7_75t_[A-Z]+$", "", master)


def read_start_cells(path):
    """Instance name to master of every component of the start layout's DEF"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError("no COMPONENTS section in %s" % path)
    cells = {}
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if match:
            cells[match.group(1).replace("\\", "")] = match.group(2)
    if len(cells) != int(section.group(1)):
        raise InputError("%s: %d components read, %s declared" % (path, len(cells), section.group(1)))
    return cells


def leaf_names(design, net):
    return frozenset(tuple(str(item) for item in design.driver[leaf]) for leaf in cone(design, [net])[1])


def find_cuts(old, new, result, start_cells, candidates, seed):
    """Nets of the new netlist that an old gate still in the start layout
    computes, so that the copied cones stop there and read the start
    layout's net. A pair must read the same leaves and agree in every
    pattern of three sets drawn independently. Nets that hold one value in
    nearly every pattern are not taken, since a rare difference could hide
    in them."""
    old_values, new_values, mask = result["values"]
    patterns = mask.bit_length()
    least = max(1, patterns // 100)
    wanted = set(new_values[net] for net in candidates)
    drivers = {}
    for net, source in enumerate(old.driver):
        if source[0] != "cell" or old_values[net] not in wanted:
            continue
        value = old_values[net]
        ones = bin(value).count("1")
        if ones < least or patterns - ones < least:
            continue
        cell = old.cells[source[1]]
        if start_cells.get(cell.name) is None or family(start_cells[cell.name]) != family(cell.master.name):
            continue
        drivers.setdefault(value, []).append(net)
    pairs = {}
    for net in candidates:
        if new_values[net] in drivers:
            pairs[net] = drivers[new_values[net]]

    # Two more pattern sets, and the same leaves
    for extra in (1, 2):
        values = {}
        old_more = simulate(old, patterns, seed + 1000 * extra, values)
        new_more = simulate(new, patterns, seed + 1000 * extra, values)
        for net in list(pairs):
            pairs[net] = [other for other in pairs[net] if old_more[other] == new_more[net]]
    cuts = {}
    rejected = 0
    for net, others in sorted(pairs.items()):
        support = leaf_names(new, net)
        others = [other for other in others if leaf_names(old, other) == support]
        if not others:
            rejected += 1
            continue
        cell = old.cells[old.driver[others[0]][1]]
        pin = next(pin for pin, out in cell.outputs if out == others[0])
        cuts[net] = (cell.name, cell.master.name, pin)
    result["cuts_rejected"] = rejected
    return cuts



# ===========================================================================
# Rectification of changed registers
# ===========================================================================

def register_value(design, name, values, mask):
    """Logical value of a register (its next-state variable) and the output
    pin and net that the cones read"""
    instance, master, data, clock, outputs = design.registers[name]
    for pin, net in sorted(outputs.items()):
        if master.functions[pin] == master.state_vars[0]:
            stored = values[net]
        else:
            stored = values[net] ^ mask
        logical = stored ^ mask if master.state_inverted else stored
        inverted = values[net] != logical
        return logical, pin, net, inverted
    raise InputError("added register %s drives nothing" % name)


def rectify(old, new, result, name, cuts, start_cells, seed):
    """A changed register whose new next state is its old one OR an added
    register AND a select: n = o | (f & s). The old cone then stays as it
    is, and only the select and one gate are new. Returns None where the
    register does not take that form or no select is found."""
    old_values, new_values, mask = result["values"]
    patterns = mask.bit_length()
    least = max(1, patterns // 100)
    old_data = old.registers[name][2]
    new_data = new.registers[name][2]
    _, leaves = cone(new, [new_data])
    added = [leaf for leaf in leaves if new.driver[leaf][0] == "reg"
             and new.driver[leaf][1] in result["added"]]
    flags = sorted(set(new.driver[leaf][1] for leaf in added))
    if len(flags) != 1:
        return None
    flag = flags[0]

    def care(old_values, new_values):
        o = old_values[old_data]
        n = new_values[new_data]
        f = register_value(new, flag, new_values, mask)[0]
        if o & ~n & mask or ~f & (n ^ o) & mask:
            return None
        return f & ~o & n & mask, f & ~o & ~n & mask

    # The select is rare in random states (the ACK header takes a few in a
    # thousand), so a few patterns of each value are enough here, and every
    # candidate must agree on two more pattern sets.
    sets = [care(old_values, new_values)]
    rare = max(1, patterns // 1000)
    if sets[0] is None or bin(sets[0][0]).count("1") < rare or bin(sets[0][1]).count("1") < rare:
        return None
    for extra in (1, 2):
        values = {}
        more_old = simulate(old, patterns, seed + 1000 * extra, values)
        more_new = simulate(new, patterns, seed + 1000 * extra, values)
        sets.append((more_old, more_new))
    for extra in (1, 2):
        more_old, more_new = sets[extra]
        sets[extra] = (care(more_old, more_new), more_old, more_new)
        if sets[extra][0] is None:
            return None

    def matches(value, ones, zeros):
        if value & ones == ones and value & zeros == 0:
            return False
        if ~value & ones & mask == ones and ~value & zeros & mask == 0:
            return True
        return None

    new_support = leaf_names(new, new_data)
    candidates = []
    ones, zeros = sets[0]
    for net in cone(new, [new_data])[0]:
        for _, out in new.cells[net].outputs:
            if flag in [new.driver[leaf][1] for leaf in cone(new, [out])[1]
                        if new.driver[leaf][0] == "reg"]:
                continue
            inverted = matches(new_values[out], ones, zeros)
            if inverted is not None:
                cost = len(cone(new, [out], cuts)[0]) if out not in cuts else 0
                candidates.append((cost, "new", out, inverted))
    for net, source in enumerate(old.driver):
        if source[0] != "cell":
            continue
        value = old_values[net]
        count = bin(value).count("1")
        if count < least or patterns - count < least:
            continue
        inverted = matches(value, ones, zeros)
        if inverted is None:
            continue
        cell = old.cells[source[1]]
        if start_cells.get(cell.name) is None or family(start_cells[cell.name]) != family(cell.master.name):
            continue
        candidates.append((0, "old", net, inverted))
    for cost, side, net, inverted in sorted(candidates, key=lambda item: (item[0], item[1] != "old", item[2])):
        design = old if side == "old" else new
        if not leaf_names(design, net) <= new_support:
            continue
        good = True
        for extra in (1, 2):
            (more_ones, more_zeros), more_old, more_new = sets[extra]
            value = (more_old if side == "old" else more_new)[net]
            if matches(value, more_ones, more_zeros) != inverted:
                good = False
        if good:
            return {"flag": flag, "selects": [(side, net, inverted)], "cost": cost}

    # Two selects of the new cone, where the new synthesis gates the added
    # register with two nets (an OA332 with two different pins beside it)
    def flag_free(net):
        return flag not in [new.driver[leaf][1] for leaf in cone(new, [net])[1]
                            if new.driver[leaf][0] == "reg"]

    cells_in, leaves_in = cone(new, [new_data])
    nets_in = [out for index in cells_in for _, out in new.cells[index].outputs] + list(leaves_in)
    covering = []
    for net in sorted(set(nets_in)):
        if not flag_free(net):
            continue
        value = new_values[net]
        for inverted in (False, True):
            term = ~value & mask if inverted else value
            if term & ones == ones:
                cost = 0 if net in cuts or new.driver[net][0] != "cell" else len(cone(new, [net], cuts)[0])
                covering.append((cost, net, inverted, term))
    pairs = []
    for first in range(len(covering)):
        for second in range(first + 1, len(covering)):
            cost_a, net_a, inverted_a, term_a = covering[first]
            cost_b, net_b, inverted_b, term_b = covering[second]
            if net_a != net_b and term_a & term_b & zeros == 0:
                pairs.append((cost_a + cost_b, net_a, inverted_a, net_b, inverted_b))
    for cost, net_a, inverted_a, net_b, inverted_b in sorted(pairs):
        if not (leaf_names(new, net_a) | leaf_names(new, net_b)) <= new_support:
            continue
        good = True
        for extra in (1, 2):
            (more_ones, more_zeros), more_old, more_new = sets[extra]
            term_a = ~more_new[net_a] & mask if inverted_a else more_new[net_a]
            term_b = ~more_new[net_b] & mask if inverted_b else more_new[net_b]
            term = term_a & term_b
            if term & more_ones != more_ones or term & more_zeros:
                good = False
        if good:
            return {"flag": flag, "selects": [("new", net_a, inverted_a), ("new", net_b, inverted_b)],
                    "cost": cost}
    return None


def build_outputs(old, new, result, start_cells=None, seed=1, rectify_changed=False):
    rows = []
    cuts = {}
    if start_cells is not None:
        roots = [new.registers[name][2] for name, _ in result["changed"]]
        roots += [new.registers[name][2] for name in result["added"]]
        candidates = [net for index in cone(new, roots)[0] for _, net in new.cells[index].outputs]
        cuts = find_cuts(old, new, result, start_cells, candidates, seed)
    union_cells = set()
    register_pins = []
    registers = {"changed": [], "added": [], "removed": [], "clock_gates_changed": []}
    rectified = []
    for name, reason in result["changed"]:
        new_reg = new.registers[name]
        old_cells, _ = cone(old, [old.registers[name][2]])
        found = None
        if rectify_changed and reason == "D":
            found = rectify(old, new, result, name, cuts, start_cells, seed)
        if found:
            cells, leaves = set(), set()
            for side, net, _ in found["selects"]:
                if side == "new" and net not in cuts:
                    more_cells, more_leaves = cone(new, [net], cuts)
                    cells |= more_cells
                    leaves |= more_leaves
            rectified.append((name, found))
            mode = "OR " + found["flag"]
        else:
            cells, leaves = cone(new, [new_reg[2]], cuts)
            register_pins.append((name, new_reg[2]))
            mode = ""
        union_cells |= cells
        registers["changed"].append({
            "name": name, "old_instance": old.registers[name][0],
            "new_instance": new_reg[0], "cone_cells": len(cells), "leaves": len(leaves),
            "rectified": bool(found)})
        rows.append(("CHANGED", name, old.registers[name][0], new_reg[0], len(cells),
                     len(leaves), len(old_cells), "+".join(item for item in (reason, mode) if item)))
    for name in result["added"]:
        new_reg = new.registers[name]
        cells, leaves = cone(new, [new_reg[2]], cuts)
        union_cells |= cells
        register_pins.append((name, new_reg[2]))
        clock, inverted = trace_clock(new, new_reg[3], new_reg[1].clock_inverted)
        if inverted:
            clock["inverted"] = True
        registers["added"].append({
            "name": name, "new_instance": new_reg[0], "master": new_reg[1].name,
            "clock": clock, "cone_cells": len(cells), "leaves": len(leaves)})
        rows.append(("ADDED", name, "-", new_reg[0], len(cells), len(leaves), 0, ""))
    for name in result["removed"]:
        old_reg = old.registers[name]
        old_cells = cone(old, [old_reg[2]])[0]
        registers["removed"].append({"name": name, "old_instance": old_reg[0]})
        rows.append(("REMOVED", name, old_reg[0], "-", 0, 0, len(old_cells), ""))
    for name, reason in result["gates"]:
        entry = {"name": name, "change": reason}
        if name in old.gates:
            entry["old_instance"] = old.gates[name][0]
        if name in new.gates:
            entry["new_instance"] = new.gates[name][0]
            cells, leaves = cone(new, [new.gates[name][2]])
            entry["cone_cells"] = len(cells)
            entry["leaves"] = len(leaves)
        registers["clock_gates_changed"].append(entry)
        rows.append(("GATE", name, entry.get("old_instance", "-"), entry.get("new_instance", "-"),
                     entry.get("cone_cells", 0), entry.get("leaves", 0), 0, reason))

    # Cells freed in the old netlist
    swept = set(result["removed"]) | set(name for name, _ in result["changed"]
                                         if name not in dict(rectified))
    old_cone = set()
    for name in swept:
        old_cone |= cone(old, [old.registers[name][2]])[0]
    used = set()
    for net in set(cuts) & set(net for index in union_cells for net in new.cells[index].inputs):
        used.add(cuts[net][0])
    cut_roots = [net for net, source in enumerate(old.driver)
                 if source[0] == "cell" and old.cells[source[1]].name in used]
    live = cone(old, live_roots(old, swept) + cut_roots)[0]
    freed = old_cone - live

    cells_json = []
    nets = {}
    for index in sorted(union_cells, key=lambda index: new.cells[index].name):
        cell = new.cells[index]
        pins = {pin: new.names[net] for pin, net in sorted(cell.pins.items())}
        cells_json.append({"name": cell.name, "master": cell.master.name, "pins": pins})
        for net in cell.pins.values():
            nets[net] = None
    pins_json = []
    for name, net in sorted(register_pins):
        pins_json.append({"register": name, "pin": new.registers[name][1].data_pin,
                          "net": new.names[net]})
        nets[net] = None
    internal = set(net for index in union_cells for _, net in new.cells[index].outputs)
    nets_json = {}
    for net in sorted(nets, key=lambda net: new.names[net]):
        nets_json[new.names[net]] = describe_net(new, net, internal, cuts)

    # One gate for each rectified register: its start D net OR the added
    # register AND the select
    for name, found in sorted(rectified):
        label = re.sub(r"[^A-Za-z0-9_]", "_", name)
        old_name = "data:" + name
        nets_json[old_name] = {"kind": "data_pin", "register": name,
                               "pin": old.registers[name][1].data_pin}
        _, flag_pin, flag_net, flag_inverted = register_value(new, found["flag"], result["values"][1],
                                                              result["values"][2])
        nets_json[new.names[flag_net]] = describe_net(new, flag_net, internal, cuts)
        pins = {"O": old_name, "F": new.names[flag_net]}
        terms = ["%sF" % ("~" if flag_inverted else "")]
        for position, (side, net, inverted) in enumerate(found["selects"]):
            if side == "old":
                cell = old.cells[old.driver[net][1]]
                pin = next(pin for pin, out in cell.outputs if out == net)
                select_name = "start:%s/%s" % (cell.name, pin)
                nets_json[select_name] = {"kind": "start", "instance": cell.name,
                                          "master": cell.master.name, "pin": pin}
            else:
                select_name = new.names[net]
                nets_json[select_name] = describe_net(new, net, internal, cuts)
            pins["S%d" % position] = select_name
            terms.append("%sS%d" % ("~" if inverted else "", position))
        output = "rect_%s" % label
        nets_json[output] = {"kind": "internal"}
        pins["Y"] = output
        cells_json.append({"name": output, "function": "O | (%s)" % " & ".join(terms), "pins": pins})
        pins_json.append({"register": name, "pin": new.registers[name][1].data_pin, "net": output})
    totals_rectified = len(rectified)
    reused = sum(1 for entry in nets_json.values() if entry["kind"] == "start")

    patch = {"old": old.path, "new": new.path, "registers": registers, "cells": cells_json,
             "register_pins": pins_json, "nets": nets_json}
    totals = {"changed": len(result["changed"]), "added": len(result["added"]),
              "removed": len(result["removed"]), "gates": len(result["gates"]),
              "union": len(union_cells), "freed": len(freed), "reused": reused,
              "rectified": totals_rectified}
    return rows, totals, patch


def format_report(old, new, rows, totals, result, arguments, seconds):
    lines = ["Register cones of %s against %s" % (new.path, old.path), ""]
    lines.append("%d patterns, seed %d; random simulation finds differences and proves none."
                 % (arguments.patterns, arguments.seed))
    lines.append("The equivalence check of the patched netlist against the new one is the proof.")
    lines.append("")
    header = ("kind", "register", "old instance", "new instance", "cone", "leaves",
              "old cone", "differs")
    table = [header] + [tuple(str(item) for item in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  ".join(item.ljust(widths[column])
                               for column, item in enumerate(row)).rstrip())
    lines.append("")
    lines.append("registers old              %d" % len(old.registers))
    lines.append("registers new              %d" % len(new.registers))
    lines.append("registers changed          %d" % totals["changed"])
    lines.append("registers added            %d" % totals["added"])
    lines.append("registers removed          %d" % totals["removed"])
    lines.append("clock gates changed        %d" % totals["gates"])
    lines.append("cone cells                 %d" % totals["union"])
    lines.append("registers rectified        %d" % totals["rectified"])
    lines.append("start nets reused          %d" % totals["reused"])
    lines.append("reuse refused, leaves      %d" % result.get("cuts_rejected", 0))
    lines.append("old cells freed            %d" % totals["freed"])
    lines.append("output port bits differing %d" % len(result["ports"]))
    lines.append("macro input bits differing %d" % len(result["macros"]))
    lines.append("undriven nets old/new      %d/%d" % (len(old.undriven), len(new.undriven)))
    for bit in result["ports"][:20]:
        lines.append("  port %s" % bit)
    for pin in result["macros"][:20]:
        lines.append("  macro %s" % pin)
    lines.append("run time                   %.1f s" % seconds)
    return "\n".join(lines) + "\n"


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set and no --liberty is given")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for corner in ("LVT", "SLVT"):
        paths.extend(sorted(glob.glob(os.path.join(
            directory, "asap7sc7p5t_*_%s_SS_nldm_*.lib*" % corner))))
    if not paths:
        raise InputError("%s: no ASAP7 Liberty files" % directory)
    return paths, directory


def main():
    parser = argparse.ArgumentParser(
        description="Registers whose next-state function differs between two netlists, "
                    "and the fan-in cones of the new ones.")
    parser.add_argument("--old", required=True, help="released gate-level netlist")
    parser.add_argument("--new", required=True, help="gate-level netlist of the changed RTL")
    parser.add_argument("--report", help="text report, also printed")
    parser.add_argument("--patch", help="JSON of the cones to copy")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--liberty", action="append",
                        help="Liberty file of standard cells (default: ASAP7 SS LVT and SLVT)")
    parser.add_argument("--macro-dir", help="directory of NAME.lib for macros")
    parser.add_argument("--expect-changed", type=int)
    parser.add_argument("--fail-if-none", action="store_true")
    parser.add_argument("--rectify", action="store_true",
                        help="build a changed register from its start cone where it is that cone OR "
                             "an added register AND a select (needs --start-def)")
    parser.add_argument("--start-def", help="DEF of the start layout: cones stop at nets that its "
                                            "gates from the old netlist compute")
    arguments = parser.parse_args()
    if arguments.patterns < 1:
        parser.error("--patterns must be positive")
    if arguments.rectify and not arguments.start_def:
        parser.error("--rectify needs --start-def")

    start = time.time()
    try:
        if arguments.liberty:
            liberty, directory = arguments.liberty, None
        else:
            liberty, directory = default_liberty()
        library = Library(liberty, arguments.macro_dir or directory)
        old = elaborate(read_netlist(arguments.old), library)
        new = elaborate(read_netlist(arguments.new), library)
        result = compare(old, new, arguments.patterns, arguments.seed)
        start_cells = read_start_cells(arguments.start_def) if arguments.start_def else None
        rows, totals, patch = build_outputs(old, new, result, start_cells, arguments.seed,
                                             arguments.rectify)
    except InputError as error:
        print("eco_cones: error: %s" % error, file=sys.stderr)
        return 1

    report = format_report(old, new, rows, totals, result, arguments, time.time() - start)
    sys.stdout.write(report)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report)
    if arguments.patch:
        with open(arguments.patch, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")

    status = 0
    if arguments.expect_changed is not None and totals["changed"] != arguments.expect_changed:
        print("eco_cones: %d registers changed, %d expected"
              % (totals["changed"], arguments.expect_changed), file=sys.stderr)
        status = 1
    if arguments.fail_if_none and not (totals["changed"] or totals["added"]
                                       or totals["removed"] or totals["gates"]):
        print("eco_cones: no register or clock gate differs", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
