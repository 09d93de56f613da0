#!/usr/bin/env python3
# =============================================================================
# make_vectors.py  Write the testbench vector files from the model
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbf import report, runs, scenario, system  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Write the vector files.")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out, write nothing")
    arguments = parser.parse_args()

    names = arguments.runs or list(runs.RUNS)
    unknown = [name for name in names if name not in runs.RUNS]
    if unknown:
        parser.error("unknown run %s" % ", ".join(unknown))

    stale = []
    total = 0
    for name in names:
        result = system.run(runs.RUNS[name]())
        text = "\n".join(scenario.vector_lines(result)) + "\n"
        path = os.path.join(arguments.out, name + ".vec")
        if arguments.check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(path)
            except FileNotFoundError:
                stale.append(path)
        else:
            os.makedirs(arguments.out, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
        if name in runs.SIGNOFF:
            total += result.end
        print(report.summary(result))
        print()

    print("signoff runs  %d cycles in all (%.1f s at %dk cycles/s)"
          % (total, total / report.SLOW_RATE, report.SLOW_RATE // 1000))
    if total > report.BUDGET_CYCLES:
        print("FAIL: the runs exceed the bench budget of %d cycles"
              % report.BUDGET_CYCLES)
        return 1
    if stale:
        for path in stale:
            print("FAIL: %s is not up to date" % path)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
