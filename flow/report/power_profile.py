#!/usr/bin/env python3
# =============================================================================
# power_profile.py  Power by unit, class and register group
# =============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001

# Instance prefix, unit, module
UNITS = [
    (r"g_bank\[\d+\]\.u_gen", "generator", "delay_phase_gen"),
    (r"g_bank\[\d+\]\.u_bank", "sample bank", "sample_bank"),
    (r"g_lane\[\d+\]\.u_lane", "lane", "rotator_lane"),
    (r"u_writer", "writer", "sample_writer"),
    (r"u_params", "parameter bank", "param_bank"),
    (r"u_accumulator", "accumulator", "partial_accumulator"),
    (r"u_sequencer", "line sequencer", "line_sequencer"),
    (r"u_combiner", "partial combiner", "partial_combiner"),
    (r"u_smoother", "axial smoother", "axial_smoother"),
    (r"u_gain", "wiener gain", "wiener_gain"),
    (r"u_scaler", "output scaler", "output_scaler"),
    (r"u_regfile", "register file", "axi_regfile"),
    (r"u_core_reset", "core reset", "reset_sync"),
    (r"u_cfg_reset", "config reset", "reset_sync"),
]
OWN_LOGIC = "own logic"
SHARED_TREE = "shared clock tree"

# Rows under the scan flops, by register name
FLOP_SUBCLASSES = [
    ("generator rings", r"\.u_gen/ring_"),
    ("ring_b and ring_phase0", r"\.u_gen/ring_(b|phase0)\["),
]


class ProfileError(Exception):
    pass


def fail(message):
    raise ProfileError(message)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.clocks = set()
        self.function = {}
        self.kind = "logic"
        self.memory = False


def read_liberty(path, cells):
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    cell_depth = 0
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?([^")]*)"?\s*\)')
    for line in open(path, errors="replace"):
        match = group.match(line)
        if match:
            what, name = match.groups()
            if what == "cell":
                cell = cells.setdefault(name, Cell(name))
                cell_depth = depth + 1
            elif cell and what in ("pin", "bus") and pin is None:
                pin = name
                pin_depth = depth + 1
            elif cell and what == "ff":
                cell.kind = "flop"
            elif cell and what == "latch":
                cell.kind = "latch"
            elif cell and what == "statetable" and cell.kind == "logic":
                cell.kind = "state"
            elif cell and what == "memory":
                cell.memory = True
        if cell:
            if "clock_gating_integrated_cell" in line:
                cell.kind = "gate"
            if pin is not None:
                direction = re.search(r"direction\s*:\s*\"?(\w+)", line)
                if direction and direction.group(1) == "output":
                    cell.outputs.add(pin)
                elif direction and direction.group(1) == "input":
                    cell.inputs.add(pin)
                if re.search(r"\bclock\s*:\s*\"?true", line):
                    cell.clocks.add(pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
                if function:
                    cell.function[pin] = function.group(1).replace(" ", "")
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if cell and depth < cell_depth:
            cell = None
    return cells


def is_repeater(cell):
    """Buffer, inverter or delay cell: one input A, one output."""
    if len(cell.outputs) != 1 or cell.inputs != {"A"} or cell.kind != "logic":
        return False
    function = cell.function.get(next(iter(cell.outputs)), "")
    return function in ("A", "!A", "(!A)", "A'")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.loads = defaultdict(list)
        self.driver = {}


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for part in re.split(r",(?![^\[]*\])", text):
        part = part.strip()
        if part:
            names.append(part.lstrip("\\").strip())
    return names


def read_netlist(path, cells):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split(";")
    connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=[,)]\s*(?:\.|$))", re.S)
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            parts = statement.split()
            name = parts[-1].lstrip("\\")
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            bits = [name]
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                netlist.ports[bit] = head
                if head == "input":
                    netlist.driver[bit] = (None, bit)
            continue
        if head == "assign":
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        if master not in cells:
            fail(f"{path}: cell {master} of {name} is in no Liberty file")
        cell = cells[master]
        connected = {}
        found = connection.findall(pins + ")")
        if len(found) != len(re.findall(r"(?:^|,)\s*\.\w+\s*\(", pins.strip())):
            fail(f"{path}: unparsed connections of {name}")
        for pin, net in found:
            nets = net_names(net)
            connected[pin] = nets
            if pin in cell.outputs:
                for bit in nets:
                    netlist.driver[bit] = (name, pin)
            else:
                for bit in nets:
                    netlist.loads[bit].append((name, pin))
        netlist.instances[name] = (master, connected)
    for name, direction in netlist.ports.items():
        if direction == "output":
            netlist.loads[name].append((None, name))
    return netlist


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
def trace_clocks(netlist, cells, clock_ports):
    """Clock buffers, their sinks and each clocked instance's clock root."""
    buffers = {}
    gates = {}
    sinks = defaultdict(list)
    root_of = {}
    into_logic = []
    for port in clock_ports:
        pending = [(port, None)]
        while pending:
            net, source = pending.pop()
            for instance, pin in netlist.loads.get(net, []):
                if instance is None:
                    continue
                master = cells[netlist.instances[instance][0]]
                if instance in root_of and master.kind != "gate":
                    continue
                output = next(iter(master.outputs), None)
                if master.kind == "gate" and pin in master.clocks:
                    gates[instance] = source
                    root_of[instance] = port
                    sinks[source].append(instance)
                    for bit in netlist.instances[instance][1].get(output, []):
                        pending.append((bit, instance))
                elif pin in master.clocks or master.memory:
                    root_of[instance] = port
                    sinks[source].append(instance)
                elif is_repeater(master):
                    buffers[instance] = source
                    root_of[instance] = port
                    for bit in netlist.instances[instance][1].get(output, []):
                        pending.append((bit, instance))
                else:
                    into_logic.append((instance, pin))
    leaves = {name for name in buffers if sinks.get(name)}
    return buffers, gates, sinks, root_of, leaves, into_logic


# -----------------------------------------------------------------------------
# Run folder
# -----------------------------------------------------------------------------
# The loop that applies the rates, at the end of the file
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    tail = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if tail or line.startswith("foreach "):
                tail.append((number, line.strip()))
                continue
            match = line_form.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            key = match.group(1).replace("\\", "")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    for index, (number, text) in enumerate(tail):
        if index >= len(ACTIVITY_TAIL) or text != ACTIVITY_TAIL[index]:
            fail(f"{path}:{number}: unparsed line: {text[:80]}")
    if len(tail) != len(ACTIVITY_TAIL):
        fail(f"{path}: the closing loop is missing or cut short")
    return activity


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], *values)
    return rows


def read_clocks(path):
    clocks = {}
    for line in open(path):
        match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            clocks[match.group(3).strip()] = (match.group(1), float(match.group(2)))
    if not clocks:
        fail(f"{path}: no create_clock on a port")
    return clocks


def liberty_files(run):
    script = (run / "power" / "power.tcl").read_text()
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    here = re.search(r'set ::so::here "([^"]+)"', script)
    if not match or not here:
        fail(f"{run}/power/power.tcl: no Liberty list")
    files = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = Path(name)
        if name.startswith(here.group(1) + "/"):
            path = run / "power" / path.name
        if not path.is_file():
            fail(f"Liberty file {path} is missing")
        files.append(path)
    return files


def block_runs(report, run):
    """Hardened blocks whose power the top takes from their own runs."""
    runs = {}
    root = (run / "report.json").resolve().parent.parent.parent.parent
    for item in report.get("checks", {}).get("levels", {}).get("items", []):
        match = re.match(r"(\S+/report\.json) says PASS", item.get("text", ""))
        if not match:
            fail(f"levels item {item.get('name')} names no passing run")
        path = root / match.group(1)
        if not path.is_file():
            path = run.parent / Path(match.group(1)).parent.name / "report.json"
        if not path.is_file():
            fail(f"the run of block {item['name']} is missing ({match.group(1)})")
        figure = json.loads(path.read_text())["figures"]["power_mw"]
        runs[item["name"]] = (path.parent, figure)
    return runs


# -----------------------------------------------------------------------------
# Register changes from an RTL trace
# -----------------------------------------------------------------------------
def strip_indices(path):
    return re.sub(r"\[\d+\]|\(\d+\)", "", path)


def read_trace(path, scope, clock_ports, copies):
    """Clock edges and, for each register group of each copy, the cycles of clk
    (the first clock) in which any of its bits changed."""
    scope_parts = scope.split(".")
    stack = []
    keys = defaultdict(list)
    clock_ids = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if stack[:len(scope_parts)] != scope_parts:
                    continue
                reference = words[4]
                if len(words) > 6 and words[5].startswith("["):
                    reference += "" if words[5].count(":") else words[5]
                local = ".".join(stack[len(scope_parts):] + [reference])
                if local in clock_ports:
                    clock_ids[words[3]] = local
                copy = next((prefix for prefix in copies if local.startswith(prefix + ".")), "")
                rest = local[len(copy) + 1:] if copy else local
                keys[words[3]].append((copy, strip_indices(rest)))
            elif words[0] == "$enddefinitions":
                break
        if set(clock_ports) - set(clock_ids.values()):
            fail(f"{path}: no clock {sorted(set(clock_ports) - set(clock_ids.values()))} under {scope}")
        edges = {port: 0 for port in clock_ports}
        reference_port = clock_ports[0]
        last = {}
        changed = defaultdict(set)
        pending = []
        started = False

        def settle():
            for identifier, value in pending:
                if identifier in clock_ids:
                    if value == "1" and last.get(identifier) == "0":
                        edges[clock_ids[identifier]] += 1
                    last[identifier] = value
            for identifier, value in pending:
                if identifier in clock_ids:
                    continue
                if started and identifier in last and last[identifier] != value:
                    changed[identifier].add(edges[reference_port])
                last[identifier] = value
            pending.clear()

        for line in handle:
            head = line[:1]
            if head == "#":
                settle()
                started = started or line.strip() != "#0"
                continue
            if head in "01xzXZ":
                identifier, value = line[1:].strip(), head
            elif head in "bB":
                value, identifier = line[1:].split()
            elif head in "rR" or head == "$" or not line.strip():
                continue
            else:
                fail(f"{path}: unparsed trace line: {line.strip()[:80]}")
            if identifier in keys:
                pending.append((identifier, value))
        settle()
    groups = defaultdict(set)
    for identifier, cycles in changed.items():
        for key in keys[identifier]:
            groups[key] |= cycles
    names = {key for identifiers in keys.values() for key in identifiers}
    return edges, groups, names


# -----------------------------------------------------------------------------
# Attribution
# -----------------------------------------------------------------------------
def unit_of_name(name):
    if "/" not in name:
        return None, None
    prefix = name.split("/", 1)[0]
    for pattern, unit, module in UNITS:
        if re.fullmatch(pattern, prefix):
            return unit, prefix
    return prefix, prefix


def module_of(unit):
    return next((module for pattern, name, module in UNITS if name == unit), "")


def register_group(name):
    local = name.split("/", 1)[1] if "/" in name else name
    local = re.sub(r"\$_.*$", "", local).replace("/", ".")
    return re.sub(r"^spare_\d+_ff\d+$", "spare flops", strip_indices(local))


def least_squares(samples):
    """Fit y = a * x1 + b * x2 through the origin."""
    s11 = sum(x1 * x1 for x1, x2, y in samples)
    s12 = sum(x1 * x2 for x1, x2, y in samples)
    s22 = sum(x2 * x2 for x1, x2, y in samples)
    t1 = sum(x1 * y for x1, x2, y in samples)
    t2 = sum(x2 * y for x1, x2, y in samples)
    determinant = s11 * s22 - s12 * s12
    if not samples or determinant <= 0:
        fail("no flops to fit the clock power of a flop to")
    return (t1 * s22 - t2 * s12) / determinant, (s11 * t2 - s12 * t1) / determinant


class Profile:
    def __init__(self, run):
        self.run = run
        report_path = run / "report.json"
        if not report_path.is_file():
            fail(f"{report_path} is missing")
        self.report = json.loads(report_path.read_text())
        figures = self.report.get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report_path}: no power_mw figure")
        self.figures = figures
        self.power_mw = figures["power_mw"]
        self.cells = {}
        for path in liberty_files(run):
            read_liberty(path, self.cells)
        self.rows = read_instances(run / "power" / "instances.tsv")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        self.netlist = read_netlist(run / "layout" / "final.v", self.cells)
        self.clocks = read_clocks(run / "power" / "mode.sdc")
        self.blocks = block_runs(self.report, run)
        self.check_rows()
        self.total_mw = self.check_total()
        self.frequency = {}
        for port in self.clocks:
            toggles = self.toggles(port)
            if not toggles:
                fail(f"clock port {port} has no activity")
            self.frequency[port] = toggles / 2
        (self.buffers, self.gates, self.sinks, self.root_of,
         self.leaves, self.into_logic) = trace_clocks(self.netlist, self.cells, list(self.clocks))
        self.children = defaultdict(list)
        for child, source in self.buffers.items():
            self.children[source].append(child)
        self.source_of = {}
        for source, sinks in self.sinks.items():
            for sink in sinks:
                self.source_of[sink] = source
        self.classify()
        self.attribute()
        self.fit_flop_power()
        self.trace = None

    def toggles(self, key):
        value = self.activity.get(key)
        return value[0] if value else None

    def pin_toggles(self, instance, pin):
        value = self.toggles(instance.replace("/", ".") + "." + pin)
        if value is None:
            fail(f"no activity for pin {pin} of {instance}")
        return value

    def check_rows(self):
        missing = sorted(set(self.netlist.instances) - set(self.rows))
        if missing:
            fail(f"{len(missing)} instances of final.v are not in instances.tsv, e.g. {missing[0]}")
        for name, row in self.rows.items():
            if row[0] not in self.cells:
                fail(f"cell {row[0]} of {name} is in no Liberty file")
            if name not in self.netlist.instances:
                # fill, tap and antenna cells stay out of the logical netlist
                if self.cells[row[0]].outputs:
                    fail(f"{name} ({row[0]}) is in instances.tsv but not in final.v")
                self.netlist.instances[name] = (row[0], {})
            elif row[0] != self.netlist.instances[name][0]:
                fail(f"{name} is {row[0]} in instances.tsv and {self.netlist.instances[name][0]} in final.v")

    def check_total(self):
        cells_mw = sum(row[4] for row in self.rows.values()) * 1e3
        blocks_mw = sum(self.blocks[row[0]][1] for row in self.rows.values() if row[0] in self.blocks)
        total = cells_mw + blocks_mw
        if abs(total - self.power_mw) > TOLERANCE * self.power_mw:
            fail(f"total {total:.3f} mW differs from the run's power_mw {self.power_mw:.3f} mW by more than 0.1%")
        return total

    def power(self, name):
        """internal, switching, leakage and total in mW; a block at its own run's figure."""
        row = self.rows[name]
        if row[0] in self.blocks:
            return 0.0, 0.0, 0.0, self.blocks[row[0]][1]
        return row[1] * 1e3, row[2] * 1e3, row[3] * 1e3, row[4] * 1e3

    # Classes
    def classify(self):
        self.cls = {}
        for name, row in self.rows.items():
            cell = self.cells[row[0]]
            if row[0] in self.blocks:
                kind = "partitions"
            elif cell.memory:
                kind = "SRAMs"
            elif cell.kind == "flop":
                kind = "scan flops" if "SCE" in cell.inputs else "other flops"
            elif cell.kind == "gate":
                kind = "clock gates"
            elif name in self.leaves:
                kind = "leaf clock buffers"
            elif name in self.buffers:
                kind = "upper clock buffers"
            else:
                kind = "other cells"
            self.cls[name] = kind

    # Units
    def attribute(self):
        self.unit = {}
        self.copy = {}
        for name in self.rows:
            unit, prefix = unit_of_name(name)
            if unit is not None:
                self.unit[name], self.copy[name] = unit, prefix
        self.below = {}
        for name in self.rows:
            if name in self.unit:
                continue
            if self.rows[name][0] in self.blocks:
                self.unit[name], self.copy[name] = "partitions", name
            elif name in self.buffers:
                self.unit[name], self.copy[name] = self.tree_owner(name)
            else:
                self.unit[name], self.copy[name] = self.driver_owner(name, set())

    def tree_sinks(self, name):
        if name not in self.below:
            found = set()
            for sink in self.sinks.get(name, []):
                found |= self.tree_sinks(sink) if sink in self.gates else {sink}
            for child in self.children.get(name, []):
                found |= self.tree_sinks(child)
            self.below[name] = found
        return self.below[name]

    def tree_owner(self, name):
        owners = set()
        for sink in self.tree_sinks(name):
            unit, prefix = unit_of_name(sink)
            owners.add((unit, prefix) if unit else (OWN_LOGIC, "-"))
        return next(iter(owners)) if len(owners) == 1 else (SHARED_TREE, "-")

    def driver_owner(self, name, seen):
        """A repeater inserted at the top of the hierarchy belongs to the unit that drives it."""
        master, pins = self.netlist.instances[name]
        if name in seen or not is_repeater(self.cells[master]):
            return OWN_LOGIC, "-"
        seen.add(name)
        driver = self.netlist.driver.get(pins.get("A", [None])[0])
        if not driver or driver[0] is None:
            return OWN_LOGIC, "-"
        unit, prefix = unit_of_name(driver[0])
        return (unit, prefix) if unit else self.driver_owner(driver[0], seen)

    # Flops
    def flops(self):
        return [name for name in self.rows if self.cls[name] in ("scan flops", "other flops")]

    def clocked(self, name):
        root = self.root_of.get(name)
        if root is None:
            return 0.0
        return self.pin_toggles(name, "CLK") / (2 * self.frequency[root])

    def change(self, name):
        root = self.root_of.get(name) or next(iter(self.clocks))
        return self.pin_toggles(name, "Q") / self.frequency[root]

    def fit_flop_power(self):
        samples = [(self.clocked(name), self.change(name), self.rows[name][1] * 1e6)
                   for name in self.flops() if name in self.root_of]
        self.clock_uw, self.data_uw = least_squares(samples)
        gates = [self.power(name)[3] for name in self.rows if self.cls[name] == "clock gates"]
        self.gate_mw = sum(gates) / len(gates) if gates else 0.0

    def leaf_share(self, name):
        """The part of the leaf buffer's power that falls to this flop."""
        source = self.source_of.get(name)
        if source not in self.leaves:
            return 0.0
        return self.power(source)[3] / len(self.sinks[source])

    def add_trace(self, path, scope):
        copies = sorted({self.copy[name] for name in self.flops() if self.copy[name] != "-"}, key=len, reverse=True)
        self.trace = read_trace(path, scope, list(self.clocks), copies)
        self.trace_path, self.trace_scope = path, scope

    def groups(self):
        members = defaultdict(lambda: defaultdict(list))
        for name in self.flops():
            copy = self.copy[name] if self.copy[name] != "-" else ""
            members[(self.unit[name], register_group(name))][copy].append(name)
        table = []
        for (unit, group), copies in members.items():
            entry = dict(unit=unit, group=group, copies=len(copies), flops=0, power=0.0, clocked=0.0,
                         low=0.0, high=0.0, exact=0.0, exact_known=True, waste_low=0.0, waste_high=0.0,
                         waste_exact=0.0, leaf=0.0, leaf_saved_low=0.0, leaf_saved_exact=0.0)
            for copy, names in copies.items():
                count = len(names)
                clocked = sum(self.clocked(name) for name in names) / count
                changes = [self.change(name) for name in names]
                low = min(clocked, max(changes))
                high = min(clocked, 1.0, sum(changes))
                exact = None
                if self.trace:
                    edges, cycles, known = self.trace
                    key = (copy, group)
                    if key in known:
                        root = self.root_of.get(names[0]) or next(iter(self.clocks))
                        exact = min(clocked, len(cycles.get(key, ())) / edges[root]) if edges[root] else 0.0
                if exact is None:
                    entry["exact_known"] = False
                    exact = low
                leaf = sum(self.leaf_share(name) for name in names)
                clock_mw = count * self.clock_uw * 1e-3
                entry["flops"] += count
                entry["power"] += sum(self.power(name)[3] for name in names)
                entry["clocked"] += clocked * count
                entry["low"] += low * count
                entry["high"] += high * count
                entry["exact"] += exact * count
                entry["waste_low"] += clock_mw * (clocked - high)
                entry["waste_high"] += clock_mw * (clocked - low)
                entry["waste_exact"] += clock_mw * (clocked - exact)
                entry["leaf"] += leaf
                if clocked > 0:
                    entry["leaf_saved_low"] += leaf * (clocked - high) / clocked
                    entry["leaf_saved_exact"] += leaf * (clocked - exact) / clocked
            for field in ("clocked", "low", "high", "exact"):
                entry[field] /= entry["flops"]
            if not self.trace:
                entry["exact_known"] = False
            entry["waste"] = entry["waste_exact"] if entry["exact_known"] else entry["waste_high"]
            entry["net"] = entry["waste"] + (entry["leaf_saved_exact"] if entry["exact_known"] else 0.0) \
                - entry["copies"] * self.gate_mw
            table.append(entry)
        table.sort(key=lambda entry: (-entry["waste"], entry["unit"], entry["group"]))
        return table


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def tally(profile, select):
    count, parts = 0, [0.0, 0.0, 0.0, 0.0]
    for name in profile.rows:
        if select(name):
            count += 1
            for index, value in enumerate(profile.power(name)):
                parts[index] += value
    return count, parts


def power_row(label, count, parts, total, width=36):
    return (f"{label:<{width}} {count:>8,} {parts[0]:>9.3f} {parts[1]:>9.3f} {parts[2]:>9.4f}"
            f" {parts[3]:>9.3f} {100 * parts[3] / total:>6.1f}")


def ruled(title):
    return ["", title, "-" * len(title)]


def write_report(profile, out):
    name = profile.report.get("name", profile.run.name)
    total = profile.total_mw
    lines = [f"Power profile of {name} ({profile.report.get('top', '')})", "=" * 60, ""]
    lines.append(f"{'run folder':<18} {profile.run}")
    clocks = ", ".join(f"{port} {profile.frequency[port] / 1e6:.3f} MHz" for port in profile.clocks)
    lines.append(f"{'workload':<18} {profile.figures.get('workload_ns', 0):.1f} ns, {clocks}")
    lines.append(f"{'total':<18} {total:.3f} mW, run's power_mw {profile.power_mw:.3f} mW "
                 f"({100 * (total - profile.power_mw) / profile.power_mw:+.4f} %)")
    for block, (path, figure) in sorted(profile.blocks.items()):
        lines.append(f"{'block':<18} {block} at {figure:.3f} mW a copy, from {path}")
    lines.append(f"{'flop clock power':<18} {profile.clock_uw:.2f} uW a flop clocked every cycle, "
                 f"{profile.data_uw:.2f} uW more at one Q change a cycle (fit over the run's flops)")
    if profile.gate_mw:
        lines.append(f"{'clock gate':<18} {1e3 * profile.gate_mw:.2f} uW a gate, mean of the run's gates")

    header = f"{'class':<36} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'%':>6}"
    units = f"{'':<36} {'':>8} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'':>6}"

    lines += ruled("1  Power by class")
    lines += [header, units]
    order = ["scan flops", "other flops", "clock gates", "leaf clock buffers", "upper clock buffers",
             "SRAMs", "other cells", "partitions"]
    for kind in order:
        count, parts = tally(profile, lambda item, kind=kind: profile.cls[item] == kind)
        if not count:
            continue
        lines.append(power_row(kind, count, parts, total))
        if kind == "scan flops":
            for label, pattern in FLOP_SUBCLASSES:
                count, parts = tally(profile, lambda item, pattern=pattern:
                                     profile.cls[item] == kind and re.search(pattern, item))
                if count:
                    lines.append(power_row("  of which " + label, count, parts, total))
    lines.append(power_row("total", len(profile.rows), [sum(profile.power(item)[index] for item in profile.rows)
                                                         for index in range(4)], total))
    lines.append("")
    for label, pattern in [("scan flops", "")] + FLOP_SUBCLASSES:
        strong = Counter(profile.rows[item][0] for item in profile.rows if profile.cls[item] == "scan flops"
                         and re.search(pattern, item) and not profile.rows[item][0].endswith("_1"))
        if strong:
            cells = ", ".join(f"{number:,} {cell}" for cell, number in sorted(strong.items()))
            lines.append(f"Of the {label}, {cells} are above the smallest drive.")
    tree = sum(profile.power(item)[3] for item in profile.rows
               if profile.cls[item] in ("clock gates", "leaf clock buffers", "upper clock buffers"))
    lines.append("")
    lines.append(f"The clock tree (gates and buffers) draws {tree:.3f} mW, against the run's "
                 f"clock_power_mw of {profile.figures.get('clock_power_mw', float('nan')):.3f} mW.")
    lines.append("A leaf buffer drives a flop, latch, gate or SRAM clock pin itself; an upper one drives only buffers.")
    named = [("clkbuf_leaf_*", r"clkbuf_leaf_"), ("other clkbuf_*", r"clkbuf_(?!leaf_)")]
    for label, pattern in named:
        count, parts = tally(profile, lambda item, pattern=pattern: re.match(pattern, item))
        lines.append(f"By name, {label} is {count:,} cells at {parts[3]:.3f} mW.")
    hand = [item for item in profile.buffers if not item.startswith("clkbuf_")]
    if hand:
        lines.append(f"The tree also holds {len(hand)} buffers placed by name "
                     f"({', '.join(sorted(hand)[:8])}{' ...' if len(hand) > 8 else ''}), "
                     f"{sum(profile.power(item)[3] for item in hand):.3f} mW.")
    rest = sum(profile.power(item)[3] for item in profile.rows
               if profile.cls[item] in ("other cells", "clock gates", "leaf clock buffers", "upper clock buffers")
               and not item.startswith("clkbuf_"))
    lines.append(f"Other cells with the clock gates and the buffers placed by name draw {rest:.3f} mW.")
    if profile.into_logic:
        lines.append(f"The clock reaches {len(profile.into_logic)} logic pins, e.g. "
                     f"{profile.into_logic[0][0]}/{profile.into_logic[0][1]}.")

    lines += ruled("2  Power by unit")
    lines.append("Clock buffers belong to the unit whose clock pins lie below them, repeaters at the top")
    lines.append("of the hierarchy to the unit that drives them.")
    lines.append("")
    lines.append(f"{'unit':<22} {'module':<20} {'copies':>6} {'cells':>8} {'internal':>9} {'switching':>9} "
                 f"{'leakage':>9} {'total':>9} {'clock':>8} {'%':>6}")
    lines.append(f"{'':<22} {'':<20} {'':>6} {'':>8} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>8} {'':>6}")
    by_unit = defaultdict(lambda: [0, set(), [0.0] * 4, 0.0])
    for item in profile.rows:
        entry = by_unit[profile.unit[item]]
        entry[0] += 1
        if profile.copy[item] != "-":
            entry[1].add(profile.copy[item])
        for index, value in enumerate(profile.power(item)):
            entry[2][index] += value
        if profile.cls[item] in ("clock gates", "leaf clock buffers", "upper clock buffers"):
            entry[3] += profile.power(item)[3]
    known = [unit for pattern, unit, module in UNITS]
    for unit in sorted(by_unit, key=lambda unit: (unit in (OWN_LOGIC, SHARED_TREE), unit == SHARED_TREE,
                                                  known.index(unit) if unit in known else len(known), unit)):
        count, copies, parts, clock = by_unit[unit]
        module = module_of(unit) or ("rbf_partition" if unit == "partitions" else "")
        lines.append(f"{unit:<22} {module:<20} {len(copies) or '':>6} {count:>8,} {parts[0]:>9.3f} {parts[1]:>9.3f} "
                     f"{parts[2]:>9.4f} {parts[3]:>9.3f} {clock:>8.3f} {100 * parts[3] / total:>6.1f}")

    lines += ruled("3  Register groups")
    lines.append("A group is a register with its bit and generate indices stripped, over every copy of its unit.")
    lines.append("clocked is the fraction of cycles in which its CK pins see a rising edge (CK toggles / 2f).")
    lines.append("Per bit, Q toggles / f is the fraction of cycles in which that bit changes. Over a copy, the")
    lines.append("fraction of cycles in which any bit changes is at least the largest bit's (max bit) and at")
    lines.append("most the sum over bits, capped at 1 and at the clocked fraction (sum bits).")
    if profile.trace:
        edges, cycles, known = profile.trace
        counts = ", ".join(f"{port} {count}" for port, count in edges.items())
        lines.append(f"exact counts the cycles in which any bit changed in the RTL run {profile.trace_path}")
        lines.append(f"under {profile.trace_scope} ({counts} rising edges); '-' marks a group the RTL names")
        lines.append("otherwise, for which the bound stands.")
    else:
        lines.append("No RTL trace was given, so exact is not measured.")
    lines.append(f"wasted is flops x {profile.clock_uw:.2f} uW x (clocked - change): the clock power spent on")
    lines.append("edges with no change, with change at sum bits (low), max bit (high) and exact.")
    lines.append("Groups are sorted by exact waste, or by the high bound where exact is not known.")
    lines.append("")
    lines.append(f"{'unit':<18} {'group':<28} {'flops':>6} {'power':>8} {'clocked':>8} {'max bit':>8} "
                 f"{'sum bits':>8} {'exact':>8} {'wasted':>8} {'wasted':>8} {'wasted':>8}")
    lines.append(f"{'':<18} {'':<28} {'':>6} {'mW':>8} {'':>8} {'':>8} {'':>8} {'':>8} "
                 f"{'low mW':>8} {'high mW':>8} {'exact mW':>8}")
    table = profile.groups()
    for entry in table:
        exact = f"{entry['exact']:8.3f}" if entry["exact_known"] else f"{'-':>8}"
        waste = f"{entry['waste_exact']:8.3f}" if entry["exact_known"] else f"{'-':>8}"
        lines.append(f"{entry['unit'][:18]:<18} {entry['group'][:28]:<28} {entry['flops']:>6} {entry['power']:>8.3f} "
                     f"{entry['clocked']:>8.3f} {entry['low']:>8.3f} {entry['high']:>8.3f} {exact} "
                     f"{entry['waste_low']:>8.3f} {entry['waste_high']:>8.3f} {waste}")

    for label, field in (("low", "waste_low"), ("high", "waste_high"), ("exact", "waste_exact")):
        if field != "waste_exact" or profile.trace:
            lines.append(f"Wasted in all groups, {label}: {sum(entry[field] for entry in table):.3f} mW.")

    lines += ruled("4  Enable candidates")
    lines.append("For the groups that waste most: the flop clock power saved by an enable that clocks the group")
    lines.append("only in cycles where it changes, the leaf buffer power saved with it (each flop's share of")
    lines.append(f"its leaf buffer, scaled the same way), and one gate a copy at {1e3 * profile.gate_mw:.2f} uW.")
    lines.append("These are upper estimates: a real enable is looser than 'any bit changes'.")
    lines.append("")
    lines.append(f"{'unit':<18} {'group':<28} {'copies':>6} {'flops':>6} {'clocked':>8} {'change':>8} "
                 f"{'flops':>8} {'leaves':>8} {'gates':>8} {'net':>8}")
    lines.append(f"{'':<18} {'':<28} {'':>6} {'':>6} {'':>8} {'':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8}")
    candidates = [entry for entry in table if entry["exact_known"] and entry["net"] > 0]
    candidates.sort(key=lambda entry: -entry["net"])
    for entry in candidates[:40]:
        gates = entry["copies"] * profile.gate_mw
        lines.append(f"{entry['unit'][:18]:<18} {entry['group'][:28]:<28} {entry['copies']:>6} {entry['flops']:>6} "
                     f"{entry['clocked']:>8.3f} {entry['exact']:>8.3f} {entry['waste_exact']:>8.3f} "
                     f"{entry['leaf_saved_exact']:>8.3f} {-gates:>8.3f} {entry['net']:>8.3f}")
    if not candidates:
        lines.append("None: exact change counts are needed for this table.")
    lines.append("")
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power profile of a sign-off run folder")
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/LEVEL)")
    parser.add_argument("-o", "--out", type=Path, help="report file (standard output by default)")
    parser.add_argument("--trace", type=Path, help="VCD of the workload's RTL run")
    parser.add_argument("--scope", help="instance in the trace that the run's netlist stands for")
    arguments = parser.parse_args()
    try:
        profile = Profile(arguments.run)
        if arguments.trace:
            if not arguments.scope:
                fail("--trace needs --scope")
            profile.add_trace(arguments.trace, arguments.scope)
        if arguments.out:
            arguments.out.parent.mkdir(parents=True, exist_ok=True)
            with open(arguments.out, "w") as out:
                write_report(profile, out)
        else:
            write_report(profile, sys.stdout)
    except (ProfileError, OSError, KeyError, ValueError) as error:
        print(f"power_profile: {error}", file=sys.stderr)
        if arguments.out and arguments.out.exists():
            arguments.out.unlink()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
