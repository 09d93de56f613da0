# =============================================================================
# lef.py  Pins and obstructions of one macro in a LEF file
# =============================================================================

import re


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = self.height = None
        self.pins = {}
        self.obstructions = {}

    def edge(self, shape):
        """The outline edge that a shape touches, or None."""
        layer, x1, y1, x2, y2 = shape
        for name, touches in (("north", y2 >= self.height), ("south", y1 <= 0),
                              ("west", x1 <= 0), ("east", x2 >= self.width)):
            if touches:
                return name
        return None


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


def read_macro(path, name):
    """The macro's size, pins and obstructions, with coordinates in microns."""
    macro = None
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = Macro(words[1]) if words[1] == name else None
            continue
        if macro is None:
            continue
        if key == "SIZE":
            macro.width, macro.height = float(words[1]), float(words[3])
        elif key == "PIN":
            pin = macro.pins.setdefault(words[1], Pin(words[1]))
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin.direction = words[1]
        elif key == "USE" and section == "pin":
            pin.use = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [float(value) for value in words[-4:]]
            x1, x2 = sorted(values[0::2])
            y1, y2 = sorted(values[1::2])
            if section == "pin":
                pin.shapes.append((layer, x1, y1, x2, y2))
            elif section == "obs":
                macro.obstructions.setdefault(layer, []).append((x1, y1, x2, y2))
        elif key == "END" and len(words) > 1 and words[1] == name:
            return macro
    raise ValueError(f"{path} has no macro {name}")


def bus(name):
    """A pin name split into its bus and bit: ('smp0_data', 5), or (name, None)."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)
