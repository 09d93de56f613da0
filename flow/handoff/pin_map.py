#!/usr/bin/env python3
# =============================================================================
# pin_map.py  Pin map of a block abstract as reStructuredText tables
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef  # noqa: E402

ORDER = ("north", "south", "west", "east")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule])


def spacing(values):
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    if not steps:
        return ""
    return f"{steps[0]:g}" if len(steps) == 1 else f"{steps[0]:g} to {steps[-1]:g}"


# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------
# Bits of one bus on one edge and layer form a row, ordered by the position
# of their first pin along the edge: west to east, or south to north.
def signal_rows(macro):
    groups = {}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for shape in pin.shapes:
            edge = macro.edge(shape)
            along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
            depth = shape[4] - shape[2] if edge in ("north", "south") else shape[3] - shape[1]
            name, bit = lef.bus(pin.name)
            key = (edge or "inside", name, shape[0])
            groups.setdefault(key, []).append((along, bit, pin.direction.lower(), depth))
    rows = []
    for (edge, name, layer), pins in groups.items():
        pins.sort()
        bits = [bit for _, bit, _, _ in pins if bit is not None]
        label = f"``{name}[{max(bits)}:{min(bits)}]``" if bits else f"``{name}``"
        axis = "x" if edge in ("north", "south") else "y"
        where = f"{axis} = {pins[0][0]:.2f}" + (f" to {pins[-1][0]:.2f}" if len(pins) > 1 else "")
        directions = "/".join(sorted({direction for _, _, direction, _ in pins}))
        rows.append((ORDER.index(edge) if edge in ORDER else 4, pins[0][0], edge.capitalize(), label, directions,
                     layer, len(pins), where, spacing([along for along, _, _, _ in pins]),
                     f"{max(depth for *_, depth in pins):g}"))
    rows.sort()
    return [row[2:] for row in rows]


# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
# A strap runs across the whole outline. Other shapes of a supply pin that
# no strap contains are listed by their count and height.
def supply_rows(macro):
    rows = []
    for pin in sorted(macro.pins.values(), key=lambda pin: pin.name):
        if pin.use not in ("POWER", "GROUND"):
            continue
        straps = sorted(shape for shape in pin.shapes if shape[1] <= 0 and shape[3] >= macro.width)
        centres = [(shape[2] + shape[4]) / 2 for shape in straps]
        if straps:
            rows.append((pin.name, straps[0][0], f"{len(straps)} straps, {straps[0][4] - straps[0][2]:g} um wide",
                         f"y = {centres[0]:.2f} to {centres[-1]:.2f}", spacing(centres)))
        inside = lambda shape, strap: (shape[0] == strap[0] and strap[1] <= shape[1] and strap[2] <= shape[2]
                                       and shape[3] <= strap[3] and shape[4] <= strap[4])
        others = [shape for shape in pin.shapes if not any(inside(shape, strap) for strap in straps)]
        for layer in sorted({shape[0] for shape in others}):
            heights = sorted({(shape[2] + shape[4]) / 2 for shape in others if shape[0] == layer})
            count = sum(1 for shape in others if shape[0] == layer)
            rows.append((pin.name, layer, f"{count} pieces", "y = " + ", ".join(f"{y:.2f}" for y in heights), ""))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        macro = lef.read_macro(options.lef, options.macro)
    except (OSError, ValueError) as error:
        print(f"pin map: {error}")
        return 2
    signals = signal_rows(macro)
    supplies = supply_rows(macro)
    if not signals or not supplies:
        print(f"pin map: {options.macro} has {len(signals)} signal rows and {len(supplies)} supply rows")
        return 2
    text = "\n\n".join([
        table(("Edge", "Pins", "Direction", "Layer", "Count", "Centres (um)", "Pitch (um)", "Depth (um)"), signals),
        table(("Supply", "Layer", "Shapes", "Centres (um)", "Pitch (um)"), supplies)])
    with open(options.out, "w") as handle:
        handle.write(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
