# =============================================================================
# test_system.py  Sequencing, resets and the run definitions
# =============================================================================

import math
import os
import sys
import unittest
from functools import lru_cache
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbf import arith, datapath, generator, report, runs, system  # noqa: E402
from rbf import registers as reg  # noqa: E402
from rbf.scenario import Scenario  # noqa: E402
from rbf.stream import ScenarioError  # noqa: E402

RUN_LIMIT = 30000


def note(text):
    print("  " + text, flush=True)


@lru_cache(maxsize=None)
def result(name):
    return system.run(runs.RUNS[name]())


def reads_by_note(outcome, text):
    return [check for check in outcome.reads if check.note == text]


def pair_gains(outcome, pair):
    """Gains of (pixel, line) for one pair of the first enable."""
    records = {record.frame_cycle: record for record in outcome.nominal.pixels
               if record.pair == pair}
    return {(records[expect.frame_cycle].pixel, expect.line): expect.values[2]
            for expect in outcome.expects if expect.frame_cycle in records}


@lru_cache(maxsize=None)
def quotients(name):
    """Unsaturated gain quotient of every output, None where D = 0."""
    seen = []
    wiener_gain = datapath.wiener_gain

    def recorded(sum_i, sum_q, sum_pow, count, factor=None):
        numerator = sum_i * sum_i + sum_q * sum_q
        denominator = 63 * numerator + 64 * count * sum_pow
        seen.append(16384 * numerator // denominator if denominator else None)
        return wiener_gain(sum_i, sum_q, sum_pow, count, factor)

    with mock.patch.object(datapath, "wiener_gain", recorded):
        system.run(runs.RUNS[name]())
    return tuple(seen)


def gain_problems(values):
    """What a run lacks of D = 0, a saturating quotient and each band of 32."""
    problems = []
    if None not in values:
        problems.append("no output with D = 0")
    reached = [value for value in values if value is not None]
    if not any(value >= 256 for value in reached):
        problems.append("no quotient of 256 or more")
    bands = {min(value, 255) // 32 for value in reached}
    problems += ["no gain in %d..%d" % (32 * band, 32 * band + 31)
                 for band in range(8) if band not in bands]
    return problems


def path_steps(name):
    """R64 of every pixel and channel-line of each pair of the first enable."""
    outcome = result(name)
    epoch = outcome.nominal.epochs[0]
    h64 = arith.pixel_step64(outcome.scenario.lanes)
    paths = []
    for transmit in epoch.transmits:
        fields = np.array([arith.unpack_descriptor(word)
                           for word in transmit.set_words], dtype=np.int64)
        track = system.set_track(tuple(transmit.set_words), epoch.pixels,
                                 outcome.scenario.lanes, epoch.step)
        pixel = np.arange(epoch.pixels)[:, None]
        paths.append(fields[:, 2] + fields[:, 0] + h64 * pixel
                     - track.raw_lag64)
    return paths


def path_problems(name, whole_samples):
    """What a run lacks of paths that fall and then rise, within the rules."""
    problems = []
    falls = rises = turns = whole_up = whole_down = 0
    for r64 in path_steps(name):
        if r64.min() < 128:
            problems.append("a pixel nearer than 2 samples to an element")
        step = np.diff(r64, axis=0)
        falls += int((step < 0).sum())
        rises += int((step > 0).sum())
        turns += int(((step[:-1] < 0) & (step[1:] > 0)).sum())
        whole_up += int((step >= 64).sum())
        whole_down += int((step <= -64).sum())
    if not (falls and rises and turns):
        problems.append("no path that falls and then rises")
    if whole_samples and not (whole_up and whole_down):
        problems.append("R never moves by a whole sample both ways")
    return problems


def stage_problems(name):
    """Decision stages that never step up or never step down in a run."""
    outcome = result(name)
    epoch = outcome.nominal.epochs[0]
    ups = np.zeros(len(arith.STAGES), dtype=np.int64)
    downs = np.zeros(len(arith.STAGES), dtype=np.int64)
    for transmit in epoch.transmits:
        fields = np.array([arith.unpack_descriptor(word)
                           for word in transmit.set_words], dtype=np.int64)
        tracker = generator.Tracker(fields[:, 0], fields[:, 1], fields[:, 2],
                                    outcome.scenario.lanes)
        for _ in range(epoch.pixels - 1):
            tracker.step()
        ups += tracker.ups
        downs += tracker.downs
    problems = []
    for size, up, down in zip(arith.STAGES, ups, downs):
        if not up:
            problems.append("stage %d never steps up" % size)
        if not down:
            problems.append("stage %d never steps down" % size)
    return problems, ups, downs


def small_denominators(name, limit=8192):
    """Outputs whose gain divider sees 0 < D < limit."""
    count = 0
    for value in denominators(name):
        if 0 < value < limit:
            count += 1
    return count


@lru_cache(maxsize=None)
def denominators(name):
    seen = []
    wiener_gain = datapath.wiener_gain

    def recorded(sum_i, sum_q, sum_pow, count, factor=None):
        seen.append(63 * (sum_i * sum_i + sum_q * sum_q)
                    + 64 * count * sum_pow)
        return wiener_gain(sum_i, sum_q, sum_pow, count, factor)

    with mock.patch.object(datapath, "wiener_gain", recorded):
        system.run(runs.RUNS[name]())
    return tuple(seen)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def spacing_problems(edges):
    return [(first, second) for first, second in zip(edges, edges[1:])
            if second - first < 4]


def budget_problems(ends):
    problems = ["%s runs %d cycles" % (name, end) for name, end in ends.items()
                if end > RUN_LIMIT]
    if sum(ends.values()) > report.BUDGET_CYCLES:
        problems.append("total %d cycles" % sum(ends.values()))
    return problems


def workload_problems(outcome):
    problems = []
    epoch = outcome.nominal.epochs[0]
    ran = [transmit for transmit in epoch.transmits if transmit.ran]
    if len(ran) < 5:
        problems.append("%d pairs" % len(ran))
    numbers = report.figures(outcome)
    if numbers.output_interval != 16 / arith.LANES:
        problems.append("output interval %.2f" % numbers.output_interval)
    low, high, clamps = report.lag_range(outcome)
    if clamps:
        problems.append("%d clamped reads" % clamps)
    used = set()
    track = None
    for transmit in ran:
        track = system.set_track(transmit.set_words, epoch.pixels,
                                 arith.LANES, epoch.step)
        used.update(track.nlag.ravel().tolist())
        if track.clamped.any():
            problems.append("clamp in pair %d" % transmit.index)
    missing = sorted(set(range(2, arith.lag_max(arith.LANES) + 1)) - used)
    if missing:
        problems.append("lags never used: %s" % missing[:8])
    return problems


def coherent_problems(gains):
    return ["pixel %d line %d gain %d" % (pixel, line, gain)
            for (pixel, line), gain in sorted(gains.items())
            if pixel < 3 and gain != 255]


# -----------------------------------------------------------------------------
# Small scenarios for the free windows
# -----------------------------------------------------------------------------

def simple(name, enable_at, stream_at=runs.STREAM_START):
    sc = Scenario(name, "free-window probe")
    runs.power_up(sc)
    sc.configure(32, 8, 72)
    sc.write(enable_at, reg.CTRL, 1)
    sc.descriptors(100, runs.varied_set(5, pixels=8))
    sc.stream_on(stream_at, "noise", 3)
    sc.stream_off(stream_at + 8 * 110)
    return sc


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class Budget(unittest.TestCase):

    def test_runs_fit(self):
        """every run stays under 30,000 cycles and the sign-off runs under
        the budget"""
        ends = {name: result(name).end for name in runs.SIGNOFF}
        note("cycles per run: %s" % ", ".join("%s %d" % item
                                               for item in ends.items()))
        self.assertEqual(budget_problems(ends), [])

    def test_long_run_fails(self):
        """the budget check fails on a run of 31,000 cycles and on a total
        over the budget"""
        self.assertTrue(budget_problems({"long": 31000}))
        self.assertTrue(budget_problems({
            "run%d" % index: 25000
            for index in range(report.BUDGET_CYCLES // 25000 + 1)}))


class DescriptorPort(unittest.TestCase):

    def test_spacing(self):
        """desc_ready takes at most one descriptor every four cycles"""
        count = 0
        for name in runs.RUNS:
            for corner in result(name).corners:
                edges = [edge for edge, _ in corner.handshakes]
                count += len(edges)
                self.assertEqual(spacing_problems(edges), [], (name,
                                                               corner.corner))
        note("%d handshakes over all runs and timing corners, none closer "
             "than 4 cycles" % count)

    def test_close_handshakes_fail(self):
        """the spacing check fails on handshakes 3 cycles apart"""
        self.assertTrue(spacing_problems([10, 14, 17]))

    def test_first_handshake(self):
        """the first handshake comes 6 to 9 cycles after the first frame"""
        outcome = result("smoke")
        delays = sorted(corner.handshakes[0][0] - corner.epochs[0].enable_cycle
                        for corner in outcome.corners)
        note("first handshake %s cycles after the first enabled beat 0"
             % delays)
        self.assertEqual((delays[0], delays[-1]), (6, 9))


class SetBinding(unittest.TestCase):
    """Underrun: pair 2 skipped, pair 3 runs with set 3."""

    def test_underrun(self):
        """transmit 2 is skipped and transmit 3 uses set 3, not set 2"""
        outcome = result("underrun")
        sets = runs.underrun().facts["sets"]
        transmits = outcome.nominal.epochs[0].transmits
        self.assertEqual([transmit.ran for transmit in transmits],
                         [True, True, False, True])
        for index in (0, 1, 3):
            self.assertEqual(transmits[index].set_words, tuple(sets[index]))
        self.assertNotEqual(transmits[3].set_words, tuple(sets[2]))
        values = {check.note: check.expected for check in outcome.reads}
        self.assertEqual(values["UNDERRUN"] & 0x1, 1)
        self.assertEqual(values["cleared"] & 0x1, 0)
        note("transmits %s, pair 3 with set 3, UNDERRUN read 1 then cleared"
             % [transmit.ran for transmit in transmits])

    def test_wrong_set_fails(self):
        """the set check fails when pair 3 is compared with set 2"""
        sets = runs.underrun().facts["sets"]
        transmits = result("underrun").nominal.epochs[0].transmits
        self.assertNotEqual(transmits[3].set_words, tuple(sets[2]))


class Smoke(unittest.TestCase):

    def test_coherent_gain(self):
        """DR-11: gain 255 at pixels 0, 1, 2 of the pair that reads one sample"""
        for name in ("smoke", "lanes4_smoke"):
            gains = pair_gains(result(name), 1)
            self.assertEqual(coherent_problems(gains), [], name)
            first = pair_gains(result(name), 0)
            self.assertEqual(first[(0, 0)], 255)
            self.assertEqual(first[(0, 1)], 255)
            note("%s: pair 1 gains %s" % (name, sorted(set(gains.values()))))

    def test_changing_sample_fails(self):
        """the DR-11 check fails on pair 0, whose pixels read new samples"""
        gains = pair_gains(result("smoke"), 0)
        problems = coherent_problems(gains)
        note("pair 0 (B = R0): %s" % problems)
        self.assertTrue(problems)


class Workload(unittest.TestCase):

    def test_workload(self):
        """noise, >= 5 pairs, interval 8.0, lags 2..125 all used, no clamp"""
        outcome = result("workload")
        problems = workload_problems(outcome)
        numbers = report.figures(outcome)
        low, high, _ = report.lag_range(outcome)
        note("workload: %d pairs, output interval %.2f, lags %d..%d" % (
            len(outcome.nominal.epochs[0].transmits), numbers.output_interval,
            low, high))
        self.assertEqual(problems, [])
        self.assertEqual(numbers.latency, 32)

    def test_clamped_run_fails(self):
        """the workload check fails on lag_limits, which clamps"""
        problems = workload_problems(result("lag_limits"))
        note("lag_limits as a workload: %s" % problems[:2])
        self.assertTrue(problems)


class Resets(unittest.TestCase):

    def test_core_reset_enable(self):
        """core reset with ENABLE 1 and 40 descriptors: ENABLE 0, no reuse,
        a write during the reset completes after it and counts afresh"""
        outcome = result("reset_core")
        values = {check.note: check.expected for check in outcome.reads}
        self.assertEqual(values["128 + 40 loaded"], 168)
        self.assertEqual(values["ENABLE cleared by the core reset"], 0)
        self.assertEqual(values["old enable not reused"], 0)
        self.assertEqual(values["write held off"], 0)
        self.assertEqual(values["write completed after the reset"], 1)
        self.assertEqual(values["no count before the frame"], 0)
        self.assertEqual(values["fresh count"], 128)
        scenario = runs.reset_core()
        resets = [(k, k + data["length"]) for k, kind, data in scenario.events
                  if kind == "reset_core"]
        low, high = resets[-1]
        for corner in outcome.corners:
            edges = [edge for edge, address, data, start in corner.write_edges
                     if address == reg.CTRL and low < start < high]
            self.assertEqual(len(edges), 1)
            self.assertGreater(edges[0], high + 2)
        note("ENABLE write issued at %d during the reset %d..%d, accepted at "
             "%s in the corners" % (low + 10, low, high, sorted(
                 edge for corner in outcome.corners
                 for edge, address, _, start in corner.write_edges
                 if address == reg.CTRL and low < start < high)))

    def test_cfg_reset_mid_pair(self):
        """cfg reset alone mid-pair stops the pair, keeps BURST, resets regs"""
        outcome = result("reset_cfg")
        values = {check.note: check.expected for check in outcome.reads}
        self.assertEqual(values["first cycle after the reset"], 0)
        self.assertEqual(values["stopped, BURST kept"], 1 << reg.BURST)
        stops = sorted({corner.epochs[0].stop_cycle
                        for corner in outcome.corners})
        optional = [expect.frame_cycle for expect in outcome.expects
                    if expect.optional]
        self.assertTrue(optional)
        self.assertTrue(all(stops[0] <= cycle < stops[-1]
                            for cycle in optional))
        first = outcome.nominal.epochs[0].transmits[0]
        required = [expect for expect in outcome.expects
                    if not expect.optional and expect.frame_cycle < stops[0]]
        self.assertTrue(all(expect.frame_cycle > first.frame_cycle
                            for expect in required))
        note("stop frames %s, optional outputs of frames %s" % (
            stops, sorted(set(optional))))

    def test_reset70(self):
        """DR-5: after 70 descriptors and a core reset the count restarts"""
        outcome = result("reset70")
        values = {check.note: check.expected for check in outcome.reads}
        self.assertEqual(values["128 + 70"], 198)
        self.assertEqual(values["DESC_COUNT 0"], 0)
        self.assertEqual(values["desc_ready low"], 0)
        self.assertEqual(values["ENABLE 0"], 0)
        epoch = outcome.nominal.epochs[1]
        self.assertTrue(epoch.transmits[0].ran)
        fresh = runs.varied_set(72, pixels=runs.reset70().facts["pixels"])
        self.assertEqual(epoch.transmits[0].set_words, tuple(fresh))


def reset_edges(scenario):
    """Output cycles around the first core reset after power-up, counted from
    its first cycle a: those expected, and those of every pixel computed."""
    outcome = system.run(scenario)
    low = min(cycle for cycle, kind, _ in scenario.events
              if kind == "reset_core" and cycle > 0)
    given = {expect.cycle - low for expect in outcome.expects}
    computed = {arith.output_cycle(record.frame_cycle, line,
                                   scenario.lanes) - low
                for record in outcome.nominal.pixels for line in (0, 1)}
    return given, computed


def edge_problems(given, computed, kept):
    """What a run lacks of an output computed at a+`kept` and the first
    output after it lost to the reset."""
    problems = []
    if kept not in computed:
        problems.append("no pixel output falls at a+%d" % kept)
    if kept == 2 and kept not in given:
        problems.append("the output at a+2 is lost")
    if kept == 3 and kept in given:
        problems.append("the output at a+3 is not lost")
    if any(3 <= offset < 200 for offset in given):
        problems.append("an output at a+3 or later comes out")
    return problems


def shifted(scenario, offset):
    """The scenario with its first core reset after power-up moved."""
    events = []
    first = min(cycle for cycle, _, kind, _ in scenario._events
                if kind == "reset_core" and cycle > 0)
    for cycle, order, kind, data in scenario._events:
        if kind == "reset_core" and cycle == first:
            cycle += offset
        events.append((cycle, order, kind, data))
    scenario._events = events
    return scenario


def stale_outputs(first, second):
    values = {(expect.frame_cycle, expect.line): expect.values
              for expect in second.expects}
    return [(expect.frame_cycle, expect.line) for expect in first.expects
            if values.get((expect.frame_cycle, expect.line)) != expect.values]


class ResetEdges(unittest.TestCase):
    """Outputs at a+2 leave the port, outputs at a+3 are lost."""

    def test_edges(self):
        """reset_core keeps its output at a+2, reset70 loses the one at a+3"""
        given, computed = reset_edges(runs.reset_core())
        self.assertEqual(edge_problems(given, computed, 2), [])
        given, computed = reset_edges(runs.reset70())
        self.assertEqual(edge_problems(given, computed, 3), [])
        note("reset_core: output at a+2 given; reset70: output at a+3 "
             "computed and lost")

    def test_moved_reset_fails(self):
        """the edge check fails when reset_core's reset starts a cycle early"""
        given, computed = reset_edges(shifted(runs.reset_core(), -1))
        problems = edge_problems(given, computed, 2)
        note("reset one cycle early: %s" % problems)
        self.assertTrue(problems)


class ThreeBeatBursts(unittest.TestCase):

    def test_stale_words(self):
        """DR-3: three-beat bursts leave slot 3 stale, the outputs show it,
        BURST is set and clears, and the next bursts frame normally"""
        outcome = result("burst_reset")
        scenario = runs.burst_reset()
        scenario._events = [item for item in scenario._events
                            if item[2] != "drop"]
        clean = system.run(scenario)
        changed = stale_outputs(outcome, clean)
        values = {check.note: check.expected for check in outcome.reads}
        note("%d outputs read stale slot 3 words; BURST %d, then %d" % (
            len(changed), values["BURST"] >> reg.BURST & 1,
            values["BURST cleared"] >> reg.BURST & 1))
        self.assertTrue(changed)
        self.assertEqual(len(outcome.expects), len(clean.expects))
        self.assertEqual(values["BURST"] >> reg.BURST & 1, 1)
        self.assertEqual(values["BURST cleared"] >> reg.BURST & 1, 0)

    def test_same_run_fails(self):
        """the stale-word check fails when a run is compared with itself"""
        outcome = result("burst_reset")
        self.assertFalse(stale_outputs(outcome, outcome))


class Alignment(unittest.TestCase):
    """lag_limits runs u_part1, u_part2 and u_part3 at -2, +5 and +3 cycles."""

    def test_same_outputs(self):
        """streams offset by -2 to +5 cycles give the outputs of aligned ones"""
        offset = result("lag_limits")
        aligned = system.run(runs.lag_limits({}))
        values = lambda outcome: [(expect.frame_cycle, expect.line,
                                   expect.values) for expect in outcome.expects]
        self.assertEqual(values(offset), values(aligned))
        align_reads = [check.expected >> reg.ALIGN & 1
                       for check in offset.reads if check.address == reg.STATUS]
        self.assertEqual(align_reads[0], 0)
        self.assertTrue(all(align_reads[1:]))
        self.assertEqual(reads_by_note(offset, "ALIGN set again")[0]
                         .expected >> reg.ALIGN & 1, 1)
        note("%d outputs equal with offsets %s and with aligned streams" % (
            len(offset.expects), runs.STREAM_OFFSETS))

    def test_far_stream_fails(self):
        """a stream 6 cycles late reads other samples and the check fails"""
        offset = result("lag_limits")
        try:
            far = system.run(runs.lag_limits({2: 6}))
        except ScenarioError as error:
            note("offset 6: %s" % error)
            return
        self.assertNotEqual([expect.values for expect in offset.expects],
                            [expect.values for expect in far.expects])


def direct_pixels(words, pixels, step, seed, stream_start, transmit_cycle,
                  lanes=4, pattern="noise"):
    """Outputs of one pair from the formulas alone, for a stream that runs
    without a break from `stream_start` after the clear."""
    h64 = arith.pixel_step64(lanes)
    per_pixel = arith.frames_per_pixel(lanes)
    fields = [arith.unpack_descriptor(word) for word in words]
    history = {0: [], 1: []}
    outputs = {}
    for pixel in range(pixels):
        frame = transmit_cycle + 8 * (arith.RELOAD_FRAMES + per_pixel * pixel)
        current = (frame - stream_start) // 8
        for line in (0, 1):
            total_i = total_q = total_pow = 0
            for channel in range(64):
                r0, b, lag0, phase0 = fields[2 * channel + line]
                square = r0 * r0 + 2 * h64 * b * pixel + h64 * h64 * pixel ** 2
                lag64 = lag0 + r0 + h64 * pixel - math.isqrt(square)
                lag64 = min(max(lag64, 128), 64 * arith.lag_max(lanes))
                number = current - ((lag64 + 32) >> 6)
                i, q = (arith.sample_value(pattern, seed, channel, number)
                        if number >= 0 else (0, 0))
                phase = (phase0 - ((step * lag64) >> 10)) % 4096
                index = ((phase + 8) >> 4) % 256
                cos = arith.COS_TABLE[index]
                sin = arith.SIN_TABLE[index]
                total_i += (i * cos - q * sin + 256) >> 9
                total_q += (i * sin + q * cos + 256) >> 9
                total_pow += i * i + q * q
            history[line].append((total_i, total_q, total_pow))
            window = history[line][-3:]
            sum_i = sum(item[0] for item in window)
            sum_q = sum(item[1] for item in window)
            sum_pow = sum(item[2] for item in window)
            numerator = sum_i ** 2 + sum_q ** 2
            denominator = 63 * numerator + 64 * len(window) * sum_pow
            gain = (min(255, 16384 * numerator // denominator)
                    if denominator else 0)
            outputs[(frame, line)] = (
                max(-32768, min(32767, (total_i * gain + 128) >> 8)),
                max(-32768, min(32767, (total_q * gain + 128) >> 8)), gain)
    return outputs


class DirectRecompute(unittest.TestCase):

    def check_run(self, name, seed, pairs, lanes=arith.LANES,
                  pattern="noise"):
        outcome = result(name)
        epoch = outcome.nominal.epochs[0]
        expected = {(expect.frame_cycle, expect.line): expect.values
                    for expect in outcome.expects}
        compared = 0
        for transmit in epoch.transmits[:pairs]:
            direct = direct_pixels(transmit.set_words, epoch.pixels,
                                   epoch.step, seed, runs.STREAM_START,
                                   transmit.frame_cycle, lanes, pattern)
            for key, values in direct.items():
                self.assertEqual(expected[key], values, (name, key))
                compared += 1
        return compared

    def test_workload(self):
        """workload outputs equal a direct evaluation of the formulas"""
        compared = self.check_run("workload", 2024, 3)
        note("workload: %d outputs of pairs 0..2 recomputed directly" %
             compared)

    def test_lanes4(self):
        """LANES 4 smoke outputs equal a direct evaluation of the formulas"""
        compared = self.check_run("lanes4_smoke", 11, 2, 4, "coherent")
        note("lanes4_smoke: %d outputs recomputed directly" % compared)

    def test_wrong_seed_fails(self):
        """the direct comparison fails with another stream seed"""
        with self.assertRaises(AssertionError):
            self.check_run("workload", 2025, 1)


class FreeWindows(unittest.TestCase):
    """The model refuses stimulus whose outcome the specification leaves free."""

    def test_enable_before_frames(self):
        """ENABLE written before the streams start gives one first frame"""
        outcome = system.run(simple("quiet_enable", 200))
        self.assertEqual(len({corner.epochs[0].enable_cycle
                              for corner in outcome.corners}), 1)

    def test_enable_during_frames_fails(self):
        """ENABLE written while frames arrive is refused"""
        with self.assertRaises(ScenarioError) as caught:
            system.run(simple("busy_enable", 700))
        note("refused: %s" % caught.exception)

    def test_free_framing_fails(self):
        """a stream through the writer's free window after an enable is refused"""
        sc = Scenario("free_framing", "free-window probe")
        runs.power_up(sc)
        sc.configure(32, 8, 72)
        sc.write(100, reg.CTRL, 1)
        sc.descriptors(100, runs.varied_set(5, pixels=8))
        sc.stream_on(16 + 512, "noise", 3)
        sc.stream_off(16 + 512 + 8 * 110)
        with self.assertRaises(ScenarioError) as caught:
            system.run(sc)
        note("refused: %s" % caught.exception)

    def test_busy_read_fails(self):
        """a fixed read of DESC_COUNT while descriptors load is refused"""
        sc = simple("busy_read", 200)
        sc.read(runs.STREAM_START + 100, reg.DESC_COUNT, search=0)
        with self.assertRaises(ScenarioError) as caught:
            system.run(sc)
        note("refused: %s" % caught.exception)

    def test_descriptor_at_reset_fails(self):
        """a descriptor handshake at the edge a core reset takes is refused"""
        sc = simple("desc_reset", 200)
        sc.reset_core(runs.STREAM_START + 103, 20)
        with self.assertRaises(ScenarioError) as caught:
            system.run(sc)
        note("refused: %s" % caught.exception)

    def test_late_set_fails(self):
        """a set that completes inside the free window before a start is refused"""
        sc = Scenario("late_set", "free-window probe")
        runs.power_up(sc)
        sc.configure(32, 8, 72)
        sc.write(100, reg.CTRL, 1)
        words = runs.varied_set(5, pixels=8)
        start = runs.Plan(runs.STREAM_START, 72, 8).transmit(0)
        sc.descriptors(100, words[:127])
        sc.descriptors(start - 6, words[127:])
        sc.stream_on(runs.STREAM_START, "noise", 3)
        sc.stream_off(runs.STREAM_START + 8 * 110)
        with self.assertRaises(ScenarioError) as caught:
            system.run(sc)
        note("refused: %s" % caught.exception)


class StatusReads(unittest.TestCase):

    def coverage(self, names):
        seen = set()
        for name in names:
            for check in result(name).reads:
                seen.add((check.address, None))
                if check.address == reg.STATUS:
                    for bit in reg.STICKY_BITS + (reg.RUNNING, reg.CORE_RESET):
                        if check.mask >> bit & 1:
                            seen.add((bit, check.expected >> bit & 1))
        wanted = {(address, None) for address in (reg.ID, reg.STATUS,
                                                  reg.DESC_COUNT,
                                                  reg.PAIR_COUNT, reg.CTRL)}
        for bit in reg.STICKY_BITS + (reg.RUNNING,):
            wanted.update({(bit, 0), (bit, 1)})
        wanted.add((reg.CORE_RESET, 1))
        return sorted(wanted - seen, key=str)

    def test_coverage(self):
        """reads cover ID, CTRL, DESC_COUNT, PAIR_COUNT and each STATUS bit"""
        names = [name for name in runs.RUNS
                 if name in runs.SIGNOFF]
        count = sum(len(result(name).reads) for name in names)
        missing = self.coverage(names)
        note("%d checked reads; every STATUS bit read as 0 and as 1" % count)
        self.assertEqual(missing, [])

    def test_missing_fails(self):
        """the coverage check fails on the smoke run alone"""
        self.assertTrue(self.coverage(["smoke"]))


class Coverage(unittest.TestCase):

    def test_gain_range(self):
        """gain_range reaches D = 0, a quotient of 256 and every gain band"""
        values = quotients("gain_range")
        self.assertEqual(gain_problems(values), [])
        saturating = sum(1 for value in values
                         if value is not None and value >= 256)
        note("gain_range over the corners: %d with D = 0, %d quotients of "
             "256 or more" % (values.count(None), saturating))

    def test_gain_range_fails_on_smoke(self):
        """the gain check fails on the smoke run"""
        problems = gain_problems(quotients("smoke"))
        note("smoke: %s" % problems)
        self.assertTrue(problems)

    def test_paths(self):
        """paths fall and rise at both lane counts, whole samples at two"""
        self.assertEqual(path_problems("near_field", True), [])
        self.assertEqual(path_problems("lanes4_near", False), [])
        note("near_field and lanes4_near paths fall, turn and rise")

    def test_paths_fail(self):
        """the path check fails on smoke and on whole samples in workload"""
        self.assertTrue(path_problems("smoke", False))
        self.assertTrue(path_problems("workload", True))

    def test_stages(self):
        """every decision stage steps up and down in near_field and
        lanes4_near"""
        for name in ("near_field", "lanes4_near"):
            problems, ups, downs = stage_problems(name)
            note("%s steps up %s, down %s for stages %s"
                 % (name, ups.tolist(), downs.tolist(), list(arith.STAGES)))
            self.assertEqual(problems, [], name)

    def test_stages_fail(self):
        """the stage check fails on workload, whose paths are real geometry"""
        problems = stage_problems("workload")[0]
        note("workload: %s" % problems)
        self.assertTrue(problems)

    def test_small_denominators(self):
        """gain_range gives the divider many denominators below 8192"""
        count = small_denominators("gain_range")
        note("gain_range: %d outputs over the corners with 0 < D < 8192"
             % count)
        self.assertGreaterEqual(count, 4000)

    def test_small_denominators_fail(self):
        """the denominator check fails on near_field"""
        self.assertLess(small_denominators("near_field"), 4000)


# -----------------------------------------------------------------------------
# Output window and saturation
# -----------------------------------------------------------------------------

def edge_rounding(pairs):
    """Gain and rounded value before sat16 of I on line 0 and Q on line 1,
    for each edge pair of out_shift, from the descriptors alone."""
    reached = []
    for value, first, second, _ in pairs:
        fields = np.array([arith.unpack_descriptor(word)
                           for word in runs.edge_set(first, second)])
        for line, component in ((0, 0), (1, 1)):
            index = generator.phase_index(fields[line::2, 2],
                                          fields[line::2, 3], 0)
            total = datapath.partial_sum(np.full(64, value), np.zeros(64),
                                         index)
            gain = datapath.wiener_gain(*total, 1)
            reached.append((component, gain,
                            datapath.rounded(total[component], gain)))
    return reached


def clamp_edge_problems(reached):
    problems = ["gain %d" % gain for _, gain, _ in reached if gain != 255]
    seen = {(component, value) for component, _, value in reached}
    for component in (0, 1):
        for value in (32767, 32768, -32768, -32769):
            if (component, value) not in seen:
                problems.append("%s never rounds to %d" % ("IQ"[component],
                                                          value))
    return problems


def late_outputs(outcome):
    """Outputs that leave after the next pair has started, where the two
    pairs use different shifts."""
    count = 0
    for epoch in outcome.nominal.epochs:
        ran = [transmit for transmit in epoch.transmits if transmit.ran]
        for current, following in zip(ran, ran[1:]):
            if current.shift == following.shift:
                continue
            count += sum(1 for expect in outcome.expects
                         if current.frame_cycle <= expect.frame_cycle
                         < following.frame_cycle
                         and expect.cycle > following.frame_cycle + 5)
    return count


SATURATE_READS = {
    "point target, k = 0": 1, "32,895 on I and Q, no clamp": 0,
    "32,896 on I, clamped": 1, "32,896 on Q, clamped": 1,
    "-32,897 on I and Q, no clamp": 0, "-32,898 on I, clamped": 1,
    "-32,898 on Q, clamped": 1, "point target, k = 1": 0,
    "SATURATE kept": 1, "core reset": 0,
}

SHIFT_READS = {"OUT_SHIFT after power-up": 0, "OUT_SHIFT after cfg reset": 0,
               "OUT_SHIFT kept by a core reset": 2}


def status_problems(outcome):
    problems = []
    for text, bit in SATURATE_READS.items():
        checks = reads_by_note(outcome, text)
        if not checks or checks[0].expected >> reg.SATURATE & 1 != bit:
            problems.append("SATURATE not %d at '%s'" % (bit, text))
    for text, value in SHIFT_READS.items():
        checks = reads_by_note(outcome, text)
        if not checks or checks[0].expected != value:
            problems.append("OUT_SHIFT not %d at '%s'" % (value, text))
    return problems


def shift_probe(issue):
    """Pair shifts when OUT_SHIFT = 1 is issued in cycle `issue`, in the
    corner whose AXI handshake comes 2 cycles after the request."""
    sc = Scenario("shift_probe", "OUT_SHIFT at a pair start")
    runs.power_up(sc)
    runs.setup(sc, 32, 8, 72, 0)
    sc.descriptors(100, runs.varied_set(5, pixels=8))
    sc.descriptors(100, runs.varied_set(6, pixels=8))
    sc.descriptors(100, runs.varied_set(7, pixels=8))
    sc.stream_on(runs.STREAM_START, "noise", 3)
    sc.write(issue, reg.OUT_SHIFT, 1)
    plan = runs.Plan(runs.STREAM_START, 72, 8)
    sc.stream_off(plan.pixel(2, 7) + 8)
    outcome = system.run(sc, corners=system.CORNERS[:1])
    return [transmit.shift for transmit in outcome.nominal.epochs[0].transmits]


class OutputWindow(unittest.TestCase):
    """OUT_SHIFT and STATUS.SATURATE in the out_shift run."""

    def test_edges(self):
        """the edge pairs meet every edge of sat16 on I and Q at G = 255"""
        reached = edge_rounding(runs.EDGE_PAIRS)
        self.assertEqual(clamp_edge_problems(reached), [])
        note("rounded before sat16: %s" % sorted({value for _, _, value
                                                   in reached}))

    def test_moved_edges_fail(self):
        """the edge check fails with one channel more turned on each line"""
        moved = [(value, first + 1, second + 1, text)
                 for value, first, second, text in runs.EDGE_PAIRS]
        problems = clamp_edge_problems(edge_rounding(moved))
        note("one more channel turned: %s" % problems[:2])
        self.assertTrue(problems)

    def test_reads(self):
        """SATURATE set, kept and cleared as the reads expect, OUT_SHIFT
        reset and kept"""
        self.assertEqual(status_problems(result("out_shift")), [])
        shifts = [[transmit.shift for transmit in epoch.transmits]
                  for epoch in result("out_shift").nominal.epochs]
        note("pair shifts %s" % shifts)
        self.assertEqual(shifts, [[0] * 7 + [1], [0, 1, 2, 3]])

    def test_old_scaler_fails(self):
        """the read check fails when nothing sets SATURATE"""
        with mock.patch.object(datapath, "saturates", lambda *args: False):
            outcome = system.run(runs.out_shift())
        problems = status_problems(outcome)
        note("without SATURATE: %s" % problems[:2])
        self.assertTrue(problems)

    def test_late_outputs(self):
        """outputs that leave after the next pair starts keep their own k"""
        count = late_outputs(result("out_shift"))
        note("out_shift: %d outputs after the next pair's start edge, with "
             "a shift other than the next pair's" % count)
        self.assertGreaterEqual(count, 9)

    def test_late_outputs_fail(self):
        """the check finds none in workload, whose shift never changes"""
        self.assertEqual(late_outputs(result("workload")), 0)

    def test_shift_rule(self):
        """a write at edge c+4 sets the pair's shift, one at c+6 the next"""
        start = runs.Plan(runs.STREAM_START, 72, 8).transmit(1)
        self.assertEqual(shift_probe(start + 2)[:3], [0, 1, 1])
        self.assertEqual(shift_probe(start + 4)[:3], [0, 0, 1])
        note("pair 1 at c = %d: handshake at c+4 used, at c+6 not" % start)


class TestMode(unittest.TestCase):
    """Resets straight from the pins with test_mode high."""

    def scenario(self, mode_cycle):
        sc = Scenario("test_mode", "cfg reset in test mode")
        runs.power_up(sc)
        sc.test_mode(mode_cycle, 1)
        sc.write(100, reg.PIXELS, 42)
        sc.reset_cfg(200, 4)
        sc.read(204, reg.PIXELS, search=0)
        return sc

    def test_cfg_reset_edges(self):
        """a test-mode cfg reset from cycle k clears the registers at k+2"""
        outcome = system.run(self.scenario(40))
        config = outcome.nominal.config
        self.assertEqual(config.value(reg.PIXELS, 201), 42)
        self.assertEqual(config.value(reg.PIXELS, 202), 256)
        self.assertEqual(outcome.reads[-1].expected, 256)
        checks = reads_by_note(result("reset_cfg"), "test-mode cfg reset")
        self.assertEqual([check.expected for check in checks], [0, 256])
        checks = reads_by_note(result("reset_cfg"), "test-mode core reset")
        self.assertEqual([check.expected for check in checks], [0, 0])
        note("test-mode cfg reset clears PIXELS at k+2, reset_cfg reads "
             "the reset values")

    def test_change_in_reset_fails(self):
        """a test_mode change while a reset settles is refused"""
        with self.assertRaises(ScenarioError):
            system.run(self.scenario(203))
        with self.assertRaises(ScenarioError):
            system.run(self.scenario(18))


if __name__ == "__main__":
    unittest.main(verbosity=2)
