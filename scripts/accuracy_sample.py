#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# accuracy_sample.py  Coverage of the model against double precision
# ---------------------------------------------------------------------------
"""Draws random quadratic and cubic hulls of each size and compares the
model's coverage of every pixel inside the hull, in up to --stamps stamps of
each hull, with the double-precision evaluation (model.exact_coverage),
where either of the two is non-zero. Prints, for each kind and size, the pixels compared, the
99th percentile and the largest difference in coverage codes, and the worst
pixel. Fails when a hull gives no pixel to compare."""

import argparse
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import rast_model as model  # noqa: E402

ONE = 1 << model.FRACTION_BITS
CANONICAL = {
    "quadratic": [(0.0, 0.0, 0.0), (0.5, 0.0, 0.0), (1.0, 1.0, 0.0)],
    "cubic": [(0.0, 0.0, 0.0), (0.5, 0.25, 1.0), (1.0, 1.0, 1.0)],
}


def hull(generator, kind, size):
    x0 = generator.uniform(0, 4095 - size)
    y0 = generator.uniform(0, 4095 - size)
    points = [(x0 + generator.uniform(0, size), y0 + generator.uniform(0, size)) for _ in range(3)]
    vertices = [(int(round(x * 16)), int(round(y * 16)), int(round(k * ONE)), int(round(l * ONE)),
                 int(round(m * ONE)))
                for (x, y), (k, l, m) in zip(points, CANONICAL[kind])]
    return {"vertices": vertices, "kind": 0 if kind == "quadratic" else 1,
            "half_width": generator.randrange(4, 64)}


def sample(job):
    kind, size, hulls, stamps, seed = job
    generator = random.Random(seed)
    errors = []
    worst = None
    drawn = 0
    while drawn < hulls:
        triangle = hull(generator, kind, size)
        state = model.setup(triangle, dict(model.RESET_CONFIG, enable=1))
        if state is None:
            continue
        stamp_list = model.stamps(state)
        if not stamp_list:
            continue
        drawn += 1
        generator.shuffle(stamp_list)
        for sx, sy in stamp_list[:stamps]:
            word = model.broadcast(state, sx, sy)
            for lane in range(model.LANES):
                detail = model.lane_detail(word, lane)
                if not detail["inside"]:
                    continue
                px = 4 * sx + lane % 4
                py = 4 * sy + lane // 4
                expected = model.exact_coverage(triangle, px, py)
                got = detail["coverage"]
                if got == 0 and expected == 0:
                    continue
                error = abs(got - expected)
                errors.append(error)
                if worst is None or error > worst[0]:
                    worst = (error, px, py, got, expected, [v[:2] for v in triangle["vertices"]])
    return kind, size, errors, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sizes", type=int, nargs="+", default=[64, 256, 1024, 2048, 4095])
    parser.add_argument("--hulls", type=int, default=16)
    parser.add_argument("--stamps", type=int, default=2500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(kind, size, args.hulls, args.stamps, args.seed * 100003 + size * 2 + index)
            for index, kind in enumerate(CANONICAL) for size in args.sizes]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(sample, jobs)
    status = 0
    print(f"# accuracy_sample.py --hulls {args.hulls} --stamps {args.stamps} --seed {args.seed}")
    print("kind        size   pixels    p99     max    worst pixel (x, y): model, double; vertices in 1/16 pixel")
    for kind, size, errors, worst in results:
        if not errors:
            print(f"{kind:10s} {size:5d}  no pixel compared")
            status = 1
            continue
        errors.sort()
        p99 = errors[int(0.99 * (len(errors) - 1))]
        print(f"{kind:10s} {size:5d} {len(errors):8d} {p99:7.2f} {errors[-1]:7.2f}    "
              f"({worst[1]}, {worst[2]}): {worst[3]}, {worst[4]:.1f}; {worst[5]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
