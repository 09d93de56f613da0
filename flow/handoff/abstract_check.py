#!/usr/bin/env python3
# =============================================================================
# abstract_check.py  Pins and obstructions of the top's abstract
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef  # noqa: E402

# -----------------------------------------------------------------------------
# Geometry, in integer nanometres
# -----------------------------------------------------------------------------
def nm(value):
    return round(value * 1000)


def union_area(rects):
    """Area covered by a set of rectangles, by a sweep across x."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= left and x2 >= right)
        covered, top = 0, None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (right - left)
    return area


def intrudes(rect, window):
    return rect[0] < window[2] and window[0] < rect[2] and rect[1] < window[3] and window[1] < rect[3]


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--signal-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstructed", nargs="+", required=True, help="layers obstructed but for the pins")
    parser.add_argument("--clearance", nargs="+", default=[], help="LAYER=MICRONS kept around each pin")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        macro = lef.read_macro(options.lef, options.macro)
    except (OSError, ValueError) as error:
        print(f"abstract check: {error}")
        return 2
    if macro.width is None or not macro.pins:
        print(f"abstract check: {options.macro} has no size or no pins in {options.lef}")
        return 2
    clearance = {entry.split("=")[0]: nm(float(entry.split("=")[1])) for entry in options.clearance}
    outline = (0, 0, nm(macro.width), nm(macro.height))
    faults = []

    # Pins on their layers and edges
    edges = {}
    for pin in macro.pins.values():
        supply = pin.use in ("POWER", "GROUND")
        layer = options.supply_layer if supply else options.signal_layer
        if not pin.shapes:
            faults.append(f"pin {pin.name} has no shape")
        for shape in pin.shapes:
            if shape[0] != layer:
                faults.append(f"pin {pin.name} has a shape on {shape[0]}, not on {layer}")
            elif not supply and macro.edge(shape) is None:
                faults.append(f"pin {pin.name} does not reach the outline")
            edge = macro.edge(shape)
            if edge:
                edges.setdefault(pin.name, set()).add(edge)
        if supply and not {"west", "east"} <= edges.get(pin.name, set()):
            faults.append(f"supply pin {pin.name} does not reach both the west and the east edge")

    # Obstructions around the pins and over the outline
    lines = [f"Abstract check of {options.macro} in {options.lef}",
             f"Outline {macro.width} x {macro.height} um, {len(macro.pins)} pins", "",
             f"{'Layer':<10} {'Obstructions':>12} {'Pin shapes':>10} {'Too close':>9} {'Open area um2':>14} "
             f"{'Pin windows um2':>16}"]
    for layer in options.obstructed:
        rects = [tuple(nm(value) for value in rect) for rect in macro.obstructions.get(layer, [])]
        keep = clearance.get(layer, 0)
        windows = []
        for pin in macro.pins.values():
            for shape in pin.shapes:
                if shape[0] == layer:
                    x1, y1, x2, y2 = (nm(value) for value in shape[1:])
                    windows.append((pin.name, (x1 - keep, y1 - keep, x2 + keep, y2 + keep)))
        close = 0
        for name, window in windows:
            hits = [rect for rect in rects if intrudes(rect, window)]
            if hits:
                close += 1
                if close <= 10:
                    faults.append(f"pin {name} on {layer}: an obstruction within {keep / 1000} um, "
                                  f"{tuple(value / 1000 for value in hits[0])}")
        clipped = [(max(w[0], 0), max(w[1], 0), min(w[2], outline[2]), min(w[3], outline[3])) for _, w in windows]
        open_area = (outline[2] * outline[3] - union_area(rects + clipped)) / 1e6
        window_area = union_area(clipped) / 1e6
        if open_area > 1e-3:
            faults.append(f"{layer}: {open_area:.3f} um2 of the outline is neither obstructed nor a pin window")
        if close > 10:
            faults.append(f"... and {close - 10} more pins on {layer} with an obstruction too close")
        lines.append(f"{layer:<10} {len(rects):>12} {len(windows):>10} {close:>9} {open_area:>14.3f} "
                     f"{window_area:>16.3f}")

    lines.append("")
    lines.extend(f"  {fault}" for fault in faults[:40])
    lines.append("ABSTRACT CHECK FAIL" if faults else "ABSTRACT CHECK PASS")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
