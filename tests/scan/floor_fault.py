#!/usr/bin/env python3
# =============================================================================
# floor_fault.py  Top netlist copy with a fault of GAIN_FLOOR's resets
# =============================================================================

import argparse
import re
import sys

FLOOR_FLOP = r"\u_regfile/cfg_gain_floor[0]"
CFG_SYNC_FLOP = r"\u_cfg_reset/stage1_n"
CORE_RESET_PIN = "rst_n"


def instance_span(text, prefix):
    """Start and end of the one scan flop whose name begins with prefix."""
    starts = [match.start() for match in
              re.finditer(r"\n\s*sg13g2_sdf\w+\s+" + re.escape(prefix) + r"\S*\s*\(", text)]
    if len(starts) != 1:
        sys.exit(f"floor: {len(starts)} instances named {prefix}..., one expected")
    end = text.index(");", starts[0]) + 2
    return starts[0], end


# An escaped net name ends at white space, so each net written into the copy
# is followed by a space.
def pin_net(cell, pin):
    match = re.search(r"\.\s*" + pin + r"\s*\(\s*([^()]*?)\s*\)", cell)
    if not match:
        sys.exit(f"floor: no pin {pin} in {cell.strip()}")
    return match


def hold(text):
    """The floor's bit 0 takes its own Q at D, so that neither reset nor write reaches it."""
    start, end = instance_span(text, FLOOR_FLOP)
    cell = text[start:end]
    data = pin_net(cell, "D")
    output = pin_net(cell, "Q").group(1)
    cell = cell[:data.start(1)] + output + " " + cell[data.end(1):]
    print(f"floor: D of {FLOOR_FLOP} takes its own Q ({output}), was {data.group(1)}")
    return text[:start] + cell + text[end:]


def core_reset(text):
    """The cfg reset synchronizer's first stage also takes the core reset pin."""
    start, end = instance_span(text, CFG_SYNC_FLOP)
    cell = text[start:end]
    data = pin_net(cell, "D")
    cell = cell[:data.start(1)] + "floor_fault_d " + cell[data.end(1):]
    gate = (f"\n wire floor_fault_d;\n"
            f" sg13g2_and2_1 floor_fault_and (.A({data.group(1)} ),\n"
            f"    .B({CORE_RESET_PIN}),\n"
            f"    .X(floor_fault_d));")
    print(f"floor: D of {CFG_SYNC_FLOP} is {data.group(1)} AND {CORE_RESET_PIN}")
    return text[:start] + gate + cell + text[end:]


FAULTS = {"hold": hold, "core_reset": core_reset}


def main():
    parser = argparse.ArgumentParser(description="Plant one fault of GAIN_FLOOR's resets in a top netlist.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    faulted = FAULTS[arguments.fault](text)
    if faulted == text:
        sys.exit(f"floor: fault {arguments.fault} left {arguments.netlist} unchanged")
    with open(arguments.out, "w") as handle:
        handle.write(faulted)


if __name__ == "__main__":
    main()
