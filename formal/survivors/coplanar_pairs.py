#!/usr/bin/env python3
"""Coplanar pairs whose robot normal has x < 0 < z and |z| > |x| >= |y|."""

import random
import sys

sys.path.insert(0, ".")

from model.formats import tile_line
from model.pair_test import CLASS_COPLANAR, cross, pair_test, sub
from model.tile_cases import COPLANAR_SHAPES, in_range

SEED = 13
DIRECTED_PLANES = (
    ((1, 0, 1), (0, 1, 0)),
    ((1, 1, 1), (0, 1, 0)),
    ((2, 1, 3), (0, 1, 0)),
    ((1, 0, 2), (0, 1, 1)),
    ((3, 0, 4), (1, 1, 1)),
)


def in_region(normal):
    x, y, z = normal
    return x < 0 < z and abs(z) > abs(x) >= abs(y)


def lift(origin, u, v, factor, point):
    return tuple(o + factor * (point[0] * a + point[1] * b) for o, a, b in zip(origin, u, v))


def make_pair(rng, u, v, first, second, factor):
    origin = tuple(rng.randint(-2000, 2000) for _ in range(3))
    robot = [lift(origin, u, v, factor, p) for p in first]
    obstacle = [lift(origin, u, v, factor, p) for p in second]
    if not (in_range(robot) and in_range(obstacle)):
        return None
    normal = cross(sub(robot[1], robot[0]), sub(robot[2], robot[0]))
    if not in_region(normal):
        return None
    result = pair_test(robot, obstacle)
    if result.cls != CLASS_COPLANAR:
        return None
    return robot, obstacle, result


def main():
    directed_count = int(sys.argv[1])
    random_count = int(sys.argv[2])
    rng = random.Random(SEED)
    pairs = []

    # Lay the named shapes on planes in the region, both orientations
    for u, v in DIRECTED_PLANES:
        for first, second in COPLANAR_SHAPES:
            for order in (first, first[::-1], first[1:] + first[:1]):
                for plane in ((u, v), (v, u)):
                    for factor in (1, 7, 300):
                        pair = make_pair(rng, plane[0], plane[1], order, second, factor)
                        if pair and len(pairs) < directed_count:
                            pairs.append(pair)

    # Add random triangles on random planes in the region
    while len(pairs) < directed_count + random_count:
        u = tuple(rng.randint(-4, 4) for _ in range(3))
        v = tuple(rng.randint(-4, 4) for _ in range(3))
        first = [(rng.randint(-6, 8), rng.randint(-6, 8)) for _ in range(3)]
        second = [(rng.randint(-6, 8), rng.randint(-6, 8)) for _ in range(3)]
        pair = make_pair(rng, u, v, first, second, rng.choice((1, 3, 40, 300)))
        if pair:
            pairs.append(pair)

    for robot, obstacle, result in pairs:
        print(tile_line(robot, obstacle, result.cls, result.full, result.hit))
    hits = sum(1 for pair in pairs if pair[2].hit)
    print(f"coplanar pairs: {len(pairs)} written ({hits} hits), seed {SEED}", file=sys.stderr)


if __name__ == "__main__":
    main()
