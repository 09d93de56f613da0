# =============================================================================
# test_restart_runs.py  What the negative-lag and restart runs reach
# =============================================================================

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbf import arith, generator, restart_runs, runs, system  # noqa: E402
from rbf import scenario as scenario_module  # noqa: E402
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


def pair_outputs(result, low, high):
    """Expected outputs of the frames from `low` to `high`, none optional."""
    return [expect for expect in result.expects
            if low <= expect.frame_cycle < high and not expect.optional]


def two_pair_problems(scenario, result, low, high, steps):
    """Why the run does not give every output of one pair before `low` and
    one after `high`, with K `steps` in every timing corner."""
    problems = []
    pixels = scenario.facts["pixels"]
    for corner in result.corners:
        found = [(epoch.step, sum(item.ran for item in epoch.transmits))
                 for epoch in corner.epochs]
        if found != [(step, 1) for step in steps]:
            problems.append("%s: K and pairs %s" % (corner.corner.name,
                                                    found))
    before = pair_outputs(result, 0, low)
    after = pair_outputs(result, high, result.end)
    if (len(before), len(after)) != (2 * pixels, 2 * pixels):
        problems.append("%d outputs before and %d after" % (len(before),
                                                            len(after)))
    if 0 in steps:
        problems.append("K = 0")
    return problems


def test_reset_problems(scenario, result):
    """Why test_mode is not high from ahead of the power-up resets, or the
    pair with K before the 2-cycle core reset and the pair after it do not
    give all their outputs."""
    problems = []
    events = scenario.events
    kinds = [kind for _, kind, _ in events if kind != "comment"]
    modes = [(cycle, data["value"]) for cycle, kind, data in events
             if kind == "test_mode"]
    if modes != [(0, 1)] or kinds[0] != "test_mode":
        problems.append("test_mode %s" % modes)
    low = scenario.facts["reset"]
    resets = [(cycle, data["length"]) for cycle, kind, data in events
              if kind == "reset_core"]
    if resets[1:] != [(low, 2)]:
        problems.append("core resets %s after power-up" % resets[1:])
    step = result.nominal.epochs[0].step
    return problems + two_pair_problems(scenario, result, low, low,
                                        [step, step])


def scan_problems(scenario, result):
    """Why the run does not shift in test mode between a pair with K =
    0xF632 and, after both resets at their least lengths, a pair with a new
    K, all of whose outputs are expected."""
    windows = system.shift_windows(scenario.events)
    if len(windows) != 1:
        return ["%d shifts" % len(windows)]
    first, last = windows[0]
    problems = []
    events = scenario.events
    shift = [(cycle, data["value"]) for cycle, kind, data in events
             if kind == "scan_en"]
    if shift != [(first, 1), (first + restart_runs.SHIFT_CYCLES, 0)]:
        problems.append("scan_en %s" % shift)
    resets = sorted((kind, cycle, data["length"]) for cycle, kind, data
                    in events if kind in ("reset_core", "reset_cfg")
                    and cycle > first)
    if resets != [("reset_cfg", last, 4), ("reset_core", last, 2)]:
        problems.append("resets after the shift %s" % resets)
    step = [check.expected for check in result.reads
            if check.address == reg.PHASE_STEP and check.cycle > last]
    if step != [restart_runs.RESET_STEP]:
        problems.append("PHASE_STEP reads %s after the resets" % step)
    return problems + two_pair_problems(
        scenario, result, first, last,
        [restart_runs.TEST_STEP, restart_runs.RESET_STEP])


def without(scenario, kind):
    """The scenario less its last event of `kind`."""
    index = max(index for index, item in enumerate(scenario._events)
                if item[2] == kind)
    del scenario._events[index]
    return scenario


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


class TestReset(unittest.TestCase):

    def test_least_reset_after_a_pair(self):
        """test_reset holds test_mode high from power-up and gives every
        output of a pair with K = 0xF632 before a 2-cycle core reset and of
        the pair after it, at both lane counts"""
        for lanes in (2, 4):
            scenario, result = outcome("test_reset", lanes)
            self.assertEqual(test_reset_problems(scenario, result), [], lanes)
        note("K = 0x%04X, core reset at cycle %d for 2 cycles"
             % (restart_runs.TEST_STEP, scenario.facts["reset"]))

    def test_longer_reset_fails(self):
        """the check fails with a 3-cycle reset and with K = 0"""
        for scenario in (restart_runs.test_reset(lanes=2, length=3),
                         restart_runs.test_reset(lanes=2, step=0)):
            problems = test_reset_problems(scenario, system.run(scenario))
            note("%s: %s" % (scenario.title, problems))
            self.assertTrue(problems)

    def test_mode_behind_the_reset_refused(self):
        """a test_mode change in a reset's first cycle is taken only ahead
        of the reset"""
        scenario = restart_runs.test_reset(lanes=2)
        index = next(index for index, item in enumerate(scenario._events)
                     if item[2] == "test_mode")
        cycle, _, kind, data = scenario._events.pop(index)
        scenario.add(cycle, kind, **data)
        with self.assertRaises(system.ScenarioError):
            system.run(scenario)


class ScanReset(unittest.TestCase):

    def test_shift_between_pairs(self):
        """scan_reset shifts in test mode between a pair with K = 0xF632 and
        a pair with a new K after both resets, every output expected, at
        both lane counts"""
        for lanes in (2, 4):
            scenario, result = outcome("scan_reset", lanes)
            self.assertEqual(scan_problems(scenario, result), [], lanes)
        note("shift from cycle %d for %d cycles" % (
            scenario.facts["shift"], restart_runs.SHIFT_CYCLES))

    def test_no_shift_fails(self):
        """the check fails on test_reset, which has no shift"""
        scenario, result = outcome("test_reset", 2)
        self.assertTrue(scan_problems(scenario, result))

    def test_shift_line(self):
        """the vector file gives the shift as a comment line to the player,
        from its first cycle for 358 cycles, with the checks held off until
        two cycles after both resets fall, and has no scan_en line"""
        for lanes in (2, 4):
            scenario, result = outcome("scan_reset", lanes)
            lines = scenario_module.vector_lines(result)
            low = scenario.facts["reset"]
            shift = ["# shift %d %d %d" % (scenario.facts["shift"],
                                           restart_runs.SHIFT_CYCLES, low + 2)]
            self.assertEqual([line for line in lines
                              if line.startswith("# shift ")], shift, lanes)
            self.assertFalse([line for line in lines if "scan_en" in line],
                             lanes)
            scenario_module.parse_vectors("\n".join(lines))
        note(shift[0])

    def test_bad_shift_lines_refused(self):
        """the vector reader refuses a scan_en line, which the player cannot
        read, and a shift line without three numbers or whose checks resume
        before the shift ends"""
        scenario, result = outcome("scan_reset", 2)
        lines = scenario_module.vector_lines(result)
        index = next(index for index, line in enumerate(lines)
                     if line.startswith("# shift "))
        for line in ("2000 scan_en 1", "# shift 2000 358",
                     "# shift 2000 358 2358", "# shift 2000 0 2364"):
            broken = lines[:index] + [line] + lines[index + 1:]
            with self.assertRaises(scenario_module.FormatError, msg=line):
                scenario_module.parse_vectors("\n".join(broken))

    def test_order_refused(self):
        """the model refuses a write or a stream in the shift, a shift in
        func mode and a shift not followed by a cfg reset"""
        def write(scenario):
            scenario.write(scenario.facts["shift"] + 20, reg.PIXELS, 8)

        def stream(scenario):
            scenario.stream_on(scenario.facts["shift"] + 20, "noise", 1)

        def func_mode(scenario):
            without(scenario, "test_mode")
            without(scenario, "test_mode")

        def no_cfg_reset(scenario):
            without(scenario, "reset_cfg")

        for change in (write, stream, func_mode, no_cfg_reset):
            scenario = restart_runs.scan_reset(lanes=2)
            change(scenario)
            with self.assertRaises(system.ScenarioError, msg=change.__name__):
                system.run(scenario)


if __name__ == "__main__":
    unittest.main(verbosity=2)
