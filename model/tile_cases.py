# Tile pair vectors

import random

from .pair_test import CLASS_COPLANAR, CLASS_DEGENERATE, CLASS_FULL, drop_axis, pair_test, cross, sub
from .transform import COORD_MAX, COORD_MIN

SEED = 0x6475676F
BRANCH_SAMPLES = 2
BRANCH_SCALE = 8191
TOTAL_PAIRS = 3000


class Case:
    __slots__ = ("group", "robot", "obstacle", "result")

    def __init__(self, group, robot, obstacle):
        self.group = group
        self.robot = tuple(tuple(p) for p in robot)
        self.obstacle = tuple(tuple(p) for p in obstacle)
        self.result = pair_test(self.robot, self.obstacle)


def in_range(triangle):
    return all(COORD_MIN <= c <= COORD_MAX for p in triangle for c in p)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1], a[2] + b[2])


def scale(a, k):
    return (a[0] * k, a[1] * k, a[2] * k)


def rotate_order(triangle, rng):
    shift = rng.randrange(3)
    triangle = list(triangle[shift:]) + list(triangle[:shift])
    if rng.random() < 0.5:
        triangle = [triangle[0], triangle[2], triangle[1]]
    return triangle


def random_point(rng, low, high):
    return tuple(rng.randint(low, high) for _ in range(3))


def random_triangle(rng, low, high):
    return [random_point(rng, low, high) for _ in range(3)]


# Permutation branches

def line_structured(rng):
    # Put an edge or a vertex of each triangle on the x axis, which makes the rare
    # branches with two zero distances common.
    def triangle():
        count = rng.choice((1, 2, 2))
        points = [(rng.randint(-3, 3), 0, 0) for _ in range(count)]
        while len(points) < 3:
            points.append((rng.randint(-3, 3), rng.randint(-2, 2), rng.randint(-2, 2)))
        rng.shuffle(points)
        return points
    return triangle(), triangle()


def branch_cases(rng):
    found = {}
    for trial in range(400000):
        if trial % 4 == 3:
            robot, obstacle = line_structured(rng)
        else:
            span = (1, 2, 3)[trial % 3]
            robot = random_triangle(rng, -span, span)
            obstacle = random_triangle(rng, -span, span)
        result = pair_test(robot, obstacle)
        if result.cls != CLASS_FULL:
            continue
        key = (result.robot_branch, result.obstacle_branch, result.hit)
        bucket = found.setdefault(key, [])
        if len(bucket) < BRANCH_SAMPLES:
            bucket.append((robot, obstacle))
        if len(found) == 288 and all(len(b) == BRANCH_SAMPLES for b in found.values()):
            break

    cases = []
    for key in sorted(found):
        for robot, obstacle in found[key]:
            cases.append(Case("branch", robot, obstacle))

        # Scale one sample to wide coordinates, which keeps every sign
        robot, obstacle = found[key][0]
        offset = random_point(rng, -4000, 4000)
        robot = [add(scale(p, BRANCH_SCALE), offset) for p in robot]
        obstacle = [add(scale(p, BRANCH_SCALE), offset) for p in obstacle]
        if in_range(robot) and in_range(obstacle):
            cases.append(Case("branch", robot, obstacle))
    return cases


# Vertices on the other plane

def plane_point(triangle, a, b):
    p, q, r = triangle
    return add(r, add(scale(sub(p, r), a), scale(sub(q, r), b)))


def on_plane_cases(rng, count):
    cases = []
    while len(cases) < count:
        base = random_triangle(rng, -200, 200)
        if cross(sub(base[0], base[2]), sub(base[1], base[2])) == (0, 0, 0):
            continue
        on_count = rng.choice((1, 1, 2))
        points = [plane_point(base, rng.randint(-2, 3), rng.randint(-2, 3)) for _ in range(on_count)]
        while len(points) < 3:
            points.append(add(base[rng.randrange(3)], random_point(rng, -300, 300)))
        rng.shuffle(points)
        if not in_range(points):
            continue
        case = Case("on_plane", points, base) if rng.random() < 0.5 else Case("on_plane", base, points)

        # Keep a fifth of the rejections, so most pairs reach the permutation
        if case.result.full or rng.random() < 0.2:
            cases.append(case)
    return cases


# Shared vertices and edges

def shared_cases(rng, count):
    cases = []
    kinds = ("vertex", "edge", "vertex_on_edge", "edge_crossing")
    while len(cases) < count:
        kind = kinds[len(cases) % len(kinds)]
        first = random_triangle(rng, -300, 300)
        second = random_triangle(rng, -300, 300)
        if kind == "vertex":
            second[0] = first[rng.randrange(3)]
        elif kind == "edge":
            i = rng.randrange(3)
            second[0] = first[i]
            second[1] = first[(i + 1) % 3]
        elif kind == "vertex_on_edge":
            # Place a lattice point of the edge a + 4d as the vertex
            direction = random_point(rng, -60, 60)
            first[1] = add(first[0], scale(direction, 4))
            second[0] = add(first[0], scale(direction, rng.randint(1, 3)))
        else:
            # Cross two edges at a lattice point
            i = rng.randrange(3)
            a = first[i]
            middle = tuple((x + y) // 2 for x, y in zip(a, first[(i + 1) % 3]))
            direction = random_point(rng, -50, 50)
            second[0] = add(middle, direction)
            second[1] = sub(middle, direction)
            first[(i + 1) % 3] = add(middle, sub(middle, a))
        second = rotate_order(second, rng)
        first = rotate_order(first, rng)
        if not (in_range(first) and in_range(second)):
            continue
        if rng.random() < 0.5:
            first, second = second, first
        cases.append(Case("shared", first, second))
    return cases


# Coplanar pairs

PLANE_BASES = (
    ((1, 0, 0), (0, 1, 0)),
    ((0, 1, 0), (0, 0, 1)),
    ((0, 0, 1), (1, 0, 0)),
    ((2, 0, 1), (0, 2, 1)),
    ((1, 0, 3), (0, 1, -2)),
    ((3, 1, 0), (0, 2, 5)),
    ((1, -1, 0), (0, 0, 1)),
    ((1, 0, -1), (0, 1, 0)),
    ((0, 1, -1), (1, 0, 0)),
    ((1, -1, 0), (0, 1, -1)),
    ((1, -1, 0), (1, 1, -4)),
    ((1, 1, 0), (0, 1, 1)),
    ((2, -1, 1), (1, 1, -1)),
)

COPLANAR_SHAPES = (
    # contained
    (((0, 0), (12, 0), (0, 12)), ((2, 2), (5, 2), (2, 5))),
    # disjoint
    (((0, 0), (4, 0), (0, 4)), ((5, 5), (9, 5), (5, 9))),
    # disjoint with a separating edge line only
    (((0, 0), (4, 0), (0, 4)), ((3, 3), (8, 1), (1, 8))),
    # overlapping
    (((0, 0), (6, 0), (0, 6)), ((2, 2), (8, 2), (2, 8))),
    # shared edge
    (((0, 0), (6, 0), (0, 6)), ((6, 0), (0, 6), (6, 6))),
    # part of an edge shared
    (((0, 0), (6, 0), (0, 6)), ((2, 0), (9, 0), (5, -4))),
    # vertex on an edge
    (((0, 0), (6, 0), (0, 6)), ((3, 3), (9, 3), (3, 9))),
    # vertex on a vertex
    (((0, 0), (6, 0), (0, 6)), ((6, 0), (9, 1), (8, 4))),
    # collinear edges apart
    (((0, 0), (4, 0), (0, 4)), ((5, 0), (9, 0), (7, -3))),
    # star crossing with no vertex inside
    (((0, 0), (12, 0), (6, 9)), ((0, 6), (12, 6), (6, -3))),
    # identical
    (((0, 0), (6, 0), (0, 6)), ((0, 0), (6, 0), (0, 6))),
)


def coplanar_cases(rng, count):
    cases = []
    index = 0
    while len(cases) < count:
        u, v = PLANE_BASES[index % len(PLANE_BASES)]
        shape = index // len(PLANE_BASES)
        index += 1
        if shape < len(COPLANAR_SHAPES):
            first, second = COPLANAR_SHAPES[shape]
        else:
            first = [(rng.randint(-4, 6), rng.randint(-4, 6)) for _ in range(3)]
            second = [(rng.randint(-4, 6), rng.randint(-4, 6)) for _ in range(3)]
        factor = rng.choice((1, 1, 7, 300))
        origin = random_point(rng, -2000, 2000)

        def lift(point):
            return add(origin, add(scale(u, point[0] * factor), scale(v, point[1] * factor)))

        first = rotate_order([lift(p) for p in first], rng)
        second = rotate_order([lift(p) for p in second], rng)
        if rng.random() < 0.5:
            first, second = second, first
        if in_range(first) and in_range(second):
            cases.append(Case("coplanar", first, second))
    return cases


# Degenerate triangles

def degenerate_triangle(rng):
    kind = rng.randrange(5)
    a = random_point(rng, -500, 500)
    if kind == 0:
        return [a, a, a]
    if kind == 1:
        b = random_point(rng, -500, 500)
        return rotate_order([a, a, b], rng)
    direction = random_point(rng, -40, 40)
    steps = rng.sample(range(-6, 7), 3)
    if kind == 4:
        # Extend to the coordinate limits
        a = (COORD_MIN, COORD_MIN, COORD_MIN)
        direction = (1, 1, 1)
        steps = [0, 32767 + 32768, rng.randint(1, 65534)]
    return [add(a, scale(direction, s)) for s in steps]


def degenerate_cases(rng, count):
    cases = []
    while len(cases) < count:
        role = len(cases) % 3
        degenerate = degenerate_triangle(rng)
        if role == 2:
            other = degenerate_triangle(rng)
        else:
            # Put the other triangle across the degenerate one
            centre = degenerate[rng.randrange(3)]
            other = [add(centre, random_point(rng, -300, 300)) for _ in range(3)]
        if not (in_range(degenerate) and in_range(other)):
            continue
        if role == 1:
            cases.append(Case("degenerate", other, degenerate))
        else:
            cases.append(Case("degenerate", degenerate, other))
    return cases


# Extreme coordinates

EXTREMES = (COORD_MIN, COORD_MAX)


def extreme_cases(rng, count):
    cases = []

    # Cover both limits in every component of every vertex
    for limit in EXTREMES:
        for other in EXTREMES:
            robot = [(limit, limit, other), (limit, other, limit), (other, limit, limit)]
            obstacle = [(other, other, limit), (other, limit, other), (limit, other, other)]
            cases.append(Case("extreme", robot, obstacle))
            cases.append(Case("extreme", obstacle, robot))

    # Lay coplanar pairs on the faces of the coordinate cube
    for axis in range(3):
        for limit in EXTREMES:
            corners = []
            for a in EXTREMES:
                for b in EXTREMES:
                    point = [a, b]
                    point.insert(axis, limit)
                    corners.append(tuple(point))
            middle = [0, 0]
            middle.insert(axis, limit)
            cases.append(Case("extreme", corners[:3], corners[1:]))
            cases.append(Case("extreme", [corners[0], corners[3], corners[1]], [corners[2], tuple(middle), corners[3]]))

    while len(cases) < count:
        kind = len(cases) % 3
        if kind == 0:
            robot = [tuple(rng.choice(EXTREMES) for _ in range(3)) for _ in range(3)]
            obstacle = [tuple(rng.choice(EXTREMES) for _ in range(3)) for _ in range(3)]
        elif kind == 1:
            robot = [tuple(rng.choice(EXTREMES) if rng.random() < 0.6 else rng.randint(COORD_MIN, COORD_MAX)
                           for _ in range(3)) for _ in range(3)]
            obstacle = [tuple(rng.choice(EXTREMES) if rng.random() < 0.6 else rng.randint(COORD_MIN, COORD_MAX)
                              for _ in range(3)) for _ in range(3)]
        else:
            # Large crossing triangles through a common region
            robot = [tuple(rng.choice((COORD_MIN, COORD_MAX, rng.randint(-100, 100))) for _ in range(3))
                     for _ in range(3)]
            obstacle = [tuple(-c if c != COORD_MIN else COORD_MAX for c in p) for p in robot]
            obstacle = rotate_order(obstacle, rng)
        cases.append(Case("extreme", robot, obstacle))
    return cases


# Random pairs

def random_cases(rng, count):
    cases = []
    while len(cases) < count:
        kind = len(cases) % 4
        if kind == 0:
            robot = random_triangle(rng, COORD_MIN, COORD_MAX)
            obstacle = random_triangle(rng, COORD_MIN, COORD_MAX)
        elif kind == 3:
            robot = random_triangle(rng, -3, 3)
            obstacle = random_triangle(rng, -3, 3)
        else:
            size = rng.choice((50, 1000, 12000))
            centre = random_point(rng, -16000, 16000)
            robot = [add(centre, random_point(rng, -size, size)) for _ in range(3)]
            near = add(centre, random_point(rng, -size // 2, size // 2))
            obstacle = [add(near, random_point(rng, -size, size)) for _ in range(3)]
            if not (in_range(robot) and in_range(obstacle)):
                continue
        cases.append(Case("random", robot, obstacle))
    return cases


def generate():
    rng = random.Random(SEED)
    cases = branch_cases(rng)
    cases += on_plane_cases(rng, 200)
    cases += shared_cases(rng, 200)
    cases += coplanar_cases(rng, 13 * 40)
    cases += degenerate_cases(rng, 150)
    cases += extreme_cases(rng, 300)
    cases += random_cases(rng, TOTAL_PAIRS - len(cases))
    return cases
