"""Structural Verilog netlists as the router writes them, and the cell models' pin directions."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
MODULE_HEADER = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b(.*?);", re.S | re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.physical = 0

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def bare(name):
    return name[1:] if name.startswith("\\") else name


def parse_range(tokens, position):
    # tokens[position] is '[': returns msb, lsb and the position after ']'
    msb = int(tokens[position + 1])
    if tokens[position + 2] == ":":
        lsb = int(tokens[position + 3])
        return msb, lsb, position + 5
    return msb, msb, position + 3


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base != "b":
        if set(digits) <= set("0123456789abcdef"):
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        else:
            raise NetlistError(f"unsupported constant {text}")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return ["'" + digit for digit in digits]


def expression_bits(module, tokens, position):
    # one connection expression: returns its bits, most significant first, and the next position
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression_bits(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = bare(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb, lsb, position = parse_range(tokens, position)
        if msb == lsb:
            return [f"{name}[{msb}]"], position
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
    return module.port_bits(name), position


def parse_instance(module, statement):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 4 or tokens[2] != "(":
        raise NetlistError(f"{module.name}: cannot read statement '{statement.strip()[:120]}'")
    cell, name = tokens[0], bare(tokens[1])
    pins = {}
    position = 3
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError(f"{module.name}: cannot read the pins of {name}")
        pin = tokens[position + 1]
        position += 3
        if tokens[position] == ")":
            pins[pin] = []
            position += 1
            continue
        bits, position = expression_bits(module, tokens, position)
        if tokens[position] != ")":
            raise NetlistError(f"{module.name}: cannot read pin {pin} of {name}")
        pins[pin] = bits
        position += 1
    return Instance(cell, name, pins)


def read_netlist(path):
    """Every module of a netlist file, by name."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for block in re.split(r"\bendmodule\b", text):
        header = MODULE_HEADER.search(block)
        if not header:
            if block.strip():
                raise NetlistError(f"{path}: text outside a module")
            continue
        module = Module(bare(header.group(1)))
        module.port_order = [bare(name.strip()) for name in header.group(2).split(",") if name.strip()]
        body = block[header.end():]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                tokens = TOKEN.findall(statement)
                position = 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb, position = parse_range(tokens, position)
                for token in tokens[position:]:
                    if token == ",":
                        continue
                    name = bare(token)
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = keyword
                continue
            if keyword == "assign":
                # a continuous assignment joins nets like a buffer, one per bit
                tokens = TOKEN.findall(statement)
                targets, position = expression_bits(module, tokens, 1)
                if tokens[position] != "=":
                    raise NetlistError(f"{module.name}: cannot read '{statement[:80]}'")
                sources, position = expression_bits(module, tokens, position + 1)
                if len(targets) != len(sources) or position != len(tokens):
                    raise NetlistError(f"{module.name}: cannot read '{statement[:80]}'")
                for target, source in zip(targets, sources):
                    module.instances.append(Instance("assign", f"assign {target}", {"Y": [target], "A": [source]}))
                continue
            if PHYSICAL.match(keyword) and statement.endswith("()"):
                module.physical += 1
                continue
            module.instances.append(parse_instance(module, statement))
        missing = [name for name in module.port_order if name not in module.ports]
        if missing:
            raise NetlistError(f"{module.name}: ports without a direction: {missing[:5]}")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_cell_pins(paths):
    """Pin directions of every module in the cell and macro model files: {cell: {pin: direction}}."""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for block in re.split(r"\bendmodule\b", text):
            header = re.search(r"^\s*module\s+([\w$]+)\s*(#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;", block, re.S | re.M)
            if not header:
                continue
            pins = {}
            ports = header.group(4) or ""
            # ANSI headers carry the directions, older ones declare them in the body
            for match in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=\b(?:input|output|inout)\b|$)", ports, re.S):
                names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]|\b(logic|wire|reg)\b", " ", match.group(2)))
                if names:
                    pins[names[-1]] = match.group(1)
                    for name in names[:-1]:
                        pins[name] = match.group(1)
            for match in DECLARATION.finditer(block[header.end():]):
                names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]|\b(logic|wire|reg)\b", " ", match.group(2)))
                for name in names:
                    pins[name] = match.group(1)
            cells[bare(header.group(1))] = pins
    return cells
