# Structural netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:;=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


def expand(tokens, position, widths):
    """Read one connection expression; return its bits, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expand(tokens, position, widths)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search("[xXzZ]", digits):
            raise ValueError(f"unknown constant {token}")
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [bit_name(name, index) for index in range(high, low + step, step)], position
        return [bit_name(name, high)], position + 3
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)], position
    return [bit_name(name)], position


def read(path):
    """Parse a netlist of cell instances into modules; buses become bit nets."""
    with open(path) as stream:
        text = stream.read()
    modules = {}
    module = None
    widths = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            module = None
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(bit_name(tokens[1]))
            modules[module.name] = module
            widths = {}
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(tokens[:6])}")
        if tokens[0] in ("input", "output", "inout", "wire"):
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                names = [bit_name(name) for name in tokens[6:] if name != ","]
                for name in names:
                    widths[name] = (high, low)
            else:
                high = low = None
                names = [bit_name(name) for name in tokens[1:] if name != ","]
            if tokens[0] != "wire":
                for name in names:
                    if high is None:
                        module.ports[name] = (tokens[0], [name])
                    else:
                        step = -1 if high >= low else 1
                        module.ports[name] = (tokens[0], [bit_name(name, index) for index in range(high, low + step, step)])
            continue
        if tokens[0] == "assign":
            left, position = expand(tokens, 1, widths)
            right, _ = expand(tokens, position + 1, widths)
            module.assigns += list(zip(left, right))
            continue
        cell, instance = tokens[0], bit_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                pins[pin] = []
                position += 4
            else:
                bits, position = expand(tokens, position + 3, widths)
                pins[pin] = bits
                position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        module.instances[instance] = (cell, pins)
    return modules


class Graph:
    """Loads and drivers of every net of one module."""

    def __init__(self, module, outputs):
        self.module = module
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    key = (name, pin, position, len(bits))
                    if outputs(cell, pin):
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left, 0, 1))
        self.port_nets = {}
        for port, (direction, bits) in module.ports.items():
            for net in bits:
                self.port_nets.setdefault(net, []).append((direction, net))
