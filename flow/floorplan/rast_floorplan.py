#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rast_floorplan.py  L-shaped top floorplan from tile and logic sizes
# ---------------------------------------------------------------------------
"""L-shaped rast_top floorplan: outline, tile places, regions and pins."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Coordinates stay in whole database units, so that the one-third notch is
# checked exactly and not to a rounding error.
DBU = 1000

# ===========================================================================
# Technology grid (ASAP7)
# ===========================================================================

SITE_WIDTH = 54
ROW_HEIGHT = 270
TRACKS = {                      # layer: (wire direction, offset, pitch)
    "M4": ("horizontal", 12, 48),
    "M5": ("vertical", 12, 48),
    "M6": ("horizontal", 16, 64),
    "M7": ("vertical", 16, 64),
}

# Tile origins sit on the M4/M5 track pitch, so that every tile pin lands on
# a track of the top.
ORIGIN_GRID_X = 48
ORIGIN_GRID_Y = 48

TILE_COUNT = 16
ROW_HALO = 2000                 # rows kept clear of every tile edge
CLONE_ARM = 25000               # clone region reach along each channel arm
CORNER_GAP = 1000               # pins kept clear of an outline corner
PIN_LENGTH = 0.084              # um, across the edge
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def um(value):
    return value / DBU


def dbu(value):
    return int(round(value * DBU))


def floor_to(value, grid):
    return (value // grid) * grid


def ceil_to(value, grid):
    return -(-value // grid) * grid


# ===========================================================================
# Inputs
# ===========================================================================

def tile_size_from_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"MACRO\s+rast_tile\b(.*?)END\s+rast_tile", text, re.S)
    if not macro:
        sys.exit(f"rast_floorplan: no MACRO rast_tile in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return dbu(float(size.group(1))), dbu(float(size.group(2)))


def cell_areas_from_lef(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def logic_area_from_netlist(path, lef_paths, scan_twin=True):
    """Standard-cell area of the top's netlist in um2, with scan flops for plain ones."""
    areas = cell_areas_from_lef(lef_paths)
    total = 0.0
    unknown = set()
    for master in re.findall(r"^\s*(\S+_ASAP7_75t_\w+)\s+\S", Path(path).read_text(), re.M):
        if scan_twin:
            twin = re.match(r"DFFHQNx([123])_ASAP7_75t_(\w+)$", master)
            if twin:
                master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        if master in areas:
            total += areas[master]
        else:
            unknown.add(master)
    if unknown:
        sys.exit(f"rast_floorplan: no LEF size for {sorted(unknown)[:5]}")
    return total


# ===========================================================================
# Outline and tiles
# ===========================================================================

def plan(tile_width, tile_height, logic_area, channel, utilization, clone_bits, clone_cell_area, die_width=None):
    # A mirrored tile moves by its pin shift, which widens one channel of the
    # pair, so the pitch leaves room for it.
    shift_x = abs(mirror_shift(tile_width, True, TRACKS["M5"]))
    shift_y = abs(mirror_shift(tile_height, True, TRACKS["M4"]))
    pitch_x = floor_to(tile_width + channel - shift_x, ORIGIN_GRID_X)
    pitch_y = floor_to(tile_height + channel - shift_y, ORIGIN_GRID_Y)
    channel_x = pitch_x - tile_width
    channel_y = pitch_y - tile_height
    margin_x = floor_to(channel_x // 2, ORIGIN_GRID_X)
    margin_y = floor_to(channel_y // 2, ORIGIN_GRID_Y)

    # Band and strip hold the top logic at the target utilization. The strip
    # is e = g/3 wide, which keeps the notch at one third, so g grows in steps
    # of three origin steps until the band and the strip's core have room.
    inset_right = channel_x - margin_x
    inset_top = channel_y - margin_y
    band_height = 2 * pitch_y - inset_top - margin_y
    strip_height = 2 * pitch_y
    band_needed = logic_area * DBU * DBU / utilization
    band = 3 * ORIGIN_GRID_X
    while band * band_height + (band // 3 - inset_right) * strip_height < band_needed:
        band += 3 * ORIGIN_GRID_X

    # A frozen outline keeps its width whatever the logic area, as long as
    # the logic still fits at the target utilization.
    if die_width is not None:
        fixed = die_width - 6 * pitch_x
        if fixed % (3 * ORIGIN_GRID_X) or fixed < band:
            raise ValueError(f"die width {um(die_width)} um leaves a band of {um(fixed)} um, "
                             f"which is off the grid or under the {um(band)} um that the logic needs")
        band = fixed
    strip = band // 3

    width = 6 * pitch_x + band
    height = 4 * pitch_y
    notch_x = 2 * pitch_x + strip
    notch_y = 2 * pitch_y

    # Tiles: left group 2 x 4, right group 4 x 2, each 2 x 2 group mirrored
    # about its channel crossing (lane i is u_tile_i)
    groups = {
        "A": (0, 0),                       # left group, lower half
        "B": (0, 2),                       # left group, upper half
        "C": (2 * pitch_x + band, 0),      # right group, left half
        "D": (2 * pitch_x + band + 2 * pitch_x, 0),
    }
    orient_of = {(0, 0): "R0", (1, 0): "MY", (0, 1): "MX", (1, 1): "R180"}
    tiles = []
    for index, (name, (base_x, base_row)) in enumerate(groups.items()):
        for local, (col, row) in enumerate([(0, 0), (1, 0), (0, 1), (1, 1)]):
            orient = orient_of[(col, row)]
            x = base_x + margin_x + col * pitch_x
            y = margin_y + (base_row + row) * pitch_y
            x += mirror_shift(tile_width, orient in ("MY", "R180"), TRACKS["M5"])
            y += mirror_shift(tile_height, orient in ("MX", "R180"), TRACKS["M4"])
            tiles.append({
                "instance": f"u_tile_{4 * index + local}",
                "group": name,
                "orient": orient,
                "x": x, "y": y,
                "box": [x, y, x + tile_width, y + tile_height],
            })

    # Core: the die inset to the outer tile edges, so no short row is left
    # between a tile and the die edge. The core's corner must lie on the site
    # and row grid, so it moves out to the next grid line.
    core_left = floor_to(margin_x, SITE_WIDTH)
    core_bottom = floor_to(margin_y, ROW_HEIGHT)

    # Outer core edges snap outward onto the site and row grid, so that the
    # core covers every tile, which the inset of half a channel allows.
    def snap_x(value):
        return core_left + ceil_to(value - core_left, SITE_WIDTH)

    def snap_y(value):
        return core_bottom + ceil_to(value - core_bottom, ROW_HEIGHT)

    core_right = snap_x(width - inset_right)
    core_notch_y = snap_y(notch_y - inset_top)
    core_notch_x = snap_x(notch_x - inset_right)
    core_top = snap_y(height - inset_top)

    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    core = [(core_left, core_bottom), (core_right, core_bottom), (core_right, core_notch_y),
            (core_notch_x, core_notch_y), (core_notch_x, core_top), (core_left, core_top)]

    # Clone regions: each group's crossing and CLONE_ARM of every channel arm
    regions = {}
    for name in groups:
        members = [t for t in tiles if t["group"] == name]
        lower_left = members[0]["box"]
        upper_right = members[3]["box"]
        vx0, vx1 = lower_left[2], upper_right[0]
        hy0, hy1 = lower_left[3], upper_right[1]
        regions[f"clone_{name}"] = {
            "group": name,
            "tiles": [t["instance"] for t in members],
            "crossing": [(vx0 + vx1) // 2, (hy0 + hy1) // 2],
            "boxes": [
                [vx0 - CLONE_ARM, hy0, vx1 + CLONE_ARM, hy1],
                [vx0, hy0 - CLONE_ARM, vx1, hy0],
                [vx0, hy1, vx1, hy1 + CLONE_ARM],
            ],
        }

    # Global placement keeps out of the left groups' channels beyond the
    # clone regions and out of the channel between the two left groups, so
    # that the triangle queue lies in the band. Left open, the placer strung
    # the queue along these channels towards the triangle pins, with no room
    # for hold buffers. The flow lifts the blockages again after global
    # placement, so that repair can buffer there.
    # The right groups' channels are kept clear too: left open, the placer
    # spread the traverser's span dividers over them (run rast_top_s3 at
    # placement, -987 ps at SS), and their paths then crossed a tile.
    blockages = []
    for name in ("A", "B", "C", "D"):
        members = [t for t in tiles if t["group"] == name]
        lower_left = members[0]["box"]
        upper_right = members[3]["box"]
        vx0, vx1 = lower_left[2], upper_right[0]
        hy0, hy1 = lower_left[3], upper_right[1]
        left = core_left if name in ("A", "B") else lower_left[0]
        blockages += [
            [left, hy0, vx0 - CLONE_ARM, hy1],
            [vx1 + CLONE_ARM, hy0, upper_right[2], hy1],
            [vx0, lower_left[1], vx1, hy0 - CLONE_ARM],
            [vx0, hy1 + CLONE_ARM, vx1, upper_right[3]],
        ]
    lower = [t for t in tiles if t["group"] == "A"][3]["box"]
    upper = [t for t in tiles if t["group"] == "B"][0]["box"]
    blockages.append([core_left, lower[3], lower[2], upper[1]])
    left_group = [t for t in tiles if t["group"] == "C"][3]["box"]
    right_group = [t for t in tiles if t["group"] == "D"][0]["box"]
    blockages.append([left_group[2], right_group[1], right_group[0], left_group[3]])

    band_box = [2 * pitch_x, core_bottom, 2 * pitch_x + band, core_notch_y]
    strip_box = [2 * pitch_x, core_notch_y, core_notch_x, core_top]

    result = {
        "tile": {"width": tile_width, "height": tile_height},
        "pitch": {"x": pitch_x, "y": pitch_y},
        "channel": {"x": channel_x, "y": channel_y},
        "margin": {"x": margin_x, "y": margin_y},
        "band_width": band,
        "strip_width": strip,
        "die": die,
        "core": core,
        "notch": [notch_x, notch_y, width, height],
        "tiles": tiles,
        "regions": regions,
        "blockages": blockages,
        "band": band_box,
        "strip": strip_box,
        "logic_area_um2": round(logic_area, 1),
        "utilization_target": utilization,
    }
    result["band_utilization"] = round(
        logic_area * DBU * DBU / (area(band_box) + area(strip_box)), 3)
    clone_area = clone_bits * clone_cell_area * DBU * DBU
    result["clone_utilization"] = round(
        clone_area / min(region_row_area(r, tiles) for r in regions.values()), 3)
    return result


def mirror_shift(size, mirrored, track):
    """Origin shift (< half a track) that puts a mirrored tile's pins on the tracks."""
    if not mirrored:
        return 0
    _, offset, pitch = track
    # A pin at offset + k * pitch inside the tile lands at origin + size - that.
    shift = (2 * offset - size) % pitch
    return shift if shift <= pitch // 2 else shift - pitch


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) // 2


def region_row_area(region, tiles):
    """Area of a clone region that rows can use, outside the tiles' halo."""
    blocked = [[t["box"][0] - ROW_HALO, t["box"][1] - ROW_HALO,
                t["box"][2] + ROW_HALO, t["box"][3] + ROW_HALO] for t in tiles]
    usable = 0
    for box in region["boxes"]:
        xs = sorted({box[0], box[2]} | {min(max(b[i], box[0]), box[2]) for b in blocked for i in (0, 2)})
        ys = sorted({box[1], box[3]} | {min(max(b[i], box[1]), box[3]) for b in blocked for i in (1, 3)})
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                inside = any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in blocked)
                if not inside:
                    usable += (x1 - x0) * (y1 - y0)
    return usable


# ===========================================================================
# Pins
# ===========================================================================

def port_groups(scan_chains, tile_chains):
    bits = lambda name, width: [f"{name}[{i}]" for i in range(width)]
    scan = {}
    for lane in range(TILE_COUNT):
        scan[f"u_tile_{lane}"] = (bits("scan_in", scan_chains)[tile_chains * lane:tile_chains * (lane + 1)]
                                  + bits("scan_out", scan_chains)[tile_chains * lane:tile_chains * (lane + 1)])
    own = TILE_COUNT * tile_chains
    return {
        "triangle": ["tri_valid", "tri_ready"] + bits("tri_data", 336),
        "apb": (bits("apb_paddr", 12) + bits("apb_pwdata", 32)
                + ["apb_psel", "apb_penable", "apb_pwrite", "pclk", "presetn", "clk", "rst_n"]
                + bits("apb_prdata", 32) + ["apb_pready", "apb_pslverr"]),
        "coverage_vertical": bits("cov_data", 84),
        "coverage_horizontal": ["cov_valid", "cov_credit"] + [f"cov_data[{i}]" for i in range(84, 148)],
        "scan_tiles": scan,
        "scan_top": ["scan_en"] + bits("scan_in", scan_chains)[own:] + bits("scan_out", scan_chains)[own:],
    }


def spread(names, low, high, layer, min_tracks=2):
    """Places names evenly on the layer's tracks between low and high."""
    _, offset, pitch = TRACKS[layer]
    first = offset + ceil_to(low - offset, pitch)
    slots = (high - first) // pitch + 1
    step = max(min_tracks, slots // max(1, len(names)))
    if (len(names) - 1) * step >= slots:
        raise ValueError(f"{len(names)} pins on {layer} do not fit in {um(high - low):.1f} um")
    start = first + ((slots - 1 - (len(names) - 1) * step) // 2) * pitch
    return [(name, start + i * step * pitch) for i, name in enumerate(names)]


def pack(names, start, direction, layer, tracks=2):
    """Places names from start along the edge, every few tracks."""
    _, offset, pitch = TRACKS[layer]
    first = offset + ceil_to(start - offset, pitch) if direction > 0 else offset + floor_to(start - offset, pitch)
    return [(name, first + direction * i * tracks * pitch) for i, name in enumerate(names)]


def place_pins(fp, scan_chains, tile_chains):
    groups = port_groups(scan_chains, tile_chains)
    width = fp["die"][1][0]
    notch_x, notch_y = fp["notch"][0], fp["notch"][1]
    band_x0 = fp["band"][0]
    band_x1 = band_x0 + fp["band_width"]
    pins = []

    def add(side, layer, placed):
        for name, along in placed:
            if side == "left":
                x, y = 0, along
            elif side == "bottom":
                x, y = along, 0
            elif side == "notch_vertical":
                x, y = notch_x, along
            else:
                x, y = along, notch_y
            pins.append({"name": name, "side": side, "layer": layer, "x": x, "y": y})

    # Triangle port on the left edge at band height, over the left tiles on M6
    add("left", "M6", spread(groups["triangle"], fp["margin"]["y"] + CORNER_GAP, notch_y - CORNER_GAP, "M6"))

    # APB, clocks and resets on the bottom edge under the band
    add("bottom", "M5", spread(groups["apb"], band_x0 + CORNER_GAP, band_x1 - CORNER_GAP, "M5"))

    # Scan pins of each tile under its column, the top's own beside the band
    columns = {}
    for tile in fp["tiles"]:
        columns.setdefault(tile["x"] // fp["pitch"]["x"], []).append(tile)
    for tiles in columns.values():
        x0 = min(t["box"][0] for t in tiles)
        x1 = max(t["box"][2] for t in tiles)
        names = [n for t in sorted(tiles, key=lambda t: int(t["instance"][7:]))
                 for n in groups["scan_tiles"][t["instance"]]]
        if x0 == min(t["box"][0] for t in fp["tiles"] if t["group"] == "C"):
            names = groups["scan_top"] + names
        add("bottom", "M5", spread(names, x0 + CORNER_GAP, x1 - CORNER_GAP, "M5"))

    # Coverage and credit on both notch edges near the inner corner
    add("notch_vertical", "M4", pack(groups["coverage_vertical"], notch_y + CORNER_GAP, 1, "M4"))
    add("notch_horizontal", "M5", pack(groups["coverage_horizontal"], notch_x + CORNER_GAP, 1, "M5"))

    placed = [p["name"] for p in pins]
    if len(placed) != len(set(placed)):
        raise ValueError("a port is placed twice")
    return pins


# ===========================================================================
# Checks
# ===========================================================================

def check(fp, pins, max_channel):
    die = fp["die"]
    width, height = die[2][0], die[4][1]
    notch_x, notch_y = fp["notch"][0], fp["notch"][1]
    errors = []

    # One-third notch, exactly
    notch_area = (width - notch_x) * (height - notch_y)
    if 3 * notch_area != width * height:
        errors.append(f"notch {notch_area} is not one third of {width * height}")
    if polygon_area(die) != width * height - notch_area:
        errors.append("die polygon does not match its notch")

    # Channels
    for axis in ("x", "y"):
        if fp["channel"][axis] > max_channel:
            errors.append(f"channel in {axis} is {um(fp['channel'][axis])} um")
    boxes = sorted(t["box"] for t in fp["tiles"])
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                errors.append(f"tiles at {a[:2]} and {b[:2]} overlap")
            elif gap_y < 0 < gap_x <= 2 * max_channel and gap_x > max_channel:
                errors.append(f"channel of {um(gap_x)} um beside the tile at {um(a[0])}, {um(a[1])}")
            elif gap_x < 0 < gap_y <= 2 * max_channel and gap_y > max_channel:
                errors.append(f"channel of {um(gap_y)} um above the tile at {um(a[0])}, {um(a[1])}")

    # Tiles inside the L and clear of the notch
    for t in fp["tiles"]:
        x0, y0, x1, y1 = t["box"]
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            errors.append(f"{t['instance']} leaves the die")
        if x1 > notch_x and y1 > notch_y:
            errors.append(f"{t['instance']} reaches into the notch")

    # Pin sides
    sides = {
        "triangle": ("left", lambda p: 0 < p["y"] < notch_y),
        "apb": ("bottom", lambda p: fp["band"][0] <= p["x"] <= fp["band"][0] + fp["band_width"]),
        "coverage": (("notch_vertical", "notch_horizontal"), lambda p: True),
        "scan": ("bottom", lambda p: True),
    }
    for pin in pins:
        name = pin["name"]
        if name.startswith("tri_"):
            kind = "triangle"
        elif name.startswith("apb_") or name in ("clk", "rst_n", "pclk", "presetn"):
            kind = "apb"
        elif name.startswith("cov_"):
            kind = "coverage"
        else:
            kind = "scan"
        side, where = sides[kind]
        if pin["side"] not in (side if isinstance(side, tuple) else (side,)) or not where(pin):
            errors.append(f"pin {name} on {pin['side']} at {um(pin['x'])}, {um(pin['y'])}")
        if pin["side"] == "notch_vertical" and not notch_y < pin["y"] < height:
            errors.append(f"pin {name} beyond the notch edge")
        if pin["side"] == "notch_horizontal" and not notch_x < pin["x"] < width:
            errors.append(f"pin {name} beyond the notch edge")
    return errors


# ===========================================================================
# Output
# ===========================================================================

def write_tcl(fp, pins, path):
    lines = [
        "# " + "-" * 75,
        f"# {path.name}  Generated floorplan of rast_top",
        "# " + "-" * 75,
        "",
        "# Tiles",
    ]
    for t in fp["tiles"]:
        lines.append(f"place_macro -macro_name {t['instance']} -location {{{um(t['x']):.3f} {um(t['y']):.3f}}} "
                     f"-orientation {t['orient']} -exact")
    lines += [
        "set block [ord::get_db_block]",
        "foreach tile [get_cells u_tile_*] {",
        "  [$block findInst [get_name $tile]] setPlacementStatus FIRM",
        "}",
        "",
        "# Clone regions",
    ]
    for name, region in fp["regions"].items():
        lines.append(f"set region [odb::dbRegion_create $block {name}]")
        lines.append("$region setRegionType INCLUSIVE")
        for box in region["boxes"]:
            lines.append("odb::dbBox_create $region " + " ".join(str(v) for v in box))
    lines += ["", "# Pins"]
    # The pin moves onto the outer edges by itself. On a notch edge it is
    # drawn with its centre half a pin inside the edge, since the tool's move
    # to the boundary goes to the outline's bounding box.
    for p in pins:
        x, y = um(p["x"]), um(p["y"])
        if p["side"] == "notch_vertical":
            x -= PIN_LENGTH / 2
            size = f" -pin_size {{{PIN_LENGTH} {PIN_WIDTH[p['layer']]}}}"
        elif p["side"] == "notch_horizontal":
            y -= PIN_LENGTH / 2
            size = f" -pin_size {{{PIN_WIDTH[p['layer']]} {PIN_LENGTH}}}"
        else:
            size = " -force_to_die_boundary"
        lines.append(f"place_pin -pin_name {{{p['name']}}} -layer {p['layer']} "
                     f"-location {{{x:.3f} {y:.3f}}}{size}")
    path.write_text("\n".join(lines) + "\n")


def write_outline(fp, path):
    flat = lambda points: " ".join(f"{um(x):.3f} {um(y):.3f}" for x, y in points)
    path.write_text(
        "# " + "-" * 75 + "\n"
        f"# {path.name}  Generated outline of rast_top\n"
        "# " + "-" * 75 + "\n"
        f"set ::env(DIE_AREA)  {{{flat(fp['die'])}}}\n"
        f"set ::env(CORE_AREA) {{{flat(fp['core'])}}}\n")


def summary(fp):
    width, height = um(fp["die"][2][0]), um(fp["die"][4][1])
    return [
        f"tile              {um(fp['tile']['width']):.3f} x {um(fp['tile']['height']):.3f} um",
        f"pitch             {um(fp['pitch']['x']):.3f} x {um(fp['pitch']['y']):.3f} um",
        f"channel           {um(fp['channel']['x']):.3f} x {um(fp['channel']['y']):.3f} um",
        f"band g            {um(fp['band_width']):.3f} um",
        f"strip e           {um(fp['strip_width']):.3f} um",
        f"bounding box      {width:.3f} x {height:.3f} um",
        f"die area          {polygon_area(fp['die']) / DBU / DBU:.1f} um2",
        f"notch             x >= {um(fp['notch'][0]):.3f}, y >= {um(fp['notch'][1]):.3f} um",
        f"logic area        {fp['logic_area_um2']:.1f} um2",
        f"band utilization  {fp['band_utilization']:.3f}",
        f"clone utilization {fp['clone_utilization']:.3f}",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    tile = parser.add_mutually_exclusive_group(required=True)
    tile.add_argument("--tile-lef", help="abstract of rast_tile")
    tile.add_argument("--tile-size", nargs=2, type=float, metavar=("W", "H"), help="tile size in um")
    logic = parser.add_mutually_exclusive_group(required=True)
    logic.add_argument("--netlist", help="synthesized rast_top netlist")
    logic.add_argument("--logic-area", type=float, help="top standard-cell area in um2")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for --netlist")
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--utilization", type=float, default=0.55)
    parser.add_argument("--die-width", type=float, help="frozen die width in um; the band takes the rest")
    parser.add_argument("--clone-bits", type=int, default=507)
    parser.add_argument("--clone-cell-area", type=float, default=0.45,
                        help="um2 per cloned bit: scan flop, output inverter and its share of the clock gate")
    parser.add_argument("--scan-chains", type=int, default=288)
    parser.add_argument("--tile-chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="folder for the Tcl and JSON files")
    args = parser.parse_args()

    if args.tile_lef:
        tile_width, tile_height = tile_size_from_lef(args.tile_lef)
    else:
        tile_width, tile_height = dbu(args.tile_size[0]), dbu(args.tile_size[1])
    if args.netlist:
        logic_area = logic_area_from_netlist(args.netlist, args.lef)
    else:
        logic_area = args.logic_area

    fp = plan(tile_width, tile_height, logic_area, dbu(args.channel), args.utilization,
              args.clone_bits, args.clone_cell_area, dbu(args.die_width) if args.die_width else None)
    pins = place_pins(fp, args.scan_chains, args.tile_chains)
    errors = check(fp, pins, dbu(args.channel))
    if fp["clone_utilization"] > 0.6:
        errors.append(f"clone regions {fp['clone_utilization']:.0%} full")
    for line in summary(fp):
        print("floorplan: " + line)
    if errors:
        for error in errors:
            print("floorplan: ERROR " + error)
        sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(fp, pins, out / "rast_top_floorplan.tcl")
    write_outline(fp, out / "rast_top_outline.tcl")
    (out / "rast_top_blockages.tcl").write_text(
        "set ::top_channel_blockages {\n"
        + "".join("  {" + " ".join(str(v) for v in box) + "}\n" for box in fp["blockages"]) + "}\n")
    fp["pins"] = pins
    (out / "rast_top_floorplan.json").write_text(json.dumps(fp, indent=1) + "\n")


if __name__ == "__main__":
    main()
