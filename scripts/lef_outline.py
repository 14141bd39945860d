#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_outline.py  L-shaped obstructions for the top's abstract
# ---------------------------------------------------------------------------
"""Rewrites each obstruction of an abstract LEF that covers the whole macro
as the two rectangles of the die's L outline, read from the routed DEF, so
that the notch left to the blend unit is free in the abstract.

Exit status 1 if the DEF has no six-corner L outline, if the LEF has no
obstruction over the whole macro, or if an obstruction reaches into the notch.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def die_outline(path):
    units = None
    points = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if match:
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if not units or not points or len(points) != 6:
        raise ValueError(f"{path}: no six-corner DIEAREA")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        raise ValueError(f"{path}: DIEAREA is no L with its corner at the origin")
    width, height = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    expected = {(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)}
    if set(points) != expected:
        raise ValueError(f"{path}: DIEAREA is no L with its notch at the upper right")
    scale = float(units)
    return width / scale, height / scale, notch_x / scale, notch_y / scale


def rewrite(lines, width, height, notch_x, notch_y):
    out = []
    in_obs = False
    replaced = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = RECT.match(line) if in_obs else None
        if match:
            x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
            if (x0, y0, x1, y1) == (0.0, 0.0, width, height):
                indent = match.group(1)
                out.append(f"{indent}RECT 0 0 {width:g} {notch_y:g} ;\n")
                out.append(f"{indent}RECT 0 {notch_y:g} {notch_x:g} {height:g} ;\n")
                replaced += 1
                continue
            if x1 > notch_x and y1 > notch_y:
                raise ValueError(f"obstruction {x0:g} {y0:g} {x1:g} {y1:g} reaches into the notch")
        out.append(line)
    if not replaced:
        raise ValueError("no obstruction covers the whole macro")
    return out, replaced


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the L outline")
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place")
    args = parser.parse_args()
    try:
        width, height, notch_x, notch_y = die_outline(args.def_file)
        with open(args.lef) as handle:
            lines = handle.readlines()
        out, replaced = rewrite(lines, width, height, notch_x, notch_y)
    except (OSError, ValueError) as error:
        print(f"lef_outline: {error}")
        return 1
    with open(args.lef, "w") as handle:
        handle.writelines(out)
    print(f"lef_outline: {replaced} layers obstructed over the L, notch x >= {notch_x:g}, y >= {notch_y:g} um free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
