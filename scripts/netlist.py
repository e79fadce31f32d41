"""Structural Verilog as written by Yosys and OpenROAD, read bit by bit."""

import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|([{},])")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(module, text):
    """Net bits of a connection, most significant first."""
    bits = []
    text = text.strip() + " "
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read connection '{text.strip()}' in {module.name}")
        escaped, constant, plain, punctuation = match.groups()
        position = match.end()
        if escaped is not None:
            bits.append(escaped)
        elif constant is not None:
            width, value = constant.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base == "b":
                values = digits.rjust(int(width), "0")
            elif base == "h":
                values = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d.lower() * 4 for d in digits)
                values = values[-int(width):].rjust(int(width), "0")
            else:
                values = format(int(digits), f"0{width}b")
            bits += [f"1'b{value}" for value in values]
        elif plain is not None:
            plain = re.sub(r"\s+", "", plain)
            bits += [plain] if "[" in plain else module.bits(plain)
    return bits


def read(paths, cell_directions):
    """Modules of the given files. cell_directions maps a cell to {pin: direction}."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for body in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            module = Module(body.group(1).lstrip("\\"))
            module.ports = [port.strip().lstrip("\\") for port in body.group(2).split(",") if port.strip()]
            for statement in body.group(3).split(";"):
                parse_statement(module, statement.strip())
            modules[module.name] = module
    for module in modules.values():
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"port {port} of {module.name} has no direction")
    return modules


def parse_statement(module, statement):
    if not statement:
        return
    declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", statement, re.S)
    if declaration:
        kind, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.directions[name] = kind
        return
    if statement.startswith("assign"):
        match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if not match:
            raise NetlistError(f"cannot read '{statement[:80]}' in {module.name}")
        left = expression_bits(module, match.group(1))
        right = expression_bits(module, match.group(2))
        if len(left) != len(right):
            raise NetlistError(f"assignment widths differ in {module.name}: '{statement[:80]}'")
        for index, (target, source) in enumerate(zip(left, right)):
            module.instances[f"assign {target}"] = ("=", {"Y": [target], "A": [source]})
        return
    match = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not match:
        raise NetlistError(f"cannot read '{statement[:80]}' in {module.name}")
    cell, name, connections = match.groups()
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
        pins[pin.group(1)] = expression_bits(module, pin.group(2)) if pin.group(2).strip() else []
    module.instances[name.lstrip("\\")] = (cell.lstrip("\\"), pins)


def cell_directions(model_paths):
    """Pin directions of every module in the cell models."""
    directions = {}
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"^module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]*);", body.group(3), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[body.group(1)] = pins
    return directions


def fail(message):
    print(f"CHECK FAILED: {message}")
    sys.exit(1)
