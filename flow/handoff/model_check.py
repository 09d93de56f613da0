#!/usr/bin/env python3
# =============================================================================
# model_check.py  Timing model's port figures against the routed top
# =============================================================================

import argparse
import collections
import re
import sys

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[-+]?\d[\w.+-]*|[A-Za-z_!][\w.\[\]!$\'-]*|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse(text):
    items = tokens(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                values.append(items[position])
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while items[position] != "}":
            name = items[position]
            position += 1
            if items[position] == ":":
                start = position + 1
                while items[position] != ";":
                    position += 1
                group.attrs[name] = " ".join(items[start:position])
                position += 1
            elif items[position] == "(":
                values = arguments()
                if items[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attrs[name] = values
                    if items[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{items[position]}' after '{name}'")
        position += 1

    root = Group("file", [])
    items.append("}")
    body(root)
    return root.groups[0]


def axis(values):
    return [float(value) for value in ",".join(values).split(",")]


def interpolate(axis_values, x):
    if len(axis_values) == 1:
        return 0, 0, 0.0
    for k in range(len(axis_values) - 2):
        if x <= axis_values[k + 1]:
            break
    else:
        k = len(axis_values) - 2
    low, high = axis_values[k], axis_values[k + 1]
    return k, k + 1, (x - low) / (high - low)


def lookup(table, templates, point):
    template = templates.get(table.args[0], {}) if table.args else {}
    rows = [axis([row]) for row in table.attrs["values"]]
    variables = [template.get(f"variable_{n}") for n in (1, 2)]
    indices = [axis(table.attrs[f"index_{n}"]) if f"index_{n}" in table.attrs
               else template.get(f"index_{n}") for n in (1, 2)]
    if variables[0] is None:
        return rows[0][0]
    x = point(variables[0])
    i1, i2, fi = interpolate(indices[0], x)
    if variables[1] is None:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[i1] + fi * (line[i2] - line[i1])
    y = point(variables[1])
    j1, j2, fj = interpolate(indices[1], y)
    low = rows[i1][j1] + fj * (rows[i1][j2] - rows[i1][j1])
    high = rows[i2][j1] + fj * (rows[i2][j2] - rows[i2][j1])
    return low + fi * (high - low)


# -----------------------------------------------------------------------------
# Model arcs
# -----------------------------------------------------------------------------
# A rising_edge or combinational group with an sdf_cond holds the early
# times, and one without it the late times. An output pin's capacitance is
# the block's own net behind it, which a timer adds to the chip's load, as
# for the output pin of any cell. A pin may have several groups of one
# kind, one for each sense, and the worst of them counts.
def model_figures(library, load):
    templates = {}
    for template in library.find("lu_table_template"):
        entry = {key: value for key, value in template.attrs.items() if key.startswith("variable_")}
        for n in (1, 2):
            if f"index_{n}" in template.attrs:
                entry[f"index_{n}"] = axis(template.attrs[f"index_{n}"])
        templates[template.args[0]] = entry

    def point(variable):
        return pin_load if "capacitance" in variable else 0.0

    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"the model holds {len(cells)} cells, not one")
    pins = []
    stack = list(cells[0].groups)
    while stack:
        group = stack.pop()
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            stack.extend(group.groups)

    figures = {}
    for pin in pins:
        name = pin.args[0]
        pin_load = load + float(pin.attrs.get("capacitance", 0))
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            early = "sdf_cond" in timing.attrs
            values = {table.kind: lookup(table, templates, point) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            if kind in ("setup_rising", "hold_rising"):
                key, pick = (name, kind.split("_")[0], related), max
            elif kind in ("rising_edge", "combinational"):
                side = "min" if early else "max"
                prefix = "clock_to_output" if kind == "rising_edge" else "through"
                key, pick = (name, f"{prefix}_{side}", related), min if early else max
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                key, pick = (name, kind, name), max
            else:
                continue
            figures[key] = pick(list(values.values()) + ([figures[key]] if key in figures else []))
    return figures


# -----------------------------------------------------------------------------
# Routed figures
# -----------------------------------------------------------------------------
# Through paths are keyed like the model's arcs, by the output and the
# input that it is related to.
def routed_figures(path):
    figures, bounds, clocks = {}, [], {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            kind, figure = row["kind"], float(row["figure_ns"])
            if row["direction"] == "clock":
                clocks[row["clock"]] = figure
            elif kind.startswith("bound"):
                bounds.append(row)
            elif kind.startswith("through"):
                figures[(row["endpoint"], kind, row["port"])] = figure
            else:
                figures[(row["port"], kind, row["clock"])] = figure
    return figures, bounds, clocks


def group_of(port):
    return re.match(r"[a-z]+\d*", port).group(0)


LATEST = {"setup": max, "hold": max, "clock_to_output_max": max, "clock_to_output_min": min,
          "through_max": max, "through_min": min}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load in the model's unit")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        model = model_figures(parse(open(options.model).read()), options.load)
        routed, bounds, clocks = routed_figures(options.figures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"model check: cannot read the inputs: {error}")
        return 2
    if not model or not routed:
        print(f"model check: no figures ({len(model)} in the model, {len(routed)} routed)")
        return 2

    lines = [f"Timing model check, {options.corner} corner",
             f"Model {options.model} against {options.figures}",
             f"Input slew 0, output load {options.load} pF, tolerance {options.tolerance:.3f} ns", ""]
    groups = collections.defaultdict(list)
    missing, beyond = [], []
    for key, figure in sorted(routed.items()):
        name, kind, related = key
        if key not in model:
            missing.append(key)
            continue
        difference = model[key] - figure
        groups[(group_of(name if not kind.startswith("through") else related), kind, related
                if not kind.startswith("through") else "-")].append((name, model[key], figure, difference))
        if abs(difference) > options.tolerance:
            beyond.append((key, model[key], figure))

    lines.append(f"{'Group':<8} {'Kind':<21} {'Clock':<8} {'Ports':>5} {'Model':>9} {'Routed':>9} "
                 f"{'Worst port difference':>24}")
    for (group, kind, clock), entries in sorted(groups.items()):
        pick = LATEST[kind]
        worst = max(entries, key=lambda entry: abs(entry[3]))
        lines.append(f"{group:<8} {kind:<21} {clock:<8} {len(entries):>5} "
                     f"{pick(entry[1] for entry in entries):>9.4f} {pick(entry[2] for entry in entries):>9.4f} "
                     f"{worst[3]:>+9.4f} {worst[0]:>14}")
    lines.append("")

    for clock, mean in sorted(clocks.items()):
        tree = [model.get((clock, f"{side}_clock_tree_path", clock)) for side in ("min", "max")]
        shown = " to ".join(f"{value:.4f}" for value in tree if value is not None) or "not in the model"
        lines.append(f"Clock {clock}: mean arrival at the top's registers {mean:.4f} ns, "
                     f"model clock tree path {shown} ns")
    every = [entry for entries in groups.values() for entry in entries]
    largest = max(every, key=lambda entry: abs(entry[3]))
    lines.append(f"Largest difference {largest[3]:+.4f} ns at {largest[0]}.")
    lines.append("")

    unmatched = sorted(key for key in set(model) - set(routed) if "clock_tree_path" not in key[1])
    lines.append(f"Compared {sum(len(entries) for entries in groups.values())} figures: "
                 f"{len(beyond)} beyond the tolerance, {len(missing)} with no arc in the model.")
    lines.append(f"Model arcs with no routed path of their kind: {len(unmatched)}.")
    for name, kind, related in unmatched[:30]:
        lines.append(f"  {name} {kind} {related}")
    lines.append(f"Inputs under a maximum delay, not compared: "
                 f"{', '.join(sorted(set(row['port'] for row in bounds))) or 'none'}.")
    for (name, kind, related), model_value, figure in beyond[:30]:
        lines.append(f"  beyond: {name} {kind} {related} model {model_value:.4f} routed {figure:.4f}")
    for name, kind, related in missing[:30]:
        lines.append(f"  no model arc: {name} {kind} {related}")
    failed = bool(beyond or missing)
    lines.append("MODEL CHECK FAIL" if failed else "MODEL CHECK PASS")

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
