# -----------------------------------------------------------------------------
# test_model.py  Checks of the reference model against exact arithmetic
# -----------------------------------------------------------------------------

import math
import random

import pytest

from model import rast_model as model

ONE = 1 << model.FRACTION_BITS


def fixed(value):
    return int(round(value * ONE))


def quadratic(points, half_width=16):
    canonical = [(0.0, 0.0), (0.5, 0.0), (1.0, 1.0)]
    vertices = []
    for (x, y), (k, l) in zip(points, canonical):
        vertices.append((int(round(x * 16)), int(round(y * 16)), fixed(k), fixed(l), 0))
    return {"vertices": vertices, "kind": 0, "half_width": half_width}


def cubic(points, half_width=16):
    canonical = [(0.0, 0.0, 0.0), (0.5, 0.25, 1.0), (1.0, 1.0, 1.0)]
    vertices = []
    for (x, y), (k, l, m) in zip(points, canonical):
        vertices.append((int(round(x * 16)), int(round(y * 16)), fixed(k), fixed(l), fixed(m)))
    return {"vertices": vertices, "kind": 1, "half_width": half_width}


def enabled(**clip):
    config = dict(model.RESET_CONFIG, enable=1)
    config.update(clip)
    return config


def random_triangle(generator, size):
    x0 = generator.uniform(0, 4095 - size)
    y0 = generator.uniform(0, 4095 - size)
    points = [(x0 + generator.uniform(0, size), y0 + generator.uniform(0, size)) for _ in range(3)]
    if generator.random() < 0.5:
        return quadratic(points, generator.randrange(4, 64))
    return cubic(points, generator.randrange(4, 64))


# -----------------------------------------------------------------------------
# Accuracy against double precision
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("size", [4, 16, 64, 256, 1024, 4095])
def test_accuracy_against_double(size):
    generator = random.Random(size)
    errors = []
    for _ in range(6):
        triangle = random_triangle(generator, size)
        state = model.setup(triangle, enabled())
        if state is None:
            continue
        stamp_list = model.stamps(state)
        generator.shuffle(stamp_list)
        for sx, sy in stamp_list[:40]:
            word = model.broadcast(state, sx, sy)
            for lane in range(model.LANES):
                detail = model.lane_detail(word, lane)
                if not detail["inside"]:
                    continue
                px = 4 * sx + lane % 4
                py = 4 * sy + lane // 4
                expected = model.exact_coverage(triangle, px, py)
                errors.append(abs(detail["coverage"] - expected))
    assert errors
    errors.sort()
    typical = errors[int(0.99 * (len(errors) - 1))]
    assert typical <= 2.0, "99th percentile error %.2f codes" % typical
    assert errors[-1] <= 3.0, "largest error %.2f codes" % errors[-1]


def test_large_hull_gradient():
    # Quadratic hull of 1000 px
    triangle = quadratic([(0, 0), (1000, 0), (1000, 1000)], 8)
    state = model.setup(triangle, enabled())
    word = model.broadcast(state, 200, 100)
    for lane in range(model.LANES):
        detail = model.lane_detail(word, lane)
        if detail["inside"]:
            expected = model.exact_coverage(triangle, 800 + lane % 4, 400 + lane // 4)
            assert abs(detail["coverage"] - expected) <= 4.0


def test_saturated_distance_far_from_curve():
    # Review case: f must saturate after the block shift, not wrap
    triangle = quadratic([(0, 0), (1024, 0), (2048, 2048)], 16)
    state = model.setup(triangle, enabled())
    sx, sy = 1024 // 4, 768 // 4
    word = model.broadcast(state, sx, sy)
    for lane in range(model.LANES):
        detail = model.lane_detail(word, lane)
        assert detail["coverage"] == 0


def test_wide_step_keeps_gradient():
    # Review case: a step of 16 must not wrap in the gradient
    vertices = [(0, 0, 0, fixed(-7), 0), (1600, 0, 0, fixed(-7), 0), (800, 14, 0, fixed(7), 0)]
    triangle = {"vertices": vertices, "kind": 0, "half_width": 8}
    state = model.setup(triangle, enabled())
    assert state["planes"]["l"]["step_b"] == 16 * ONE
    word = model.broadcast(state, 12, 0)
    detail = model.lane_detail(word, 2)
    assert detail["inside"]
    assert detail["coverage"] > 200


# -----------------------------------------------------------------------------
# Stamp set
# -----------------------------------------------------------------------------

def brute_force_spans(state):
    sx_lo, sx_hi, sy_lo, sy_hi = state["box"]
    found = []
    lines = range(sy_lo, sy_hi + 1) if state["rows"] else range(sx_lo, sx_hi + 1)
    for line in lines:
        span = model.line_span(state, line)
        if span is None:
            continue
        for position in range(span[0], span[1] + 1):
            found.append((position, line) if state["rows"] else (line, position))
    return found


def test_line_spans_equal_stamp_test():
    generator = random.Random(7)
    checked = 0
    for index in range(300):
        size = generator.choice([3, 10, 40, 200])
        triangle = random_triangle(generator, size)
        if index % 3 == 0:
            a, b = sorted(generator.randrange(0, 4096) for _ in range(2))
            config = enabled(clip_xmin=a, clip_xmax=b)
        else:
            config = enabled()
        state = model.setup(triangle, config)
        if state is None:
            continue
        assert brute_force_spans(state) == model.stamps(state)
        checked += 1
    assert checked > 200


def test_column_walk_for_tall_sliver():
    triangle = quadratic([(62, 0), (66, 400), (66.0625, 400)])
    state = model.setup(triangle, enabled())
    assert not state["rows"]
    found = model.stamps(state)
    assert len(found) >= 70


def test_clip_band_first_stamp():
    triangle = quadratic([(0, 0), (4000, 4000), (4000, 3900)])
    state = model.setup(triangle, enabled(clip_ymin=2048, clip_ymax=2055))
    assert state["rows"]
    found = model.stamps(state)
    assert 20 <= len(found) <= 40
    assert min(sx for sx, _ in found) >= 500


def pixel_stamps(state, config):
    # Stamps with a pixel centre on the inside of every edge, each edge tried
    # on all 16 centres, in walk order from the box's own shape
    xs = [v[0] for v in state["triangle"]["vertices"]]
    ys = [v[1] for v in state["triangle"]["vertices"]]
    x_lo = max(-((8 - min(xs)) // 16), config["clip_xmin"]) // 4
    x_hi = min((max(xs) - 8) // 16, config["clip_xmax"]) // 4
    y_lo = max(-((8 - min(ys)) // 16), config["clip_ymin"]) // 4
    y_hi = min((max(ys) - 8) // 16, config["clip_ymax"]) // 4
    rows = x_hi - x_lo >= y_hi - y_lo
    found = []
    for sx in range(x_lo, x_hi + 1):
        for sy in range(y_lo, y_hi + 1):
            centres = [(64 * sx + 16 * (i % 4) + 8, 64 * sy + 16 * (i // 4) + 8) for i in range(16)]
            if all(any(a * x + b * y + c >= 0 for x, y in centres) for a, b, c in state["edges"]):
                found.append((sx, sy))
    found.sort(key=lambda stamp: (stamp[1], stamp[0]) if rows else stamp)
    return (x_lo, x_hi, y_lo, y_hi), found


@pytest.mark.parametrize("points, rows, first_line", [
    # Across the lower right corner, walked by rows: the leading lines are empty
    ([(2712, 3200), (3392, 2928), (3059, 3071)], True, 764),
    # Across the upper left corner, walked by columns: the trailing lines are empty
    ([(1132, 704), (928, 1384), (1034, 1045)], False, 256),
])
def test_clipped_corner_sliver(points, rows, first_line):
    config = enabled(clip_xmin=1024, clip_xmax=3071, clip_ymin=1024, clip_ymax=3071)
    state = model.setup(quadratic(points), config)
    box, expected = pixel_stamps(state, config)
    found = model.stamps(state)
    assert state["box"] == box
    assert state["rows"] == rows
    assert found == expected
    assert brute_force_spans(state) == found

    # The clipped box holds many times the stamps, and its non-empty lines
    # sit at one end of it
    x_lo, x_hi, y_lo, y_hi = box
    assert 8 <= len(found) <= 40
    assert (x_hi - x_lo + 1) * (y_hi - y_lo + 1) >= 50 * len(found)
    lines = sorted({sy if rows else sx for sx, sy in found})
    assert lines[0] == first_line
    assert lines == list(range(lines[0], lines[-1] + 1))
    assert len(lines) <= 6


@pytest.mark.parametrize("points, rows, edge, first_line", [
    # Walked by rows, edge 0 opens line 13 with a margin of 4
    ([(922.9375, 3002.3125), (1038.125, 3062.625), (1150.125, 3128.75)], True, 0, 13),
    # Walked by columns, edge 0 opens line 47
    ([(3059.875, 1049.5625), (2859.6875, 450.75), (3274.0, 1643.5625)], False, 0, 47),
])
def test_tight_first_line(points, rows, edge, first_line):
    config = enabled(clip_xmin=1024, clip_xmax=3071, clip_ymin=1024, clip_ymax=3071)
    state = model.setup(quadratic(points), config)
    box, expected = pixel_stamps(state, config)
    found = model.stamps(state)
    assert state["box"] == box
    assert state["rows"] == rows
    assert found == expected
    assert brute_force_spans(state) == found

    # The edge's line margin at its best stamp of a line is negative before
    # the first line of stamps and at most that line's index on it, and its
    # line step is odd
    x_lo, x_hi, y_lo, y_hi = box
    a, b, _ = state["edges"][edge]
    along, step = (a, b) if rows else (b, a)
    runs = x_hi - x_lo if rows else y_hi - y_lo
    x = 64 * x_lo + (56 if a > 0 else 8)
    y = 64 * y_lo + (56 if b > 0 else 8)
    start = model.edge_value(state["edges"][edge], x, y) // 64 + max(along, 0) * runs
    assert step > 0 and step % 2 == 1
    assert start + step * (first_line - 1) < 0 <= start + step * first_line <= first_line
    lines = sorted({sy - y_lo if rows else sx - x_lo for sx, sy in found})
    assert lines[0] == first_line


def test_discarded_triangles():
    triangle = quadratic([(10, 10), (20, 20), (30, 30)])
    assert model.setup(triangle, enabled()) is None
    triangle = quadratic([(10, 10), (50, 10), (10, 50)])
    assert model.setup(triangle, dict(model.RESET_CONFIG)) is None
    assert model.setup(triangle, enabled(clip_xmin=100, clip_xmax=200)) is None


def test_round_trip_packing():
    generator = random.Random(3)
    triangle = random_triangle(generator, 100)
    packed = model.pack_triangle(triangle["vertices"], triangle["kind"], triangle["half_width"])
    assert packed < 1 << model.TRIANGLE_BITS
    assert model.unpack_triangle(packed) == triangle
    state = model.setup(triangle, enabled())
    sx, sy = model.stamps(state)[0]
    word = model.broadcast(state, sx, sy)
    packed = model.pack_broadcast(word)
    assert packed < 1 << model.BROADCAST_BITS
    assert model.unpack_broadcast(packed) == word


def test_rsqrt_table_accuracy():
    worst = 0.0
    for t in range((1 << 20), (1 << 22), 997):
        value = model.rsqrt_lookup(t)
        exact = 65536.0 / math.sqrt(t / float(1 << 20))
        worst = max(worst, abs(value - exact))
    # Chord error of linear interpolation on the first segment is about 6 LSB
    assert worst < 7.0
