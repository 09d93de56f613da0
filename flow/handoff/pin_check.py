#!/usr/bin/env python3
# =============================================================================
# pin_check.py  Pins of a level's DEF against its base
# =============================================================================

import argparse
import sys
from fractions import Fraction

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ATTRIBUTES = ("NET", "DIRECTION", "USE")


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {"SPECIAL": "no"}
        self.ports = []

    def shapes(self, units):
        """Every shape of every port, in microns from the die origin."""
        result = []
        for port in self.ports:
            if port["origin"] is None:
                raise DefError(f"pin {self.name} is not placed")
            turn = ORIENTATIONS[port["orientation"]]
            ox, oy = port["origin"]
            for kind, layer, points in port["shapes"]:
                moved = [turn(x, y) for x, y in points]
                moved = [(Fraction(ox + x, units), Fraction(oy + y, units)) for x, y in moved]
                if kind == "RECT":
                    xs = sorted(x for x, _ in moved)
                    ys = sorted(y for _, y in moved)
                    moved = [(xs[0], ys[0]), (xs[1], ys[1])]
                else:
                    moved = sorted(moved)
                result.append((layer, kind, tuple(moved)))
        return sorted(result)


def point(tokens, position, previous=None):
    """( x y ), where * repeats the previous point's value."""
    if tokens[position] != "(" or tokens[position + 3] != ")":
        raise DefError(f"point expected at '{' '.join(tokens[position:position + 4])}'")
    values = []
    for index, token in enumerate(tokens[position + 1:position + 3]):
        if token == "*" and previous is not None:
            values.append(previous[index])
        else:
            values.append(int(token))
    return tuple(values), position + 4


def shape_options(tokens, position):
    while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        position += 2
    return position


def parse_pin(tokens):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"pin statement expected at '{' '.join(tokens[:6])}'")
    pin = Pin(tokens[1])
    port = None
    position = 2

    def current_port():
        nonlocal port
        if port is None:
            port = {"origin": None, "orientation": "N", "shapes": []}
            pin.ports.append(port)
        return port

    while position < len(tokens):
        if tokens[position] != "+":
            raise DefError(f"pin {pin.name}: unparsed '{' '.join(tokens[position:position + 6])}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ATTRIBUTES:
            pin.attributes[keyword] = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            pin.attributes["SPECIAL"] = "yes"
        elif keyword == "PORT":
            port = None
            current_port()
        elif keyword == "LAYER":
            layer = tokens[position]
            position = shape_options(tokens, position + 1)
            first, position = point(tokens, position)
            second, position = point(tokens, position, first)
            current_port()["shapes"].append(("RECT", layer, [first, second]))
        elif keyword == "POLYGON":
            layer = tokens[position]
            position = shape_options(tokens, position + 1)
            points = []
            while position < len(tokens) and tokens[position] == "(":
                next_point, position = point(tokens, position, points[-1] if points else None)
                points.append(next_point)
            if len(points) < 3:
                raise DefError(f"pin {pin.name}: polygon on {layer} with {len(points)} points")
            current_port()["shapes"].append(("POLYGON", layer, points))
        elif keyword == "VIA":
            via = tokens[position]
            position += 1
            if tokens[position] == "MASK":
                position += 2
            origin, position = point(tokens, position)
            current_port()["shapes"].append(("VIA", via, [origin]))
        elif keyword in PLACEMENTS:
            origin, position = point(tokens, position)
            orientation = tokens[position]
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {pin.name}: orientation '{orientation}'")
            current_port()["origin"] = origin
            current_port()["orientation"] = orientation
            position += 1
        else:
            raise DefError(f"pin {pin.name}: unknown keyword '{keyword}'")
    return pin


def read_def(path):
    """Units, die area and pins of a DEF, up to the end of its PINS section."""
    units = None
    die = None
    declared = None
    statements = []
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = line
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            text.append(line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; "))
        else:
            raise DefError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    tokens = " ".join(text).split()
    statement = []
    for token in tokens:
        if token == ";":
            statements.append(statement)
            statement = []
        else:
            statement.append(token)
    if statement:
        raise DefError(f"{path}: pin statement without its ';'")
    pins = {}
    for statement in statements:
        pin = parse_pin(statement)
        if pin.name in pins:
            raise DefError(f"{path}: pin {pin.name} given twice")
        pins[pin.name] = pin
    if len(pins) != declared:
        raise DefError(f"{path}: {len(pins)} pins read, {declared} declared")
    die_tokens = die.replace("(", " ( ").replace(")", " ) ").split()[1:]
    corners = []
    position = 0
    while position < len(die_tokens) and die_tokens[position] == "(":
        corner, position = point(die_tokens, position)
        corners.append(tuple(Fraction(value, units) for value in corner))
    return units, tuple(corners), pins


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def microns(value):
    return f"{float(value):.3f}"


def coordinates(points):
    return " ".join(f"({microns(x)} {microns(y)})" for x, y in points)


def describe(shape):
    layer, kind, points = shape
    return f"{kind.lower()} {layer} {coordinates(points)}"


def compare(revision, base):
    differences = []
    _, revision_die, revision_pins = revision
    _, base_die, base_pins = base
    if revision_die != base_die:
        differences.append(f"die area {coordinates(revision_die)}, base {coordinates(base_die)}")
    for name in sorted(set(base_pins) - set(revision_pins)):
        differences.append(f"pin {name}: missing")
    for name in sorted(set(revision_pins) - set(base_pins)):
        differences.append(f"pin {name}: not in the base")
    differing = set()
    for name in sorted(set(base_pins) & set(revision_pins)):
        ours, theirs = revision_pins[name], base_pins[name]
        for key in sorted(set(ours.attributes) | set(theirs.attributes)):
            if ours.attributes.get(key) != theirs.attributes.get(key):
                differences.append(f"pin {name}: {key.lower()} {ours.attributes.get(key)}, "
                                   f"base {theirs.attributes.get(key)}")
                differing.add(name)
        our_shapes = ours.shapes(revision[0])
        their_shapes = theirs.shapes(base[0])
        for shape in [shape for shape in our_shapes if shape not in their_shapes]:
            differences.append(f"pin {name}: {describe(shape)} not in the base")
            differing.add(name)
        for shape in [shape for shape in their_shapes if shape not in our_shapes]:
            differences.append(f"pin {name}: base {describe(shape)} missing")
            differing.add(name)
        if len(our_shapes) != len(their_shapes) and name not in differing:
            differences.append(f"pin {name}: {len(our_shapes)} shapes, base {len(their_shapes)}")
            differing.add(name)
    return differences, differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="revision", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--listed", type=int, default=40, help="differences listed in the report")
    options = parser.parse_args()

    lines = [f"Pin check of {options.level}", f"  DEF   {options.revision}", f"  base  {options.base}", ""]
    try:
        revision = read_def(options.revision)
        base = read_def(options.base)
        differences, differing = compare(revision, base)
    except (OSError, ValueError, IndexError, DefError) as error:
        lines.append(f"  cannot compare: {error}")
        lines.append("PIN CHECK FAIL")
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 2

    base_pins = base[2]
    shapes = sum(len(pin.shapes(base[0])) for pin in base_pins.values())
    lines.append(f"Pins compared        {len(set(base_pins) | set(revision[2]))}")
    lines.append(f"Base pin shapes      {shapes}")
    lines.append(f"Pins that differ     {len(differing) + len(set(base_pins) ^ set(revision[2]))}")
    lines.append(f"Differences          {len(differences)}")
    lines.append("")
    lines.extend(f"  {difference}" for difference in differences[:options.listed])
    if len(differences) > options.listed:
        lines.append(f"  ... and {len(differences) - options.listed} more")
    lines.append("PIN CHECK FAIL" if differences else "PIN CHECK PASS")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
