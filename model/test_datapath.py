# =============================================================================
# test_datapath.py  Phase table, rotation, gain and scaling
# =============================================================================

import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbf import arith, datapath  # noqa: E402


def note(text):
    print("  " + text, flush=True)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def table_problems(cos, sin):
    """Differences from the table's defining properties and hand values."""
    problems = []
    if len(cos) != 256 or len(sin) != 256:
        return ["length"]
    for index in range(256):
        if not -512 <= cos[index] <= 511 or not -512 <= sin[index] <= 511:
            problems.append("range at %d" % index)
        if cos[index] != cos[-index % 256] or sin[index] != -sin[-index % 256]:
            problems.append("symmetry at %d" % index)
        if cos[index] != sin[(index + 64) % 256]:
            problems.append("quadrature at %d" % index)
    # 511 cos(2 pi k / 256) by hand: 510.85, 361.33, 195.55; sin: 12.54
    hand = {("cos", 1): 511, ("cos", 32): 361, ("cos", 48): 196,
            ("sin", 1): 13, ("sin", 2): 25, ("cos", 64): 0, ("sin", 128): 0}
    for (kind, index), value in hand.items():
        table = cos if kind == "cos" else sin
        if table[index] != value:
            problems.append("%s[%d] = %d, not %d" % (kind, index,
                                                    table[index], value))
    return problems


def coherent_gains(factor=None, pixels=3):
    """Gains of pixels 0..2 when all 64 channels carry one unrotated sample."""
    smoother = datapath.LineSmoother(factor)
    gains = []
    for _ in range(pixels):
        sample = (1000, -700)
        total = (64 * sample[0], 64 * sample[1],
                 64 * (sample[0] ** 2 + sample[1] ** 2))
        gains.append(smoother.push(total)[2])
    return gains


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < 1 << (bits - 1)


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class Table(unittest.TestCase):

    def test_table(self):
        """sine and cosine tables: range, symmetry and hand values"""
        problems = table_problems(arith.COS_TABLE, arith.SIN_TABLE)
        note("phase table: 256 entries, %d problems" % len(problems))
        self.assertEqual(problems, [])

    def test_truncated_table_fails(self):
        """the table check fails on a table rounded towards zero"""
        cos = [int(511 * math.cos(2 * math.pi * k / 256)) for k in range(256)]
        sin = [int(511 * math.sin(2 * math.pi * k / 256)) for k in range(256)]
        problems = table_problems(cos, sin)
        note("truncated table: %d problems, first %s" % (len(problems),
                                                        problems[:1]))
        self.assertTrue(problems)


class Rotation(unittest.TestCase):

    def test_identity_and_quarter(self):
        """IDX 0 scales by 511/512 with rounding, IDX 64 turns by 90 degrees"""
        i = np.array([2047, -2048, 1, -1, 100])
        q = np.array([-2048, 2047, 0, 0, -50])
        rotated_i, rotated_q = datapath.rotate(i, q, np.zeros(5, dtype=int))
        self.assertEqual(rotated_i.tolist(),
                         [(value * 511 + 256) >> 9 for value in i.tolist()])
        rotated_i, rotated_q = datapath.rotate(i, q, np.full(5, 64))
        self.assertEqual(rotated_i.tolist(),
                         [(-value * 511 + 256) >> 9 for value in q.tolist()])
        self.assertEqual(rotated_q.tolist(),
                         [(value * 511 + 256) >> 9 for value in i.tolist()])

    def test_partial_sum_widths(self):
        """worst-case partial sums fit 18-bit signed and 28-bit unsigned"""
        worst = 0
        for index in range(256):
            for i, q in ((-2048, -2048), (-2048, 2047), (2047, -2048)):
                total_i, total_q, total_pow = datapath.partial_sum(
                    np.full(16, i), np.full(16, q), np.full(16, index))
                worst = max(worst, abs(total_i), abs(total_q))
                self.assertTrue(fits_signed(total_i, 18))
                self.assertTrue(fits_signed(total_q, 18))
                self.assertLess(total_pow, 1 << 28)
        note("largest |psum| %d (18-bit signed limit %d), largest psum_pow "
             "%d (limit %d)" % (worst, 1 << 17, 16 * 2 * 2048 ** 2, 1 << 28))
        self.assertFalse(fits_signed(worst, 13))


class Gain(unittest.TestCase):

    def test_coherent(self):
        """DR-11: a coherent target gives gain 255 at pixels 0, 1 and 2"""
        gains = coherent_gains()
        note("coherent gains with the window count n: %s" % gains)
        self.assertEqual(gains, [255, 255, 255])

    def test_factor_three_fails(self):
        """the DR-11 check fails with the old factor 3 (codes 248, 254)"""
        gains = coherent_gains(factor=3)
        note("coherent gains with factor 3: %s" % gains)
        self.assertEqual(gains[:2], [248, 254])
        self.assertNotEqual(gains, [255, 255, 255])

    def test_zero_denominator(self):
        """D = 0 gives gain 0"""
        self.assertEqual(datapath.wiener_gain(0, 0, 0, 1), 0)

    def test_incoherent(self):
        """uncorrelated channels give the formula's gain, well under 255"""
        rng = np.random.default_rng(3)
        values = rng.integers(-2048, 2048, (64, 2))
        total_i = int(values[:, 0].sum())
        total_q = int(values[:, 1].sum())
        total_pow = int((values ** 2).sum())
        gain = datapath.wiener_gain(total_i, total_q, total_pow, 1)
        numerator = total_i ** 2 + total_q ** 2
        self.assertEqual(gain, 16384 * numerator
                         // (63 * numerator + 64 * total_pow))
        self.assertLess(gain, 200)

    def test_scale(self):
        """scaling rounds half up and saturates to 16 bits"""
        self.assertEqual(datapath.scale(100, 128), 50)
        self.assertEqual(datapath.scale(-3, 128), -1)
        self.assertEqual(datapath.scale(1, 128), 1)
        self.assertEqual(datapath.scale(200000, 255), 32767)
        self.assertEqual(datapath.scale(-200000, 255), -32768)


# (S, G, k): rounded value before sat16, worked by hand
WINDOW_VALUES = {
    (1, 128, 0): 1, (-1, 128, 0): 0, (2, 128, 1): 1, (-2, 128, 1): 0,
    (1, 128, 1): 0, (3, 128, 1): 1, (4, 128, 2): 1, (-4, 128, 2): 0,
    (8, 128, 3): 1, (-8, 128, 3): 0, (-9, 128, 3): -1,
    (65791, 255, 1): 32767, (65792, 255, 1): 32768,
    (-65794, 255, 1): -32768, (-65795, 255, 1): -32769,
    (131583, 255, 2): 32767, (131584, 255, 2): 32768,
    (184832, 255, 3): 23014, (-184832, 255, 3): -23014,
    (36992, 255, 0): 36848, (36992, 255, 1): 18424,
}


def window_problems(rounding):
    problems = []
    for (value, gain, shift), expected in WINDOW_VALUES.items():
        found = rounding(value, gain, shift)
        if found != expected:
            problems.append("S %d G %d k %d gives %d, not %d" % (
                value, gain, shift, found, expected))
    return problems


class Window(unittest.TestCase):
    """out = sat16((S*G + 2^(7+k)) >>> (8+k)) for k = 0 to 3."""

    def test_hand_values(self):
        """rounding half up and the clamp edges at each k"""
        self.assertEqual(window_problems(datapath.rounded), [])
        for (value, gain, shift), expected in WINDOW_VALUES.items():
            self.assertEqual(datapath.scale(value, gain, shift),
                             max(-32768, min(32767, expected)))
            self.assertEqual(datapath.saturates(value, gain, shift),
                             not -32768 <= expected <= 32767)
        note("%d hand values over k = 0 to 3" % len(WINDOW_VALUES))

    def test_fixed_rounding_fails(self):
        """the check fails when the rounding constant stays 128 at every k"""
        problems = window_problems(
            lambda value, gain, shift: (value * gain + 128) >> (8 + shift))
        note("constant 128: %s" % problems[:1])
        self.assertTrue(problems)

    def test_point_target(self):
        """a fifth of the full-scale coherent sum clips at k = 0, not at 1"""
        full = 4 * 16 * 2888
        total = 64 * datapath.rotate([579], [0], [0])[0][0]
        self.assertEqual(total, 36992)
        self.assertAlmostEqual(total / full, 0.2, places=2)
        self.assertTrue(datapath.saturates(total, 255, 0))
        self.assertFalse(datapath.saturates(total, 255, 1))


if __name__ == "__main__":
    unittest.main(verbosity=2)
