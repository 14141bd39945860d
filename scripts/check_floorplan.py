#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Placed top held to its floorplan and scan targets
# ---------------------------------------------------------------------------
"""Checks a placed rast_top DEF and the flow settings.

Exit status 1 on any failure, 2 when an input cannot be read.
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

BAND_UTILIZATION_MAX = 0.70
SCAN_MAX_LENGTH = 250
ROW_HALO = 2000

# Orientation of each tile by its place in a 2 x 2 group, so that its
# broadcast corner faces the group's channel crossing
GROUP_ORIENT = {(0, 0): "N", (1, 0): "FN", (0, 1): "FS", (1, 1): "S"}
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
REPEATERS = ("BUF", "HB", "INV", "CKINVDC")


# ===========================================================================
# Readers
# ===========================================================================

def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    design = {}
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]

    design["components"] = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS"), re.M):
        design["components"][unescape(name)] = (master, status, int(x), int(y), orient)

    design["pins"] = {}
    for block in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET", block)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        if name and "+ SPECIAL" not in block:
            if not (layer and place):
                design["pins"][unescape(name.group(1))] = None
                continue
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            design["pins"][unescape(name.group(1))] = (layer.group(1), x + x0, y + y0, x + x1, y + y1)

    design["nets"] = {}
    design["routed_layers"] = set()
    for block in section(text, "NETS").split(";\n"):
        name = re.search(r"- (\S+)", block)
        if not name:
            continue
        design["nets"][unescape(name.group(1))] = [
            (unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
        design["routed_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", block))

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", section(text, "SPECIALNETS")))
    design["regions"] = {}
    for name, boxes in re.findall(r"^\s*- (\S+) (.*?);", section(text, "REGIONS"), re.M | re.S):
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", boxes)]
        design["regions"][name] = [points[i] + points[i + 1] for i in range(0, len(points), 2)]
    design["groups"] = {}
    for block in section(text, "GROUPS").split(";"):
        words = block.split()
        if len(words) >= 2 and words[0] == "-":
            members = [unescape(w) for w in block.split("+")[0].split()[2:]]
            region = re.search(r"\+ REGION (\S+)", block)
            design["groups"][words[1]] = (region.group(1) if region else words[1], members)
    return design


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.S):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$",
                                  Path(path).read_text(), re.M):
        settings[name] = value
    return settings


# ===========================================================================
# Geometry
# ===========================================================================

def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


# ===========================================================================
# Checks
# ===========================================================================

def check(design, sizes, settings, limits):
    failures = []
    notes = []
    fail = failures.append

    # Outline: an L whose upper right notch is one third of the box
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        fail(f"outline: {len(die)} corners, not an L")
        return failures, notes
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    if (xs[1], ys[2]) not in die or (xs[2], ys[1]) not in die or (xs[1], ys[1]) not in die:
        fail("outline: the notch is not at the upper right")
    notch = (notch_x, notch_y, xs[2], ys[2])
    if 3 * (xs[2] - notch_x) * (ys[2] - notch_y) != width * height:
        fail(f"outline: notch of {(xs[2] - notch_x) * (ys[2] - notch_y)} is not a third of {width * height}")
    notes.append(f"outline {width / 1000:.3f} x {height / 1000:.3f} um, notch from ({notch_x / 1000:.3f}, {notch_y / 1000:.3f})")

    # Tiles
    components = design["components"]
    tiles = {n: c for n, c in components.items() if re.fullmatch(r"u_tile_\d+", n)}
    if len(tiles) != 16:
        fail(f"tiles: {len(tiles)} placed, 16 expected")
    boxes = {}
    for name, tile in tiles.items():
        if tile[1] not in ("FIXED", "FIRM"):
            fail(f"tiles: {name} is {tile[1]}, not fixed")
        boxes[name] = box_of(tile, sizes)
        if overlap(boxes[name], notch) or not inside(boxes[name], (xs[0], ys[0], xs[2], ys[2])):
            fail(f"tiles: {name} leaves the outline")

    # Channels between side-by-side tiles
    max_channel = round(float(settings.get("TOP_CHANNEL", "10")) * 1000)
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            pa, pb = boxes[a], boxes[b]
            gap_x = max(pb[0] - pa[2], pa[0] - pb[2])
            gap_y = max(pb[1] - pa[3], pa[1] - pb[3])
            if gap_x < 0 and gap_y < 0:
                fail(f"tiles: {a} overlaps {b}")
            for gap, across in ((gap_x, gap_y), (gap_y, gap_x)):
                if across < 0 and max_channel < gap < 3 * max_channel:
                    fail(f"channel: {gap / 1000:.3f} um between {a} and {b}")

    # Groups of four around each clone region, mirrored towards its crossing
    regions = {n: b for n, b in design["regions"].items() if n.startswith("clone_")}
    if len(regions) != 4:
        fail(f"regions: {len(regions)} clone regions, 4 expected")
    centre = {}
    for name, region in regions.items():
        centre[name] = ((min(b[0] for b in region) + max(b[2] for b in region)) / 2,
                        (min(b[1] for b in region) + max(b[3] for b in region)) / 2)
    members = defaultdict(list)
    for name, box in boxes.items():
        if centre:
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            nearest = min(centre, key=lambda r: abs(centre[r][0] - middle[0]) + abs(centre[r][1] - middle[1]))
            members[nearest].append(name)
    for region, tile_names in members.items():
        cx, cy = centre[region]
        if len(tile_names) != 4:
            fail(f"orientation: {region} serves {len(tile_names)} tiles")
        for name in tile_names:
            box = boxes[name]
            place = (int(box[0] > cx), int(box[1] > cy))
            if tiles[name][4] != GROUP_ORIENT[place]:
                fail(f"orientation: {name} is {tiles[name][4]}, {GROUP_ORIENT[place]} faces the crossing of {region}")

    # Keep-outs: nothing in the notch or on a tile, clones in their region
    cell_area = 0
    band = (max(boxes[n][2] for n in boxes if boxes[n][0] < notch_x) if boxes else 0, ys[0],
            min(boxes[n][0] for n in boxes if boxes[n][0] > notch_x) if boxes else 0, notch_y)
    strip = (band[0], notch_y, notch_x, ys[2])
    band_area = 0
    for name, component in components.items():
        if name in tiles:
            continue
        if component[0] not in sizes:
            fail(f"keep-out: no size for {component[0]}")
            continue
        box = box_of(component, sizes)
        if overlap(box, notch) or not inside(box, (xs[0], ys[0], xs[2], ys[2])):
            fail(f"keep-out: {name} lies outside the L")
        for tile_name, tile_box in boxes.items():
            if overlap(box, tile_box):
                fail(f"keep-out: {name} lies on {tile_name}")
        if component[0].startswith("TAPCELL"):
            continue
        area = (box[2] - box[0]) * (box[3] - box[1])
        cell_area += area
        if inside(box, band) or inside(box, strip):
            band_area += area
    for group, (region, group_members) in design["groups"].items():
        for name in group_members:
            if name in components and region in regions:
                box = box_of(components[name], sizes)
                if not any(inside(box, r) for r in regions[region]):
                    fail(f"keep-out: {name} lies outside its region {region}")

    # Utilization of the band and strip, which hold the top's logic
    room = (band[2] - band[0]) * (band[3] - band[1]) + (strip[2] - strip[0]) * (strip[3] - strip[1])
    if room <= 0:
        fail("utilization: no band between the tile groups")
    else:
        utilization = band_area / room
        notes.append(f"band and strip utilization {utilization:.3f}, all top cells {cell_area / 1e6:.1f} um2")
        if utilization > BAND_UTILIZATION_MAX:
            fail(f"utilization: band and strip at {utilization:.3f}, over {BAND_UTILIZATION_MAX}")

    # Pin sides
    for name, pin in design["pins"].items():
        if pin is None:
            fail(f"pins: {name} is not placed")
            continue
        layer, x0, y0, x1, y1 = pin
        on_left = x0 == xs[0]
        on_bottom = y0 == ys[0]
        on_notch = (x1 == notch_x and y0 >= notch_y) or (y1 == notch_y and x0 >= notch_x)
        if name.startswith("tri_"):
            good = on_left and y1 <= notch_y
        elif name.startswith("cov_"):
            good = on_notch
        elif name.startswith("apb_") or name in ("clk", "rst_n", "pclk", "presetn"):
            good = on_bottom and band[0] <= x0 and x1 <= band[2]
        elif name.startswith("scan_"):
            good = on_bottom
        else:
            good = False
        if not good:
            fail(f"pins: {name} at ({x0 / 1000:.3f}, {y0 / 1000:.3f}) on the wrong side")

    # Routing layers of the settings, the pins and the wires
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        fail(f"layers: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    for name, pin in design["pins"].items():
        if pin and layer_number(pin[0]) > layer_number(top_layer):
            fail(f"layers: pin {name} on {pin[0]}")
    for layer in design["routed_layers"]:
        if layer_number(layer) > layer_number(top_layer):
            fail(f"layers: signal wires on {layer}")
    for layer in design["special_layers"]:
        if layer_number(layer) > layer_number(supply_layer):
            fail(f"layers: supply wires on {layer}")

    failures += check_chains(design)
    return failures, notes


def check_chains(design):
    failures = []
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    port_net = {pin: net for (inst, pin), net in net_of.items() if inst == "PIN"}

    clock_memo = {}

    def clock_of(net, depth=0):
        if net in clock_memo:
            return clock_memo[net]
        result = None
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                result = pin
                break
        if result is None and depth < 64:
            for inst, pin in design["nets"].get(net, []):
                if inst != "PIN" and pin in OUTPUT_PINS:
                    master = components.get(inst, ("",))[0]
                    follow = "CLK" if master.startswith("ICG") else "A"
                    if (inst, follow) in net_of:
                        result = clock_of(net_of[(inst, follow)], depth + 1)
                    break
        clock_memo[net] = result
        return result

    def flop_driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and pin in OUTPUT_PINS:
                master = components.get(inst, ("",))[0]
                if master.startswith(("SDFH", "DFF")):
                    return inst
                if master.startswith(REPEATERS) and (inst, "A") in net_of:
                    return flop_driver(net_of[(inst, "A")])
        return None

    def loads_through_repeaters(net, depth=0):
        """Scan inputs and scan ports that a net reaches, through repeaters."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif pin == "A" and depth < 16 and components.get(inst, ("",))[0].startswith(REPEATERS):
                found += loads_through_repeaters(net_of.get((inst, "Y")), depth + 1)
        return found

    chains = 0
    for port in sorted(p for p in port_net if p.startswith("scan_in[")):
        net = port_net[port]
        flops = []
        seen = set()
        while True:
            reached = loads_through_repeaters(net)
            loads = [(i, p) for i, p in reached if i != "PIN"]
            ends = [p for i, p in reached if i == "PIN" and p.startswith("scan_out[")]
            if ends or not loads:
                break
            if len(loads) > 1:
                failures.append(f"chains: {port} forks at net {net}")
                break
            inst = loads[0][0]
            if inst in seen:
                failures.append(f"chains: {port} loops at {inst}")
                break
            seen.add(inst)
            flops.append(inst)
            net = net_of.get((inst, "QN"), net_of.get((inst, "Q")))
            if net is None:
                break
        if not flops:
            continue
        chains += 1
        if not ends:
            failures.append(f"chains: {port} ends at {flops[-1]} without a scan output")
        if len(flops) > SCAN_MAX_LENGTH:
            failures.append(f"chains: {port} holds {len(flops)} flops, over {SCAN_MAX_LENGTH}")
        clocks = {clock_of(net_of.get((inst, "CLK"))) for inst in flops}
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chains: {port} runs on clocks {sorted(map(str, clocks))}")

        # The last flop must not be a synchronizer's first stage
        last = flops[-1]
        source = flop_driver(net_of.get((last, "D")))
        d_net = net_of.get((last, "D"))
        from_port = any(i == "PIN" for i, _ in design["nets"].get(d_net, []))
        if from_port or (source and clock_of(net_of.get((source, "CLK"))) != clock_of(net_of.get((last, "CLK")))):
            failures.append(f"chains: {port} ends on the first stage {last}")
    if chains == 0:
        failures.append("chains: no scan chain is stitched")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed rast_top DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--limits", required=True, help="locked limits of rast_top")
    parser.add_argument("--lef", action="append", required=True, help="cell and tile LEF files")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        sizes = read_sizes(args.lef)
        settings = read_settings(args.config)
        limits = tomllib.loads(Path(args.limits).read_text())
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        sys.exit(2)

    failures, notes = check(design, sizes, settings, limits)
    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures[:50]:
        print(f"check_floorplan: FAIL {failure}")
    if len(failures) > 50:
        print(f"check_floorplan: FAIL and {len(failures) - 50} more")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
