# =============================================================================
# test_vectors.py  Vector files: format and agreement with the model
# =============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbf import arith, runs, scenario, system  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(
    __file__))), "tests", "cases")


def note(text):
    print("  " + text, flush=True)


class Files(unittest.TestCase):

    def test_up_to_date(self):
        """every run's vector file exists and matches the model"""
        for name, build in runs.RUNS.items():
            path = os.path.join(CASES, name + ".vec")
            self.assertTrue(os.path.exists(path), path)
            with open(path) as handle:
                text = handle.read()
            expected = "\n".join(scenario.vector_lines(system.run(build())))
            self.assertEqual(text, expected + "\n", "%s is stale; run make "
                             "vectors" % path)
        note("%d vector files in %s match the model" % (len(runs.RUNS),
                                                        CASES))

    def test_format(self):
        """header, sorted cycles, known events, end line, expect timing"""
        for name in runs.RUNS:
            with open(os.path.join(CASES, name + ".vec")) as handle:
                text = handle.read()
            events = scenario.parse_vectors(text)
            lanes = 4 if name.startswith("lanes4_") else arith.LANES
            self.assertEqual(text.splitlines()[1], "0 lanes %d" % lanes)
            expects = [words for _, words in events if words[0] == "expect"]
            end = events[-1][0]
            latest = max(cycle for cycle, words in events
                         if words[0] == "expect")
            self.assertLess(arith.output_cycle(latest, 1, lanes), end)
            note("%-13s %5d events, %4d expects, end at %d" % (
                name, len(events), len(expects), end))

    def test_bad_files_fail(self):
        """the format check fails on a missing header, order or bad field"""
        with open(os.path.join(CASES, "smoke.vec")) as handle:
            lines = handle.read().splitlines()
        broken = [
            lines[1:],
            lines[:1] + lines[2:],
            lines[:5] + [lines[6], lines[5]] + lines[7:],
            lines[:-1],
            [line.replace("axi write 00c", "axi write 0c") for line in lines],
            [line.replace(" expect 0 ", " expect 2 ") for line in lines],
            lines[:4] + ["3 axi read 000 47520104 ffffffff"] + lines[4:],
        ]
        for text in broken:
            with self.assertRaises(scenario.FormatError):
                scenario.parse_vectors("\n".join(text))
        note("%d broken variants of smoke.vec refused" % len(broken))


if __name__ == "__main__":
    unittest.main(verbosity=2)
