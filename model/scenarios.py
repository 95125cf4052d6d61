# Top scenarios

import random
from collections import Counter
from math import gcd

from . import tile_cases
from .formats import (KIND_BARRIER, KIND_FILL, KIND_PAIR, fill_pose, fill_triangle, fill_vertex, pack_pair)
from .pair_test import CLASS_COPLANAR, CLASS_DEGENERATE, CLASS_FULL, CLASS_REJECT, cross, dot, pair_test, sub
from .pair_test import coplanar_overlap, orient
from .transform import COORD_MAX, COORD_MIN, FRACTION_BITS, HALF, IDENTITY_ROTATION, round_q14, row_accumulator
from .unit import NarrowPhase

WORKLOAD_QUERIES = 640
WORKLOAD_QUERY_PAIRS = 16
WORKLOAD_RUN = 4
SATURATE_PAIRS = 8193
SUSTAIN_ROBOTS = 32
SUSTAIN_FIRST_TRIANGLE = 200
SUSTAIN_QUERIES = 832
SUSTAIN_GROUP = 2
SUSTAIN_RECENT = 8


class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.unit = NarrowPhase()
        self.verdicts = None
        self.next_query = 1
        self.classes = Counter()
        self.hit_pairs = 0
        self.ties = Counter()
        self.tie_vertices = {}
        self.saturated = 0

    # Commands

    def fill(self, word):
        self.unit.fill(word)
        self.commands.append((KIND_FILL, word))

    def pose(self, rotation, translation, link=0):
        for word in fill_pose(rotation, translation, link):
            self.fill(word)

    def vertex(self, index, local):
        for k in range(3):
            acc = row_accumulator(self.unit.rotation[k], self.unit.translation[k], local)
            if abs(acc) % (1 << FRACTION_BITS) == HALF:
                self.ties["positive" if acc > 0 else "negative"] += 1
                self.tie_vertices[index] = (k, 1 if acc > 0 else -1)
            if not COORD_MIN <= round_q14(acc) <= COORD_MAX:
                self.saturated += 1
        self.fill(fill_vertex(index, local))

    def triangle(self, index, vertex_indices):
        self.fill(fill_triangle(index, vertex_indices))

    def pair(self, query, robot_index, obstacle, last):
        word = pack_pair(query, robot_index, last, obstacle)
        result = self.unit.pair(word)
        self.commands.append((KIND_PAIR, word))
        self.classes[result.cls] += 1
        self.hit_pairs += int(result.hit)
        return result

    def barrier(self):
        self.unit.barrier()
        self.commands.append((KIND_BARRIER, 0))

    def query(self, pairs, query=None, last=True):
        if query is None:
            query = self.take_id()
        for i, (robot_index, obstacle) in enumerate(pairs):
            self.pair(query, robot_index, obstacle, last and i == len(pairs) - 1)
        return query

    def take_id(self):
        query = self.next_query
        self.next_query = (self.next_query + 1) % 8192
        return query

    def finish(self):
        self.verdicts = self.unit.finish()
        return self

    def robot(self, index):
        return self.unit.robot_triangle(index)[0]

    # Obstacles

    def obstacle(self, robot_index, kind):
        return make_obstacle(self.rng, self.robot(robot_index), kind)


def in_range(triangle):
    return all(COORD_MIN <= c <= COORD_MAX for p in triangle for c in p)


def extent(triangle):
    return max(max(p[k] for p in triangle) - min(p[k] for p in triangle) for k in range(3))


def centroid(triangle):
    return tuple(sum(p[k] for p in triangle) // 3 for k in range(3))


def gcd_reduce(vector):
    divisor = gcd(gcd(abs(vector[0]), abs(vector[1])), abs(vector[2])) or 1
    return tuple(c // divisor for c in vector)


def near_triangle(rng, robot, spread):
    centre = centroid(robot)
    size = max(extent(robot), 4)
    return [tuple(centre[k] + rng.randint(-size * spread, size * spread) // 2 for k in range(3)) for _ in range(3)]


def coplanar_triangle(rng, robot):
    u = gcd_reduce(sub(robot[1], robot[0]))
    v = gcd_reduce(sub(robot[2], robot[0]))
    span = max(2, min(12, 3 * extent(robot) // max(1, extent((u, v, (0, 0, 0))))))
    return [tuple(robot[0][k] + s * u[k] + t * v[k] for k in range(3))
            for s, t in ((rng.randint(-span, span), rng.randint(-span, span)) for _ in range(3))]


def degenerate_triangle(rng, robot):
    centre = centroid(robot)
    direction = tuple(rng.randint(-40, 40) for _ in range(3))
    if rng.random() < 0.4:
        other = tuple(c + d for c, d in zip(centre, direction))
        return rotate([centre, centre, other], rng.randrange(3))
    return [tuple(c + s * d for c, d in zip(centre, direction)) for s in rng.sample(range(-5, 6), 3)]


def rotate(items, shift):
    return list(items[shift:]) + list(items[:shift])


def planes_cross(robot, obstacle):
    # Require vertices strictly on both sides of each plane
    def straddles(triangle, other):
        normal = cross(sub(other[0], other[2]), sub(other[1], other[2]))
        distances = [dot(sub(p, other[2]), normal) for p in triangle]
        return min(distances) < 0 < max(distances)
    return straddles(robot, obstacle) and straddles(obstacle, robot)


OBSTACLE_KINDS = {
    "reject": lambda r: r.cls == CLASS_REJECT,
    "miss": lambda r: r.cls == CLASS_FULL and not r.hit,
    "crossing_miss": lambda r: r.cls == CLASS_FULL and not r.hit,
    "hit": lambda r: r.cls == CLASS_FULL and r.hit,
    "coplanar_hit": lambda r: r.cls == CLASS_COPLANAR and r.hit,
    "coplanar_miss": lambda r: r.cls == CLASS_COPLANAR and not r.hit,
    "degenerate": lambda r: r.cls == CLASS_DEGENERATE,
}


def make_obstacle(rng, robot, kind):
    accept = OBSTACLE_KINDS[kind]
    for _ in range(20000):
        if kind.startswith("coplanar"):
            obstacle = coplanar_triangle(rng, robot)
        elif kind == "degenerate":
            obstacle = degenerate_triangle(rng, robot)
        else:
            obstacle = near_triangle(rng, robot, 4 if kind == "reject" else 2)
        if in_range(obstacle) and accept(pair_test(robot, obstacle)):
            if kind != "crossing_miss" or planes_cross(robot, obstacle):
                return obstacle
    raise RuntimeError("no %s obstacle found for %s" % (kind, robot))


def probe_obstacle(rng, robot, corner, row, sign):
    # Touch the robot triangle at one corner only, so that rounding the tie toward
    # zero (the corner one unit nearer zero in that row) turns the hit into a miss
    moved = list(robot[corner])
    moved[row] -= sign
    wrong = list(robot)
    wrong[corner] = tuple(moved)
    apex = robot[corner]
    for _ in range(5000):
        obstacle = [apex] + [tuple(c + rng.randint(-400, 400) for c in apex) for _ in range(2)]
        if not in_range(obstacle):
            continue
        if pair_test(robot, obstacle).hit and not pair_test(wrong, obstacle).hit:
            return rotate(obstacle, rng.randrange(3))
    return None


# Poses

def quaternion_rotation(a, b, c, d):
    # Round the exact rotation of an integer quaternion to Q1.14, ties away from zero
    norm = a * a + b * b + c * c + d * d
    numerators = (
        (a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)),
        (2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)),
        (2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d),
    )

    def entry(numerator):
        magnitude = (2 * abs(numerator) * (1 << FRACTION_BITS) + norm) // (2 * norm)
        return min(magnitude, 0x7FFF) if numerator >= 0 else -magnitude

    return tuple(tuple(entry(n) for n in row) for row in numerators)


AXIS_ROTATIONS = (
    ((0x4000, 0, 0), (0, 0x4000, 0), (0, 0, 0x4000)),
    ((0, -0x4000, 0), (0x4000, 0, 0), (0, 0, 0x4000)),
    ((-0x4000, 0, 0), (0, 0, 0x4000), (0, 0x4000, 0)),
)

QUATERNIONS = ((5, 1, 2, 3), (3, -1, 1, 0), (7, 2, -3, 1), (1, 1, 1, 1), (4, 0, 0, 3), (9, 4, 1, -2))


def tie_vertex(rng, rotation, translation, row, target):
    # Solve row . v = 2^13 mod 2^14 for one odd entry, which puts row k exactly on a rounding tie
    entries = rotation[row]
    odd = [i for i in range(3) if entries[i] % 2]
    if not odd:
        return None
    i = rng.choice(odd)
    vertex = [rng.randint(-target, target) for _ in range(3)]
    vertex[i] = 0
    rest = row_accumulator(entries, 0, vertex)
    inverse = pow(entries[i] % (1 << FRACTION_BITS), -1, 1 << FRACTION_BITS)
    base = ((HALF - rest) * inverse) % (1 << FRACTION_BITS)
    choices = [base + m * (1 << FRACTION_BITS) for m in (-2, -1, 0, 1)]
    vertex[i] = min(choices, key=lambda x: abs(x - rng.randint(-target, target)))
    assert row_accumulator(entries, translation[row], vertex) % (1 << FRACTION_BITS) == HALF
    return tuple(vertex)


# Mesh

class Link:
    def __init__(self, rotation, translation, first_vertex, first_triangle):
        self.rotation = rotation
        self.translation = translation
        self.triangles = []
        self.first_vertex = first_vertex
        self.first_triangle = first_triangle


def fill_link(scenario, link, number, local_vertices, faces):
    scenario.pose(link.rotation, link.translation, number)
    for i, local in enumerate(local_vertices):
        scenario.vertex(link.first_vertex + i, local)
    for i, face in enumerate(faces):
        scenario.triangle(link.first_triangle + i, tuple(link.first_vertex + v for v in face))
        link.triangles.append(link.first_triangle + i)


def box_mesh(rng, half):
    # Jitter a box of 8 corners and 12 faces, so no two faces are coplanar
    corners = []
    for x in (-1, 1):
        for y in (-1, 1):
            for z in (-1, 1):
                corners.append(tuple(c * h + rng.randint(-h // 8, h // 8) for c, h in zip((x, y, z), half)))
    faces = ((0, 1, 3), (0, 3, 2), (4, 6, 7), (4, 7, 5), (0, 4, 5), (0, 5, 1),
             (2, 3, 7), (2, 7, 6), (0, 2, 6), (0, 6, 4), (1, 5, 7), (1, 7, 3))
    return corners, faces


def fan_mesh(rng, count, radius):
    # Join random points to a hub in a fan
    points = [(0, 0, rng.randint(-radius // 4, radius // 4))]
    for _ in range(count):
        points.append(tuple(rng.randint(-radius, radius) for _ in range(3)))
    faces = [(0, i, i + 1) for i in range(1, count)]
    return points, faces


def standard_mesh(scenario, links):
    rng = scenario.rng
    result = []
    for number in range(links):
        rotation = quaternion_rotation(*QUATERNIONS[number % len(QUATERNIONS)]) if number % 3 else \
            AXIS_ROTATIONS[number % len(AXIS_ROTATIONS)]
        translation = tuple(rng.randint(-6000, 6000) for _ in range(3))
        link = Link(rotation, translation, 16 * number, 16 * number)
        if number % 2:
            local, faces = fan_mesh(rng, 12, 1500)
        else:
            local, faces = box_mesh(rng, (1200, 700, 400))
        fill_link(scenario, link, number, local, faces)
        result.append(link)
    return result


# Workload

def workload():
    scenario = Scenario("workload", 0x776F726B)
    links = standard_mesh(scenario, 6)
    rng = scenario.rng
    for _ in range(WORKLOAD_QUERIES):
        link = rng.choice(links)
        pairs = []
        for _ in range(WORKLOAD_QUERY_PAIRS // WORKLOAD_RUN):
            robot_index = rng.choice(link.triangles)
            for _ in range(WORKLOAD_RUN):
                pairs.append((robot_index, scenario.obstacle(robot_index, "crossing_miss")))
        scenario.query(pairs)
    return scenario.finish()


# Sustained rate

def sustain_entry(i, k):
    # Vertex k of robot triangle i, in bank (i + k) mod 4
    return 4 * (4 * i + k) + (i + k) % 4


def vertex_obstacle(rng, robot, corner):
    # Small triangle at one robot vertex that crosses both planes and misses
    apex = robot[corner]
    for _ in range(20000):
        obstacle = [tuple(c + rng.randint(-300, 300) for c in apex) for _ in range(3)]
        if not in_range(obstacle) or not planes_cross(robot, obstacle):
            continue
        result = pair_test(robot, obstacle)
        if result.cls == CLASS_FULL and not result.hit:
            return obstacle
    raise RuntimeError("no miss found at vertex %d of %s" % (corner, robot))


def sustain():
    scenario = Scenario("sustain", 0x73757374)
    rng = scenario.rng

    # Robot triangles, each vertex in its own bank
    for i in range(SUSTAIN_ROBOTS):
        centre = [rng.randint(-20000, 20000) for _ in range(3)]
        while True:
            corners = [tuple(c + rng.randint(-3000, 3000) for c in centre) for _ in range(3)]
            edges = [sub(corners[(k + 1) % 3], corners[k]) for k in range(3)]
            normal = cross(edges[0], edges[1])
            if min(max(abs(c) for c in edge) for edge in edges) > 1000 and max(abs(c) for c in normal) > 1000000:
                break
        for k in range(3):
            scenario.vertex(sustain_entry(i, k), corners[k])
        scenario.triangle(SUSTAIN_FIRST_TRIANGLE + i, tuple(sustain_entry(i, k) for k in range(3)))

    # Groups on a triangle that is none of the last eight used
    recent = []
    pairs = []
    while len(pairs) < SUSTAIN_QUERIES * WORKLOAD_QUERY_PAIRS:
        robot_index = rng.choice([SUSTAIN_FIRST_TRIANGLE + i for i in range(SUSTAIN_ROBOTS)
                                  if SUSTAIN_FIRST_TRIANGLE + i not in recent])
        recent = ([robot_index] + recent)[:SUSTAIN_RECENT]
        robot = scenario.robot(robot_index)
        for _ in range(SUSTAIN_GROUP):
            pairs.append((robot_index, vertex_obstacle(rng, robot, rng.randrange(3))))
    for q in range(SUSTAIN_QUERIES):
        scenario.query(pairs[q * WORKLOAD_QUERY_PAIRS:(q + 1) * WORKLOAD_QUERY_PAIRS])
    return scenario.finish()


# Kill

def kill():
    scenario = Scenario("kill", 0x6B696C6C)
    links = standard_mesh(scenario, 3)
    rng = scenario.rng
    triangles = [t for link in links for t in link.triangles]

    def pairs_with(count, hits, miss_kind="miss"):
        robot_index = rng.choice(triangles)
        pairs = []
        for i in range(count):
            if i % 3 == 0:
                robot_index = rng.choice(triangles)
            kind = (rng.choice(("hit", "hit", "coplanar_hit")) if i in hits else miss_kind)
            pairs.append((robot_index, scenario.obstacle(robot_index, kind)))
        return pairs

    # Hit on the first pair, one to several pairs
    for count in (1, 2, 3, 5, 8, 1, 1, 1, 1, 4, 4, 4, 4):
        scenario.query(pairs_with(count, {0}))
    scenario.query(pairs_with(6, set()))
    scenario.barrier()

    # Hit on a later pair
    scenario.next_query = 5
    for count in (2, 3, 5, 9, 16):
        for position in sorted({1, count // 2, count - 2} - {0}):
            scenario.query(pairs_with(count, {position}))
        scenario.query(pairs_with(count, set(), "reject"))
    scenario.barrier()

    # Several hitting pairs
    scenario.next_query = 5
    for count in (2, 4, 6, 12, 30):
        hits = set(rng.sample(range(count), max(2, count // 3)))
        scenario.query(pairs_with(count, hits))
        scenario.query(pairs_with(count, set()))
    scenario.barrier()

    # Kill on the last pair
    scenario.next_query = 5
    for count in (1, 2, 3, 4, 7, 12):
        scenario.query(pairs_with(count, {count - 1}))
    scenario.barrier()

    # Queries ended by the next ID
    scenario.next_query = 5
    for count, hits in ((3, {0}), (2, set()), (4, {2}), (1, {0}), (5, set()), (3, {2}), (6, {1, 4}), (2, set())):
        scenario.query(pairs_with(count, hits), last=False)
    scenario.query(pairs_with(2, set()))
    scenario.barrier()

    # Long tails behind an early hit
    scenario.next_query = 5
    for count in (20, 40):
        scenario.query(pairs_with(count, {0}))
        scenario.query(pairs_with(count, {1}), last=False)
    scenario.query(pairs_with(3, set()))

    # Timed hits: a miss on the same robot triangle fills the cache, then single-pair hits on an idle unit.
    # Coplanar hits go first in a group of four, so that the first hits land within two cycles.
    for kinds in TIMED_GROUPS:
        robot_index = rng.choice(triangles)
        scenario.barrier()
        scenario.query([(robot_index, scenario.obstacle(robot_index, "miss"))])
        scenario.barrier()
        for kind in kinds:
            scenario.query([(robot_index, scenario.obstacle(robot_index, kind))])
    return scenario.finish()


TIMED_GROUPS = (
    ("hit",), ("coplanar_hit",), ("hit",), ("coplanar_hit",), ("hit",), ("coplanar_hit",),
    ("coplanar_hit", "coplanar_hit", "hit", "hit"),
    ("coplanar_hit", "hit", "hit", "hit"),
    ("coplanar_hit", "coplanar_hit", "coplanar_hit", "hit"),
)


# Mixed

MISS_KINDS = ("reject", "reject", "miss", "miss", "miss", "coplanar_miss", "degenerate")
HIT_KINDS = ("hit", "hit", "coplanar_hit")


def random_pose_fill(scenario, first_vertex, first_triangle, vertex_count, triangle_count, number):
    rng = scenario.rng
    if rng.random() < 0.3:
        rotation = AXIS_ROTATIONS[rng.randrange(len(AXIS_ROTATIONS))]
    else:
        quaternion = (0, 0, 0, 0)
        while not any(quaternion):
            quaternion = tuple(rng.randint(-9, 9) for _ in range(4))
        rotation = quaternion_rotation(*quaternion)
    translation = tuple(rng.randint(-8000, 8000) for _ in range(3))
    scenario.pose(rotation, translation, number)
    for i in range(vertex_count):
        # Mix in no-operation and reserved words
        if i % 7 == 6:
            opcode = rng.choice((0x0, 0x4, 0x9, 0xF))
            scenario.fill((opcode << 60) | rng.getrandbits(60))
        vertex = None
        if i % 3 == 0:
            vertex = tie_vertex(rng, rotation, translation, rng.randrange(3), 3000)
        if vertex is None:
            vertex = tuple(rng.randint(-3000, 3000) for _ in range(3))
        scenario.vertex(first_vertex + i, vertex)
    for i in range(triangle_count):
        scenario.triangle(first_triangle + i,
                          tuple(first_vertex + v for v in rng.sample(range(vertex_count), 3)))
    return list(range(first_triangle, first_triangle + triangle_count))


def mixed():
    scenario = Scenario("mixed", 0x6D697864)
    rng = scenario.rng
    triangles = []
    for number in range(4):
        triangles += random_pose_fill(scenario, 24 * number, 16 * number, 24, 16, number)

    # Probe every rounding tie through a touching pair
    probes = 0
    for index in triangles:
        robot = scenario.robot(index)
        if not pair_ok(robot):
            continue
        for corner, vertex_index in enumerate(scenario.unit.triangles[index]):
            if vertex_index in scenario.tie_vertices:
                row, sign = scenario.tie_vertices[vertex_index]
                obstacle = probe_obstacle(rng, robot, corner, row, sign)
                if obstacle is not None:
                    scenario.query([(index, obstacle)], query=1000 + probes)
                    probes += 1
    scenario.barrier()

    def random_query(query=None, last=True):
        count = rng.randint(1, 40)
        hit_rate = rng.choice((0.0, 0.0, 0.02, 0.1, 0.3))
        pairs = []
        robot_index = rng.choice(triangles)
        for _ in range(count):
            if rng.random() < 0.3:
                robot_index = rng.choice(triangles)
            kind = rng.choice(HIT_KINDS) if rng.random() < hit_rate else rng.choice(MISS_KINDS)
            pairs.append((robot_index, scenario.obstacle(robot_index, kind)))
        return scenario.query(pairs, query, last)

    # Random queries with random IDs
    used = set()

    def fresh_id():
        query = rng.randrange(8192)
        while query in used or query in (5, 6, 7):
            query = rng.randrange(8192)
        used.add(query)
        return query

    for group in range(6):
        for _ in range(rng.randint(10, 20)):
            random_query(fresh_id(), last=rng.random() < 0.8)
        scenario.query([(triangles[0], scenario.obstacle(triangles[0], "miss"))], query=fresh_id())

        # Write new entries without a barrier
        if group == 2:
            triangles += random_pose_fill(scenario, 1012, 1016, 12, 8, 9)
        scenario.barrier()
        used.clear()

        # Rewrite a whole link after the barrier
        if group == 3:
            random_pose_fill(scenario, 0, 0, 24, 16, 0)

    # Reuse IDs 5, 6, 5 across a barrier
    random_query(5)
    random_query(6)
    scenario.barrier()
    random_query(5)
    random_query(7, last=False)
    random_query(6)
    return scenario.finish()


# Rewrite

def telling_obstacle(scenario, robot_index, old_robot, new_hit):
    # Find an obstacle whose outcome differs between the old and the new triangle
    new_robot = scenario.robot(robot_index)
    source, other = (new_robot, old_robot) if new_hit else (old_robot, new_robot)
    for _ in range(200):
        obstacle = make_obstacle(scenario.rng, source, "hit")
        result = pair_test(other, obstacle)
        if not result.hit:
            return obstacle
    raise RuntimeError("no obstacle tells the rewrite apart")


def rewrite():
    scenario = Scenario("rewrite", 0x72777274)
    rng = scenario.rng
    links = standard_mesh(scenario, 2)
    target = links[0].triangles[3]
    neighbour = links[0].triangles[5]
    spare_vertices = (500, 501, 502)

    for round_number in range(6):
        old_robot = scenario.robot(target)

        # Query the robot triangle, then fence
        scenario.query([(target, scenario.obstacle(target, "miss")), (neighbour, scenario.obstacle(neighbour, "miss")),
                        (target, scenario.obstacle(target, "miss"))])
        scenario.query([(target, scenario.obstacle(target, "hit"))])
        scenario.barrier()

        # Rewrite the index triple or the vertices
        vertex_indices = scenario.unit.triangles[target]
        if round_number % 3 == 2:
            for index in spare_vertices:
                scenario.vertex(index, tuple(rng.randint(-900, 900) for _ in range(3)))
            scenario.triangle(target, spare_vertices if vertex_indices != spare_vertices else (2, 0, 1))
        else:
            rotation = quaternion_rotation(*QUATERNIONS[round_number % len(QUATERNIONS)])
            shift = tuple(rng.randint(-3000, 3000) for _ in range(3))
            scenario.pose(rotation, shift, 0)
            for index in vertex_indices:
                scenario.vertex(index, tuple(rng.randint(-1500, 1500) for _ in range(3)))
        assert scenario.robot(target) != old_robot

        # Rewrite the pose alone, which changes no stored vertex
        if round_number == 1:
            scenario.pose(AXIS_ROTATIONS[1], (1, 2, 3), 7)

        # Test the rewritten triangle at once
        scenario.query([(target, telling_obstacle(scenario, target, old_robot, False))])
        scenario.query([(target, telling_obstacle(scenario, target, old_robot, True))])
        scenario.query([(neighbour, scenario.obstacle(neighbour, "miss")),
                        (target, telling_obstacle(scenario, target, old_robot, False)),
                        (target, scenario.obstacle(target, "miss"))])
        scenario.barrier()
    return scenario.finish()


# Extreme

def extreme():
    scenario = Scenario("extreme", 0x6578746D)
    rng = scenario.rng

    # Saturate on both sides with a scaled rotation
    doubled = ((0x7FFF, 0, 0), (0, 0x7FFF, 0), (0, 0, -0x8000))
    scenario.pose(doubled, (0, 0, 0), 1)
    local_vertices = [(32767, -32768, 32767), (-32768, 32767, -32768), (20000, 20000, 20000), (30000, -5, 17000),
                      (16384, -16384, 0), (-16385, 16385, 1), (100, 200, 300), (-300, 50, 16383)]
    for i, local in enumerate(local_vertices):
        scenario.vertex(i, local)

    # Hit the limits exactly through the translation
    identity = AXIS_ROTATIONS[0]
    scenario.pose(identity, (32767, -32768, 32767), 2)
    for i, local in enumerate([(0, 0, 0), (1, -1, 1), (-65, 65, -32768), (-20000, 100, -100)]):
        scenario.vertex(8 + i, local)
    half = ((0x2000, 0, 0), (0, 0x2000, 0), (0, 0, 0x2000))
    scenario.pose(half, (-32767, 32767, 0), 3)
    for i, local in enumerate([(-1, 1, 1), (-3, -3, -1), (32767, -32768, 32767), (-32768, 32767, -32768)]):
        scenario.vertex(12 + i, local)
    scenario.pose(identity, (0, 0, 0), 4)
    for i, local in enumerate([(-32768, -32768, -32768), (32767, -32768, -32768), (-32768, 32767, -32768),
                               (-32768, -32768, 32767), (32767, 32767, 32767), (0, 0, 0),
                               (32767, 32767, -32768), (-32768, 32767, 32767)]):
        scenario.vertex(16 + i, local)

    # Robot triangles, with degenerate ones among them
    triangles = {
        0: (16, 17, 18), 1: (17, 18, 19), 2: (20, 22, 23), 3: (16, 20, 21), 4: (0, 1, 2), 5: (3, 4, 5),
        6: (8, 9, 10), 7: (12, 13, 14), 8: (8, 14, 15), 9: (2, 6, 7),
        10: (16, 16, 17), 11: (16, 21, 20), 12: (0, 2, 8), 13: (5, 5, 5), 14: (18, 19, 22),
    }
    for index, vertex_indices in triangles.items():
        scenario.triangle(index, vertex_indices)

    # Saturate three distinct vertices onto one point
    scenario.pose(doubled, (32767, 32767, -32768), 5)
    for i, local in enumerate([(30000, 30000, 30000), (31000, 29000, 32000), (32767, 20000, 25000)]):
        scenario.vertex(1021 + i, local)
    scenario.triangle(1023, (1021, 1022, 1023))

    # Lay a robot triangle along the main diagonal
    scenario.pose(identity, (0, 0, 0), 6)
    for i, local in enumerate([(-32768, -32768, -32768), (-1, -1, -1), (32767, 32767, 32767)]):
        scenario.vertex(510 + i, local)
    scenario.triangle(512, (510, 511, 512))

    corners = [(x, y, z) for x in (COORD_MIN, COORD_MAX) for y in (COORD_MIN, COORD_MAX) for z in (COORD_MIN, COORD_MAX)]

    def extreme_obstacle():
        kind = rng.randrange(4)
        if kind == 0:
            return rng.sample(corners, 3)
        if kind == 1:
            return [tuple(rng.choice((COORD_MIN, COORD_MAX, rng.randint(COORD_MIN, COORD_MAX))) for _ in range(3))
                    for _ in range(3)]
        if kind == 2:
            point = rng.choice(corners)
            return [point, point, rng.choice(corners)]
        return [rng.choice(corners), (0, 0, 0), tuple(-c - 1 for c in rng.choice(corners))]

    for _ in range(60):
        count = rng.randint(1, 8)
        pairs = []
        for _ in range(count):
            robot_index = rng.choice(list(triangles) + [1023, 512])
            robot = scenario.robot(robot_index)
            if rng.random() < 0.6 or not pair_ok(robot):
                obstacle = extreme_obstacle()
            else:
                obstacle = make_obstacle(rng, robot, rng.choice(("miss", "hit", "coplanar_hit", "reject")))
            pairs.append((robot_index, obstacle))
        scenario.query(pairs)
    return scenario.finish()


def pair_ok(robot):
    return cross(sub(robot[1], robot[0]), sub(robot[2], robot[0])) != (0, 0, 0) and extent(robot) < 30000


# Short

def short():
    scenario = Scenario("short", 0x73687274)
    rng = scenario.rng
    links = standard_mesh(scenario, 4)
    triangles = [t for link in links for t in link.triangles]
    kinds = ("reject", "miss", "miss", "hit", "coplanar_hit", "coplanar_miss", "degenerate")

    # Start below the top ID, so the IDs wrap through 8191 and 0
    scenario.next_query = 8192 - 600
    for group in range(4):
        for _ in range(300):
            pairs = []
            for _ in range(rng.choice((1, 1, 2))):
                robot_index = rng.choice(triangles)
                pairs.append((robot_index, scenario.obstacle(robot_index, rng.choice(kinds))))
            scenario.query(pairs, last=rng.random() < 0.85)
        scenario.query([(triangles[0], scenario.obstacle(triangles[0], "miss"))])
        scenario.barrier()
    return scenario.finish()


# Counter saturation

def saturate():
    scenario = Scenario("saturate", 0x73617475)
    links = standard_mesh(scenario, 1)
    rng = scenario.rng
    triangles = links[0].triangles
    pool = {t: [scenario.obstacle(t, "miss") for _ in range(8)] for t in triangles}
    pairs = []
    for i in range(SATURATE_PAIRS):
        robot_index = triangles[(i // 4) % len(triangles)]
        pairs.append((robot_index, rng.choice(pool[robot_index])))
    scenario.query(pairs)
    scenario.query([(triangles[0], scenario.obstacle(triangles[0], "reject"))])
    return scenario.finish()


# Directed cases

SECOND_HITS = (("hit", 1, False), ("hit", 3, False), ("hit", 4, False), ("coplanar_hit", 1, False), ("hit", 6, True))
REUSE_ORDERS = ((("hit", "miss", "miss"), True), (("miss", "hit"), False), (("hit",), True))
HIDDEN_HITS = (("coplanar_hit", 3), ("coplanar_hit", 5), ("coplanar_hit", 6), ("coplanar_hit", 7), ("coplanar_hit", 8),
               ("coplanar_hit", 9), ("hit", 0), ("hit", 1))
SPARE_LEAD = 8
SPARE_VERTICES = 40


def directed():
    scenario = Scenario("directed", 0x64697263)
    rng = scenario.rng
    links = standard_mesh(scenario, 3)
    triangles = [t for link in links for t in link.triangles]
    scenario.next_query = 100

    def pairs_of(robot_index, kinds):
        return [(robot_index, scenario.obstacle(robot_index, kind)) for kind in kinds]

    def warm(robot_index):
        scenario.barrier()
        scenario.query(pairs_of(robot_index, ["miss"]))
        scenario.barrier()

    # Queries 7 to 10 fill the tracker and 11 waits at intake. Query 7 hits on its first pair and on a
    # second pair that finishes later on another tile, before or after the cancel reaches it.
    for second, offset, last_hit in SECOND_HITS:
        robot_index = rng.choice(triangles)
        warm(robot_index)
        kinds = ["miss"] * max(6, offset + 2)
        kinds[0] = "hit"
        kinds[offset] = second
        scenario.query(pairs_of(robot_index, kinds), query=7)
        for query in (8, 9, 10):
            scenario.query(pairs_of(robot_index, ["miss", "miss"]), query=query)
        scenario.query(pairs_of(robot_index, ["miss", "reject", "coplanar_miss", "hit" if last_hit else "miss"]), query=11)

    # Pairs wait at intake while a spare link streams in, because the fetch holds for lane writes,
    # and the source would rewrite their triangle next. The barrier holds the rewrite until their
    # verdict is accepted.
    for round_number in range(2):
        target = rng.choice(triangles)
        old_robot = scenario.robot(target)
        scenario.barrier()
        scenario.pose(AXIS_ROTATIONS[1], tuple(rng.randint(-3000, 3000) for _ in range(3)), 8)
        for i in range(SPARE_VERTICES):
            if i == SPARE_LEAD:
                scenario.query(pairs_of(target, ["miss"] * 4))
            scenario.vertex(900 + i, tuple(rng.randint(-900, 900) for _ in range(3)))
        scenario.barrier()
        if round_number == 0:
            rotation = quaternion_rotation(*QUATERNIONS[2])
            scenario.pose(rotation, tuple(rng.randint(-3000, 3000) for _ in range(3)), 0)
            for index in scenario.unit.triangles[target]:
                scenario.vertex(index, tuple(rng.randint(-1500, 1500) for _ in range(3)))
        else:
            for i in range(3):
                scenario.vertex(960 + i, tuple(rng.randint(-1500, 1500) for _ in range(3)))
            scenario.triangle(target, (960, 961, 962))
        assert scenario.robot(target) != old_robot
        scenario.query([(target, telling_obstacle(scenario, target, old_robot, False))])
        scenario.query([(target, telling_obstacle(scenario, target, old_robot, True))])

    # ID 5 again as soon as the verdict of the first 5 is out, with 6 before or after the barrier
    for first_kinds, barrier_first in REUSE_ORDERS:
        robot_index = rng.choice(triangles)
        scenario.barrier()
        scenario.query(pairs_of(robot_index, first_kinds), query=5)
        if barrier_first:
            scenario.barrier()
            scenario.query(pairs_of(robot_index, ["miss"]), query=6)
        else:
            scenario.query(pairs_of(robot_index, ["miss"]), query=6)
            scenario.barrier()
        scenario.query(pairs_of(robot_index, ["miss", "hit"] if barrier_first else ["miss", "miss"]), query=5)
        scenario.query(pairs_of(robot_index, ["reject"]))

    # A single-pair hit on a tile that also holds pairs of the next query, which is killed on
    # another tile around the time the first hit is decided
    for first_kind, hit_position in HIDDEN_HITS:
        robot_index = rng.choice(triangles)
        warm(robot_index)
        scenario.query(pairs_of(robot_index, [first_kind]))
        kinds = ["miss"] * 16
        kinds[hit_position] = "hit"
        scenario.query(pairs_of(robot_index, kinds))
    return scenario.finish()


TILE_BATCH_VERTICES = 1024
TILE_MISS_RUN = 6
CANCEL_QUERIES = 12


def tile_triangle_index(position):
    # Pair up entries that differ only in bit 7, so that consecutive pairs
    # carry cache tags one bit apart
    return (position // 256) * 256 + (position % 256) // 2 + 128 * (position % 2)


def tiles():
    scenario = Scenario("tiles", 0x74696C65)
    rng = scenario.rng
    cases = tile_cases.generate()

    # Split the vectors into batches whose robot vertices fit the vertex banks
    batches = []
    batch = []
    vertices = set()
    for case in cases:
        added = set(case.robot) - vertices
        if len(vertices) + len(added) > TILE_BATCH_VERTICES:
            batches.append(batch)
            batch = []
            vertices = set()
            added = set(case.robot)
        batch.append(case)
        vertices |= added
    batches.append(batch)

    scenario.pose(IDENTITY_ROTATION, (0, 0, 0), 0)
    for number, batch in enumerate(batches):
        if number > 0:
            scenario.barrier()

        # Write the batch's robot triangles with the identity pose
        slots = {}
        for position, case in enumerate(batch):
            for point in case.robot:
                if point not in slots:
                    slots[point] = len(slots)
                    scenario.vertex(slots[point], point)
            scenario.triangle(tile_triangle_index(position), tuple(slots[p] for p in case.robot))

        # Replay the pairs: hits alone, misses in short runs
        misses = []
        for position, case in enumerate(batch):
            index = tile_triangle_index(position)
            assert scenario.robot(index) == case.robot
            if case.result.hit:
                if misses:
                    scenario.query(misses)
                    misses = []
                result = scenario.pair(scenario.take_id(), index, case.obstacle, True)
            else:
                misses.append((index, case.obstacle))
                result = pair_test(case.robot, case.obstacle)
                if len(misses) == TILE_MISS_RUN:
                    scenario.query(misses)
                    misses = []
            assert (result.cls, result.full, result.hit) == (case.result.cls, case.result.full, case.result.hit)
        if misses:
            scenario.query(misses)

    # Cancels on every tile: a general hit first on idle tiles, then coplanar pairs of the
    # same robot triangle, which all finish later than the hit, so each is canceled
    for number in range(CANCEL_QUERIES):
        scenario.barrier()
        index = tile_triangle_index(rng.randrange(len(batches[-1])))
        while True:
            robot = scenario.robot(index)
            try:
                pairs = [(index, make_obstacle(rng, robot, "hit"))]
                for _ in range(12 + number % 12):
                    pairs.append((index, make_obstacle(rng, robot, rng.choice(("coplanar_miss", "coplanar_hit")))))
                break
            except RuntimeError:
                index = tile_triangle_index(rng.randrange(len(batches[-1])))
        scenario.query(pairs)
    return scenario.finish()


# Coplanar near misses

COPLANAR_ROBOTS = 150
COPLANAR_LARGE_EVERY = 5
COPLANAR_MISSES = 4
COPLANAR_LEAD_STEP = 7
COPLANAR_LEAD_LIMIT = 48
COPLANAR_FILLERS = 4
COPLANAR_CANDIDATES = 400
STRADDLE_QUOTA = 48
COLLINEAR_QUOTA = 120
UNIT_MOVES = tuple((da, db) for da in (-1, 0, 1) for db in (-1, 0, 1) if da or db)
COPLANAR_HIT_KINDS = ("touch, obstacle vertex", "touch, robot vertex", "crossing",
                      "touch, obstacle vertex", "touch, robot vertex", "overlap")
COPLANAR_KINDS = ("miss", "miss on an edge line", "touch, obstacle vertex", "touch, robot vertex",
                  "touch, vertices of both", "crossing", "overlap")
COPLANAR_HITS = 2
COPLANAR_HIT_RUN = 3
STRADDLE_TERMS = tuple((side, i, j) for side in ("robot", "obstacle") for i in range(3) for j in range(3))


def flat(triangle):
    return [(a, b, 0) for a, b in triangle]


def plane_hit(robot, obstacle):
    return coplanar_overlap(flat(robot), flat(obstacle), (0, 0, 1))


def plane_orientations(robot, obstacle):
    across = [[orient(robot[i], robot[(i + 1) % 3], obstacle[k]) for k in range(3)] for i in range(3)]
    back = [[orient(obstacle[j], obstacle[(j + 1) % 3], robot[k]) for k in range(3)] for j in range(3)]
    return across, back


def straddle_terms(robot, obstacle):
    """Edge pairs (side, robot edge, obstacle edge) in which the line of the named side's edge
    alone separates the ends of the other edge"""
    across, back = plane_orientations(robot, obstacle)
    terms = set()
    for i in range(3):
        for j in range(3):
            robot_line = across[i][j] * across[i][(j + 1) % 3] < 0
            obstacle_line = back[j][i] * back[j][(i + 1) % 3] < 0
            if robot_line != obstacle_line:
                terms.add(("robot" if robot_line else "obstacle", i, j))
    return terms


def strict_overlap(robot, obstacle):
    # Look for more than a touch: a proper crossing, or a vertex strictly inside
    across, back = plane_orientations(robot, obstacle)
    for i in range(3):
        for j in range(3):
            if across[i][j] * across[i][(j + 1) % 3] < 0 and back[j][i] * back[j][(i + 1) % 3] < 0:
                return True
    for rows in (across, back):
        for k in range(3):
            values = [rows[i][k] for i in range(3)]
            if all(x > 0 for x in values) or all(x < 0 for x in values):
                return True
    return False


def has_zero(robot, obstacle):
    across, back = plane_orientations(robot, obstacle)
    return any(value == 0 for rows in (across, back) for row in rows for value in row)


def unit_flips(robot, obstacle, hit, first=False):
    # Step each obstacle vertex one grid unit and keep the steps that change the verdict
    flipped = []
    for k in range(3):
        for da, db in UNIT_MOVES:
            moved = list(obstacle)
            moved[k] = (obstacle[k][0] + da, obstacle[k][1] + db)
            if orient(*moved) != 0 and plane_hit(robot, moved) != hit:
                flipped.append(moved)
                if first:
                    return flipped
    return flipped


def vertex_on(triangle, other):
    # Find a vertex of other inside or on triangle
    across, _ = plane_orientations(triangle, other)
    return any(all(across[i][k] >= 0 for i in range(3)) or all(across[i][k] <= 0 for i in range(3)) for k in range(3))


def plane_kind(robot, obstacle, hit):
    if not hit:
        return "miss on an edge line" if has_zero(robot, obstacle) else "miss"
    if not strict_overlap(robot, obstacle):
        obstacle_vertex = vertex_on(robot, obstacle)
        robot_vertex = vertex_on(obstacle, robot)
        if obstacle_vertex and robot_vertex:
            return "touch, vertices of both"
        return "touch, obstacle vertex" if obstacle_vertex else "touch, robot vertex"
    if not vertex_on(robot, obstacle) and not vertex_on(obstacle, robot):
        return "crossing"
    return "overlap"


def random_plane_triangle(rng, low, high):
    while True:
        triangle = [(rng.randint(low, high), rng.randint(low, high)) for _ in range(3)]
        if orient(*triangle) != 0:
            return triangle


def near_obstacle(rng, robot, margin):
    low = min(min(p) for p in robot) - margin
    high = max(max(p) for p in robot) + margin
    return random_plane_triangle(rng, low, high)


def edge_point_obstacle(rng, robot, margin):
    # Put one obstacle vertex on a grid point inside a robot edge, where there is one
    i = rng.randrange(3)
    start, end = robot[i], robot[(i + 1) % 3]
    steps = gcd(abs(end[0] - start[0]), abs(end[1] - start[1]))
    obstacle = near_obstacle(rng, robot, margin)
    if steps < 2:
        return obstacle
    step = rng.randint(1, steps - 1)
    obstacle[rng.randrange(3)] = tuple(start[k] + step * (end[k] - start[k]) // steps for k in range(2))
    return obstacle if orient(*obstacle) != 0 else near_obstacle(rng, robot, margin)


class PlaneFrame:
    """Integer points origin + a u + b v of one plane"""

    def __init__(self, rng, basis, triangles):
        self.u, self.v = basis
        reach = max(abs(c) for triangle in triangles for point in triangle for c in point)
        span = [reach * (abs(self.u[k]) + abs(self.v[k])) for k in range(3)]
        self.origin = tuple(rng.randint(COORD_MIN + span[k], COORD_MAX - span[k]) for k in range(3))

    def place(self, triangle):
        return tuple(tuple(self.origin[k] + a * self.u[k] + b * self.v[k] for k in range(3)) for a, b in triangle)


def large_obstacles(rng, small_robot, factor):
    # Scale touching pairs up, then step one obstacle vertex one unit off the contact
    robot = [(a * factor, b * factor) for a, b in small_robot]
    obstacles = []
    for _ in range(COPLANAR_CANDIDATES):
        if len(obstacles) == 4:
            break
        small_obstacle = near_obstacle(rng, small_robot, 3)
        if not plane_hit(small_robot, small_obstacle) or strict_overlap(small_robot, small_obstacle):
            continue
        touch = [(a * factor, b * factor) for a, b in small_obstacle]
        misses = unit_flips(robot, touch, True)
        if misses:
            obstacles.append((touch, True))
            obstacles.append((rng.choice(misses), False))
    return robot, obstacles


def small_obstacles(rng, robot, wanted, counts):
    # Draw near misses and one near hit of each wanted kind, with a vertex on a robot edge once
    # the near misses are in
    pool = []
    near_hits = {}
    for _ in range(COPLANAR_CANDIDATES):
        if len(pool) == 2 * COPLANAR_MISSES and len(near_hits) == len(wanted):
            break
        if len(pool) == 2 * COPLANAR_MISSES:
            obstacle = edge_point_obstacle(rng, robot, 3)
        else:
            obstacle = near_obstacle(rng, robot, 3)
        if plane_hit(robot, obstacle):
            kind = plane_kind(robot, obstacle, True)
            if kind in wanted and kind not in near_hits and unit_flips(robot, obstacle, True, first=True):
                near_hits[kind] = obstacle
        elif len(pool) < 2 * COPLANAR_MISSES and unit_flips(robot, obstacle, False, first=True):
            pool.append(obstacle)

    # Keep the near misses that reach the straddle terms and collinear cases still short
    def score(obstacle):
        value = sum(1 for term in straddle_terms(robot, obstacle) if counts[term] < STRADDLE_QUOTA)
        if counts["miss on an edge line"] < COLLINEAR_QUOTA and has_zero(robot, obstacle):
            value += 2
        return value

    pool.sort(key=score, reverse=True)
    obstacles = [(obstacle, False) for obstacle in pool[:COPLANAR_MISSES]]
    obstacles += [(near_hits[kind], True) for kind in wanted if kind in near_hits]
    return obstacles


def coplanar_near(rng):
    """Robot triangles, each with near misses and touching or overlapping obstacles in its plane"""
    counts = Counter()
    robots = []
    for number in range(COPLANAR_ROBOTS):
        basis = tile_cases.PLANE_BASES[number % len(tile_cases.PLANE_BASES)]
        small_robot = random_plane_triangle(rng, -6, 6)
        while all(gcd(abs(small_robot[(i + 1) % 3][0] - small_robot[i][0]),
                      abs(small_robot[(i + 1) % 3][1] - small_robot[i][1])) < 2 for i in range(3)):
            small_robot = random_plane_triangle(rng, -6, 6)
        if number % COPLANAR_LARGE_EVERY == COPLANAR_LARGE_EVERY - 1:
            stretch = max(abs(basis[0][k]) + abs(basis[1][k]) for k in range(3))
            robot, obstacles = large_obstacles(rng, small_robot, rng.choice((97, 2900 // stretch)))
        else:
            robot = small_robot
            first = (COPLANAR_HITS * number) % len(COPLANAR_HIT_KINDS)
            obstacles = small_obstacles(rng, robot, COPLANAR_HIT_KINDS[first:first + COPLANAR_HITS], counts)

        # Count the kinds and the straddle terms that the near misses reach
        for obstacle, hit in obstacles:
            counts[plane_kind(robot, obstacle, hit)] += 1
            if not hit:
                counts.update(straddle_terms(robot, obstacle))
        frame = PlaneFrame(rng, basis, [robot] + [obstacle for obstacle, _ in obstacles])
        robots.append((frame.place(robot), [(frame.place(obstacle), hit) for obstacle, hit in obstacles]))

    # Require every straddle term to decide enough near misses
    short_terms = [term for term in STRADDLE_TERMS if counts[term] < STRADDLE_QUOTA]
    if short_terms or counts["miss on an edge line"] < COLLINEAR_QUOTA:
        raise RuntimeError("coplanar near misses fall short: %s, %d collinear" % (short_terms, counts["miss on an edge line"]))
    return robots, counts


def coplanar():
    scenario = Scenario("coplanar", 0x636F706C)
    robots, counts = coplanar_near(scenario.rng)
    scenario.plane_counts = counts

    # Write every robot triangle with the identity pose
    scenario.pose(IDENTITY_ROTATION, (0, 0, 0), 0)
    for number, (robot, _) in enumerate(robots):
        for k, point in enumerate(robot):
            scenario.vertex(3 * number + k, point)
        scenario.triangle(number, (3 * number, 3 * number + 1, 3 * number + 2))

    # Check every pair against the full model and sort the hits from the near misses
    hits = []
    near_misses = []
    for number, (robot, obstacles) in enumerate(robots):
        assert scenario.robot(number) == robot
        for obstacle, hit in obstacles:
            result = pair_test(robot, obstacle)
            assert result.cls == CLASS_COPLANAR and result.hit == hit
            (hits if hit else near_misses).append((number, obstacle))

    # Draw a few general misses of each robot triangle as filler
    rng = scenario.rng
    fillers = {}

    def filler(number):
        if number not in fillers:
            fillers[number] = [scenario.obstacle(number, "miss") for _ in range(COPLANAR_FILLERS)]
        return (number, rng.choice(fillers[number]))

    # Send hits alone, a few at a time right behind a miss query whose length steps through the tile
    # slots, so that hits land on every tile. The near misses are spread over those miss queries.
    groups = [hits[i:i + COPLANAR_HIT_RUN] for i in range(0, len(hits), COPLANAR_HIT_RUN)]
    leads = [(COPLANAR_LEAD_STEP * index) % COPLANAR_LEAD_LIMIT for index in range(len(groups))]
    total = sum(leads)
    taken = 0
    sent = 0
    for group, lead in zip(groups, leads):
        sent += lead
        share = len(near_misses) * sent // total
        pairs = near_misses[taken:share]
        taken = share
        pairs += [filler(group[0][0]) for _ in range(lead - len(pairs))]
        rng.shuffle(pairs)
        if pairs:
            scenario.query(pairs)
        for number, obstacle in group:
            scenario.query([(number, obstacle)])
    assert taken == len(near_misses)
    return scenario.finish()


SCENARIOS = (workload, kill, mixed, rewrite, extreme, short, saturate, directed, tiles, coplanar, sustain)


def generate():
    return [build() for build in SCENARIOS]


def pair_rows(all_scenarios):
    rows = []
    for scenario in all_scenarios:
        classes = scenario.classes
        rows.append((scenario.name, classes[CLASS_REJECT], classes[CLASS_FULL], classes[CLASS_COPLANAR],
                     classes[CLASS_DEGENERATE], scenario.hit_pairs,
                     "%d / %d" % (scenario.ties["positive"], scenario.ties["negative"]), scenario.saturated))
    return rows
