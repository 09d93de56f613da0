# =============================================================================
# test_restart_runs.py  What the negative-lag and restart runs reach
# =============================================================================

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbf import arith, generator, restart_runs, runs, system  # noqa: E402
from rbf import registers as reg  # noqa: E402

FRAME = arith.FRAME_CYCLES
EXTRA = restart_runs.depth_arguments(restart_runs.DEPTH)


def note(text):
    print("  " + text, flush=True)


def outcome(name, lanes):
    scenario = runs.RUNS[name](lanes=lanes)
    return scenario, system.run(scenario)


def first_pair(result):
    return result.nominal.epochs[0].transmits[0]


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------


def lag_problems(scenario, result):
    """Why pair 0 does not have T - R below zero on every channel-line from
    pixel 1 on, with every read at 2 samples and CLAMP read as set."""
    lanes = scenario.lanes
    pixels = result.nominal.epochs[0].pixels
    fields = np.array([arith.unpack_descriptor(word, *EXTRA)
                       for word in first_pair(result).set_words])
    tracker = generator.Tracker(fields[:, 0], fields[:, 1], fields[:, 2],
                                lanes)
    problems = []
    for pixel in range(1, pixels):
        tracker.step()
        if np.any(tracker.lag64 >= 0):
            problems.append("pixel %d: T - R from %d/64" % (
                pixel, int(tracker.lag64.min())))
    for corner in result.corners:
        for record in corner.pixels:
            if (record.nlag_low, record.nlag_high) != (2, 2):
                problems.append("%s pixel %d reads %d..%d samples" % (
                    corner.corner.name, record.pixel, record.nlag_low,
                    record.nlag_high))
    clamp = [check.expected >> reg.CLAMP & 1 for check in result.reads
             if check.note == "CLAMP"]
    if clamp != [1]:
        problems.append("CLAMP reads %s" % clamp)
    return problems


# T - R that a lag of 15 signed bits cannot hold
DEEP_LAG64 = -(1 << 14)


def legal_depth(lanes, pixels):
    """The lowest T - R at the last pixel over every legal descriptor: LAG0 =
    0 and, for each R0, the largest B whose first pixel moves R by less than
    127/64 sample."""
    h64 = arith.pixel_step64(lanes)
    last = pixels - 1
    r0 = np.arange(generator.PATH_MIN64, 1 << arith.R0_BITS, dtype=np.int64)
    b = (254 * r0 + 127 * 127 - h64 * h64 - 1) // (2 * h64)
    b = np.minimum(b, (1 << (arith.B_BITS - 1)) - 1)
    square = r0 * r0 + 2 * h64 * b * last + h64 * h64 * last * last
    root = np.sqrt(square.astype(np.float64)).astype(np.int64)
    root = root - (root * root > square) + ((root + 1) * (root + 1) <= square)
    return int((r0 + h64 * last - root).min())


def depth_problems(words, lanes, pixels):
    """Why a set does not reach the lowest legal T - R at its last pixel, or
    leaves a channel-line at -16,384/64 or above there."""
    fields = np.array([arith.unpack_descriptor(word, *EXTRA)
                       for word in words])
    tracker = generator.Tracker(fields[:, 0], fields[:, 1], fields[:, 2],
                                lanes)
    for _ in range(pixels - 1):
        tracker.step()
    problems = []
    shallow = np.flatnonzero(tracker.lag64 >= DEEP_LAG64)
    if len(shallow):
        problems.append("channel-lines from %d on (%d in all) end at %d/64 "
                        "or above" % (shallow[0], len(shallow), DEEP_LAG64))
    depth = legal_depth(lanes, pixels)
    if int(tracker.lag64.min()) != depth:
        problems.append("lowest T - R %d/64 at pixel %d, legal limit %d/64"
                        % (int(tracker.lag64.min()), pixels - 1, depth))
    return problems


def deep_problems(scenario, result):
    """The problems of lag_problems and depth_problems for pair 0."""
    pixels = result.nominal.epochs[0].pixels
    return (lag_problems(scenario, result)
            + depth_problems(first_pair(result).set_words, scenario.lanes,
                             pixels))


def restart_problems(result, stop):
    """Why the run does not stop at the frame of `stop` and enable at the
    next frame in every timing corner."""
    problems = []
    for corner in result.corners:
        epochs = corner.epochs
        if len(epochs) != 2:
            problems.append("%s: %d enables" % (corner.corner.name,
                                                len(epochs)))
            continue
        if (epochs[0].stop_cycle, epochs[1].enable_cycle) != (stop,
                                                              stop + FRAME):
            problems.append("%s: stop at %s, enabling at %d" % (
                corner.corner.name, epochs[0].stop_cycle,
                epochs[1].enable_cycle))
    return problems


def reload_problems(result, stop):
    """Why the stop does not fall in pair 0's reload, or the new set 0 does
    not run or equals the first."""
    problems = restart_problems(result, stop)
    start = first_pair(result).frame_cycle
    if not 0 < stop - start < FRAME * arith.RELOAD_FRAMES:
        problems.append("stop %d cycles after the start of pair 0"
                        % (stop - start))
    second = result.nominal.epochs[-1].transmits
    if not second or not second[0].ran:
        problems.append("no pair after the enabling")
    elif second[0].set_words == first_pair(result).set_words:
        problems.append("the new set 0 equals the first")
    return problems


def step_problems(result, stop):
    """Why the stop is not one frame after pixel 1's, pixel 1's outputs are
    not all expected, or the K of the two enables is not 1000 and 30000."""
    problems = restart_problems(result, stop)
    epoch = result.nominal.epochs[0]
    records = [record for record in result.nominal.pixels
               if record.epoch == epoch.enable_cycle]
    if [record.pixel for record in records] != [0, 1]:
        problems.append("pixels %s before the stop"
                        % [record.pixel for record in records])
    elif records[1].frame_cycle + FRAME != stop:
        problems.append("pixel 1 at %d, stop at %d" % (records[1].frame_cycle,
                                                       stop))
    else:
        lines = [expect.line for expect in result.expects
                 if expect.frame_cycle == records[1].frame_cycle
                 and not expect.optional]
        if lines != [0, 1]:
            problems.append("pixel 1 expects lines %s" % lines)
    steps = [item.step for item in result.nominal.epochs]
    if steps != [restart_runs.STOP_STEP, restart_runs.NEXT_STEP]:
        problems.append("K %s" % steps)
    return problems


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------


class NegativeLag(unittest.TestCase):

    def test_below_zero(self):
        """in negative_lag T - R is below zero on every channel-line from
        pixel 1 on, and every read is clamped to 2 samples, at both lane
        counts"""
        for lanes in (2, 4):
            scenario, result = outcome("negative_lag", lanes)
            self.assertEqual(lag_problems(scenario, result), [], lanes)
        note("every channel-line below zero from pixel 1, read at 2 samples")

    def test_positive_lag_fails(self):
        """the check fails on smoke, whose lags stay at LAG0"""
        scenario, result = outcome("smoke", 2)
        self.assertTrue(lag_problems(scenario, result))


class NegativeDeep(unittest.TestCase):

    def test_legal_limit(self):
        """in negative_deep every channel-line ends below -16,384/64, the
        lowest at the legal limit, with every read clamped to 2 samples, at
        both lane counts"""
        for lanes in (2, 4):
            scenario, result = outcome("negative_deep", lanes)
            self.assertEqual(deep_problems(scenario, result), [], lanes)
            note("%d lanes: lowest T - R %d/64 (%.1f samples)" % (
                lanes, legal_depth(lanes, scenario.facts["pixels"]),
                legal_depth(lanes, scenario.facts["pixels"]) / 64))

    def test_limit_is_the_path_rule(self):
        """the deepest descriptor keeps the path rule and breaks it with R0
        one lower"""
        for lanes in (2, 4):
            r0 = restart_runs.least_r0(restart_runs.DEEP_B, lanes)
            b = restart_runs.DEEP_B
            pixels = restart_runs.DEEP_PIXELS
            self.assertIsNone(generator.path_breach([r0], [b], lanes, pixels))
            self.assertTrue(generator.path_breach([r0 - 1], [b], lanes,
                                                  pixels))

    def test_shallow_line_fails(self):
        """the depth check fails when one channel-line of the set takes
        negative_lag's descriptor"""
        pixels = restart_runs.DEEP_PIXELS
        for lanes in (2, 4):
            words = restart_runs.negative_deep_words(187, lanes, EXTRA)
            self.assertEqual(depth_problems(words, lanes, pixels), [], lanes)
            words[77] = arith.pack_descriptor(restart_runs.NEGATIVE_R0,
                                              restart_runs.NEGATIVE_B, 0, 0,
                                              *EXTRA)
            problems = depth_problems(words, lanes, pixels)
            self.assertTrue(problems, lanes)
        note("one channel-line of negative_lag: %s" % problems)

    def test_shallow_lag_fails(self):
        """the check fails on negative_lag, which reaches about -2 samples"""
        scenario, result = outcome("negative_lag", 2)
        problems = deep_problems(scenario, result)
        note("negative_lag: %s" % problems)
        self.assertTrue(problems)


class ReloadRestart(unittest.TestCase):

    def test_stop_in_reload(self):
        """reload_restart stops in pair 0's reload and enables at the next
        frame in every timing corner, and a new set 0 runs"""
        for lanes in (2, 4):
            scenario, result = outcome("reload_restart", lanes)
            self.assertEqual(reload_problems(result, scenario.facts["stop"]),
                             [], lanes)
        note("stop at reload frame %d, enabling at the next frame"
             % restart_runs.RELOAD_STOP)

    def test_stop_after_pixels_fails(self):
        """the check fails on stop_phase, which stops after the reload"""
        scenario, result = outcome("stop_phase", 2)
        self.assertTrue(reload_problems(result, scenario.facts["stop"]))


class StopPhase(unittest.TestCase):

    def test_stop_after_pixel(self):
        """stop_phase stops one frame after pixel 1 and enables at the next
        frame in every timing corner, with pixel 1 expected on both lines and
        K 1000 and then 30000"""
        for lanes in (2, 4):
            scenario, result = outcome("stop_phase", lanes)
            self.assertEqual(step_problems(result, scenario.facts["stop"]),
                             [], lanes)
        note("pixel 1 expected with K = %d, the next enable with K = %d"
             % (restart_runs.STOP_STEP, restart_runs.NEXT_STEP))

    def test_stop_in_reload_fails(self):
        """the check fails on reload_restart, which stops before pixel 0"""
        scenario, result = outcome("reload_restart", 2)
        self.assertTrue(step_problems(result, scenario.facts["stop"]))


if __name__ == "__main__":
    unittest.main(verbosity=2)
