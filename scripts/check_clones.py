#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_clones.py  Broadcast copies against their registers in a netlist
# ---------------------------------------------------------------------------
"""Checks that every broadcast copy loads exactly what its register loads.

A copy is named REGISTER_clone_GROUP. Its D input must come from the net
behind the register's D, through repair buffers and inverter pairs, or from
a tie cell of the same value where the register's D is tied, and
its clock must come through a clock gate copy of the register's gate or the
same clock net. A copy of a clock gate is held to its gate's enable. Where
the repair rebuilt the logic in front of a copy, the two cones of gates back
to registers, ports and ties are compared instead, by every value of their
common inputs (at most MAX_INPUTS), with the cells' functions from the
Liberty files given. The check fails on a copy without its register, on any
difference, on a cone it cannot compare, and on a netlist that holds no copy
at all.
"""

import argparse
import gzip
import itertools
import random
import re
import sys

MAX_INPUTS = 16
MAX_CONE = 200

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    """{instance: (cell, {pin: net})} of the first module's instances."""
    text = open(path).read()
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip().lstrip("\\")] = (cell, pins)
    return instances


def tie_values(instances):
    """{net: '0' or '1'} of the nets that tie cells drive."""
    values = {}
    for cell, pins in instances.values():
        if cell.startswith("TIELO"):
            values[pins.get("L", "")] = "0"
        elif cell.startswith("TIEHI"):
            values[pins.get("H", "")] = "1"
    return values


def data_source(instances, net, drivers):
    """The net behind repair buffers and inverter pairs."""
    for _ in range(60):
        driver = drivers.get(net)
        if driver is None:
            return net
        cell, pins = instances[driver]
        if re.match(r"(BUF|HB)", cell) and "A" in pins:
            net = pins["A"]
            continue
        if cell.startswith("INV") and "A" in pins:
            inner = drivers.get(pins["A"])
            if inner is not None and instances[inner][0].startswith("INV") and "A" in instances[inner][1]:
                net = instances[inner][1]["A"]
                continue
        return net
    return net


def read_functions(paths):
    """{cell: {output pin: ([input pins], function as Python)}} from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n  \}", text, re.S):
            outputs = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;"
                                 r"[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S)
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            for pin, function in outputs:
                expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
                expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
                inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"})
                functions.setdefault(cell, {})[pin] = (inputs, compile(expression.strip(), cell, "eval"))
    return functions


def cone(instances, net, drivers, functions, ties, cut=frozenset(), size=MAX_CONE):
    """Gates behind a net back to registers, ports, ties and the nets of CUT:
    (gates in order of evaluation, input nets), or None where it cannot be
    read within SIZE gates."""
    order = []
    inputs = set()
    seen = set()

    def visit(node):
        if node in seen:
            return True
        seen.add(node)
        driver = drivers.get(node)
        if driver is None or node in ties or (node in cut and node != net):
            inputs.add(node)
            return True
        cell, pins = instances[driver]
        outputs = [pin for pin in functions.get(cell, {}) if pins.get(pin) == node]
        if not outputs:
            inputs.add(node)
            return True
        if len(order) >= size:
            return False
        names, code = functions[cell][outputs[0]]
        for pin in names:
            if pin not in pins or not visit(pins[pin]):
                return False
        order.append((node, code, [(name, pins[name]) for name in names]))
        return True

    if not visit(net):
        return None
    return order, inputs


def evaluate(order, values):
    """Value of a cone's output for the given input values."""
    value = dict(values)
    for node, code, pins in order:
        value[node] = bool(eval(code, {}, {name: value[net] for name, net in pins}))
    return value[order[-1][0]] if order else None


def same_function(instances, first, second, drivers, functions, ties):
    """True where two nets carry one function, False where a value of the
    registers, ports and ties behind them tells them apart, None where
    neither is found.

    Both cones are cut at nets that they share, deeper and deeper, and
    compared by every value of the cut's nets (at most MAX_INPUTS): equal
    functions of the cut are equal functions of what lies behind it. A cut
    that tells them apart proves nothing, since its nets may depend on one
    another, so a difference is only taken from random values of the whole
    cones' inputs."""
    whole = [cone(instances, net, drivers, functions, ties, size=20 * MAX_CONE) for net in (first, second)]
    if None in whole:
        return None
    nodes = [{node: pins for node, _, pins in order} for order, _ in whole]
    shared = (set(nodes[0]) | whole[0][1]) & (set(nodes[1]) | whole[1][1])

    # Distance of every net from the two outputs, in gates
    depth = {first: 0, second: 0}
    frontier = [first, second]
    while frontier:
        net = frontier.pop()
        for table in nodes:
            for _, source in table.get(net, []):
                if source not in depth or depth[source] > depth[net] + 1:
                    depth[source] = depth[net] + 1
                    frontier.append(source)
    ties_value = {net: ties[net] == "1" for net in ties}
    for level in range(1, max(depth.values(), default=0) + 1):
        cut = frozenset(net for net in shared if depth.get(net, 0) >= level)
        cones = [cone(instances, net, drivers, functions, ties, cut) for net in (first, second)]
        if None in cones:
            continue
        inputs = sorted((cones[0][1] | cones[1][1]) - set(ties))
        if len(inputs) > MAX_INPUTS:
            continue
        if all(evaluate(cones[0][0], {**ties_value, **dict(zip(inputs, values))}) ==
               evaluate(cones[1][0], {**ties_value, **dict(zip(inputs, values))})
               for values in itertools.product((False, True), repeat=len(inputs))):
            return True

    inputs = sorted((whole[0][1] | whole[1][1]) - set(ties))
    draw = random.Random(1)
    for _ in range(4096):
        values = {**ties_value, **{net: draw.random() < 0.5 for net in inputs}}
        if evaluate(whole[0][0], values) != evaluate(whole[1][0], values):
            return False
    return None


def gate_source(instances, net, drivers):
    """The clock gate behind a clock net, through clock buffers, or the net."""
    for _ in range(40):
        driver = drivers.get(net)
        if driver is None:
            return net
        cell, pins = instances[driver]
        if cell.startswith("ICG"):
            return re.sub(r"_clone_[A-D]$", "", driver)
        if "A" not in pins:
            return net
        net = pins["A"]
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file with the cells' functions, for copies whose logic the repair rebuilt")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    ties = tie_values(instances)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "GCLK", "QN", "Q", "L", "H", "CON", "SN"):
            if pin in pins:
                drivers[pins[pin]] = name

    copies = {name: re.sub(r"_clone_[A-D]$", "", name) for name in instances
              if re.search(r"_clone_[A-D]$", name) and "CLK" in instances[name][1]}
    if not copies:
        print("check_clones: FAIL, the netlist holds no broadcast copy")
        return 1

    faults = []
    rebuilt = 0
    for copy, register in sorted(copies.items()):
        if register not in instances:
            faults.append(f"{copy}: no register {register}")
            continue
        copy_pins = instances[copy][1]
        register_pins = instances[register][1]
        data_pin = "D" if "D" in register_pins else "ENA"
        copy_d = data_source(instances, copy_pins.get(data_pin), drivers)
        register_d = data_source(instances, register_pins.get(data_pin), drivers)
        copy_d = ties.get(copy_d, copy_d)
        register_d = ties.get(register_d, register_d)
        if copy_d != register_d:
            same = same_function(instances, copy_d, register_d, drivers, functions, ties) if functions else None
            if same:
                rebuilt += 1
            else:
                reason = "a different function" if same is False else "rebuilt logic that the check cannot decide"
                faults.append(f"{copy}: {data_pin} is {copy_pins.get(data_pin)}, its register's "
                              f"{register_pins.get(data_pin)}, {reason}")
        copy_clock = gate_source(instances, copy_pins.get("CLK"), drivers)
        register_clock = gate_source(instances, register_pins.get("CLK"), drivers)
        if copy_clock != register_clock:
            faults.append(f"{copy}: clocked behind {copy_clock}, its register behind {register_clock}")

    registers = len(set(copies.values()))
    print(f"check_clones: {len(copies)} copies of {registers} registers, {len(faults)} faults, "
          f"{rebuilt} with rebuilt logic of the same function")
    for fault in faults[:20]:
        print(f"  {fault}")
    print("check_clones: " + ("PASS" if not faults else "FAIL"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
