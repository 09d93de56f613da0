# =============================================================================
# test_edge_runs.py  What the extra bench runs reach
# =============================================================================

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbf import arith, edge_runs, runs  # noqa: E402
from rbf.scenario import Scenario  # noqa: E402


def descriptor_sets(scenario):
    words = [data["word"] for _, kind, data in scenario.events
             if kind == "desc"]
    return [words[start:start + arith.SET_SIZE]
            for start in range(0, len(words), arith.SET_SIZE)]


def late_only(words, pixels, lanes):
    """Channel-lines whose D = 1 stage steps down at no pixel before the
    last."""
    fields = np.array([arith.unpack_descriptor(word) for word in words])
    downs = edge_runs.narrow_downs(fields[:, 0], fields[:, 1], fields[:, 2],
                                   lanes, pixels)
    return [index for index, pixels_of in enumerate(downs)
            if not np.any(pixels_of < pixels - 1)]


def missing_phases(scenario):
    """Burst phases at which no core reset of the scenario is released."""
    starts = [cycle for cycle, kind, data in scenario.events
              if kind == "on" and data["stream"] == 0]
    releases = [cycle + data["length"] for cycle, kind, data in scenario.events
                if kind == "reset_core" and cycle > starts[0]]
    seen = {(release - starts[0]) % arith.FRAME_CYCLES for release in releases}
    return sorted(set(range(arith.FRAME_CYCLES)) - seen)


class NarrowFall(unittest.TestCase):

    def test_every_channel_line(self):
        """in narrow_fall every channel-line steps the D = 1 stage down
        before its last pixel"""
        scenario = runs.RUNS["narrow_fall"]()
        pixels = scenario.facts["pixels"]
        for words in descriptor_sets(scenario):
            self.assertEqual(late_only(words, pixels, scenario.lanes), [])

    def test_steep_set_fails(self):
        """the check fails on near_field's falling steep set, whose narrow
        steps come at the last pixel"""
        words = runs.steep_set(146, 48, 0, arith.LANES)
        self.assertTrue(late_only(words, 48, arith.LANES))


class ReleasePhase(unittest.TestCase):

    def test_every_phase(self):
        """release_phase releases a core reset at each of the 8 burst
        phases"""
        self.assertEqual(missing_phases(runs.RUNS["release_phase"]()), [])

    def test_even_spacing_fails(self):
        """the check fails on resets spaced by whole burst periods"""
        spaced = Scenario("spaced", "spaced resets")
        spaced.stream_on(runs.STREAM_START, "noise", 1)
        for index in range(arith.FRAME_CYCLES):
            spaced.reset_core(runs.STREAM_START + 200 + 704 * index, 2)
        self.assertEqual(len(missing_phases(spaced)), arith.FRAME_CYCLES - 1)


if __name__ == "__main__":
    unittest.main()
