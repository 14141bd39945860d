#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_graph.py  Flat gate netlists read into nets and pins
# ---------------------------------------------------------------------------
"""Reads the structural Verilog that the layout writes (one flat module a
file, escaped names, concatenations on block pins) and the directions of the
kit's cells from their simulation models."""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.X | re.S)

KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_FLAVOURS = ("L", "SL")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()
    if position != len(text):
        raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.cell = {}
        self.aliases = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise ValueError(f"netlist: expected a name, found {value!r}")
        return value

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def expression(self, module):
        """Bit names of a pin's expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        if self.peek() == ")":
            return []
        kind, value = self.take()
        if kind == "number":
            return constant_bits(value)
        name = value
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take()[1])
        if self.peek() == ":":
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


# Constant bits are named '0, '1 and 'x, which no net can be.
def constant_bits(value):
    if "'" not in value:
        return ["'x"] * 32
    width, digits = value.split("'")
    base = digits[-len(digits.lstrip("sS"))]
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if base in "bB":
        text = digits
    elif base in "hH":
        text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"'{bit}" for bit in text]


def read_netlist(path):
    """Every module of a structural netlist file, by name."""
    reader = Reader(Path(path).read_text())
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.identifier())
        reader.take("(")
        while reader.peek() != ")":
            module.ports.append(reader.identifier())
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        modules[module.name] = module

        while reader.peek() != "endmodule":
            word = reader.peek()
            if word in ("input", "output", "inout", "wire"):
                reader.take()
                span = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.identifier()
                    if span is not None:
                        module.ranges[name] = span
                    if word != "wire":
                        module.direction[name] = word
                    if reader.peek() != ",":
                        break
                    reader.take(",")
                reader.take(";")
            elif word == "assign":
                reader.take()
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                module.aliases += list(zip(left, right))
            elif word in ("supply0", "supply1", "tri", "reg"):
                reader.skip_statement()
            else:
                cell = reader.identifier()
                if reader.peek() == "#":
                    raise ValueError(f"netlist: parameters on {cell} are not read")
                name = reader.identifier()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    pins[pin] = reader.expression(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[name] = pins
                module.cell[name] = cell
        reader.take("endmodule")
    return modules


def kit_model_files(platform):
    folder = Path(platform) / "verilog" / "stdcell"
    return [path for group in KIT_MODELS for path in sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))]


def write_kit_models(platform, output, flop_delay=None):
    """The kit's RVT models once for every flavour that the netlists use.
    The cells of a family share their function, so only names change.
    flop_delay (ns) puts a delay on every flop and latch output."""
    text = "".join(path.read_text() for path in kit_model_files(platform))
    if flop_delay is not None:
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({flop_delay}) (\1, \2);", text)
    with open(output, "w") as models:
        for flavour in VT_FLAVOURS:
            models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))


def kit_directions(platform):
    """Pin directions of every kit cell, by cell name in each flavour."""
    directions = {}
    declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
    for path in kit_model_files(platform):
        for body in re.split(r"^module\s+", path.read_text(), flags=re.M)[1:]:
            name = re.match(r"(\w+)", body).group(1)
            body = body.split("endmodule")[0]
            pins = {}
            for direction, names in declaration.findall(body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            for flavour in VT_FLAVOURS:
                directions[re.sub(r"_R$", f"_{flavour}", name)] = pins
    return directions


class Graph:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, directions, ranges=None):
        self.module = module
        ranges = ranges or {}
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for name, pins in module.instances.items():
            cell = module.cell[name]
            if cell not in directions:
                raise ValueError(f"netlist: no pin directions for {cell} ({name})")
            bit_pins = {}
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise ValueError(f"netlist: {cell} has no pin {pin} ({name})")
                span = ranges.get(cell, {}).get(pin)
                if span is not None:
                    step = -1 if span[0] >= span[1] else 1
                    names = [f"{pin}[{i}]" for i in range(span[0], span[1] + step, step)]
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                if len(names) != len(bits):
                    raise ValueError(f"netlist: {name}.{pin} takes {len(names)} bits, given {len(bits)}")
                for pin_bit, net in zip(names, bits):
                    bit_pins[pin_bit] = net
                    if net.startswith("'"):
                        continue
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.driver[net] = (name, pin_bit)
            self.pins[name] = bit_pins
        for left, right in module.aliases:
            self.loads.setdefault(right, []).append(("assign", left))

    def cell(self, name):
        return self.module.cell[name]


def block_view(module):
    """Pin directions and ranges of a module used as a block one level up."""
    directions = {port: module.direction[port] for port in module.ports}
    ranges = {port: module.ranges[port] for port in module.ports if port in module.ranges}
    return directions, ranges


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Write the kit's cell models for the netlists' flavours.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop-delay", help="delay of flop outputs in ns, for simulators that race at zero delay")
    args = parser.parse_args()
    write_kit_models(args.platform, args.output, args.flop_delay)
