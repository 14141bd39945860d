# -----------------------------------------------------------------------------
# rast_model.py  Bit-exact reference model of the stroke rasterizer
# -----------------------------------------------------------------------------

import math

# Formats
FRACTION_BITS = 20
PLANE_BITS = 24
STEP_BITS = 28
EDGE_BITS = 36
EDGE_STEP_BITS = 22
BROADCAST_BITS = 505
TRIANGLE_BITS = 336
COVERAGE_WORD_BITS = 148
SCREEN_PIXELS = 4096
STAMPS_PER_SIDE = 1024
LANES = 16
LATENCY_CYCLES = 22
CREDITS = 32

RESET_CONFIG = {
    "enable": 0,
    "clip_xmin": 0,
    "clip_xmax": SCREEN_PIXELS - 1,
    "clip_ymin": 0,
    "clip_ymax": SCREEN_PIXELS - 1,
}


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_nearest_even(value, shift):
    # value / 2^shift to nearest, ties to even, for shift > 0
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


# -----------------------------------------------------------------------------
# Reciprocal square root table
# -----------------------------------------------------------------------------

def rsqrt_segments():
    segments = []
    for index in range(64):
        if index < 32:
            start = 1.0 + index / 32.0
            width = 1.0 / 32.0
        else:
            start = 2.0 + (index - 32) / 16.0
            width = 1.0 / 16.0
        segments.append((start, width))
    return segments


def round_half_up(value):
    return int(math.floor(value + 0.5))


def rsqrt_table():
    starts = []
    slopes = []
    for start, width in rsqrt_segments():
        first = round_half_up(65536.0 / math.sqrt(start))
        last = round_half_up(65536.0 / math.sqrt(start + width))
        starts.append(first)
        slopes.append(first - last)
    return starts, slopes


RSQRT_START, RSQRT_SLOPE = rsqrt_table()


def rsqrt_lookup(t):
    # t in [2^20, 2^22)
    if t >= 1 << 21:
        index = 32 + ((t >> 16) & 31)
        fraction = t & 0xFFFF
    else:
        index = (t >> 15) & 31
        fraction = (t & 0x7FFF) << 1
    return RSQRT_START[index] - ((RSQRT_SLOPE[index] * fraction + (1 << 15)) >> 16)


# -----------------------------------------------------------------------------
# Broadcast word
# -----------------------------------------------------------------------------

BROADCAST_FIELDS = [
    ("k0", PLANE_BITS), ("ak", STEP_BITS), ("bk", STEP_BITS),
    ("l0", PLANE_BITS), ("al", STEP_BITS), ("bl", STEP_BITS),
    ("m0", PLANE_BITS), ("am", STEP_BITS), ("bm", STEP_BITS),
    ("e0_0", EDGE_BITS), ("ea_0", EDGE_STEP_BITS), ("eb_0", EDGE_STEP_BITS),
    ("e0_1", EDGE_BITS), ("ea_1", EDGE_STEP_BITS), ("eb_1", EDGE_STEP_BITS),
    ("e0_2", EDGE_BITS), ("ea_2", EDGE_STEP_BITS), ("eb_2", EDGE_STEP_BITS),
    ("clip_mask", 16), ("kind", 1), ("half_width", 8),
]

UNSIGNED_FIELDS = ("clip_mask", "kind", "half_width")


def pack_broadcast(word):
    packed = 0
    offset = 0
    for name, bits in BROADCAST_FIELDS:
        packed |= to_unsigned(word[name], bits) << offset
        offset += bits
    assert offset == BROADCAST_BITS
    return packed


def unpack_broadcast(packed):
    word = {}
    offset = 0
    for name, bits in BROADCAST_FIELDS:
        raw = (packed >> offset) & ((1 << bits) - 1)
        word[name] = raw if name in UNSIGNED_FIELDS else wrap(raw, bits)
        offset += bits
    return word


# -----------------------------------------------------------------------------
# Lane: one pixel of a stamp
# -----------------------------------------------------------------------------

def lane_detail(word, lane_id):
    dx = lane_id % 4
    dy = lane_id // 4
    low = (1 << PLANE_BITS) - 1

    # Interpolation, modulo 2^24
    k = wrap(word["k0"] + dx * (word["ak"] & low) + dy * (word["bk"] & low), PLANE_BITS)
    l = wrap(word["l0"] + dx * (word["al"] & low) + dy * (word["bl"] & low), PLANE_BITS)
    m = wrap(word["m0"] + dx * (word["am"] & low) + dy * (word["bm"] & low), PLANE_BITS)

    # Edge test and clip
    edges = [word["e0_%d" % j] + dx * word["ea_%d" % j] + dy * word["eb_%d" % j] for j in range(3)]
    inside = all(edge >= 0 for edge in edges) and bool((word["clip_mask"] >> lane_id) & 1)

    # Function and gradient
    square = (k * k) >> FRACTION_BITS
    if word["kind"] == 0:
        f = square - l
        factor = 2 * k
        gx = ((factor * word["ak"]) >> FRACTION_BITS) - word["al"]
        gy = ((factor * word["bk"]) >> FRACTION_BITS) - word["bl"]
    else:
        cube = (square * k) >> FRACTION_BITS
        product = (l * m) >> FRACTION_BITS
        f = cube - product
        factor = 3 * square
        gx = ((factor * word["ak"]) >> FRACTION_BITS) - ((l * word["am"]) >> FRACTION_BITS) \
            - ((m * word["al"]) >> FRACTION_BITS)
        gy = ((factor * word["bk"]) >> FRACTION_BITS) - ((l * word["bm"]) >> FRACTION_BITS) \
            - ((m * word["bl"]) >> FRACTION_BITS)

    detail = {"k": k, "l": l, "m": m, "edges": edges, "inside": inside, "f": f, "gx": gx, "gy": gy}

    # Block shift
    largest = max(abs(gx), abs(gy))
    if largest == 0:
        detail.update(zero_gradient=True, coverage=0)
        return detail
    shift = largest.bit_length() - 10
    if shift > 0:
        gx_n = round_nearest_even(gx, shift)
        gy_n = round_nearest_even(gy, shift)
        f_n = saturate(round_nearest_even(f, shift), 18)
    else:
        gx_n = gx << -shift
        gy_n = gy << -shift
        f_n = saturate(f << -shift, 18)

    # Reciprocal square root
    magnitude = gx_n * gx_n + gy_n * gy_n
    scaled = magnitude < (1 << 20)
    t = magnitude << 2 if scaled else magnitude
    rsqrt = rsqrt_lookup(t)

    # Distance and coverage
    distance = (abs(f_n) * rsqrt) >> (17 if scaled else 18)
    distance = min(distance, 65535)
    c = (word["half_width"] << 4) + 128 - distance
    c = max(0, min(256, c))
    coverage = (255 * c + 128) >> 8
    if not inside:
        coverage = 0

    detail.update(zero_gradient=False, shift=shift, f_n=f_n, gx_n=gx_n, gy_n=gy_n, magnitude=magnitude,
                  rsqrt=rsqrt, distance=distance, coverage=coverage)
    return detail


def lane_pixel(word, lane_id):
    return lane_detail(word, lane_id)["coverage"]


# -----------------------------------------------------------------------------
# Triangle word
# -----------------------------------------------------------------------------

def pack_triangle(vertices, kind, half_width):
    packed = 0
    for index, (x, y, k, l, m) in enumerate(vertices):
        base = 104 * index
        packed |= to_unsigned(x, 16) << base
        packed |= to_unsigned(y, 16) << (base + 16)
        packed |= to_unsigned(k, 24) << (base + 32)
        packed |= to_unsigned(l, 24) << (base + 56)
        packed |= to_unsigned(m, 24) << (base + 80)
    packed |= to_unsigned(half_width, 8) << 312
    packed |= (kind & 1) << 320
    return packed


def unpack_triangle(packed):
    vertices = []
    for index in range(3):
        base = 104 * index
        x = (packed >> base) & 0xFFFF
        y = (packed >> (base + 16)) & 0xFFFF
        k = wrap(packed >> (base + 32), 24)
        l = wrap(packed >> (base + 56), 24)
        m = wrap(packed >> (base + 80), 24)
        vertices.append((x, y, k, l, m))
    half_width = (packed >> 312) & 0xFF
    kind = (packed >> 320) & 1
    return {"vertices": vertices, "kind": kind, "half_width": half_width}


# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

def reciprocal(adet):
    # Normalized reciprocal of the doubled area
    n = adet.bit_length()
    normalized = adet << (35 - n)
    return n, ((1 << 66) - 1) // normalized


def setup(triangle, config):
    if not config["enable"]:
        return None
    vertices = triangle["vertices"]
    xs = [v[0] for v in vertices]
    ys = [v[1] for v in vertices]
    dx1 = xs[1] - xs[0]
    dy1 = ys[1] - ys[0]
    dx2 = xs[2] - xs[0]
    dy2 = ys[2] - ys[0]
    det = dx1 * dy2 - dx2 * dy1
    if det == 0:
        return None
    sign = 1 if det > 0 else -1
    adet = abs(det)

    # Clipped box in pixels, then stamps
    px_lo = max(ceil_div(min(xs) - 8, 16), config["clip_xmin"])
    px_hi = min((max(xs) - 8) // 16, config["clip_xmax"])
    py_lo = max(ceil_div(min(ys) - 8, 16), config["clip_ymin"])
    py_hi = min((max(ys) - 8) // 16, config["clip_ymax"])
    if px_lo > px_hi or py_lo > py_hi:
        return None
    box = (px_lo >> 2, px_hi >> 2, py_lo >> 2, py_hi >> 2)

    # Edge functions, inside is non-negative
    edges = []
    for j in range(3):
        x0, y0 = xs[j], ys[j]
        x1, y1 = xs[(j + 1) % 3], ys[(j + 1) % 3]
        a = -sign * (y1 - y0)
        b = sign * (x1 - x0)
        c = -(a * x0 + b * y0)
        edges.append((a, b, c))

    # Planes with guard bits
    n, recip = reciprocal(adet)
    planes = {}
    for index, name in enumerate("klm"):
        values = [v[2 + index] for v in vertices]
        dv1 = values[1] - values[0]
        dv2 = values[2] - values[0]
        na = sign * (dv1 * dy2 - dv2 * dy1)
        nb = sign * (dv2 * dx1 - dv1 * dx2)
        ga = (na * recip) >> (19 + n)
        gb = (nb * recip) >> (19 + n)
        step_a = saturate((ga + 128) >> 8, STEP_BITS)
        step_b = saturate((gb + 128) >> 8, STEP_BITS)
        c16 = (values[0] << 12) + ga * (8 - xs[0]) + gb * (8 - ys[0])
        planes[name] = {"ga": ga, "gb": gb, "step_a": step_a, "step_b": step_b, "c16": c16}

    width = box[1] - box[0] + 1
    height = box[3] - box[2] + 1
    return {
        "triangle": triangle,
        "config": dict(config),
        "det": det,
        "n": n,
        "reciprocal": recip,
        "edges": edges,
        "planes": planes,
        "box": box,
        "rows": width >= height,
    }


# -----------------------------------------------------------------------------
# Stamp set and walk order
# -----------------------------------------------------------------------------

def edge_value(edge, x, y):
    a, b, c = edge
    return a * x + b * y + c


def stamp_passes(state, sx, sy):
    for edge in state["edges"]:
        a, b, _ = edge
        column = 3 if a > 0 else 0
        row = 3 if b > 0 else 0
        if edge_value(edge, 64 * sx + 16 * column + 8, 64 * sy + 16 * row + 8) < 0:
            return False
    return True


def stamps(state):
    if state is None:
        return []
    sx_lo, sx_hi, sy_lo, sy_hi = state["box"]
    result = []
    if state["rows"]:
        for sy in range(sy_lo, sy_hi + 1):
            for sx in range(sx_lo, sx_hi + 1):
                if stamp_passes(state, sx, sy):
                    result.append((sx, sy))
    else:
        for sx in range(sx_lo, sx_hi + 1):
            for sy in range(sy_lo, sy_hi + 1):
                if stamp_passes(state, sx, sy):
                    result.append((sx, sy))
    return result


def line_span(state, line):
    # Exact span of one line, as the traverser computes it without search
    sx_lo, sx_hi, sy_lo, sy_hi = state["box"]
    if state["rows"]:
        low, high = sx_lo, sx_hi
    else:
        low, high = sy_lo, sy_hi
    for edge in state["edges"]:
        a, b, _ = edge
        column = 3 if a > 0 else 0
        row = 3 if b > 0 else 0
        if state["rows"]:
            along, offset = a, 16 * column + 8
            rest = edge_value(edge, offset, 64 * line + 16 * row + 8)
        else:
            along, offset = b, 16 * row + 8
            rest = edge_value(edge, 64 * line + 16 * column + 8, offset)
        # along * 64 * s + rest >= 0
        if along > 0:
            low = max(low, ceil_div(-rest, 64 * along))
        elif along < 0:
            high = min(high, rest // (64 * -along))
        elif rest < 0:
            return None
    if low > high:
        return None
    return low, high


# -----------------------------------------------------------------------------
# Broadcast word of one stamp
# -----------------------------------------------------------------------------

def clip_mask(config, sx, sy):
    mask = 0
    for pixel in range(16):
        x = 4 * sx + pixel % 4
        y = 4 * sy + pixel // 4
        if config["clip_xmin"] <= x <= config["clip_xmax"] and config["clip_ymin"] <= y <= config["clip_ymax"]:
            mask |= 1 << pixel
    return mask


def broadcast(state, sx, sy):
    word = {}
    for name in "klm":
        plane = state["planes"][name]
        w = plane["c16"] + 64 * plane["ga"] * sx + 64 * plane["gb"] * sy
        word[name + "0"] = wrap((w + (1 << 11)) >> 12, PLANE_BITS)
        word["a" + name] = plane["step_a"]
        word["b" + name] = plane["step_b"]
    for j, edge in enumerate(state["edges"]):
        a, b, _ = edge
        word["e0_%d" % j] = edge_value(edge, 64 * sx + 8, 64 * sy + 8)
        word["ea_%d" % j] = 16 * a
        word["eb_%d" % j] = 16 * b
    word["clip_mask"] = clip_mask(state["config"], sx, sy)
    word["kind"] = state["triangle"]["kind"]
    word["half_width"] = state["triangle"]["half_width"]
    return word


def coverage_bytes(state, sx, sy):
    word = broadcast(state, sx, sy)
    return [lane_pixel(word, lane) for lane in range(LANES)]


def coverage_word(state, sx, sy):
    packed = (sx & 0x3FF) | ((sy & 0x3FF) << 10)
    for lane, value in enumerate(coverage_bytes(state, sx, sy)):
        packed |= value << (20 + 8 * lane)
    return packed


def render(triangle_word, config):
    # Coverage words of one triangle in walk order
    state = setup(unpack_triangle(triangle_word), config)
    return [coverage_word(state, sx, sy) for sx, sy in stamps(state)]


# -----------------------------------------------------------------------------
# Double-precision reference for accuracy tests
# -----------------------------------------------------------------------------

def exact_coverage(triangle, px, py):
    # Plane values and distance in floating point at a pixel centre
    vertices = triangle["vertices"]
    xs = [v[0] / 16.0 for v in vertices]
    ys = [v[1] / 16.0 for v in vertices]
    det = (xs[1] - xs[0]) * (ys[2] - ys[0]) - (xs[2] - xs[0]) * (ys[1] - ys[0])
    x = px + 0.5
    y = py + 0.5
    values = []
    gradients = []
    for index in range(3):
        v = [vertex[2 + index] / float(1 << FRACTION_BITS) for vertex in vertices]
        a = ((v[1] - v[0]) * (ys[2] - ys[0]) - (v[2] - v[0]) * (ys[1] - ys[0])) / det
        b = ((v[2] - v[0]) * (xs[1] - xs[0]) - (v[1] - v[0]) * (xs[2] - xs[0])) / det
        values.append(v[0] + a * (x - xs[0]) + b * (y - ys[0]))
        gradients.append((a, b))
    k, l, m = values
    (ka, kb), (la, lb), (ma, mb) = gradients
    if triangle["kind"] == 0:
        f = k * k - l
        gx = 2 * k * ka - la
        gy = 2 * k * kb - lb
    else:
        f = k ** 3 - l * m
        gx = 3 * k * k * ka - l * ma - m * la
        gy = 3 * k * k * kb - l * mb - m * lb
    norm = math.hypot(gx, gy)
    if norm == 0.0:
        return 0.0
    distance = abs(f) / norm
    c = triangle["half_width"] / 16.0 + 0.5 - distance
    return 255.0 * max(0.0, min(1.0, c))
