#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_clones.py  Broadcast copies against their registers in a netlist
# ---------------------------------------------------------------------------
"""Checks that every broadcast copy loads exactly what its register loads.

A copy is named REGISTER_clone_GROUP. Its D input must come from the net
behind the register's D, through repair buffers and inverter pairs, or from
a tie cell of the same value where the register's D is tied, and
its clock must come through a clock gate copy of the register's gate or the
same clock net. A copy of a clock gate is held to its gate's enable. The check fails on a copy without its register, on any
difference, and on a netlist that holds no copy at all.
"""

import argparse
import re
import sys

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
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    ties = tie_values(instances)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "GCLK", "QN", "Q", "L", "H"):
            if pin in pins:
                drivers[pins[pin]] = name

    copies = {name: re.sub(r"_clone_[A-D]$", "", name) for name in instances
              if re.search(r"_clone_[A-D]$", name) and "CLK" in instances[name][1]}
    if not copies:
        print("check_clones: FAIL, the netlist holds no broadcast copy")
        return 1

    faults = []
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
            faults.append(f"{copy}: {data_pin} is {copy_pins.get(data_pin)}, its register's {register_pins.get(data_pin)}")
        copy_clock = gate_source(instances, copy_pins.get("CLK"), drivers)
        register_clock = gate_source(instances, register_pins.get("CLK"), drivers)
        if copy_clock != register_clock:
            faults.append(f"{copy}: clocked behind {copy_clock}, its register behind {register_clock}")

    registers = len(set(copies.values()))
    print(f"check_clones: {len(copies)} copies of {registers} registers, {len(faults)} faults")
    for fault in faults[:20]:
        print(f"  {fault}")
    print("check_clones: " + ("PASS" if not faults else "FAIL"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
