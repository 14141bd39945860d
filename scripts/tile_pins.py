#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tile_pins.py  Tile pins by edge and layer, and instance placements
# ---------------------------------------------------------------------------

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

# DEF orientations and their usual names
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270"}
SUPPLY_USES = {"POWER", "GROUND"}
EDGE_ORDER = {"top": 0, "right": 1, "bottom": 2, "left": 3, "interior": 4}


class PinError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


# ===========================================================================
# Abstract
# ===========================================================================

def read_macro(path, macro):
    """Size and {pin: {direction, use, shapes [(layer, x0, y0, x1, y1)]}} of one macro"""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not found:
        raise PinError(f"{path}: no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise PinError(f"{path}: MACRO {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            for statement in port.group(1).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) != 5:
                        raise PinError(f"pin {name}: RECT without a layer or with {len(words) - 1} numbers")
                    x0, y0, x1, y1 = map(float, words[1:])
                    shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                else:
                    raise PinError(f"pin {name}: unread port statement '{' '.join(words)[:40]}'")
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise PinError(f"{path}: MACRO {macro} has no PIN")
    return width, height, pins


def edge_of(shape, width, height, tolerance=1e-3):
    """Edges that a shape touches"""
    _, x0, y0, x1, y1 = shape
    edges = []
    if abs(y1 - height) < tolerance:
        edges.append("top")
    if abs(x1 - width) < tolerance:
        edges.append("right")
    if abs(y0) < tolerance:
        edges.append("bottom")
    if abs(x0) < tolerance:
        edges.append("left")
    return edges


# ===========================================================================
# Placement
# ===========================================================================

def read_instances(path, macro):
    """[(name, orientation, x_um, y_um)] of every component of the macro"""
    units = None
    inside = False
    statement = ""
    instances = []
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            statement = ""
            if not match or match.group(2) != macro:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            if not place:
                raise PinError(f"instance {match.group(1)} is not placed")
            instances.append((match.group(1).replace("\\", ""), place.group(3),
                              int(place.group(1)) / units, int(place.group(2)) / units))
    if units is None or not inside:
        raise PinError(f"{path}: no UNITS or COMPONENTS section")
    if not instances:
        raise PinError(f"{path}: no instance of {macro}")
    return sorted(instances, key=lambda item: natural(item[0]))


def placed_point(orientation, x, y, width, height, px, py):
    """A point of the R0 macro in top coordinates"""
    offsets = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
               "W": (height - py, px), "E": (py, width - px)}
    if orientation not in offsets:
        raise PinError(f"orientation {orientation} is not handled")
    dx, dy = offsets[orientation]
    return x + dx, y + dy


# ===========================================================================
# Table
# ===========================================================================

def pin_rows(width, height, pins):
    rows = []
    faults = []
    for name, pin in pins.items():
        if not pin["shapes"]:
            faults.append(f"pin {name}: no geometry")
            continue
        supply = pin["use"] in SUPPLY_USES
        for shape in pin["shapes"]:
            edges = edge_of(shape, width, height)
            if supply:
                edge = edges[0] if len(edges) == 1 else "interior"
            elif len(edges) == 1:
                edge = edges[0]
            else:
                faults.append(f"pin {name}: shape at ({shape[1]:.3f}, {shape[2]:.3f}) "
                              f"touches {'no edge' if not edges else ' and '.join(edges)}")
                continue
            layer, x0, y0, x1, y1 = shape
            rows.append({"name": name, "direction": pin["direction"], "use": pin["use"], "edge": edge,
                         "layer": layer, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
                         "width": x1 - x0, "height": y1 - y0})
    rows.sort(key=lambda row: (row["use"] in SUPPLY_USES, EDGE_ORDER[row["edge"]], natural(row["name"]), row["x"]))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Pin table of the tile and its placements in the top")
    parser.add_argument("--lef", required=True, help="abstract of the tile")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="runs that built the abstract and the top")
    parser.add_argument("--commit", default="")
    parser.add_argument("--macro", default="rast_tile")
    args = parser.parse_args()

    for path in (args.lef, args.def_file):
        if not Path(path).is_file():
            print(f"tile_pins: FAIL, {path} is missing")
            return 1
    try:
        width, height, pins = read_macro(args.lef, args.macro)
        rows, faults = pin_rows(width, height, pins)
        instances = read_instances(args.def_file, args.macro)
        placed = []
        for name, orientation, x, y in instances:
            corner = placed_point(orientation, x, y, width, height, width, height)
            placed.append((name, orientation, x, y, corner))
    except PinError as error:
        print(f"tile_pins: FAIL, {error}")
        return 1

    signal = [row for row in rows if row["use"] not in SUPPLY_USES]
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"tile_pins: FAIL, {len(faults)} faults, {args.out} not written")
        return 1

    with open(args.out, "w", newline="") as stream:
        run = args.run + (f" at commit {args.commit}" if args.commit else "")
        stream.write(f"# Pins of {args.macro} in R0 and its instances in the top, written by scripts/tile_pins.py\n")
        stream.write(f"# run {run}\n")
        stream.write(f"# lef {args.lef} sha256 {digest(args.lef)}, size {width:.3f} x {height:.3f} um\n")
        stream.write(f"# def {args.def_file}\n")
        stream.write("# Pin rows give the centre of each shape. Instance rows give the DEF origin and the place\n")
        stream.write("# of the R0 upper-right corner, where the signal pins lie.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["record", "name", "direction", "use", "edge", "layer", "x_um", "y_um", "width_um",
                         "height_um", "orientation", "corner_x_um", "corner_y_um"])
        for row in rows:
            writer.writerow(["pin", row["name"], row["direction"], row["use"], row["edge"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['width']:.3f}", f"{row['height']:.3f}",
                             "", "", ""])
        for name, orientation, x, y, corner in placed:
            writer.writerow(["instance", name, "", "", "", "", f"{x:.3f}", f"{y:.3f}", "", "",
                             ORIENTATIONS.get(orientation, orientation), f"{corner[0]:.3f}", f"{corner[1]:.3f}"])

    for edge in ("top", "right", "bottom", "left"):
        on_edge = [row for row in signal if row["edge"] == edge]
        if on_edge:
            layers = " ".join(sorted({row["layer"] for row in on_edge}))
            print(f"tile_pins: {edge} edge {len(on_edge)} pins on {layers}")
    print(f"FIGURE tile_signal_pins {len(signal)}")
    print(f"FIGURE tile_supply_shapes {len(rows) - len(signal)}")
    print(f"FIGURE tile_instances {len(placed)}")
    print(f"tile_pins: {len(pins)} pins and {len(placed)} instances written to {args.out}")
    print("tile_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
