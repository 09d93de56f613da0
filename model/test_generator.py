# =============================================================================
# test_generator.py  Lag accuracy and decision stages of the tracker
# =============================================================================

import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbf import arith, generator, geometry, runs, system  # noqa: E402
from rbf.stream import ScenarioError  # noqa: E402

MAX_PIXELS = 2047
DEPTH = 5e-3
LAG_LIMIT = 1 / 16
BAD_STAGES = (16, 8, 4, 2, 1)
SHORT_STAGES = (64, 32, 16, 8, 4, 2)


def note(text):
    print("  " + text, flush=True)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def accuracy_lines(lanes):
    lines = [geometry.Line(angle, DEPTH / math.cos(math.radians(angle)), lanes)
             for angle in (-30, -20, 0, 20, 30)]
    lines += [geometry.Line(angle, DEPTH / math.cos(math.radians(angle)),
                            lanes, origin)
              for angle, origin in ((20, -4.5e-3), (-20, 4.5e-3))]
    return lines


def lag_accuracy(lanes, stages=arith.STAGES):
    """Worst |lag - exact lag| over every element, line and pixel.

    Returns (worst, element, line, pixel, depth in m, checked pixels).
    """
    elements = np.arange(geometry.ELEMENTS)
    pixels = np.arange(MAX_PIXELS)
    worst = (-1.0, None, None, None, None)
    checked = 0
    for line in accuracy_lines(lanes):
        r0, _ = line.start_terms(elements)
        reference = r0 + 4.0
        r0_64, b_64, lag0_64 = geometry.descriptor_fields(line, elements,
                                                          reference)
        exact = line.exact_lag(elements, pixels, reference)
        tracker = generator.Tracker(r0_64, b_64, lag0_64, lanes, stages)
        for pixel in pixels:
            if pixel:
                tracker.step()
            error = np.abs(tracker.lag64 / 64 - exact[:, pixel])
            element = int(np.argmax(error))
            if error[element] > worst[0]:
                depth = line.point(pixel)[1]
                worst = (float(error[element]), element, line, int(pixel),
                         float(depth))
            checked += len(elements)
    return worst + (checked,)


def isqrt_mismatches(cases, lanes, stages=arith.STAGES, pixels=MAX_PIXELS):
    """Steps at which R64 differs from isqrt(S12); first one described."""
    r0 = np.array([case[0] for case in cases], dtype=np.int64)
    b = np.array([case[1] for case in cases], dtype=np.int64)
    tracker = generator.Tracker(r0, b, np.zeros_like(r0), lanes, stages)
    mismatches = 0
    first = None
    h64 = arith.pixel_step64(lanes)
    for pixel in range(pixels):
        if pixel:
            tracker.step()
        square = r0 * r0 + 2 * h64 * b * pixel + h64 * h64 * pixel * pixel
        root = np.array([math.isqrt(int(value)) for value in square])
        bad = np.nonzero(tracker.r64 != root)[0]
        mismatches += len(bad)
        if len(bad) and first is None:
            index = int(bad[0])
            first = (index, pixel, int(tracker.r64[index]), int(root[index]))
    return mismatches, first


def random_cases(count, seed):
    """R0 and B with |B| <= R0 drawn uniformly, and the extreme corners."""
    rng = np.random.default_rng(seed)
    r0 = rng.integers(0, 1 << 16, count)
    b = np.floor(rng.uniform(-1, 1, count) * (r0 + 1)).astype(np.int64)
    b = np.clip(b, -r0, r0)
    edges = [(65535, 65535), (65535, -65535), (65535, 0), (128, 128),
             (0, 0), (4000, -100), (30000, -29000)]
    return list(zip(r0.tolist(), b.tolist())) + edges


def near_cases(count, seed, lanes):
    """Paths that pass within 2 samples of the element inside the range."""
    rng = np.random.default_rng(seed)
    h64 = arith.pixel_step64(lanes)
    r0 = rng.integers(0, min(1 << 16, h64 * (MAX_PIXELS - 8)), count)
    distance = rng.uniform(0, 128, count)
    b = -np.floor(np.sqrt(np.maximum(r0 * r0 - distance * distance, 0)))
    return list(zip(r0.tolist(), b.astype(np.int64).tolist()))


def geometry_cases(lanes):
    elements = np.arange(geometry.ELEMENTS)
    cases = []
    for line in accuracy_lines(lanes):
        r0, b = line.start_terms(elements)
        r0_64 = geometry.round64(r0)
        b_64 = np.clip(geometry.round64(b), -r0_64, r0_64)
        cases += list(zip(r0_64.tolist(), b_64.tolist()))
    return cases


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class LagAccuracy(unittest.TestCase):
    """DR-6: the tracked lag follows the exact geometry within 1/16 sample."""

    def check_lanes(self, lanes):
        worst, element, line, pixel, depth, checked = lag_accuracy(lanes)
        deepest = max(line.point(MAX_PIXELS - 1)[1]
                      for line in accuracy_lines(lanes))
        note("lag accuracy, LANES %d: %d elements x %d lines (0, +-20, +-30 "
             "deg) x %d pixels (%d channel-pixels), depth %.1f to %.1f mm" % (
                 lanes, geometry.ELEMENTS, len(accuracy_lines(lanes)),
                 MAX_PIXELS, checked, DEPTH * 1e3, deepest * 1e3))
        note("worst error %.4f sample (limit %.4f) at element %d, line %+d "
             "deg from x = %.1f mm, pixel %d, depth %.1f mm" % (
                 worst, LAG_LIMIT, element, line.angle, line.origin * 1e3,
                 pixel, depth * 1e3))
        self.assertLess(worst, LAG_LIMIT)
        return worst

    def test_lanes4(self):
        """lag error under 1/16 sample over the full depth at LANES 4"""
        self.check_lanes(4)

    def test_lanes2(self):
        """lag error under 1/16 sample over the full depth at LANES 2"""
        self.check_lanes(2)

    def test_bad_stages_fail(self):
        """the accuracy check fails with decision stages 16 down to 1"""
        worst = lag_accuracy(4, BAD_STAGES)[0]
        note("stages %s: worst error %.2f samples, check fails as it must"
             % (BAD_STAGES, worst))
        self.assertGreaterEqual(worst, LAG_LIMIT)


class DecisionStages(unittest.TestCase):
    """The seven decision stages give R64 = isqrt(S12) at every step."""

    def test_geometry(self):
        """isqrt at every pixel of the DR-6 geometry, both lane counts"""
        for lanes in (4, 2):
            cases = geometry_cases(lanes)
            mismatches, first = isqrt_mismatches(cases, lanes)
            note("isqrt, LANES %d: %d channel-lines x %d pixels, %d "
                 "mismatches" % (lanes, len(cases), MAX_PIXELS, mismatches))
            self.assertEqual(mismatches, 0, first)

    def test_random(self):
        """isqrt at every step for random R0 and |B| <= R0"""
        for lanes in (4, 2):
            cases = random_cases(2000, 17 + lanes)
            mismatches, first = isqrt_mismatches(cases, lanes)
            note("isqrt, LANES %d: %d random cases x %d pixels, %d "
                 "mismatches" % (lanes, len(cases), MAX_PIXELS, mismatches))
            self.assertEqual(mismatches, 0, first)

    def test_near_element(self):
        """isqrt for paths that pass within 2 samples of the element"""
        for lanes in (4, 2):
            cases = near_cases(2000, 31 + lanes, lanes)
            mismatches, first = isqrt_mismatches(cases, lanes)
            note("isqrt, LANES %d: %d paths passing within 2 samples of the "
                 "element x %d pixels, %d mismatches" % (
                     lanes, len(cases), MAX_PIXELS, mismatches))
            self.assertEqual(mismatches, 0, first)

    def test_short_stages_fail(self):
        """the isqrt check fails without the last stage"""
        cases = geometry_cases(4)
        mismatches, first = isqrt_mismatches(cases, 4, SHORT_STAGES, 64)
        note("stages %s: %d mismatches, first at case %d pixel %d "
             "(R64 %d, isqrt %d)" % ((SHORT_STAGES, mismatches) + first))
        self.assertGreater(mismatches, 0)

    def test_single_step_limit(self):
        """a single step from an arbitrary state fails only for roots under 16"""
        starts = []
        squares = []
        roots = []
        for start in range(400):
            for root in range(max(0, start - 127), start + 128):
                for square in (root * root, root * root + root,
                               (root + 1) ** 2 - 1):
                    starts.append(start)
                    squares.append(square)
                    roots.append(root)
        starts = np.array(starts)
        roots = np.array(roots)
        tracker = generator.Tracker(starts, 0 * starts, 0 * starts, 4)
        tracker.residual = np.array(squares) - starts * starts
        tracker.delta = 0 * starts
        tracker.step()
        failing = roots[tracker.r64 != roots]
        note("single steps from R64 0..399 to every root within 127: %d of "
             "%d fail, all with roots %d..%d; no path of the tests reaches "
             "such a state" % (len(failing), len(roots), failing.min(),
                               failing.max()))
        self.assertTrue(len(failing))
        self.assertLess(failing.max(), 16)


class PathRule(unittest.TestCase):
    """R >= 2 samples and moves under 127/64 sample keep R64 = isqrt(S12)."""

    def test_steep(self):
        """isqrt at every step of steep paths with |B| > R0, both lane
        counts"""
        for lanes in (4, 2):
            for seed in range(8):
                words = runs.steep_set(300 + seed, 48, seed % 2, lanes)
                fields = [arith.unpack_descriptor(word) for word in words]
                cases = [(r0, b) for r0, b, _, _ in fields]
                self.assertTrue(any(abs(b) > r0 for r0, b in cases))
                self.assertIsNone(generator.path_breach(
                    [case[0] for case in cases], [case[1] for case in cases],
                    lanes, 48))
                mismatches, first = isqrt_mismatches(cases, lanes, pixels=48)
                self.assertEqual(mismatches, 0, first)
        note("isqrt, LANES 4 and 2: 8 steep sets x 48 pixels each, no "
             "mismatch")

    def test_breach_refused(self):
        """a path that comes within 2 samples or moves 127/64 is refused"""
        self.assertIsNone(generator.path_breach([6400], [-6400], 4, 48))
        self.assertEqual(generator.path_breach([6400], [-6400], 4, 200)[2],
                         "R below 2 samples")
        steep = generator.path_breach([1000], [-4000], 4, 3)
        self.assertEqual(steep[2], "R moves by 127/64 sample or more")
        words = runs.steep_set(146, 48, 0, 4)
        system.set_track(tuple(words), 48, 4, 0)
        with self.assertRaises(ScenarioError):
            system.set_track(tuple(words), 60, 4, 0)
        note("breaches refused: R under 2 samples, a step of 127/64, and a "
             "steep set run 12 pixels too long")


class Phase(unittest.TestCase):
    """Phase index and clamping."""

    def test_clamp_limits(self):
        """LAG0 1.984 and 127 clamp to 2 and 126, at LANES 4"""
        lag64 = np.array([127, 128, 8064, 8127, 8128])
        clamped, flags = generator.clamp_lag(lag64, 4)
        self.assertEqual(clamped.tolist(), [128, 128, 8064, 8064, 8064])
        self.assertEqual(flags.tolist(), [True, False, False, True, True])
        self.assertEqual(generator.integer_lag(clamped).tolist(),
                         [2, 2, 126, 126, 126])
        clamped, flags = generator.clamp_lag(lag64, 2)
        self.assertEqual(clamped.max(), 125 * 64)

    def test_phase_index(self):
        """PK uses the clamped lag and IDX rounds to the nearest 1/256 turn"""
        self.assertEqual(int(generator.phase_index(64, 0, 1024)), 252)
        self.assertEqual(int(generator.phase_index(64, 64, 1024)), 0)
        self.assertEqual(int(generator.phase_index(64, 16, 0)), 1)
        self.assertEqual(int(generator.phase_index(64, 7, 0)), 0)
        self.assertEqual(int(generator.phase_index(64, 8, 0)), 1)
        self.assertEqual(int(generator.phase_index(64, 4095, 0)), 0)
        self.assertEqual(int(generator.phase_index(64 * 64, 0, 16384)), 0)
        self.assertEqual(int(generator.phase_index(64, 0, 65535)),
                         ((4096 - (65535 * 64 >> 10) % 4096 + 8) >> 4) % 256)


if __name__ == "__main__":
    unittest.main(verbosity=2)
