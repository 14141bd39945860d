#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_tile_vectors.py  Writes the lane testbench's stamp vectors
# -----------------------------------------------------------------------------

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import rast_model as model  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "tile", "lane_stamps.hex")
SEED = 20261222
ONE = 1 << model.FRACTION_BITS
PLANE_LIMIT = 1 << (model.PLANE_BITS - 1)
STEP_LIMIT = 1 << (model.STEP_BITS - 1)
EDGE_LIMIT = 1 << (model.EDGE_BITS - 1)
EDGE_STEP_LIMIT = 1 << (model.EDGE_STEP_BITS - 1)

# One record a stamp: broadcast word [504:0], empty slots after it [519:512],
# expected byte of lane i [520 + 8*i +: 8]
RECORD_BITS = 648


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def fixed(value):
    return int(round(value * ONE))


def clamp(value, limit):
    return max(-limit, min(limit - 1, value))


def plane(value):
    return model.wrap(value, model.PLANE_BITS)


def step(value):
    return clamp(value, STEP_LIMIT)


def open_edges():
    word = {}
    for j in range(3):
        word["e0_%d" % j] = 1 << 20
        word["ea_%d" % j] = 0
        word["eb_%d" % j] = 0
    return word


def crossing_edges(generator):
    # One edge through the stamp, the others open
    word = open_edges()
    j = generator.randrange(3)
    a = generator.randrange(-4096, 4096)
    b = generator.randrange(-4096, 4096)
    word["ea_%d" % j] = 16 * a
    word["eb_%d" % j] = 16 * b
    word["e0_%d" % j] = -(16 * a + 16 * b) * generator.randrange(0, 4) + generator.randrange(-20000, 20000)
    return word


def random_edges(generator):
    roll = generator.random()
    if roll < 0.7:
        return open_edges()
    if roll < 0.95:
        return crossing_edges(generator)
    word = {}
    for j in range(3):
        word["e0_%d" % j] = generator.randrange(-EDGE_LIMIT, EDGE_LIMIT)
        word["ea_%d" % j] = generator.randrange(-EDGE_STEP_LIMIT, EDGE_STEP_LIMIT)
        word["eb_%d" % j] = generator.randrange(-EDGE_STEP_LIMIT, EDGE_STEP_LIMIT)
    return word


def random_clip(generator):
    roll = generator.random()
    if roll < 0.8:
        return 0xFFFF
    if roll < 0.9:
        return generator.randrange(1 << 16)
    return 0


def lane_bytes(word):
    return [model.lane_pixel(word, lane) for lane in range(model.LANES)]


def graded(coverage):
    return any(0 < value < 255 for value in coverage)


# -----------------------------------------------------------------------------
# Stamps near the curve with a chosen gradient
# -----------------------------------------------------------------------------

def near_curve(generator, kind, exponent, reference=(1.5, 1.5), wrap_origin=False, m_exponents=None):
    # Values are chosen at one reference pixel and carried back to the origin.
    gradient = 2.0 ** exponent
    angle = generator.uniform(0.0, 2.0 * math.pi)
    gx = gradient * math.cos(angle)
    gy = gradient * math.sin(angle)
    half_width = generator.randrange(0, 256)
    reach = half_width / 16.0 + 0.5
    distance = generator.choice([-1, 1]) * (reach + generator.uniform(-3.0, 3.0))
    value = distance * gradient
    spread = min(0.05, 8.0 * gradient)

    if wrap_origin:
        k = generator.choice([-1, 1]) * generator.uniform(6.5, 7.9)
        ak = math.copysign(generator.uniform(0.3, 1.0), k)
        bk = math.copysign(generator.uniform(0.3, 1.0), k)
    else:
        k = generator.uniform(-2.0, 2.0) if kind == 0 else generator.uniform(-1.6, 1.6)
        ak = generator.uniform(-spread, spread)
        bk = generator.uniform(-spread, spread)

    if kind == 0:
        l = k * k - value
        al = 2.0 * k * ak - gx
        bl = 2.0 * k * bk - gy
        m = generator.uniform(-4.0, 4.0)
        am = generator.uniform(-spread, spread)
        bm = generator.uniform(-spread, spread)
    else:
        if m_exponents is None:
            m = generator.choice([-1, 1]) * generator.uniform(0.5, 3.0)
        else:
            m = generator.choice([-1, 1]) * 2.0 ** generator.uniform(*m_exponents)
        am = generator.uniform(-spread, spread)
        bm = generator.uniform(-spread, spread)
        l = (k ** 3 - value) / m
        al = (3.0 * k * k * ak - l * am - gx) / m
        bl = (3.0 * k * k * bk - l * bm - gy) / m

    rx, ry = reference
    word = {"kind": kind, "half_width": half_width, "clip_mask": random_clip(generator)}
    for name, centre, step_x, step_y in (("k", k, ak, bk), ("l", l, al, bl), ("m", m, am, bm)):
        word["a" + name] = step(fixed(step_x))
        word["b" + name] = step(fixed(step_y))
        origin = fixed(centre) - int(round(rx * word["a" + name] + ry * word["b" + name]))
        word[name + "0"] = plane(origin)
    word.update(random_edges(generator))
    return word


def wide_steps(generator, kind):
    # Steps past the 24-bit plane range, some saturated
    word = near_curve(generator, kind, generator.uniform(-6.0, -2.0))
    for name in ("ak", "bk", "al", "bl", "am", "bm"):
        roll = generator.random()
        if roll < 0.15:
            word[name] = STEP_LIMIT - 1
        elif roll < 0.3:
            word[name] = -STEP_LIMIT
        elif roll < 0.8:
            magnitude = generator.randrange(1 << 23, STEP_LIMIT)
            word[name] = generator.choice([-1, 1]) * magnitude
    return word


def zero_gradient(generator, kind):
    # Flat planes, and often a value close to zero, which only the zero test hides
    word = near_curve(generator, kind, -8.0)
    for name in ("ak", "bk", "al", "bl", "am", "bm"):
        word[name] = 0
    if generator.random() < 0.75:
        word["k0"] = 0
        word["l0"] = generator.randrange(-300, 300)
        word["m0"] = fixed(generator.uniform(-1.0, 1.0))
    word.update(open_edges())
    word["clip_mask"] = 0xFFFF
    return word


def saturated_value(generator, kind):
    # Tiny gradient and a large f, so f' clamps to 18 bits
    word = near_curve(generator, kind, generator.uniform(-13.0, -11.0))
    word["l0"] = plane(word["l0"] + generator.choice([-1, 1]) * fixed(generator.uniform(2.0, 6.0)))
    word.update(open_edges())
    word["clip_mask"] = 0xFFFF
    return word


def floor_edges(generator):
    # At one pixel the l and m products sit a few units under a multiple of
    # 2^20, so an error in the low bits of a product moves f by one unit.
    rx = generator.randrange(4)
    ry = generator.randrange(4)
    gradient = 2.0 ** generator.uniform(-13.0, -10.0)
    angle = generator.uniform(0.0, 2.0 * math.pi)
    target_x = fixed(gradient * math.cos(angle))
    target_y = fixed(gradient * math.sin(angle))

    k = generator.randrange(-1000, 1000)
    l = generator.choice([-1, 1]) * generator.randrange(1, 8)
    m = generator.choice([-1, 1]) * (generator.choice([1, 2]) * ONE - generator.randrange(0, 8))
    am = generator.choice([-1, 1]) * (ONE - generator.randrange(0, 4))
    bm = generator.choice([-1, 1]) * (ONE - generator.randrange(0, 4))
    al = -((target_x + (l * am >> 20)) << 20) // m
    bl = -((target_y + (l * bm >> 20)) << 20) // m
    ak = generator.randrange(-200, 200)
    bk = generator.randrange(-200, 200)

    word = {"kind": 1, "half_width": generator.randrange(3), "clip_mask": 0xFFFF}
    for name, value, step_x, step_y in (("k", k, ak, bk), ("l", l, al, bl), ("m", m, am, bm)):
        word["a" + name] = step(step_x)
        word["b" + name] = step(step_y)
        word[name + "0"] = plane(value - rx * step_x - ry * step_y)
    word.update(open_edges())
    return word


def extreme(generator):
    # Corner values of every field
    corners = [-PLANE_LIMIT, PLANE_LIMIT - 1, 0, ONE, -ONE]
    word = {"kind": generator.randrange(2), "half_width": generator.choice([0, 255, generator.randrange(256)])}
    for name in ("k0", "l0", "m0"):
        word[name] = generator.choice(corners + [generator.randrange(-PLANE_LIMIT, PLANE_LIMIT)])
    for name in ("ak", "bk", "al", "bl", "am", "bm"):
        word[name] = generator.choice([-STEP_LIMIT, STEP_LIMIT - 1, 0, 1, -1,
                                       generator.randrange(-STEP_LIMIT, STEP_LIMIT)])
    word.update(open_edges())
    word["clip_mask"] = 0xFFFF
    return word


def random_word(generator):
    word = model.unpack_broadcast(generator.getrandbits(model.BROADCAST_BITS))
    if generator.random() < 0.7:
        word.update(open_edges())
        word["clip_mask"] = 0xFFFF
    return word


# -----------------------------------------------------------------------------
# Stamps at the rounding edges of the reciprocal square root
# -----------------------------------------------------------------------------

def rsqrt_segment(magnitude):
    scaled = magnitude < (1 << 20)
    t = magnitude << 2 if scaled else magnitude
    if t >= 1 << 21:
        return scaled, 32 + ((t >> 16) & 31), t & 0xFFFF
    return scaled, (t >> 15) & 31, (t & 0x7FFF) << 1


def coverage_byte(half_width, distance):
    c = max(0, min(256, (half_width << 4) + 128 - distance))
    return (255 * c + 128) >> 8


def fraction_digits(generator):
    # Gradients that put each radix-4 digit pattern of the interpolation
    # fraction next to a rounding edge of the correction, from below and from
    # above, in both table halves and with and without the scaled square.
    # There, one unit of error in that digit moves rsqrt by one. A sum of two
    # squares is never 3 or 7 modulo 8, so digit 1 never takes the patterns
    # 011 and 111, and digits 0 and 8 take only a few patterns.
    found = {}
    pairs = [(gx, gy) for gx in range(512, 1024) for gy in range(gx + 1)]
    generator.shuffle(pairs)
    for gx, gy in pairs:
        scaled, index, fraction = rsqrt_segment(gx * gx + gy * gy)
        slope = model.RSQRT_SLOPE[index]
        residue = (slope * fraction + (1 << 15)) & 0xFFFF
        extended = fraction << 1
        for digit in range(9):
            window = slope << (2 * digit)
            pattern = (extended >> (2 * digit)) & 7
            if residue < window:
                found.setdefault((scaled, index >= 32, digit, pattern, -1), (gx, gy))
            if residue >= (1 << 16) - window:
                found.setdefault((scaled, index >= 32, digit, pattern, 1), (gx, gy))
    return [(key, found[key]) for key in sorted(found)]


def digit_edge(generator, key, gx, gy):
    # k is flat, so the gradient is (-al, -bl) and f is set through l alone.
    # f is picked so that rsqrt one unit off towards the edge moves the byte.
    scaled, side = key[0], key[-1]
    if generator.random() < 0.5:
        gx, gy = gy, gx
    gx *= generator.choice([-1, 1])
    gy *= generator.choice([-1, 1])
    magnitude = gx * gx + gy * gy
    shift = 17 if scaled else 18
    rsqrt = model.rsqrt_lookup(magnitude << 2 if scaled else magnitude)
    moved = rsqrt - side

    while True:
        value = generator.randrange(256, (4000 << shift) // rsqrt)
        distance = (value * rsqrt) >> shift
        half_width = max(0, min(255, (distance - 128 + generator.randrange(16, 240)) >> 4))
        if (value * moved) >> shift == distance:
            continue
        if coverage_byte(half_width, (value * moved) >> shift) != coverage_byte(half_width, distance):
            break
    f = generator.choice([-1, 1]) * value

    lane = generator.randrange(model.LANES)
    dx = lane % 4
    dy = lane // 4
    k = fixed(generator.uniform(-2.0, 2.0))
    l = ((k * k) >> model.FRACTION_BITS) - f
    word = {"kind": 0, "half_width": half_width, "clip_mask": 0xFFFF,
            "k0": k, "ak": 0, "bk": 0, "al": -gx, "bl": -gy,
            "l0": plane(l + dx * gx + dy * gy),
            "m0": fixed(generator.uniform(-4.0, 4.0)),
            "am": generator.randrange(-4096, 4096), "bm": generator.randrange(-4096, 4096)}
    word.update(open_edges())

    detail = model.lane_detail(word, lane)
    assert (detail["f_n"], detail["gx_n"], detail["gy_n"]) == (f, gx, gy)
    assert (detail["rsqrt"], detail["distance"]) == (rsqrt, distance)
    return word


# -----------------------------------------------------------------------------
# Cubic stamps with a cross term at a floor edge
# -----------------------------------------------------------------------------

CROSS_TERMS = [("m", "bl"), ("m", "al"), ("l", "bm"), ("l", "am")]


def probe(f, gx, gy, half_width):
    # Coverage of one pixel with the given f and gradient
    word = {"kind": 0, "half_width": half_width, "clip_mask": 0xFFFF,
            "k0": 0, "ak": 0, "bk": 0, "l0": -f, "al": -gx, "bl": -gy, "m0": 0, "am": 0, "bm": 0}
    word.update(open_edges())
    return model.lane_pixel(word, 0)


def edge_factor(generator, step_target, offset):
    # A factor and a step whose exact product lies offset units away from a
    # multiple of 2^20, with a floored product of about step_target
    while True:
        factor = generator.choice([-1, 1]) * fixed(2.0 ** generator.uniform(-3.0, 2.7))
        step_value = int(round(step_target * ONE / factor))
        if offset % 2:
            step_value |= 1
        elif offset and step_value % 4 == 0:
            step_value += 2
        if step_value == 0:
            continue
        zeros = (step_value & -step_value).bit_length() - 1
        modulus = 1 << max(0, model.FRACTION_BITS - zeros)
        residue = ((offset >> min(zeros, 1)) * pow((step_value >> zeros) % modulus, -1, modulus)) % modulus
        factor += (residue - factor) % modulus
        if abs(factor) >= 1 << 14 and abs(factor) < PLANE_LIMIT and (factor * step_value - offset) % ONE == 0:
            return factor, step_value


def cross_edge(generator, term, offset):
    # The term's exact product sits at a floor edge of the lane pixel, and an
    # error of one unit in that floored product changes the pixel's coverage.
    # k is flat, so its products are zero and the gradient is the cross terms.
    edge_name, edge_step = term
    other_name = "l" if edge_name == "m" else "m"
    lane = generator.randrange(model.LANES)
    dx = lane % 4
    dy = lane // 4
    k = fixed(generator.uniform(-1.5, 1.5))
    cube = (((k * k) >> model.FRACTION_BITS) * k) >> model.FRACTION_BITS
    edge_value, edge_step_value = edge_factor(generator, generator.choice([-1, 1]) *
                                              generator.uniform(300.0, 1000.0), offset)

    for _ in range(400):
        f = generator.choice([-1, 1]) * generator.randrange(64, 8000)
        other_value = int(round((cube - f) * ONE / edge_value))
        if abs(other_value) >= PLANE_LIMIT:
            continue
        values = {edge_name: edge_value, other_name: other_value}
        steps = {edge_step: edge_step_value}
        for name, step_name in CROSS_TERMS:
            if step_name in steps:
                continue
            if values[name] == 0:
                steps[step_name] = 0
                continue
            crossing = name == edge_name or step_name[0] == edge_step[0]
            target = generator.uniform(-100.0, 100.0) if crossing else generator.uniform(-1000.0, 1000.0)
            steps[step_name] = step(int(round(target * ONE / values[name])))

        word = {"kind": 1, "clip_mask": 0xFFFF, "half_width": 0, "k0": k, "ak": 0, "bk": 0}
        for name in ("l", "m"):
            word["a" + name] = steps["a" + name]
            word["b" + name] = steps["b" + name]
            word[name + "0"] = plane(values[name] - dx * steps["a" + name] - dy * steps["b" + name])
        word.update(open_edges())

        detail = model.lane_detail(word, lane)
        if detail["zero_gradient"] or detail["distance"] > 4000:
            continue
        word["half_width"] = max(0, (detail["distance"] - 128 + generator.randrange(16, 240)) >> 4)
        f, gx, gy = detail["f"], detail["gx"], detail["gy"]
        moved = 1 if offset >= 0 else -1
        if edge_step[0] == "a":
            changed = probe(f, gx + moved, gy, word["half_width"])
        else:
            changed = probe(f, gx, gy + moved, word["half_width"])
        if changed != model.lane_pixel(word, lane):
            assert (detail[edge_name] * word[edge_step] - offset) % ONE == 0
            return word
    return None


# -----------------------------------------------------------------------------
# Stamps of real hulls through the model's setup
# -----------------------------------------------------------------------------

CANONICAL = {
    0: [(0.0, 0.0, 0.0), (0.5, 0.0, 0.0), (1.0, 1.0, 0.0)],
    1: [(0.0, 0.0, 0.0), (0.5, 0.25, 1.0), (1.0, 1.0, 1.0)],
}


def hull_stamp(generator, size):
    kind = generator.randrange(2)
    x0 = generator.uniform(0, 4095 - size)
    y0 = generator.uniform(0, 4095 - size)
    vertices = []
    for k, l, m in CANONICAL[kind]:
        x = x0 + generator.uniform(0, size)
        y = y0 + generator.uniform(0, size)
        vertices.append((int(round(x * 16)), int(round(y * 16)), fixed(k), fixed(l), fixed(m)))
    triangle = {"vertices": vertices, "kind": kind, "half_width": generator.randrange(0, 64)}
    config = dict(model.RESET_CONFIG, enable=1)
    if generator.random() < 0.3:
        low = int(x0) + generator.randrange(0, max(1, int(size)))
        config.update(clip_xmin=low, clip_xmax=min(4095, low + generator.randrange(0, 16)))
    state = model.setup(triangle, config)
    if state is None:
        return None
    sx_lo, sx_hi, sy_lo, sy_hi = state["box"]
    fallback = None
    for _ in range(200):
        sx = generator.randrange(sx_lo, sx_hi + 1)
        sy = generator.randrange(sy_lo, sy_hi + 1)
        if not model.stamp_passes(state, sx, sy):
            continue
        word = model.broadcast(state, sx, sy)
        if graded(lane_bytes(word)):
            return word
        fallback = fallback or word
    return fallback


# -----------------------------------------------------------------------------
# Stamp sequence
# -----------------------------------------------------------------------------

def stamp_pool(generator):
    pool = []

    # Gradient magnitudes from 2^-13 to 2^-2 per pixel
    for index in range(480):
        exponent = -13.0 + 11.0 * index / 479
        pool.append(near_curve(generator, index % 2, exponent))

    # Origin values past the 24-bit range
    for index in range(100):
        pool.append(near_curve(generator, index % 2, generator.uniform(-8.0, -2.0),
                               reference=(generator.randrange(4), generator.randrange(4)), wrap_origin=True))

    for index in range(80):
        pool.append(wide_steps(generator, index % 2))
    for index in range(30):
        pool.append(zero_gradient(generator, index % 2))
    for index in range(40):
        pool.append(saturated_value(generator, index % 2))
    for index in range(60):
        pool.append(floor_edges(generator))
    for index in range(80):
        pool.append(extreme(generator))
    for index in range(60):
        pool.append(random_word(generator))

    for key, (gx, gy) in fraction_digits(generator):
        pool.append(digit_edge(generator, key, gx, gy))
    for index in range(96):
        term = CROSS_TERMS[0] if index < 48 else CROSS_TERMS[1 + index % 3]
        word = None
        while word is None:
            word = cross_edge(generator, term, index % 4 - 2)
        pool.append(word)
    for index in range(60):
        pool.append(near_curve(generator, 1, generator.uniform(-10.0, -2.0), m_exponents=(-6.0, 2.9)))

    hulls = 0
    while hulls < 500:
        size = 2.0 ** generator.uniform(2.0, 11.95)
        word = hull_stamp(generator, size)
        if word is not None:
            pool.append(word)
            hulls += 1

    generator.shuffle(pool)
    return pool


def record(word, gap):
    value = model.pack_broadcast(word) | (gap << 512)
    for lane, byte in enumerate(lane_bytes(word)):
        value |= byte << (520 + 8 * lane)
    return value


def sequence(generator, pool):
    # Isolated stamps first, then mostly back-to-back runs
    records = []
    for index, word in enumerate(pool):
        roll = generator.random()
        if index < 30 or roll < 0.1:
            gap = generator.randrange(1, 20)
        elif roll < 0.3:
            gap = 1
        else:
            gap = 0
        records.append(record(word, gap))
    return records


def main():
    generator = random.Random(SEED)
    records = sequence(generator, stamp_pool(generator))
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    digits = RECORD_BITS // 4
    with open(OUTPUT, "w") as handle:
        handle.write("%0*x\n" % (digits, len(records)))
        for value in records:
            handle.write("%0*x\n" % (digits, value))

    slots = sum(1 + ((value >> 512) & 0xFF) for value in records)
    graded_count = sum(1 for value in records
                       if graded([(value >> (520 + 8 * lane)) & 0xFF for lane in range(model.LANES)]))
    print("%s: %d stamps in %d slots, %d with graded coverage" % (os.path.relpath(OUTPUT, ROOT), len(records),
                                                                   slots, graded_count))


if __name__ == "__main__":
    main()
