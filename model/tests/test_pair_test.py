# Pair test against the separating-axis reference

import itertools
import random
import unittest

import separating_axis
from model import pair_test as pair_module
from model.pair_test import CLASS_DEGENERATE, pair_test


def mismatches(test, cases, limit=5):
    found = []
    for robot, obstacle in cases:
        result = test(robot, obstacle)
        degenerate, full, hit = separating_axis.classify(robot, obstacle)
        if (result.cls == CLASS_DEGENERATE) != degenerate or bool(result.full) != full or bool(result.hit) != hit:
            found.append((robot, obstacle, result, (degenerate, full, hit)))
            if len(found) >= limit:
                break
    return found


def cube_corner_cases():
    corners = list(itertools.product((0, 1), repeat=3))
    triangles = list(itertools.permutations(corners, 3))
    return ((a, b) for a in triangles for b in triangles)


def random_cases(seed, count, span):
    rng = random.Random(seed)
    for _ in range(count):
        yield ([tuple(rng.randint(-span, span) for _ in range(3)) for _ in range(3)],
               [tuple(rng.randint(-span, span) for _ in range(3)) for _ in range(3)])


def wide_cases(seed, count):
    # Pair large triangles around a common centre, so that most reach the full test
    rng = random.Random(seed)
    for _ in range(count):
        centre = [rng.randint(-20000, 20000) for _ in range(3)]
        size = rng.choice((8, 300, 12000))
        yield tuple([tuple(max(-32768, min(32767, c + rng.randint(-size, size))) for c in centre)
                     for _ in range(3)] for _ in range(2))


def coplanar_cases(seed, count):
    # Lift 2D triangles onto random lattice planes
    rng = random.Random(seed)
    for _ in range(count):
        u = [rng.randint(-2, 2) for _ in range(3)]
        v = [rng.randint(-2, 2) for _ in range(3)]
        origin = [rng.randint(-5, 5) for _ in range(3)]
        yield tuple([tuple(o + s * a + t * b for o, a, b in zip(origin, u, v))
                     for s, t in ((rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(3))]
                    for _ in range(2))


def strict_interval(robot, obstacle):
    # Count touching as a miss in the interval check
    original = pair_module.check_min_max

    def wrong(p1, q1, r1, p2, q2, r2):
        o1 = pair_module.dot(pair_module.sub(q2, q1), pair_module.cross(pair_module.sub(p2, q1), pair_module.sub(p1, q1)))
        o2 = pair_module.dot(pair_module.sub(r2, p1), pair_module.cross(pair_module.sub(p2, p1), pair_module.sub(r1, p1)))
        return o1 < 0 and o2 < 0

    pair_module.check_min_max = wrong
    try:
        return pair_test(robot, obstacle)
    finally:
        pair_module.check_min_max = original


def swapped_branch(robot, obstacle):
    # Drop the q2/r2 swap of robot branch R6
    original = pair_module.robot_permutation

    def wrong(dp1, dq1, dr1):
        branch, robot_order, obstacle_order = original(dp1, dq1, dr1)
        if branch == 6:
            obstacle_order = (0, 1, 2)
        return branch, robot_order, obstacle_order

    pair_module.robot_permutation = wrong
    try:
        return pair_test(robot, obstacle)
    finally:
        pair_module.robot_permutation = original


def fixed_axis(robot, obstacle):
    # Always drop z in the coplanar test
    original = pair_module.drop_axis
    pair_module.drop_axis = lambda normal: 2
    try:
        return pair_test(robot, obstacle)
    finally:
        pair_module.drop_axis = original


class PairTestReference(unittest.TestCase):
    def test_cube_corners_exhaustive(self):
        print("\ncube corners: every ordered pair of corner triangles")
        self.assertEqual(mismatches(pair_test, cube_corner_cases()), [])

    def test_random_small(self):
        for seed, span in ((1, 1), (2, 2), (3, 4), (4, 9)):
            print("random small: span %d" % span)
            self.assertEqual(mismatches(pair_test, random_cases(seed, 8000, span)), [])

    def test_random_coplanar(self):
        print("random coplanar")
        self.assertEqual(mismatches(pair_test, coplanar_cases(6, 20000)), [])

    def test_random_wide(self):
        print("random wide")
        self.assertEqual(mismatches(pair_test, wide_cases(5, 6000)), [])


class CheckerFailsOnWrongModel(unittest.TestCase):
    def test_strict_interval_is_caught(self):
        self.assertNotEqual(mismatches(strict_interval, random_cases(10, 20000, 2)), [])

    def test_wrong_permutation_is_caught(self):
        self.assertNotEqual(mismatches(swapped_branch, random_cases(11, 20000, 3)), [])

    def test_wrong_coplanar_is_caught(self):
        self.assertNotEqual(mismatches(fixed_axis, coplanar_cases(13, 5000)), [])

    def test_wrong_sign_rule_is_caught(self):
        def no_rejection(robot, obstacle):
            result = pair_test(robot, obstacle)
            return result._replace(full=result.cls != CLASS_DEGENERATE)
        self.assertNotEqual(mismatches(no_rejection, random_cases(12, 2000, 3)), [])


if __name__ == "__main__":
    unittest.main()
