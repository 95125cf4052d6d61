# Triangle pair test

from collections import namedtuple

CLASS_REJECT = 0
CLASS_FULL = 1
CLASS_COPLANAR = 2
CLASS_DEGENERATE = 3

CLASS_NAMES = {
    CLASS_REJECT: "reject",
    CLASS_FULL: "full",
    CLASS_COPLANAR: "coplanar",
    CLASS_DEGENERATE: "degenerate",
}

PairResult = namedtuple("PairResult", "hit full cls robot_branch obstacle_branch")


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1], a[2] - b[2])


def cross(a, b):
    return (
        a[1] * b[2] - a[2] * b[1],
        a[2] * b[0] - a[0] * b[2],
        a[0] * b[1] - a[1] * b[0],
    )


def dot(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def same_strict_side(a, b, c):
    return (a > 0 and b > 0 and c > 0) or (a < 0 and b < 0 and c < 0)


def check_min_max(p1, q1, r1, p2, q2, r2):
    o1 = dot(sub(q2, q1), cross(sub(p2, q1), sub(p1, q1)))
    o2 = dot(sub(r2, p1), cross(sub(p2, p1), sub(r1, p1)))
    return o1 <= 0 and o2 <= 0


def robot_permutation(dp1, dq1, dr1):
    """Return (branch, robot order, obstacle order) as vertex positions 0..2."""
    if dp1 > 0:
        if dq1 > 0:
            return 1, (2, 0, 1), (0, 2, 1)
        if dr1 > 0:
            return 2, (1, 2, 0), (0, 2, 1)
        return 3, (0, 1, 2), (0, 1, 2)
    if dp1 < 0:
        if dq1 < 0:
            return 4, (2, 0, 1), (0, 1, 2)
        if dr1 < 0:
            return 5, (1, 2, 0), (0, 1, 2)
        return 6, (0, 1, 2), (0, 2, 1)
    if dq1 < 0:
        if dr1 >= 0:
            return 7, (1, 2, 0), (0, 2, 1)
        return 8, (0, 1, 2), (0, 1, 2)
    if dq1 > 0:
        if dr1 > 0:
            return 9, (0, 1, 2), (0, 2, 1)
        return 10, (1, 2, 0), (0, 1, 2)
    if dr1 > 0:
        return 11, (2, 0, 1), (0, 1, 2)
    if dr1 < 0:
        return 12, (2, 0, 1), (0, 2, 1)
    raise ValueError("coplanar pair reached the permutation")


def obstacle_permutation(dp2, dq2, dr2):
    """Return (branch, robot order, obstacle order) applied to the permuted triangles."""
    if dp2 > 0:
        if dq2 > 0:
            return 1, (0, 2, 1), (2, 0, 1)
        if dr2 > 0:
            return 2, (0, 2, 1), (1, 2, 0)
        return 3, (0, 1, 2), (0, 1, 2)
    if dp2 < 0:
        if dq2 < 0:
            return 4, (0, 1, 2), (2, 0, 1)
        if dr2 < 0:
            return 5, (0, 1, 2), (1, 2, 0)
        return 6, (0, 2, 1), (0, 1, 2)
    if dq2 < 0:
        if dr2 >= 0:
            return 7, (0, 2, 1), (1, 2, 0)
        return 8, (0, 1, 2), (0, 1, 2)
    if dq2 > 0:
        if dr2 > 0:
            return 9, (0, 2, 1), (0, 1, 2)
        return 10, (0, 1, 2), (1, 2, 0)
    if dr2 > 0:
        return 11, (0, 1, 2), (2, 0, 1)
    if dr2 < 0:
        return 12, (0, 2, 1), (2, 0, 1)
    raise ValueError("obstacle lies in the robot plane")


def pick(items, order):
    return tuple(items[i] for i in order)


def drop_axis(normal):
    nx, ny, nz = (abs(c) for c in normal)
    if nx >= ny and nx >= nz:
        return 0
    if ny >= nz:
        return 1
    return 2


PROJECTIONS = {0: (1, 2), 1: (2, 0), 2: (0, 1)}


def orient(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def edges_cross(o_a_b0, o_a_b1, o_b_a0, o_b_a1):
    return ((o_a_b0 > 0 and o_a_b1 < 0) or (o_a_b0 < 0 and o_a_b1 > 0)) and \
        ((o_b_a0 > 0 and o_b_a1 < 0) or (o_b_a0 < 0 and o_b_a1 > 0))


def coplanar_overlap(robot, obstacle, normal):
    u, v = PROJECTIONS[drop_axis(normal)]
    a = [(p[u], p[v]) for p in robot]
    b = [(p[u], p[v]) for p in obstacle]

    # Compute the 18 orientations
    a_edges = [[orient(a[i], a[(i + 1) % 3], b[j]) for j in range(3)] for i in range(3)]
    b_edges = [[orient(b[i], b[(i + 1) % 3], a[j]) for j in range(3)] for i in range(3)]

    # Test every edge pair for a proper crossing
    for i in range(3):
        for j in range(3):
            if edges_cross(a_edges[i][j], a_edges[i][(j + 1) % 3], b_edges[j][i], b_edges[j][(i + 1) % 3]):
                return True

    # Test containment of each vertex. A vertex on an edge of the other triangle
    # counts here, so the edge test needs no touch term.
    for j in range(3):
        values = [a_edges[i][j] for i in range(3)]
        if all(x >= 0 for x in values) or all(x <= 0 for x in values):
            return True
    for j in range(3):
        values = [b_edges[i][j] for i in range(3)]
        if all(x >= 0 for x in values) or all(x <= 0 for x in values):
            return True
    return False


def pair_test(robot, obstacle):
    p1, q1, r1 = robot
    p2, q2, r2 = obstacle

    # Step 1: planes and distances
    n2 = cross(sub(p2, r2), sub(q2, r2))
    dp1 = dot(sub(p1, r2), n2)
    dq1 = dot(sub(q1, r2), n2)
    dr1 = dot(sub(r1, r2), n2)
    n1 = cross(sub(q1, p1), sub(r1, p1))
    dp2 = dot(sub(p2, r1), n1)
    dq2 = dot(sub(q2, r1), n1)
    dr2 = dot(sub(r2, r1), n1)

    # Step 2: degenerate triangles
    if n1 == (0, 0, 0) or n2 == (0, 0, 0):
        return PairResult(False, False, CLASS_DEGENERATE, 0, 0)

    # Step 3: sign rejection
    if same_strict_side(dp1, dq1, dr1) or same_strict_side(dp2, dq2, dr2):
        return PairResult(False, False, CLASS_REJECT, 0, 0)

    # Step 4: coplanar triangles
    if dp1 == 0 and dq1 == 0 and dr1 == 0:
        return PairResult(coplanar_overlap(robot, obstacle, n1), True, CLASS_COPLANAR, 0, 0)

    # Step 5: permutation of the robot triangle
    robot_branch, robot_order, obstacle_order = robot_permutation(dp1, dq1, dr1)
    a = pick(robot, robot_order)
    b = pick(obstacle, obstacle_order)
    d = pick((dp2, dq2, dr2), obstacle_order)

    # Step 5: permutation of the obstacle triangle
    obstacle_branch, robot_order, obstacle_order = obstacle_permutation(*d)
    a = pick(a, robot_order)
    b = pick(b, obstacle_order)
    hit = check_min_max(*a, *b)
    return PairResult(hit, True, CLASS_FULL, robot_branch, obstacle_branch)
