#!/usr/bin/env python3
# =============================================================================
# frozen_except.py  Frozen exceptions of an ECO from its patch report
# =============================================================================

import argparse
import re
import sys

BEGIN = "# Exceptions written by flow/eco/frozen_except.py from the patch stage's report"
END = "# End of the written exceptions"

GROUPS = [
    ("out_gain", "removed", "u_gain/out_gain",
     "the 1.0 gain select and its repair buffers in the fan-in of out_gain[7:0], "
     "replaced by the patched synthesis's select with the floor"),
    ("axi_rdata", "removed", "u_regfile/axi_rdata",
     "the 1.0 read multiplexer and its repair buffers in the fan-in of axi_rdata[7:0], "
     "replaced by the patched one with GAIN_FLOOR and the 1.1 ID"),
    ("moved", "moved", "",
     "start cells resized by the ECO's timing repair and moved by its legalization"),
]


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] exceptions.")
    parser.add_argument("--report", required=True, help="7_eco_patch_cells.txt")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="compare only, write nothing")
    arguments = parser.parse_args()

    groups = {key: [] for key, _, _, _ in GROUPS}
    with open(arguments.report) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("removed cell "):
                name, root = words[2], words[4]
                for key, kind, prefix, _ in GROUPS:
                    if kind == "removed" and root.startswith(prefix):
                        groups[key].append(name)
                        break
                else:
                    print("frozen_except: no group for %s (from %s)" % (name, root))
                    return 1
            elif line.startswith("moved cell "):
                groups["moved"].append(words[2])

    lines = [BEGIN, "except = ["]
    for key, _, _, reason in GROUPS:
        names = sorted(set(groups[key]))
        if not names:
            continue
        lines.append("    # %d cells: %s" % (len(names), reason))
        for index in range(0, len(names), 4):
            lines.append("    " + " ".join('"%s",' % name for name in names[index:index + 4]))
    lines += ["]", END]
    block = "\n".join(lines)

    with open(arguments.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if pattern.search(text):
        updated = pattern.sub(lambda match: block, text)
    else:
        updated = text.rstrip("\n") + "\n" + block + "\n"

    if arguments.check:
        if updated != text:
            print("frozen_except: %s does not hold the exceptions of %s"
                  % (arguments.config, arguments.report))
            return 1
        print("frozen_except: %s is up to date" % arguments.config)
        return 0
    with open(arguments.config, "w") as handle:
        handle.write(updated)
    print("frozen_except: %s" % ", ".join("%s %d" % (key, len(set(groups[key]))) for key, _, _, _ in GROUPS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
