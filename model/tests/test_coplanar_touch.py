# Coplanar test without touch terms

import itertools
import random
import unittest

from model import pair_test as pair_module
from model.pair_test import coplanar_overlap, orient

# Drop z, so the 2D points are the projected coordinates
FLAT_NORMAL = (0, 0, 1)
LOW = -32768
HIGH = 32767
EXTREMES = (LOW, LOW + 1, LOW + 2, -1, 0, 1, HIGH - 2, HIGH - 1, HIGH)


def lift(points):
    return [(x, y, 0) for x, y in points]


def inside_box(point, a, b):
    return all(min(a[i], b[i]) <= point[i] <= max(a[i], b[i]) for i in range(2))


def touch_terms(a, b):
    """Count the edge pairs that a touch term would decide: an orientation of zero
    with the vertex in the closed box of the edge."""
    a_edges = [[orient(a[i], a[(i + 1) % 3], b[j]) for j in range(3)] for i in range(3)]
    b_edges = [[orient(b[i], b[(i + 1) % 3], a[j]) for j in range(3)] for i in range(3)]
    count = 0
    for i in range(3):
        for j in range(3):
            a0, a1 = a[i], a[(i + 1) % 3]
            b0, b1 = b[j], b[(j + 1) % 3]
            if ((a_edges[i][j] == 0 and inside_box(b0, a0, a1))
                    or (a_edges[i][(j + 1) % 3] == 0 and inside_box(b1, a0, a1))
                    or (b_edges[j][i] == 0 and inside_box(a0, b0, b1))
                    or (b_edges[j][(i + 1) % 3] == 0 and inside_box(a1, b0, b1))):
                count += 1
    return count


def compare(cases, overlap=coplanar_overlap, limit=5):
    """Return the cases whose decision changes with the touch terms, and the number of touching cases."""
    mismatches = []
    touching = 0
    for a, b in cases:
        without_touch = overlap(lift(a), lift(b), FLAT_NORMAL)
        touches = touch_terms(a, b)
        with_touch = without_touch or touches > 0
        touching += touches > 0
        if with_touch != without_touch:
            mismatches.append((a, b))
            if len(mismatches) >= limit:
                break
    return mismatches, touching


def small_cases(low, high):
    points = list(itertools.product(range(low, high + 1), repeat=2))
    triangles = list(itertools.product(points, repeat=3))
    return ((a, b) for a in triangles for b in triangles)


def point(rng):
    return (rng.choice((rng.choice(EXTREMES), rng.randint(LOW, HIGH))),
            rng.choice((rng.choice(EXTREMES), rng.randint(LOW, HIGH))))


def on_line(rng):
    """Place an edge from a start and a step, and a vertex of the other triangle on its line."""
    while True:
        start = point(rng)
        step = (rng.randint(-300, 300), rng.randint(-300, 300))
        length = rng.choice((1, 2, 3, 100, 65535))
        position = rng.choice((-1, 0, 1, length - 1, length, length + 1, rng.randint(0, length)))
        end = tuple(s + length * d for s, d in zip(start, step))
        vertex = tuple(s + position * d for s, d in zip(start, step))
        if all(LOW <= c <= HIGH for c in end + vertex):
            return start, end, vertex


def extreme_cases(seed, count):
    rng = random.Random(seed)
    for number in range(count):
        if number % 3 == 0:
            yield [point(rng) for _ in range(3)], [point(rng) for _ in range(3)]
            continue
        start, end, vertex = on_line(rng)
        edge_owner = [start, end, point(rng)]
        other = [vertex, point(rng), point(rng)]
        edge_owner = edge_owner[number % 3:] + edge_owner[:number % 3]
        other = other[(number // 3) % 3:] + other[:(number // 3) % 3]
        yield (edge_owner, other) if number % 2 else (other, edge_owner)


def open_containment(robot, obstacle, normal):
    # Count a vertex as inside only when no orientation is zero
    u, v = pair_module.PROJECTIONS[pair_module.drop_axis(normal)]
    a = [(p[u], p[v]) for p in robot]
    b = [(p[u], p[v]) for p in obstacle]
    a_edges = [[orient(a[i], a[(i + 1) % 3], b[j]) for j in range(3)] for i in range(3)]
    b_edges = [[orient(b[i], b[(i + 1) % 3], a[j]) for j in range(3)] for i in range(3)]
    for i in range(3):
        for j in range(3):
            if pair_module.edges_cross(a_edges[i][j], a_edges[i][(j + 1) % 3],
                                       b_edges[j][i], b_edges[j][(i + 1) % 3]):
                return True
    for edges in (a_edges, b_edges):
        for j in range(3):
            values = [edges[i][j] for i in range(3)]
            if all(x > 0 for x in values) or all(x < 0 for x in values):
                return True
    return False


class TouchCoveredByContainment(unittest.TestCase):
    def test_small_exhaustive(self):
        print("\ncoplanar touch: every pair of 2D triangles with coordinates in -1..1")
        mismatches, touching = compare(small_cases(-1, 1))
        print("coplanar touch: %d touching pairs, %d changed" % (touching, len(mismatches)))
        self.assertEqual(mismatches, [])
        self.assertGreater(touching, 100000)

    def test_extreme_random(self):
        print("coplanar touch: seeded extreme 16-bit cases")
        mismatches, touching = compare(extreme_cases(0x636F70, 60000))
        print("coplanar touch: %d touching pairs, %d changed" % (touching, len(mismatches)))
        self.assertEqual(mismatches, [])
        self.assertGreater(touching, 10000)


class CheckerFailsOnWrongModel(unittest.TestCase):
    def test_open_containment_is_caught(self):
        print("coplanar touch: a containment test that ignores zero orientations must differ")
        mismatches, _ = compare(small_cases(0, 1), overlap=open_containment)
        self.assertNotEqual(mismatches, [])


if __name__ == "__main__":
    unittest.main()
