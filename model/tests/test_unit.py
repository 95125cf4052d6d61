# Fill and query model

import unittest

from model.formats import (fill_pose, fill_triangle, fill_vertex, pack_pair, pack_verdict, unpack_verdict)
from model.pair_test import pair_test
from model.transform import IDENTITY_ROTATION
from model.unit import NarrowPhase, SourceRuleError

ROBOT = ((0, 0, 0), (100, 0, 0), (0, 100, 0))
OBSTACLES = {
    "hit": ((20, 20, -50), (20, 20, 50), (60, 70, 50)),
    "miss": ((200, 200, -50), (200, 200, 50), (260, 270, 50)),
    "reject": ((0, 0, 10), (100, 0, 10), (0, 100, 20)),
    "coplanar": ((10, 10, 0), (50, 10, 0), (10, 50, 0)),
    "coplanar_miss": ((200, 200, 0), (250, 200, 0), (200, 250, 0)),
    "degenerate": ((10, 10, -5), (10, 10, -5), (10, 10, 5)),
}


def filled_unit():
    unit = NarrowPhase()
    for i, vertex in enumerate(ROBOT):
        unit.fill(fill_vertex(i, vertex))
    unit.fill(fill_triangle(7, (0, 1, 2)))
    return unit


def run_query(unit, query, kinds, last=True):
    for i, kind in enumerate(kinds):
        unit.pair(pack_pair(query, 7, last and i == len(kinds) - 1, OBSTACLES[kind]))


class Obstacles(unittest.TestCase):
    def test_kinds(self):
        print("\nunit: obstacle kinds")
        expected = {"hit": (True, True, 1), "miss": (False, True, 1), "reject": (False, False, 0),
                    "coplanar": (True, True, 2), "coplanar_miss": (False, True, 2), "degenerate": (False, False, 3)}
        for kind, values in expected.items():
            result = pair_test(ROBOT, OBSTACLES[kind])
            self.assertEqual((result.hit, result.full, result.cls), values, kind)


class Queries(unittest.TestCase):
    def test_counts_and_order(self):
        print("unit: verdict counts and order")
        unit = filled_unit()
        run_query(unit, 3, ["miss", "reject", "coplanar_miss", "degenerate", "miss"])
        run_query(unit, 9, ["reject", "hit", "miss"])
        run_query(unit, 4, ["miss", "miss"], last=False)
        run_query(unit, 8, ["hit"])
        verdicts = [unpack_verdict(v) for v in unit.finish()]
        self.assertEqual([(v["query"], v["hit"], v["pairs"], v["full_tests"]) for v in verdicts],
                         [(3, 0, 5, 3), (9, 1, 0, 0), (4, 0, 2, 2), (8, 1, 0, 0)])

    def test_end_by_new_id(self):
        unit = filled_unit()
        run_query(unit, 1, ["miss"], last=False)
        self.assertEqual(len(unit.verdicts), 0)
        run_query(unit, 2, ["miss"], last=False)
        self.assertEqual(unit.verdicts, [pack_verdict(1, False, 1, 1)])
        with self.assertRaises(SourceRuleError):
            run_query(unit, 1, ["miss"])

    def test_saturation(self):
        print("unit: count saturation")
        unit = filled_unit()
        run_query(unit, 1, ["miss"] * 8193)
        run_query(unit, 2, ["miss"] * 8191)
        run_query(unit, 3, ["reject"] * 8100 + ["miss"] * 92)
        self.assertEqual(unit.finish(), [pack_verdict(1, False, 8191, 8191), pack_verdict(2, False, 8191, 8191),
                                         pack_verdict(3, False, 8191, 92)])


class SourceRules(unittest.TestCase):
    def test_id_reuse_needs_barrier(self):
        unit = filled_unit()
        run_query(unit, 5, ["miss"])
        run_query(unit, 6, ["miss"])
        with self.assertRaises(SourceRuleError):
            run_query(unit, 5, ["miss"])
        unit = filled_unit()
        run_query(unit, 5, ["miss"])
        run_query(unit, 6, ["miss"])
        unit.barrier()
        run_query(unit, 5, ["miss"])

    def test_consecutive_ids_differ(self):
        unit = filled_unit()
        run_query(unit, 5, ["miss"])
        unit.barrier()
        with self.assertRaises(SourceRuleError):
            run_query(unit, 5, ["miss"])

    def test_rewrite_needs_barrier(self):
        unit = filled_unit()
        run_query(unit, 5, ["miss"])
        with self.assertRaises(SourceRuleError):
            unit.fill(fill_vertex(1, (5, 5, 5)))
        with self.assertRaises(SourceRuleError):
            unit.fill(fill_triangle(7, (0, 2, 1)))
        unit.fill(fill_vertex(3, (5, 5, 5)))
        unit.barrier()
        unit.fill(fill_vertex(1, (5, 5, 5)))
        unit.fill(fill_triangle(7, (0, 2, 1)))

    def test_barrier_needs_ended_query(self):
        unit = filled_unit()
        run_query(unit, 5, ["miss"], last=False)
        with self.assertRaises(SourceRuleError):
            unit.barrier()

    def test_unwritten_entries(self):
        unit = NarrowPhase()
        with self.assertRaises(SourceRuleError):
            unit.pair(pack_pair(1, 7, True, OBSTACLES["miss"]))
        unit.fill(fill_triangle(7, (0, 1, 2)))
        with self.assertRaises(SourceRuleError):
            unit.pair(pack_pair(1, 7, True, OBSTACLES["miss"]))


class Fill(unittest.TestCase):
    def test_pose_rows_and_opcodes(self):
        print("unit: fill words")
        unit = NarrowPhase()
        self.assertEqual(unit.rotation, [list(row) for row in IDENTITY_ROTATION])

        # Rows ignore the opcode field, which holds the translation
        rotation = ((0, -0x4000, 0), (0x4000, 0, 0), (0, 0, 0x2000))
        for word in fill_pose(rotation, (-1, 2, -3), link=5):
            unit.fill(word)
        unit.fill(fill_vertex(9, (10, 20, 31)))
        self.assertEqual(unit.vertices[9], (-21, 12, 13))

        # Reserved opcodes count, no-operation words do not
        unit.fill(0x0123456789ABCDEF)
        unit.fill(0x4000000000000000)
        unit.fill(0xF000000000000001)
        self.assertEqual(unit.fill_errors, 2)
        self.assertEqual(unit.fill_count, 8)
        self.assertEqual(unit.vertices, {9: (-21, 12, 13)})


if __name__ == "__main__":
    unittest.main()
