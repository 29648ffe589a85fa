#!/usr/bin/env python3
import os
import re
import sys
import tomllib

DESIGN = "shimla_me"
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0
TRANSITION = 20.0
LOAD = 5.0
GROUPS = ["feat_tdata", "feat_tuser", "feat_tlast", "feat_tvalid", "feat_tready", "flow_tdata", "flow_tuser",
          "flow_tlast", "flow_tvalid", "flow_tready", "rst_n", "scan_en", "scan_in", "scan_out"]
STREAMS = ["feat_tdata", "feat_tuser", "feat_tlast", "feat_tvalid", "feat_tready", "flow_tdata", "flow_tuser",
           "flow_tlast", "flow_tvalid", "flow_tready", "rst_n"]

# input and output budgets (ps), the groups that must have arcs, and those held constant; the period is the grade's
MODES = {
    "func": {"period": None, "input": 400.0, "output": 450.0, "timed": STREAMS, "held": ["scan_en"]},
    "shift": {"period": None, "input": 4000.0, "output": 4000.0, "timed": ["scan_en", "scan_in", "scan_out"],
              "held": []},
}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]$]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
                continue
            if tokens[position] != "(":
                raise SystemExit("views timing: FAIL, unexpected '%s' after %s" % (tokens[position], name))
            position += 1
            args = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                child = Group(name, args)
                body(child)
                position += 1
                group.groups.append(child)
            else:
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = args

    root = Group("root", [])
    tokens.append("}")
    body(root)
    return root.groups[0]


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            weight = (point - low) / (high - low)
            return values[index] + weight * (values[index + 1] - values[index])


def lookup(table, templates, points):
    template = templates[table.args[0]] if table.args and table.args[0] in templates else None
    axes = []
    variables = []
    for number in (1, 2):
        key = "index_%d" % number
        source = table.attributes.get(key) or (template.attributes.get(key) if template else None)
        if source:
            axes.append([float(item) for item in source[0].split(",")])
            variables.append(template.attributes.get("variable_%d" % number) if template else None)
    values = numbers(table.attributes["values"])
    coordinates = [points[variable] for variable in variables]
    if len(axes) == 0:
        return values[0][0]
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(axes[0], row, coordinates[0])
    rows = [interpolate(axes[1], row, coordinates[1]) for row in values]
    return interpolate(axes[0], rows, coordinates[0])


def group_of(pin):
    base = pin.split("[")[0]
    if base not in GROUPS:
        raise SystemExit("views timing: FAIL, pin %s belongs to no group" % pin)
    return base


def model_figures(path):
    if not os.path.isfile(path):
        raise SystemExit("views timing: FAIL, %s is missing" % path)
    with open(path) as file:
        library = parse(file.read())
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
    if not cells:
        raise SystemExit("views timing: FAIL, %s has no cell %s" % (path, DESIGN))
    points = {"related_pin_transition": TRANSITION, "constrained_pin_transition": TRANSITION,
              "input_net_transition": TRANSITION, "total_output_net_capacitance": LOAD}
    figures = {}
    insertion = {}
    pins = [(pin, pin.attributes.get("direction")) for pin in cells[0].find("pin")]
    pins += [(pin, pin.attributes.get("direction", bus.attributes.get("direction")))
             for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin, direction in pins:
        name = pin.args[0]
        if name != "clk":
            figures[name] = {"direction": direction}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            tables = [table for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            values = [lookup(table, templates, points) for table in tables]
            if not values:
                continue
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                insertion[kind] = min(values) if kind.startswith("min") else max(values)
                continue
            if name == "clk" or timing.attributes.get("related_pin") != "clk":
                continue
            entry = figures[name]
            if kind in ("setup_rising", "hold_rising"):
                entry[kind] = max(entry.get(kind, -1e9), max(values))
            elif kind == "rising_edge" and "sdf_cond" in timing.attributes:
                entry["early"] = min(entry.get("early", 1e9), min(values))
            elif kind == "rising_edge":
                entry["late"] = max(entry.get("late", -1e9), max(values))
    if set(insertion) != {"min_clock_tree_path", "max_clock_tree_path"}:
        raise SystemExit("views timing: FAIL, %s states no clock insertion" % path)
    return figures, insertion["min_clock_tree_path"], insertion["max_clock_tree_path"]


def group_figures(figures):
    groups = {}
    for name, entry in figures.items():
        group = groups.setdefault(group_of(name), {})
        for kind in ("setup_rising", "hold_rising", "late"):
            if kind in entry:
                group[kind] = max(group.get(kind, -1e9), entry[kind])
        if "early" in entry:
            group["early"] = min(group.get("early", 1e9), entry["early"])
    return groups


def missing_arcs(figures, group):
    missing = []
    for name, entry in sorted(figures.items()):
        if group_of(name) != group:
            continue
        needed = ("setup_rising", "hold_rising") if entry["direction"] == "input" else ("early", "late")
        missing += ["%s %s" % (name, kind) for kind in needed if kind not in entry]
    return missing


def main():
    views, limits_path, level = sys.argv[1:4]
    with open(limits_path, "rb") as file:
        clocks = tomllib.load(file)["timing"]["clock"]
    for mode in MODES:
        MODES[mode]["period"] = round(1000.0 * [clock["period_ns"] for clock in clocks if mode in clock["modes"]][0], 1)
    failures = 0
    rows = []
    for mode, budget in MODES.items():
        period, input_budget, output_budget = budget["period"], budget["input"], budget["output"]
        for corner in ("SS", "TT", "FF"):
            figures, early_clock, late_clock = model_figures(os.path.join(views, "%s_%s_%s.lib" % (level, mode,
                                                                                                   corner)))
            groups = group_figures(figures)
            print("views timing: %s %s clock insertion %.1f to %.1f ps" % (mode, corner, early_clock, late_clock))

            # every arc on each pin of a group that the mode times or that has arcs, and none where it holds a pin
            for group in GROUPS:
                if group in budget["timed"] and not groups.get(group):
                    failures += 1
                    print("views timing: FAIL %s %s %s has no arc" % (mode, corner, group))
                    continue
                if group in budget["held"] or not groups.get(group):
                    continue
                missing = missing_arcs(figures, group)
                if missing:
                    failures += 1
                    print("views timing: FAIL %s %s %s lacks %d arcs, first %s" % (mode, corner, group, len(missing),
                                                                                 missing[0]))
            for group in budget["held"]:
                if groups.get(group):
                    failures += 1
                    print("views timing: FAIL %s %s %s is held constant but has arcs" % (mode, corner, group))

            # the latest insertion where it hurts setup of inputs and hold of outputs, the earliest elsewhere
            for group in GROUPS:
                entry = groups.get(group)
                if not entry:
                    continue
                checks = []
                if "setup_rising" in entry and "hold_rising" in entry:
                    setup = period - SETUP_UNCERTAINTY - (late_clock + input_budget + entry["setup_rising"])
                    hold = early_clock + input_budget - entry["hold_rising"] - HOLD_UNCERTAINTY
                    hold_at_zero = early_clock - entry["hold_rising"] - HOLD_UNCERTAINTY
                    checks = [("setup", setup, corner == "SS"), ("hold", hold, corner in ("SS", "FF")),
                              ("hold at 0 ps", hold_at_zero, corner in ("SS", "FF"))]
                    rows.append((mode, corner, group, "input", entry["setup_rising"], entry["hold_rising"], setup,
                                 hold, hold_at_zero))
                if "early" in entry and "late" in entry:
                    setup = early_clock + period - SETUP_UNCERTAINTY - output_budget - entry["late"]
                    hold = entry["early"] - late_clock - HOLD_UNCERTAINTY
                    checks = [("setup", setup, corner == "SS"), ("hold", hold, corner in ("SS", "FF"))]
                    rows.append((mode, corner, group, "output", entry["early"], entry["late"], setup, hold, None))
                for name, slack, judged in checks:
                    if judged and slack < 0:
                        failures += 1
                        print("views timing: FAIL %s %s %s %s slack %.1f ps" % (mode, corner, group, name, slack))
    print("views timing: mode, corner, group, kind, setup or earliest, hold or latest | "
          "slack of setup, hold, hold at 0 ps")
    for mode, corner, group, kind, first, second, setup, hold, hold_at_zero in rows:
        last = "%8.1f" % hold_at_zero if hold_at_zero is not None else "%8s" % "-"
        print("views timing: %-5s %s %-11s %-6s %8.1f %8.1f | %8.1f %8.1f %s" % (mode, corner, group, kind, first,
                                                                                second, setup, hold, last))
    if failures:
        print("views timing: FAIL, %d checks missed" % failures)
        sys.exit(1)
    print("views timing: PASS")


if __name__ == "__main__":
    main()
