#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clone_record.py  Table of every broadcast copy and its tile loads
# ---------------------------------------------------------------------------

import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[(){}\[\],;.:=]|\S")
DECLARATIONS = {"input", "output", "inout", "wire"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(LO|HI)")
COPY_SUFFIX = re.compile(r"_clone_([A-Z]+)$")
KIND = {"bc_data": "data", "bc_valid": "valid", "rst_n": "reset"}


class RecordError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


# ===========================================================================
# Netlist
# ===========================================================================

def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """Instances of the first module, with bus pins split into bits"""

    def __init__(self, text):
        self.buses = {}
        self.instances = {}
        self.inputs = set()
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S))
        self.tokens = tokens
        self.position = 0
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise RecordError("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.next()
        if found != token:
            raise RecordError(f"netlist: '{token}' expected, '{found}' found")

    def statement_end(self):
        while self.next() != ";":
            pass

    def parse(self):
        while self.peek() and self.peek() != "module":
            self.position += 1
        if not self.peek():
            raise RecordError("netlist holds no module")
        self.next()
        self.next()
        self.statement_end()
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            name = name_of(self.next())
            if width:
                self.buses[name] = width
            if kind == "input":
                self.inputs.update(self.bits(name))
            if self.next() == ";":
                return

    def bits(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # An assign joins two nets into one, kept as an alias of the right side
    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            raise RecordError("netlist: assign of unequal widths")
        for target, source in zip(left, right):
            self.instances[f"assign {target}"] = ("assign", {"Y": [target], "A": [source]})

    def expression(self):
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                separator = self.next()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise RecordError(f"netlist: ',' expected in a concatenation, '{separator}' found")
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = name_of(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self, cell):
        name = name_of(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)


def bit_pins(pins):
    """(pin bit, net) of an instance, a bus pin numbered from its width"""
    for pin, nets in pins.items():
        if len(nets) == 1:
            yield pin, nets[0]
        else:
            for position, net in enumerate(nets):
                yield f"{pin}[{len(nets) - 1 - position}]", net


class Graph:
    """Driver and loads of every net"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in bit_pins(pins):
                if pin in OUTPUT_PINS and not self.is_macro(cell):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_macro(self, cell):
        return not re.search(r"_ASAP7_|^assign$", cell)

    def cell(self, name):
        return self.netlist.instances[name][0]

    def input_net(self, name):
        cell, pins = self.netlist.instances[name]
        return pins.get("A", [None])[0]

    def output_nets(self, name):
        return [net for pin, net in bit_pins(self.netlist.instances[name][1]) if pin in OUTPUT_PINS]


# ===========================================================================
# Tracing
# ===========================================================================

def source_of(graph, net):
    """('register', name) or ('constant', name) behind a net, through repeaters"""
    for _ in range(64):
        if net is None or net.startswith("1'b"):
            return "constant", net
        if net not in graph.driver:
            if net in graph.netlist.inputs:
                raise RecordError(f"net {net} comes from the input port, not from a register")
            raise RecordError(f"net {net} has no driver in the netlist")
        name, pin = graph.driver[net]
        cell = graph.cell(name)
        if FLOP.match(cell):
            return "register", name
        if TIE.match(cell):
            return "constant", name
        if REPEATER.match(cell) or cell == "assign":
            net = graph.input_net(name)
            continue
        raise RecordError(f"net {net} is driven by {cell} {name}, neither a register nor a repeater")
    raise RecordError(f"net {net}: more than 64 repeaters")


def tied_input(graph, name):
    """'0' or '1' where the register's D comes from a tie cell, else ''"""
    pins = graph.netlist.instances[name][1]
    try:
        kind, source = source_of(graph, pins.get("D", [None])[0])
    except RecordError:
        return ""
    if kind != "constant":
        return ""
    if source and source.startswith("1'b"):
        return source[-1]
    return "0" if graph.cell(source).startswith("TIELO") else "1"


def loads_of(graph, name, tile_cell):
    """Tile pins and other loads behind a register's outputs, through repeaters"""
    tiles = []
    others = []
    nets = list(graph.output_nets(name))
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            raise RecordError(f"{name}: its output nets form a loop at {net}")
        seen.add(net)
        for load, pin in graph.loads.get(net, []):
            cell = graph.cell(load)
            if cell == tile_cell:
                tiles.append((load, pin))
            elif REPEATER.match(cell) or cell == "assign":
                nets.extend(graph.output_nets(load))
            else:
                others.append((load, pin))
        if len(seen) > 256:
            raise RecordError(f"{name}: more than 256 nets behind its output")
    return tiles, others


# ===========================================================================
# Placement
# ===========================================================================

def read_placement(path, names):
    """{instance: (x_um, y_um, orientation)} of the named components, and
    {instance: group} of the DEF's groups"""
    wanted = set(names)
    places = {}
    groups = {}
    units = None
    section = ""
    statement = ""
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith(("COMPONENTS ", "GROUPS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = ""
                continue
            if not section:
                continue
            statement += line
            if ";" not in line:
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement, re.S)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        places[name] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
            else:
                words = statement.split("+")[0].split()
                if len(words) > 1 and words[0] == "-":
                    group = re.sub(r"^clone_", "", words[1])
                    for member in words[2:]:
                        groups[member.replace("\\", "")] = group
            statement = ""
    if units is None:
        raise RecordError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not places and wanted:
        raise RecordError(f"{path}: no COMPONENTS section with the copies")
    return places, groups


# ===========================================================================
# Record
# ===========================================================================

def broadcast_pin(pin, patterns):
    return any(re.fullmatch(pattern, pin) for pattern in patterns)


def build_record(netlist_path, def_path, tile_cell, max_tiles, patterns):
    netlist = Netlist(Path(netlist_path).read_text())
    graph = Graph(netlist)
    faults = []

    tiles = sorted((name for name, (cell, _) in netlist.instances.items() if cell == tile_cell), key=natural)
    if not tiles:
        raise RecordError(f"the netlist holds no {tile_cell} instance")

    # Register behind each broadcast pin
    copies = defaultdict(list)
    constants = 0
    for tile in tiles:
        for pin, net in bit_pins(netlist.instances[tile][1]):
            if not broadcast_pin(pin, patterns):
                continue
            try:
                kind, source = source_of(graph, net)
            except RecordError as error:
                faults.append(f"{tile}/{pin}: {error}")
                continue
            if kind == "constant":
                constants += 1
            else:
                copies[source].append(f"{tile}/{pin}")

    # Copies that reach no tile
    for name, (cell, _) in netlist.instances.items():
        if FLOP.match(cell) and COPY_SUFFIX.search(name) and name not in copies:
            faults.append(f"{name}: a copy that drives no tile pin")

    # Loads of each copy
    rows = []
    tile_group = {}
    for copy in sorted(copies, key=natural):
        try:
            tile_pins, others = loads_of(graph, copy, tile_cell)
        except RecordError as error:
            faults.append(str(error))
            continue
        listed = sorted(f"{tile}/{pin}" for tile, pin in tile_pins)
        if listed != sorted(copies[copy]):
            faults.append(f"{copy}: its loads ({len(listed)} tile pins) differ from the pins traced back to it "
                          f"({len(copies[copy])})")
            continue
        suffix = COPY_SUFFIX.search(copy)
        register = COPY_SUFFIX.sub("", copy)
        group = suffix.group(1) if suffix else ""
        loaded = sorted({pin.split("/")[0] for pin in listed}, key=natural)
        kinds = sorted({KIND.get(re.sub(r"\[\d+\]$", "", pin.split("/")[1]), "other") for pin in listed})
        tied = tied_input(graph, copy)
        rows.append({"register": register, "copy": copy, "group": group, "kind": "+".join(kinds),
                     "input": f"tied {tied}" if tied else "register",
                     "tiles": loaded, "pins": sorted(listed, key=natural), "other_loads": len(others)})

    # The group is taken from the DEF's region groups, because the copy in
    # the home group keeps the register's name and has no suffix.
    places, def_groups = read_placement(def_path, [row["copy"] for row in rows])
    for row in rows:
        group = def_groups.get(row["copy"], "")
        if row["group"] and group and group != row["group"]:
            faults.append(f"{row['copy']}: placed in region group {group}")
        row["group"] = group or row["group"]
        if not row["group"]:
            faults.append(f"{row['copy']}: in no clone region group of the DEF")
            row["group"] = "?"
        for tile in row["tiles"]:
            tile_group.setdefault(tile, row["group"])
    for row in rows:
        groups = sorted({tile_group[tile] for tile in row["tiles"]})
        if groups != [row["group"]]:
            faults.append(f"{row['copy']}: tiles {' '.join(row['tiles'])} lie in groups {' '.join(groups)}, "
                          f"not only in {row['group']}")
        if len(row["tiles"]) > max_tiles:
            faults.append(f"{row['copy']}: drives {len(row['tiles'])} tiles, over {max_tiles}")
        if row["copy"] not in places:
            faults.append(f"{row['copy']}: not placed in the DEF")
            row["place"] = ("", "", "")
        else:
            row["place"] = places[row["copy"]]
    rows.sort(key=lambda row: (natural(row["register"]), row["group"]))
    return rows, constants, faults


def write_record(rows, path, header):
    with open(path, "w", newline="") as stream:
        for line in header:
            stream.write(f"# {line}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["register", "kind", "input", "group", "copy", "x_um", "y_um", "orientation", "tiles", "pins"])
        for row in rows:
            x, y, orientation = row["place"]
            writer.writerow([row["register"], row["kind"], row["input"], row["group"], row["copy"],
                             f"{x:.3f}" if x != "" else "", f"{y:.3f}" if y != "" else "", orientation,
                             len(row["tiles"]), " ".join(row["pins"])])


def main():
    parser = argparse.ArgumentParser(description="Record of the broadcast copies of a final top netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="run that built the netlist")
    parser.add_argument("--commit", default="", help="commit of that run")
    parser.add_argument("--tile-cell", default="rast_tile")
    parser.add_argument("--max-tiles", type=int, default=4)
    parser.add_argument("--pins", nargs="+", default=[r"bc_valid", r"bc_data\[\d+\]", r"rst_n"],
                        help="broadcast pins of the tile, as regular expressions")
    args = parser.parse_args()

    for path in (args.netlist, args.def_file):
        if not Path(path).is_file():
            print(f"clone_record: FAIL, {path} is missing")
            return 1
    try:
        rows, constants, faults = build_record(args.netlist, args.def_file, args.tile_cell, args.max_tiles, args.pins)
    except RecordError as error:
        print(f"clone_record: FAIL, {error}")
        return 1

    registers = {row["register"] for row in rows}
    most = max((len(row["tiles"]) for row in rows), default=0)
    groups = sorted({row["group"] for row in rows})
    by_kind = defaultdict(set)
    for row in rows:
        by_kind[row["kind"]].add(row["register"])
    if not rows:
        faults.append("no broadcast copy found")

    tied = {row["register"] for row in rows if row["input"] != "register"}
    run = args.run + (f" at commit {args.commit}" if args.commit else "")
    header = [
        "Broadcast copies and their tile loads, written by scripts/clone_record.py",
        f"run {run}",
        f"netlist {args.netlist} sha256 {digest(args.netlist)}",
        f"def {args.def_file} sha256 {digest(args.def_file)}",
        f"{len(registers)} registers, {len(rows)} copies in groups {' '.join(groups)}, "
        f"at most {most} tiles on a copy, {len(tied)} registers with a tied input, {constants} tile pins tied",
    ]
    if not faults:
        write_record(rows, args.out, header)

    print(f"FIGURE clone_registers {len(registers)}")
    for kind in sorted(by_kind):
        print(f"FIGURE clone_registers_{kind} {len(by_kind[kind])}")
    print(f"FIGURE clone_registers_tied {len(tied)}")
    print(f"FIGURE clone_copies {len(rows)}")
    print(f"FIGURE clone_max_tiles {most}")
    print(f"FIGURE clone_tied_pins {constants}")
    written = f"written to {args.out}" if not faults else f"{args.out} not written"
    print(f"clone_record: {len(rows)} copies of {len(registers)} registers, {len(faults)} faults, {written}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print("clone_record: " + ("PASS" if not faults else "FAIL"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
