#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_tile_clock.py  Tile clock insertion against broadcast copy launch
# ---------------------------------------------------------------------------
"""Compares each tile's clock pin plus its insertion delay with its copies.

The offset of a tile is the centre of its copies' launch times (midway
between the earliest and the latest) less the capture of its first stage.
Exit status 1 if an offset lies outside the window, or with --every-copy
if any single copy lies outside it; 2 when an input cannot be read. The
spread of the copies is the top tree's own skew and is printed beside it.
Before the ECO stage only the centre is held to the window, since the
copies are balanced in that stage.
"""

import argparse
import bisect
import csv
import re
import statistics
import sys
from pathlib import Path


# ===========================================================================
# Tile view
# ===========================================================================

def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"]+", text) if value]


def tree_tables(path):
    """Rise tables of the clock pin's clock tree paths, by timing type"""
    text = Path(path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        if index:
            templates[name] = numbers(index.group(1))

    clock = re.search(r"pin\s*\(\s*\"?clk\"?\s*\)\s*\{", text)
    if not clock:
        raise ValueError(f"{path} has no pin clk")
    body = text[clock.end():]
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = re.search(rf"timing_type\s*:\s*{kind}\s*;.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{{\s*"
                          r"(?:index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*)?values\s*\(\s*\"([^\"]*)\"", body, re.S)
        if not found:
            raise ValueError(f"{path} has no {kind} on clk")
        template, index, values = found.groups()
        slews = numbers(index) if index else templates.get(template)
        delays = numbers(values)
        if slews is None or len(slews) != len(delays):
            if len(delays) != 1:
                raise ValueError(f"{path}: {kind} table does not match its template")
            slews = [0.0]
        tables[kind] = (slews, delays)
    return tables


def look_up(table, slew):
    slews, delays = table
    if len(slews) == 1:
        return delays[0]
    at = min(max(bisect.bisect_right(slews, slew), 1), len(slews) - 1)
    x0, x1 = slews[at - 1], slews[at]
    y0, y1 = delays[at - 1], delays[at]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


# ===========================================================================
# Report of the layout
# ===========================================================================

def read_report(path):
    pins, copies, registers = {}, {}, []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            arrival = float(row["arrival_ps"])
            if row["kind"] == "pin":
                pins[row["tile"]] = (arrival, float(row["slew_ps"]))
            elif row["kind"] == "copy":
                copies.setdefault(row["tile"], []).append(arrival)
            elif row["kind"] == "register":
                registers.append(arrival)
    if not pins:
        raise ValueError(f"{path} names no tile clock pin")
    return pins, copies, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="table of report_tile_clock.tcl")
    parser.add_argument("--lib", required=True, help="tile timing view of the same corner")
    parser.add_argument("--window", type=float, default=15.0, help="largest offset in ps")
    parser.add_argument("--every-copy", action="store_true",
                        help="hold every single copy to the window, not only the centre")
    args = parser.parse_args()

    try:
        tables = tree_tables(args.lib)
        pins, copies, registers = read_report(args.report)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_tile_clock: cannot read the inputs: {error}")
        sys.exit(2)

    failures = []
    print(f"{'tile':<11} {'pin ps':>8} {'slew ps':>8} {'inside ps':>10} {'first stage':>12} "
          f"{'copies':>7} {'spread ps':>10} {'offset ps':>10} {'worst copy ps':>14}")
    offsets = []
    for tile in sorted(pins, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        arrival, slew = pins[tile]
        inside = (look_up(tables["min_clock_tree_path"], slew) + look_up(tables["max_clock_tree_path"], slew)) / 2
        first_stage = arrival + inside
        launches = copies.get(tile, [])
        if not launches:
            failures.append(f"{tile}: no broadcast copy found")
            continue
        offset = (min(launches) + max(launches)) / 2 - first_stage
        worst = max((launch - first_stage for launch in launches), key=abs)
        offsets.append(offset)
        print(f"{tile:<11} {arrival:8.1f} {slew:8.1f} {inside:10.1f} {first_stage:12.1f} "
              f"{len(launches):7d} {max(launches) - min(launches):10.1f} {offset:+10.1f} {worst:+14.1f}")
        if abs(offset) > args.window:
            failures.append(f"{tile}: its copies launch {offset:+.1f} ps from its first stage, "
                            f"outside +-{args.window:g} ps")
        if args.every_copy and abs(worst) > args.window:
            failures.append(f"{tile}: a copy launches {worst:+.1f} ps from its first stage, "
                            f"outside +-{args.window:g} ps")

    if registers:
        print(f"top registers: {len(registers)}, arrival mean {statistics.mean(registers):.1f} ps, "
              f"range {min(registers):.1f} to {max(registers):.1f} ps")
    if offsets:
        print(f"offsets: {min(offsets):+.1f} to {max(offsets):+.1f} ps, window +-{args.window:g} ps"
              f"{' for every copy' if args.every_copy else ' for the centre'}")
    for failure in failures:
        print(f"check_tile_clock: FAIL {failure}")
    print(f"check_tile_clock: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
