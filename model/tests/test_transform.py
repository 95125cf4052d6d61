# Transform rounding and saturation

import random
import unittest
from fractions import Fraction

from model.transform import round_q14, saturate, transform_vertex

ONE = 1 << 14
HALF = 1 << 13


def reference_round(acc):
    # Round |acc| / 2^14 half up, then restore the sign
    magnitude = Fraction(abs(acc), ONE) + Fraction(1, 2)
    value = magnitude.numerator // magnitude.denominator
    return value if acc >= 0 else -value


def rounding_errors(rounding, values):
    return [acc for acc in values if rounding(acc) != reference_round(acc)]


TIES = [k * ONE + HALF for k in range(-4, 4)] + [-(k * ONE + HALF) for k in range(4)]
NEAR_TIES = [k * ONE + HALF + d for k in range(-3, 3) for d in (-1, 1)]


class Rounding(unittest.TestCase):
    def test_hand_picked(self):
        print("\nrounding: hand-picked ties")
        expected = {
            HALF: 1, -HALF: -1, HALF - 1: 0, -(HALF - 1): 0, 3 * HALF: 2, -3 * HALF: -2,
            5 * HALF: 3, -5 * HALF: -3, ONE: 1, -ONE: -1, 0: 0, 1: 0, -1: 0,
        }
        for acc, value in expected.items():
            self.assertEqual(round_q14(acc), value, "acc %d" % acc)

    def test_ties_and_random(self):
        rng = random.Random(3)
        values = TIES + NEAR_TIES + [rng.randint(-(1 << 34), 1 << 34) for _ in range(20000)]
        self.assertEqual(rounding_errors(round_q14, values), [])

    def test_checker_catches_wrong_rounding(self):
        # Floor division by 2^14 after adding half rounds negative ties toward +inf
        self.assertNotEqual(rounding_errors(lambda acc: (acc + HALF) >> 14, TIES), [])
        self.assertNotEqual(rounding_errors(lambda acc: int(round(acc / ONE)), TIES), [])


class Saturation(unittest.TestCase):
    def test_limits(self):
        print("saturation: limits")
        self.assertEqual(saturate(32768), 32767)
        self.assertEqual(saturate(-32769), -32768)
        self.assertEqual(saturate(-32768), -32768)
        self.assertEqual(saturate(32767), 32767)

    def test_transform_corners(self):
        big = ((0x7FFF, 0, 0), (0, 0x7FFF, 0), (0, 0, -0x8000))
        self.assertEqual(transform_vertex(big, (0, 0, 0), (32767, -32768, 32767)), (32767, -32768, -32768))
        identity = ((ONE, 0, 0), (0, ONE, 0), (0, 0, ONE))
        self.assertEqual(transform_vertex(identity, (32767, -32768, 0), (1, -1, 5)), (32767, -32768, 5))

        # Half-unit rotation rounds -32767.5 to -32768 and 32767.5 past the limit
        half = ((HALF, 0, 0), (0, HALF, 0), (0, 0, HALF))
        self.assertEqual(transform_vertex(half, (-32767, -32768, 32767), (-1, -1, 1)), (-32768, -32768, 32767))
        self.assertEqual(transform_vertex(half, (-16384, 16383, 0), (1, 1, -3)), (-16384, 16384, -2))

    def test_rows_are_exact(self):
        rng = random.Random(4)
        for _ in range(2000):
            rotation = [[rng.randint(-32768, 32767) for _ in range(3)] for _ in range(3)]
            translation = [rng.randint(-32768, 32767) for _ in range(3)]
            vertex = [rng.randint(-32768, 32767) for _ in range(3)]
            expected = []
            for k in range(3):
                exact = sum(Fraction(rotation[k][i] * vertex[i], ONE) for i in range(3)) + translation[k]
                value = reference_round(int(exact * ONE))
                expected.append(max(-32768, min(32767, value)))
            self.assertEqual(transform_vertex(rotation, translation, vertex), tuple(expected))


if __name__ == "__main__":
    unittest.main()
