#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# strip_ports.py  Output ports of a netlist turned into inner wires
# ---------------------------------------------------------------------------
"""Reads a flat structural netlist on stdin and writes it to stdout with the
named output ports taken off the module header and declared as wires, so
that an equivalence check leaves them out."""

import re
import sys


def strip(text, names):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_ports: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit("strip_ports: no port " + ", ".join(missing))
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit("strip_ports: no output declaration of " + name)
    return text


if __name__ == "__main__":
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))
