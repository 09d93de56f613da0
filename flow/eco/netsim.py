# =============================================================================
# netsim.py  Gate netlist reader and parallel random simulation
# =============================================================================

import random
import re

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "Z", "L_HI", "L_LO", "GCLK"}


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
def read_functions(liberty_path):
    """Output pin functions of every cell, as Python expressions of bit masks."""
    text = open(liberty_path).read()
    functions = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'"?(\w+)"?\s*\)', chunk).group(1)
        for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', chunk, re.S):
            match = re.search(r'function\s*:\s*"([^"]*)"', body)
            if match:
                functions.setdefault(name, {})[pin] = to_python(match.group(1))
    return functions


def to_python(expression):
    """Liberty function to a Python expression over v[pin] and MASK."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"netsim: unbalanced function {expression}")
            return value
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        return f"v['{token}']"

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"netsim: unread function {expression}")
    return result


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        start = text.index(f"module {top}")
        body = text[start:text.index("endmodule", start)]
        self.cells = {}
        for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((\s*\..*?)\);", body, re.S):
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                net = net.strip()
                if net:
                    connections[pin] = clean(net)
            self.cells[clean(name)] = (master, connections)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for assign_to, assign_from in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.driver.setdefault(clean(assign_to), ("assign", clean(assign_from)))

    def driver_of(self, net):
        return self.driver.get(net)


def clean(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
class Simulator:
    """Combinational logic between register outputs, ports and block pins,
    evaluated on many random patterns at once as bit masks."""

    def __init__(self, netlist, functions, patterns=4096, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.width = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.sources = set()
        self.order = []
        self.compiled = {}
        self._combinational = {}
        self._levelize()

    def is_combinational(self, master):
        """A cell whose every output is a function of its own input pins.
        Flops, latches and clock gates name internal state and are not."""
        if master not in self._combinational:
            functions = self.functions.get(master)
            if not functions:
                self._combinational[master] = False
            else:
                names = set()
                for expression in functions.values():
                    names.update(re.findall(r"v\['(\w+)'\]", expression))
                self._combinational[master] = all(name not in OUTPUT_PINS and not name.startswith(("I", "int"))
                                                  or name in self._pins(master) for name in names)
        return self._combinational[master]

    def _pins(self, master):
        pins = set()
        for name, (cell_master, connections) in self.netlist.cells.items():
            if cell_master == master:
                pins.update(connections)
        return pins

    def _levelize(self):
        netlist = self.netlist
        state = {}
        order = []
        for name, (master, pins) in netlist.cells.items():
            if not self.is_combinational(master):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        self.sources.add(net)
        for net in list(netlist.loads):
            if net not in netlist.driver:
                self.sources.add(net)

        def visit(name):
            stack = [(name, False)]
            while stack:
                cell, done = stack.pop()
                if done:
                    state[cell] = 2
                    order.append(cell)
                    continue
                if state.get(cell):
                    continue
                state[cell] = 1
                stack.append((cell, True))
                master, pins = netlist.cells[cell]
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        continue
                    driver = netlist.driver.get(net)
                    if driver and driver[0] != "assign" and not state.get(driver[0]):
                        if self.is_combinational(netlist.cells[driver[0]][0]):
                            stack.append((driver[0], False))

        for name, (master, pins) in netlist.cells.items():
            if self.is_combinational(master):
                visit(name)
        self.order = order
        for name in order:
            master, pins = netlist.cells[name]
            self.compiled[name] = {pin: compile(expression, name, "eval")
                                   for pin, expression in self.functions[master].items()}

    def randomize(self, fixed=None):
        fixed = fixed or {}
        self.values = {}
        for net in self.sources:
            if net in fixed:
                self.values[net] = fixed[net]
            else:
                self.values[net] = self.random.getrandbits(self.width)
        for net, value in fixed.items():
            self.values[net] = value

    def run(self, fixed=None):
        fixed = fixed or {}
        mask = self.mask
        netlist = self.netlist
        values = self.values
        for name in self.order:
            master, pins = netlist.cells[name]
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if pin not in OUTPUT_PINS}
            for pin, code in self.compiled[name].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if net in fixed:
                    values[net] = fixed[net]
                else:
                    values[net] = eval(code, {"MASK": mask}, {"v": inputs}) & mask
        for net, (name, source) in list(netlist.driver.items()):
            if name == "assign" and source in values:
                values[net] = values[source]

    def word(self, bits):
        """Integer value of each pattern from a list of nets, LSB first."""
        return bits

    def matches(self, target, candidates):
        """Nets among candidates equal to target or to its complement."""
        found = []
        for net in candidates:
            value = self.values.get(net)
            if value is None:
                continue
            if value == target:
                found.append((net, False))
            elif value == (~target & self.mask):
                found.append((net, True))
        return found

    def cone(self, net, limit=100000):
        """Nets in the combinational fan-in of a net."""
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if not driver or driver[0] == "assign":
                continue
            master, pins = self.netlist.cells[driver[0]]
            if not self.is_combinational(master):
                continue
            for pin, input_net in pins.items():
                if pin not in OUTPUT_PINS:
                    stack.append(input_net)
        return seen
