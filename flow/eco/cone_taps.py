#!/usr/bin/env python3
# =============================================================================
# cone_taps.py  Start nets equal to nets of an ECO's new cones
# =============================================================================

import argparse
import random
import re
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def port_bits(path, top):
    """Bit names of the module's ports, as the netlist's nets name them."""
    text = open(path).read()
    start = text.index(f"module {top}")
    body = text[start:text.index("endmodule", start)]
    bits = set()
    for width, names in re.findall(r"\n\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in (netsim.clean(name) for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    return bits


def source_keys(netlist, simulator, ports):
    """Each source net under a name that both netlists share: the port, or
    the instance and pin of the register, clock gate or partition that
    drives it. Nets named by nothing shared are left out."""
    keys = {}
    for name, (master, pins) in netlist.cells.items():
        if simulator.is_combinational(master):
            continue
        for pin, net in pins.items():
            if net in simulator.sources and (pin in netsim.OUTPUT_PINS or net not in netlist.driver):
                keys.setdefault(net, f"{name}/{pin}")
    for net in simulator.sources:
        if net in ports:
            keys[net] = net
    return keys


def shared_values(keys, patterns, seed):
    values = {}
    for net, key in keys.items():
        draw = random.Random(zlib.crc32(key.encode()) ^ seed)
        values[net] = draw.getrandbits(patterns)
    return values


def supports(netlist, simulator, keys, index):
    """The sources of each net's fan-in as a bit set. A shared source has
    the same bit on both sides, and any other source a bit of its own."""
    support = {}
    for net in simulator.sources:
        key = keys.get(net, ("own", id(netlist), net))
        support[net] = 1 << index.setdefault(key, len(index))
    for name in simulator.order:
        master, pins = netlist.cells[name]
        inputs = 0
        for pin, net in pins.items():
            if pin not in netsim.OUTPUT_PINS:
                inputs |= support.get(net, 0)
        for pin, net in pins.items():
            if pin in netsim.OUTPUT_PINS:
                support[net] = inputs
    for net, (name, source) in netlist.driver.items():
        if name == "assign" and source in support:
            support[net] = support[source]
    return support


# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Start nets equal to new cone nets")
    parser.add_argument("--start", required=True, help="start's final netlist")
    parser.add_argument("--new", required=True, help="flat netlist of the new synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="cell library with functions")
    parser.add_argument("--out", required=True, help="taps to write, new net and start net a line")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = netsim.read_functions(arguments.liberty)
    netlists = {}
    simulators = {}
    support = {}
    index = {}
    for side, path in (("start", arguments.start), ("new", arguments.new)):
        netlist = netsim.Netlist(path, arguments.top)
        simulator = netsim.Simulator(netlist, functions, patterns=arguments.patterns,
                                     seed=arguments.seed)
        keys = source_keys(netlist, simulator, port_bits(path, arguments.top))
        simulator.randomize(shared_values(keys, arguments.patterns, arguments.seed))
        simulator.run()
        netlists[side] = netlist
        simulators[side] = simulator
        support[side] = supports(netlist, simulator, keys, index)

    # A value that random sources leave nearly constant matches by chance,
    # so only nets that switch in at least one pattern in fifty count. A
    # net can also equal another on every pattern because a condition in
    # its cone never came true, such as a decode of many state bits, so the
    # two nets must also read exactly the same sources.
    least = arguments.patterns // 50
    start = simulators["start"]
    by_value = {}
    for net, value in start.values.items():
        driver = netlists["start"].driver.get(net)
        if not driver or driver[0] == "assign" or net in start.sources:
            continue
        ones = bin(value).count("1")
        if least <= ones <= arguments.patterns - least:
            loads = len(netlists["start"].loads.get(net, []))
            by_value.setdefault((value, support["start"][net]), []).append((loads, net))

    new = simulators["new"]
    taps = []
    for net in sorted(new.values):
        driver = netlists["new"].driver.get(net)
        if not driver or driver[0] == "assign" or net in new.sources:
            continue
        candidates = by_value.get((new.values[net], support["new"].get(net)))
        if candidates:
            taps.append((net, min(candidates)[1]))

    with open(arguments.out, "w") as file:
        for net, match in taps:
            file.write(f"{net} {match}\n")
    print(f"cone_taps: {len(taps)} nets of the new netlist equal to a start net "
          f"on {arguments.patterns} patterns")


if __name__ == "__main__":
    main()
