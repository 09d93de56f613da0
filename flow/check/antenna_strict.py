#!/usr/bin/env python3
# =============================================================================
# antenna_strict.py  Faults of the strict antenna deck, by net and cell
# =============================================================================

# The strict copy of the kit's antenna deck counts a diode, or a driver's
# diffusion, at a layer only where metal up to that layer joins it to the
# gate. Its report holds one item for each gate shape over a limit, with the
# net's ratios as values. Gates of one net share their ratios, so the items
# are grouped by them, and each group is named by the cell whose outline
# holds its first gate, read from the level's DEF and the partition's.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
EXPECTED = ["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS]

POLYGON = re.compile(r"^polygon: \((?P<points>[^)]*)\)$")
PROPERTY = re.compile(r"^\[#(?P<name>\w+)\] float: (?P<value>\S+)$")
LAYER_RATIO = re.compile(r"^(m|v|tv|tm)\d_ratio$")


def give_up(message):
    print(f"antenna_strict: {message}")
    sys.exit(2)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        give_up(f"{path} not read ({error})")
    categories = {node.findtext("name", "").strip("'") for node in root.iter("category")}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        give_up(f"{path} lacks the categories {' '.join(missing)}: the deck did not run to its end")
    items = []
    for item in root.find("items") if root.find("items") is not None else []:
        category = item.findtext("category", "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(c) for c in pair.split(",")) for pair in match["points"].split(";")]
                polygon = points
                continue
            match = PROPERTY.match(text)
            if match:
                values[match["name"]] = float(match["value"])
                continue
            give_up(f"{path}: unparsed value {text!r} in an item of {category}")
        if polygon is None:
            give_up(f"{path}: an item of {category} has no polygon")
        items.append((category, polygon, values))
    return items


def ratio_of(category, values):
    """The cumulative ratio that the rule of a category judges, or None."""
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e") and layer in METALS:
        return values.get(METAL_SUMS[METALS.index(layer)])
    if rule in ("Ant.d", "Ant.f") and layer in VIAS:
        return values.get(VIA_SUMS[VIAS.index(layer)])
    return None


def layer_rank(category):
    order = ["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS]
    return order.index(category) if category in order else len(order)


# -----------------------------------------------------------------------------
# Cells by location
# -----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes


COMPONENT = re.compile(r"^\s*-\s+(?P<name>\S+)\s+(?P<master>\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>\w+)")


def read_def(path, sizes):
    units = None
    cells = []
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        give_up(f"{path} gives no units")
    units = float(match[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        give_up(f"{path} has no components")
    for entry in section[1].split(";"):
        entry = " ".join(entry.split())
        match = COMPONENT.match(entry)
        if not match:
            continue
        master = match["master"]
        if master not in sizes:
            give_up(f"{path}: no size for {master}")
        width, height = sizes[master]
        if match["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(match["x"]) / units
        y = int(match["y"]) / units
        cells.append((match["name"], master, match["orient"], x, y, x + width, y + height))
    return cells


def locate(point, levels, level=0, prefix=""):
    """Name of the innermost cell whose outline holds the point."""
    x, y = point
    for name, master, orient, x0, y0, x1, y1 in levels[level]:
        if x0 <= x <= x1 and y0 <= y <= y1 and not master.startswith("sg13g2_fill") \
                and not master.startswith("sg13g2_decap"):
            if master in blocks and level + 1 < len(levels):
                if orient != "N":
                    return f"{prefix}{name} (a {master} in {orient}, not followed)"
                return locate((x - x0, y - y0), levels, level + 1, f"{prefix}{name}/")
            return f"{prefix}{name} ({master})"
    return f"{prefix}(no cell)"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="lyrdb report of the strict deck")
parser.add_argument("--gds", default="", help="layout that the deck read, for the header")
parser.add_argument("--def", dest="def_file", default="", help="DEF of the level")
parser.add_argument("--block-def", default="", help="DEF of the partition, for gates inside it")
parser.add_argument("--block", default="rbf_partition", help="master name of the partition")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the masters' sizes")
parser.add_argument("--listed", type=int, default=40, help="faults listed at most")
args = parser.parse_args()

items = read_report(args.report)
blocks = {args.block}
levels = []
if args.def_file:
    sizes = read_sizes(args.lef)
    levels.append(read_def(args.def_file, sizes))
    if args.block_def:
        levels.append(read_def(args.block_def, sizes))

groups = {}
for category, polygon, values in items:
    key = tuple(sorted((name, round(value, 6)) for name, value in values.items() if LAYER_RATIO.match(name)))
    group = groups.setdefault(key, {"categories": set(), "gates": [], "values": values})
    group["categories"].add(category)
    if polygon not in group["gates"]:
        group["gates"].append(polygon)

faults = []
for group in groups.values():
    first = min(group["categories"], key=layer_rank)
    ratio = ratio_of(first, group["values"])
    xs = [p[0] for p in group["gates"][0]]
    ys = [p[1] for p in group["gates"][0]]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    cell = locate(centre, levels) if levels else ""
    faults.append((first, ratio, centre, len(group["gates"]), cell, len(group["categories"])))
faults.sort(key=lambda f: (-(f[1] or 0), f[2]))

print(f"antenna_strict: {args.gds or args.report}")
print(f"gate shapes over a limit: {len(items)}, nets: {len(faults)}")
for first, ratio, centre, gates, cell, rules in faults[:args.listed]:
    figure = f"{ratio:8.1f}" if ratio is not None else "       -"
    print(f"  {first:<16} {figure}  at ({centre[0]:.2f}, {centre[1]:.2f})  {gates} gate shapes, "
          f"{rules} rules  {cell}")
if len(faults) > args.listed:
    print(f"  ... {len(faults) - args.listed} more")
print(f"verdict: {'PASS' if not faults else 'FAIL'}")
sys.exit(1 if faults else 0)
