#!/usr/bin/env python3
# =============================================================================
# trace_chains.py  Scan chain lengths from a placed netlist
# =============================================================================

import argparse
import re
import sys

SCAN_DATA_PIN = "SCD"
LOCKUP_PREFIX = "sg13g2_dllrq"
PASS_CELLS = {
    "sg13g2_buf": False,
    "sg13g2_dlygate": False,
    "sg13g2_inv": True,
}


class ChainError(Exception):
    pass


def pass_cell(cell):
    """Whether a buffer or inverter inverts, or None for other cells."""
    for prefix, inverts in PASS_CELLS.items():
        if cell.startswith(prefix):
            return inverts
    return None


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_top(text, separator):
    """Split on a separator outside braces and parentheses."""
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression):
        """Bits of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1], ","):
                bits.extend(self.bits(part))
            return bits
        if re.fullmatch(r"\d*'[bB][01xXzZ]+", expression):
            value = expression.split("'")[1][1:]
            return ["1'b" + bit for bit in value]
        name = net_name(expression)
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def read_modules(text, modules):
    text = strip_comments(text)
    for match in re.finditer(r"\bmodule\s+(\\?\S+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule",
                             text, flags=re.S):
        module = Module(net_name(match.group(1)))
        header = match.group(2)
        if re.search(r"\b(input|output|inout)\b", header):
            read_ansi_ports(module, header)
        body = match.group(3)
        for statement in split_top(body, ";"):
            read_statement(module, statement.strip())
        modules[module.name] = module


def read_ansi_ports(module, header):
    direction = None
    width = None
    for entry in split_top(header, ","):
        declaration = re.match(r"\s*(input|output|inout)?\s*(?:(?:wire|reg|logic|signed)\s+)*"
                               r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\S+)\s*$", entry)
        if not declaration:
            continue
        if declaration.group(1):
            direction = declaration.group(1)
            width = None
            if declaration.group(2):
                width = (int(declaration.group(3)), int(declaration.group(4)))
        name = net_name(declaration.group(5))
        module.ports[name] = direction
        if width:
            module.widths[name] = width


def read_statement(module, statement):
    if not statement:
        return
    declaration = re.match(r"(input|output|inout|wire|reg|logic|supply0|supply1)\b\s*"
                           r"(?:(?:wire|reg|logic|signed)\s+)*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)",
                           statement, flags=re.S)
    if declaration:
        kind = declaration.group(1)
        for name in split_top(declaration.group(5), ","):
            name = net_name(name)
            if not name:
                continue
            if declaration.group(2):
                module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
        return
    assign = re.match(r"assign\s+(.*?)=(.*)", statement, flags=re.S)
    if assign:
        module.assigns.append((assign.group(1), assign.group(2)))
        return
    instance = re.match(r"(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
    if instance:
        pins = {}
        for connection in split_top(instance.group(3), ","):
            pin = re.match(r"\s*\.\s*(\\?\S+?)\s*\((.*)\)\s*$", connection, flags=re.S)
            if pin:
                pins[net_name(pin.group(1))] = pin.group(2)
        module.instances.append((net_name(instance.group(1)), net_name(instance.group(2)), pins))


# -----------------------------------------------------------------------------
# Drivers
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for cell, instance, pins in module.instances:
            master = self.modules.get(cell)
            if master is None:
                raise ChainError(f"{name}: no model for cell {cell} ({instance})")
            for pin, expression in pins.items():
                if master.ports.get(pin) != "output":
                    continue
                pin_bits = master.bits(pin)
                for index, bit in enumerate(module.bits(expression)):
                    drivers[bit] = ("cell", instance, cell, pins, pin_bits[index])
        for left, right in module.assigns:
            for target, source in zip(module.bits(left), module.bits(right)):
                drivers[target] = ("assign", source)
        self.drivers[name] = drivers
        return drivers

    def trace(self, name, bit, visit=None):
        """Walk back from a net to an input port of the module.

        Returns the port bit, the flop count, the lockup count and whether
        the path inverts. visit, if given, is called for each flop of this
        module with its instance, the flops after it and whether the path
        from its output inverts."""
        module = self.modules[name]
        drivers = self.driver_map(name)
        flops = 0
        lockups = 0
        inverted = False
        steps = 0
        while True:
            steps += 1
            if steps > 10_000_000:
                raise ChainError(f"{name}: loop at {bit}")
            driver = drivers.get(bit)
            if driver is None:
                raise ChainError(f"{name}: {bit} has no driver")
            if driver[0] == "port":
                return driver[1], flops, lockups, inverted
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, cell, pins, out_bit = driver
            master = self.modules[cell]
            if SCAN_DATA_PIN in master.ports and "SCE" in master.ports:
                if visit:
                    visit(instance, flops, inverted)
                flops += 1
                scan_data = module.bits(pins.get(SCAN_DATA_PIN, ""))
                if not scan_data:
                    raise ChainError(f"{name}: {instance} has no scan input")
                bit = scan_data[0]
            elif cell.startswith(LOCKUP_PREFIX):
                lockups += 1
                bit = module.bits(pins["D"])[0]
            elif pass_cell(cell) is not None:
                inverted ^= pass_cell(cell)
                bit = module.bits(pins["A"])[0]
            elif cell in self.modules and self.modules[cell].instances:
                port, inner_flops, inner_lockups, inner_inverted = self.trace(cell, out_bit)
                flops += inner_flops
                lockups += inner_lockups
                inverted ^= inner_inverted
                port_name = re.sub(r"\[\d+\]$", "", port)
                port_bits = master.bits(port_name)
                connected = module.bits(pins.get(port_name, ""))
                if len(connected) != len(port_bits):
                    raise ChainError(f"{name}: {instance}.{port_name} is not fully connected")
                bit = connected[port_bits.index(port)]
            else:
                raise ChainError(f"{name}: chain passes through {cell} {instance}")
            if bit.startswith("1'b"):
                raise ChainError(f"{name}: chain is tied to {bit}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--find", action="append", default=[], metavar="LABEL=REGEX",
                        help="place flops of the top whose names match, by the number in the group")
    arguments = parser.parse_args()

    finds = []
    for entry in arguments.find:
        label, _, pattern = entry.partition("=")
        if not re.fullmatch(r"[A-Z]\w*", label) or not pattern:
            sys.exit(f"scan: --find needs LABEL=REGEX, got {entry}")
        expression = re.compile(pattern)
        if expression.groups != 1:
            sys.exit(f"scan: --find {label}: the pattern needs one group for the bit number")
        finds.append((label, expression))

    modules = {}
    for path in arguments.cells + arguments.netlist:
        with open(path) as handle:
            read_modules(handle.read(), modules)
    if arguments.top not in modules:
        sys.exit(f"scan: no module {arguments.top} in {' '.join(arguments.netlist)}")

    design = Design(modules)
    top = modules[arguments.top]
    outputs = top.bits("scan_out")
    inputs = top.bits("scan_in")
    if not outputs or len(outputs) != len(inputs):
        sys.exit(f"scan: {arguments.top} has no matching scan_in and scan_out buses")

    # Chain k runs from scan_in[k] to scan_out[k], lowest first. Position 0
    # of a chain is the flop next to scan_in, which holds the last bit
    # shifted in.
    chains = []
    placed = {}
    failed = False
    for out_bit in reversed(outputs):
        index = int(re.search(r"\[(\d+)\]$", out_bit).group(1))
        visited = []
        try:
            port, flops, lockups, inverted = design.trace(
                arguments.top, out_bit, lambda *flop: visited.append(flop))
            if port != f"scan_in[{index}]":
                raise ChainError(f"starts at {port}")
            if flops == 0:
                raise ChainError("holds no flop")
        except ChainError as error:
            print(f"scan: chain {index}: {error}")
            failed = True
            continue
        for instance, after, inverted_after in visited:
            placed[instance] = (len(chains), flops - 1 - after, inverted ^ inverted_after)
        chains.append((index, flops, lockups, inverted))
    if failed:
        sys.exit(1)

    # Flops to place, by label and bit number
    found = {}
    for label, expression in finds:
        bits = {}
        for cell, instance, _ in top.instances:
            match = expression.search(instance)
            master = modules.get(cell)
            if not match or master is None or SCAN_DATA_PIN not in master.ports:
                continue
            bit = int(match.group(1))
            if bit in bits:
                sys.exit(f"scan: --find {label}: two flops for bit {bit}")
            if instance not in placed:
                sys.exit(f"scan: --find {label}: {instance} is on no chain")
            bits[bit] = placed[instance]
        if not bits:
            sys.exit(f"scan: --find {label}: no scan flop of {arguments.top} matches")
        if sorted(bits) != list(range(min(bits), min(bits) + len(bits))):
            sys.exit(f"scan: --find {label}: bits {sorted(bits)} leave a gap")
        found[label] = [bits[bit] for bit in sorted(bits)]

    with open(arguments.report, "w") as report:
        report.write(f"{'Chain':<6} {'Flops':>6} {'Lockups':>8} {'Inverts':>8}\n")
        for index, flops, lockups, inverted in chains:
            report.write(f"{index:<6} {flops:>6} {lockups:>8} {'yes' if inverted else 'no':>8}\n")

    with open(arguments.include, "w") as include:
        include.write(f"localparam int ChainCount   = {len(chains)};\n")
        include.write(f"localparam int ScanWidth    = {len(outputs)};\n")
        include.write(f"localparam int LongestChain = {max(chain[1] for chain in chains)};\n")
        include.write("localparam int ChainIndex   [ChainCount] = '{"
                      + ", ".join(str(chain[0]) for chain in chains) + "};\n")
        include.write("localparam int ChainLength [ChainCount] = '{"
                      + ", ".join(str(chain[1]) for chain in chains) + "};\n")
        include.write("localparam bit ChainInverts [ChainCount] = '{"
                      + ", ".join("1'b1" if chain[3] else "1'b0" for chain in chains) + "};\n")
        for label, flops in found.items():
            include.write(f"localparam int {label}Count = {len(flops)};\n")
            include.write(f"localparam int {label}Chain [{label}Count] = '{{"
                          + ", ".join(str(flop[0]) for flop in flops) + "};\n")
            include.write(f"localparam int {label}Position [{label}Count] = '{{"
                          + ", ".join(str(flop[1]) for flop in flops) + "};\n")
            include.write(f"localparam bit {label}Inverts [{label}Count] = '{{"
                          + ", ".join("1'b1" if flop[2] else "1'b0" for flop in flops) + "};\n")


if __name__ == "__main__":
    main()
