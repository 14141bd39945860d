#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_datapath_vectors.py  Stamp and broadcast vectors for the datapath bench
# -----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import rast_model as model  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tests", "cases", "datapath")

# Word layouts read by tb/units/rast_datapath_tb.sv
TRIANGLE_WORD_BITS = 400
STAMP_WORD_BITS = 528
MAX_TRIANGLES = 4096
MAX_STAMPS = 131072

FULL_CLIP = (0, 4095, 0, 4095)


# -----------------------------------------------------------------------------
# Triangles
# -----------------------------------------------------------------------------

def fixed(pixels):
    return max(0, min(65535, int(round(pixels * 16))))


def value(rng, spread=1 << 23):
    return rng.randrange(-spread, spread) if spread < (1 << 23) else rng.randrange(-(1 << 23), 1 << 23)


def triangle(points, values=None, kind=0, half_width=0x18):
    if values is None:
        values = [(0, 0, 0)] * 3
    vertices = [(x, y) + tuple(v) for (x, y), v in zip(points, values)]
    return model.pack_triangle(vertices, kind, half_width)


def pixel_triangle(points, values=None, kind=0, half_width=0x18):
    return triangle([(fixed(x), fixed(y)) for x, y in points], values, kind, half_width)


def random_values(rng):
    style = rng.randrange(4)
    if style == 0:
        return [tuple(value(rng) for _ in range(3)) for _ in range(3)]
    base = [value(rng) for _ in range(3)]
    spread = 1 << rng.choice([4, 10, 16, 20, 22])
    return [tuple(max(-(1 << 23), min((1 << 23) - 1, b + rng.randrange(-spread, spread))) for b in base)
            for _ in range(3)]


def random_points(rng, size):
    cx = rng.uniform(-20, 4116)
    cy = rng.uniform(-20, 4116)
    shape = rng.randrange(5)
    if shape == 0:
        # sliver along a random direction
        dx = rng.uniform(-size, size)
        dy = rng.uniform(-size, size)
        width = rng.uniform(0.0, 1.5)
        return [(cx, cy), (cx + dx, cy + dy), (cx + dx + width * rng.uniform(-1, 1), cy + dy + width * rng.uniform(-1, 1))]
    if shape == 1:
        # near-horizontal or near-vertical sliver
        length = rng.uniform(0, size)
        width = rng.uniform(0, 0.3)
        if rng.randrange(2):
            return [(cx, cy), (cx + length, cy + width), (cx + length, cy + 2 * width)]
        return [(cx, cy), (cx + width, cy + length), (cx + 2 * width, cy + length)]
    return [(cx + rng.uniform(-size, size), cy + rng.uniform(-size, size)) for _ in range(3)]


def random_config(rng):
    enable = 0 if rng.random() < 0.05 else 1
    if rng.random() < 0.6:
        return enable, FULL_CLIP
    x0 = rng.randrange(4096)
    y0 = rng.randrange(4096)
    x1 = min(4095, x0 + rng.randrange(600))
    y1 = min(4095, y0 + rng.randrange(600))
    if rng.random() < 0.05:
        x0, x1 = x1, x0
    return enable, (x0, x1, y0, y1)


def near_clip(rng, clip, size):
    # put the hull around the clip rectangle so that the clip matters
    x0, x1, y0, y1 = clip
    cx = rng.uniform(min(x0, x1) - size, max(x0, x1) + size)
    cy = rng.uniform(min(y0, y1) - size, max(y0, y1) + size)
    return [(cx + rng.uniform(-size, size), cy + rng.uniform(-size, size)) for _ in range(3)]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_random(rng, count):
    items = []
    for _ in range(count):
        enable, clip = random_config(rng)
        size = rng.choice([0.5, 2, 6, 12, 30, 60, 120])
        if clip != FULL_CLIP and rng.random() < 0.7:
            points = near_clip(rng, clip, size)
        else:
            points = random_points(rng, size)
        if rng.random() < 0.03:
            points = [points[0], points[0], points[1]]
        word = pixel_triangle(points, random_values(rng), rng.randrange(2), rng.randrange(256))
        if rng.random() < 0.02:
            word |= rng.randrange(1 << 15) << 321
        items.append((word, enable, clip))
    return items


def case_directed(rng):
    items = []
    full = (1, FULL_CLIP)

    def add(points, config=full, values=None, kind=0):
        items.append((pixel_triangle(points, values, kind), config[0], config[1]))

    # Review cases 4 and 5
    add([(0, 0), (4000, 4000), (4000, 3900)], (1, (0, 4095, 2048, 2055)))
    add([(62, 0), (66, 400), (66.0625, 400)])
    # Thin hulls of the traverser finding
    add([(0, 0), (255, 255), (259, 255)])
    add([(100, 100), (500, 500), (310, 290)])
    # Flat, vertical and diagonal slivers
    add([(10, 700), (900, 700.25), (900, 700.5)])
    add([(3000, 10), (3000.3, 800), (3000.1, 800)])
    add([(200, 3000), (700, 2500), (701, 2500)])
    add([(2000, 2000), (2400, 2001), (1600, 1999)])
    # Accumulated step error hull, with its plane values
    add([(0, 0), (1000, 0), (1000, 1000)], full,
        [(0, 0, 0), (1 << 19, 0, 0), (1 << 20, 1 << 20, 0)])
    # Origin outside the 24-bit range
    add([(3, 3), (40, 3), (3, 40)], full,
        [(-(15 << 19), 0, 0), (-(15 << 19) + 37 * (1 << 19), 0, 0), (-(15 << 19) + 37 * (1 << 19), 0, 0)])
    # Steep planes on a tiny hull saturate the steps
    add([(5.3, 5.3), (5.8, 5.3), (5.3, 5.8)], full,
        [((1 << 23) - 1, -(1 << 23), 0), (-(1 << 23), (1 << 23) - 1, 5), (0, 0, -(1 << 23))], 1)
    add([(500, 500), (500.5, 500.0625), (500.0625, 500.5)], full,
        [(-(1 << 23), 3, 1 << 22), ((1 << 23) - 1, -7, -(1 << 22)), (12345, 99, 0)])
    add([(5.5, 2), (5.5625, 10), (5.5, 10)], full,
        [(-(1 << 23), 0, 0), ((1 << 23) - 1, 0, 0), (-(1 << 23), 0, 0)])
    add([(100.5, 40), (100.5, 90), (100.5625, 90)], full,
        [(0, (1 << 23) - 1, -(1 << 23)), (0, -(1 << 23), (1 << 23) - 1), (0, (1 << 23) - 1, 0)], 1)
    # Screen corners and edges
    add([(4095.9375, 4095.9375), (4000, 4095.9375), (4095.9375, 4000)])
    add([(0, 0), (0, 60), (60, 0)])
    add([(0, 0), (4095.9375, 0), (0, 4095.9375)], (1, (1000, 1003, 0, 4095)))
    add([(0, 0), (4095.9375, 4095.9375), (0, 4095.9375)], (1, (0, 4095, 4093, 4095)))
    # Clip rectangles of one pixel and one stamp, and an empty clip
    add([(10, 10), (90, 20), (40, 80)], (1, (41, 41, 33, 33)))
    add([(10, 10), (90, 20), (40, 80)], (1, (40, 43, 32, 35)))
    add([(10, 10), (90, 20), (40, 80)], (1, (50, 40, 0, 4095)))
    # Disabled, zero area, and a hull between pixel centres
    add([(10, 10), (90, 20), (40, 80)], (0, FULL_CLIP))
    add([(10, 10), (20, 20), (30, 30)])
    add([(10.6, 10.6), (10.9, 10.6), (10.6, 10.9)])
    # Both orientations of one hull
    add([(100, 100), (160, 110), (120, 170)], full, [(1, 2, 3), (400000, -5, 7), (-9, 600000, 11)])
    add([(100, 100), (120, 170), (160, 110)], full, [(1, 2, 3), (-9, 600000, 11), (400000, -5, 7)], 1)
    # Box one stamp wide and many tall, and the reverse
    add([(16, 0), (19, 3000), (17, 3000)])
    add([(0, 16), (3000, 19), (3000, 17)])
    return items


def case_stream(rng, count, minimum=8, maximum=400):
    # Hulls with at least `minimum` stamps each, many just at the limit
    items = []
    while len(items) < count:
        enable, clip = 1, FULL_CLIP
        if rng.random() < 0.2:
            clip = random_config(rng)[1]
        style = rng.randrange(4)
        if style == 0:
            size = rng.uniform(3, 12)
            points = random_points(rng, size)
        elif style == 1:
            length = rng.uniform(8, 80)
            angle = rng.uniform(0, 6.2832)
            cx, cy = rng.uniform(100, 4000), rng.uniform(100, 4000)
            ex, ey = cx + length * math.cos(angle), cy + length * math.sin(angle)
            points = [(cx, cy), (ex, ey), (ex + rng.uniform(-1, 1), ey + rng.uniform(-1, 1))]
        elif style == 2:
            points = random_points(rng, rng.uniform(8, 40))
        else:
            points = near_clip(rng, clip, rng.uniform(4, 20)) if clip != FULL_CLIP else random_points(rng, 6)
        word = pixel_triangle(points, random_values(rng), rng.randrange(2), rng.randrange(256))
        config = config_dict(enable, clip)
        state = model.setup(model.unpack_triangle(word), config)
        found = len(model.stamps(state))
        if found < minimum or found > maximum:
            continue
        items.append((word, enable, clip))
    return items


# Streams of clipped hulls, each one hull in 1/16 pixel sent 40 times. The
# clipped boxes are walked across lines that hold no stamp: 64 leading empty
# columns (corner_far), empty columns inside the walk (corner_gap), 73
# leading empty columns (corner_near), and 9 empty columns among the 17 of a
# sliver of slope 1/44 cut to 16 columns (lattice_gap), whose 8 stamps need
# more than two lines per cycle.
CORNER_CLIP = (1000, 2999, 1000, 2999)
CORNER_VALUES = [(0, 0, 0), (0x080000, 0, 0), (0x100000, 0x100000, 0)]
CORNER_STREAMS = {
    "corner_far":  ([(43829, 6042), (49958, 20364), (49260, 19444)], CORNER_CLIP),
    "corner_gap":  ([(16712, 21335), (2778, 20256), (16328, 21304)], CORNER_CLIP),
    "corner_near": ([(42832, 12376), (56740, 23144), (43378, 12801)], CORNER_CLIP),
    "lattice_gap": ([(0, 30806), (61148, 32204), (61148, 32207)], (2889, 2952, 0, 4095)),
}


# Streams of hulls of eight stamps, each sent 48 times, whose walk takes all
# four skip strides (256, 64, 16 and 4 lines) and then three groups of four
# lines: the line engine needs exactly as many cycles as the hull has
# stamps, so a stall of the engine costs an issue cycle. Clip rectangles as
# (xmin, xmax, ymin, ymax).
STRIDE_STREAMS = {
    "stride_cols": ([(3523, 1440), (53187, 51594), (53188, 51595)], (0, 1630, 1486, 4095)),
    "stride_rows": ([(2976, 799), (46458, 55113), (5254, 3646)], (1308, 4095, 0, 1472)),
    "stride_wide": ([(2265, 1448), (56798, 55008), (23298, 22106)], (0, 1808, 1700, 4095)),
    "stride_late": ([(1311, 2759), (57547, 63335), (6309, 8146)], (0, 1827, 2031, 4095)),
}


def case_stride(name, copies=48):
    points, clip = STRIDE_STREAMS[name]
    word = triangle(points, CORNER_VALUES, 0, 0x10)
    return [(word, 1, clip)] * copies


def case_corner(name, copies=40):
    points, clip = CORNER_STREAMS[name]
    word = triangle(points, CORNER_VALUES, 0, 0x10)
    return [(word, 1, clip)] * copies


def stamp_count(word, enable, clip):
    return len(model.stamps(model.setup(model.unpack_triangle(word), config_dict(enable, clip))))


def case_slivers(rng, count, minimum=8, maximum=16):
    # Thin slivers that cross a corner of the clip rectangle at any angle,
    # so that the clipped box is walked across many lines of which only some
    # hold a stamp: leading empty lines, empty lines inside the walk, or both.
    items = []
    x0, x1, y0, y1 = CORNER_CLIP
    while len(items) < count:
        cx = rng.choice([x0, x1 + 1]) + rng.uniform(-12, 12)
        cy = rng.choice([y0, y1 + 1]) + rng.uniform(-12, 12)
        length = rng.choice([40, 150, 400, 1000, 2500]) * rng.uniform(0.5, 1.0)
        angle = rng.uniform(0, 6.2832)
        back = rng.uniform(0.0, 0.3) * length
        ax, ay = cx - back * math.cos(angle), cy - back * math.sin(angle)
        ex, ey = cx + length * math.cos(angle), cy + length * math.sin(angle)
        width = rng.choice([0.0, 0.1, 0.5, 1.0, 3.0]) * rng.random()
        side = rng.uniform(-1, 1)
        points = [(ax, ay), (ex, ey), (ex - width * side * math.sin(angle), ey + width * side * math.cos(angle))]
        word = pixel_triangle(points, random_values(rng), rng.randrange(2), rng.randrange(256))
        found = stamp_count(word, 1, CORNER_CLIP)
        if minimum <= found <= maximum:
            items.append((word, 1, CORNER_CLIP))
    return items


def walk_figures(word, clip):
    # Lines walked from the first line with a stamp to the last, per stamp,
    # and the lines before the first one, of a hull's clipped box
    state = model.setup(model.unpack_triangle(word), config_dict(1, clip))
    found = model.stamps(state)
    if not found:
        return 0.0, 0, 0
    sx_lo, _, sy_lo, _ = state["box"]
    lines = sorted({(sy - sy_lo) if state["rows"] else (sx - sx_lo) for sx, sy in found})
    return (lines[-1] - lines[0] + 1) / len(found), lines[0], len(found)


def case_adverse(rng, candidates, keep, copies=4):
    # Streams of one hull sent `copies` times, for the hulls of 8 to 24
    # stamps that a search of random candidates finds hardest for the line
    # engine: the most lines walked per stamp (thin slivers clipped across
    # their length, where lines between two rows of pixel centres hold no
    # stamp), and the most leading empty lines (slivers that reach the
    # clipped box only at its far end).
    found = []
    for _ in range(candidates):
        if rng.random() < 0.5:
            slope = rng.uniform(0.01, 0.1) * rng.choice([1, -1])
            y0 = rng.uniform(100, 3900)
            x1 = rng.uniform(1000, 4095)
            points = [(0.0, y0), (x1, y0 + slope * x1), (x1, y0 + slope * x1 + rng.uniform(0, 0.4))]
            left = rng.uniform(0, x1)
            clip = (int(left), min(4095, int(left) + 4 * rng.randrange(8, 60) - 1), 0, 4095)
            if rng.random() < 0.5:
                points = [(y, x) for x, y in points]
                clip = (clip[2], clip[3], clip[0], clip[1])
        else:
            w, h = rng.uniform(100, 4000), rng.uniform(100, 4000)
            x0, y0 = rng.uniform(0, 4096 - w), rng.uniform(0, 4096 - h)
            clip = (int(x0), int(x0 + w), int(y0), int(y0 + h))
            cx = rng.choice([clip[0], clip[1]]) + rng.uniform(-6, 6)
            cy = rng.choice([clip[2], clip[3]]) + rng.uniform(-6, 6)
            angle = rng.uniform(0, 6.2832)
            length = rng.uniform(200, 5000)
            back = rng.uniform(0, 1) * length
            width = rng.choice([0.0, 0.2, 1.0, 4.0]) * rng.random()
            ex, ey = cx + length * math.cos(angle), cy + length * math.sin(angle)
            points = [(cx - back * math.cos(angle), cy - back * math.sin(angle)), (ex, ey),
                      (ex - width * math.sin(angle), ey + width * math.cos(angle))]
        points = [(min(4095.9, max(0.0, x)), min(4095.9, max(0.0, y))) for x, y in points]
        word = pixel_triangle(points, random_values(rng), rng.randrange(2), rng.randrange(256))
        per_stamp, leading, count = walk_figures(word, clip)
        if 8 <= count <= 24:
            found.append((per_stamp, leading, word, clip))
    by_walk = sorted(found, key=lambda f: (f[0], f[1]), reverse=True)[:keep]
    by_lead = sorted(found, key=lambda f: (f[1], f[0]), reverse=True)[:keep]
    items = []
    for _, _, word, clip in by_walk + by_lead:
        items += [(word, 1, clip)] * copies
    return items


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def config_dict(enable, clip):
    return {"enable": enable, "clip_xmin": clip[0], "clip_xmax": clip[1],
            "clip_ymin": clip[2], "clip_ymax": clip[3]}


def write_case(name, items, mode):
    triangles = []
    stamps = []
    for word, enable, clip in items:
        config = config_dict(enable, clip)
        packed = word | (enable << 336) | (clip[0] << 337) | (clip[1] << 349) | (clip[2] << 361) | (clip[3] << 373)
        triangles.append(packed)
        state = model.setup(model.unpack_triangle(word), config)
        for sx, sy in model.stamps(state):
            broadcast = model.pack_broadcast(model.broadcast(state, sx, sy))
            stamps.append(broadcast | (sx << 505) | (sy << 515))
    assert len(triangles) <= MAX_TRIANGLES and len(stamps) <= MAX_STAMPS, name
    os.makedirs(OUT_DIR, exist_ok=True)
    with open(os.path.join(OUT_DIR, name + "_triangles.hex"), "w") as handle:
        for packed in triangles:
            handle.write("%0*x\n" % (TRIANGLE_WORD_BITS // 4, packed))
    with open(os.path.join(OUT_DIR, name + "_stamps.hex"), "w") as handle:
        for packed in stamps:
            handle.write("%0*x\n" % (STAMP_WORD_BITS // 4, packed))
    with open(os.path.join(OUT_DIR, name + "_info.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (len(triangles), len(stamps), mode))
    print("%-10s %5d triangles %7d stamps" % (name, len(triangles), len(stamps)))


def main():
    parser = argparse.ArgumentParser(description="Writes the datapath bench vectors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # mode 0: credits always free, mode 1: random credits
    write_case("random", case_random(rng, 600), 1)
    write_case("directed", case_directed(rng), 1)
    write_case("stream", case_stream(rng, 400), 0)
    write_case("minimum", case_stream(rng, 300, minimum=8, maximum=9), 0)
    write_case("eight", case_stream(rng, 300, minimum=8, maximum=8), 0)
    for name in CORNER_STREAMS:
        write_case(name, case_corner(name), 0)
    write_case("slivers", case_slivers(rng, 400), 0)
    write_case("adverse", case_adverse(rng, 12000, 100), 0)
    for name in STRIDE_STREAMS:
        write_case(name, case_stride(name), 0)


if __name__ == "__main__":
    main()
