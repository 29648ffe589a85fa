import decimal
import os
import re
import sys

arguments = sys.argv[1:]
if len(arguments) != 3:
    print("liberty compare: FAIL, give the reference views folder, the views folder and the level")
    sys.exit(1)
folders, level = arguments[:2], arguments[2]
modes = ["func", "shift"]
corners = ["SS", "TT", "FF"]
tolerance_ps = decimal.Decimal("0.5")
# a pin's load may move by 0.05 fF, which moves the constraints' driving cell (BUFx4 at SS, under 2 ps a
# fF) by under 0.1 ps; a wire beside a port's net two tracks away changed it by 0.002 fF
tolerance_ff = decimal.Decimal("0.05")

time_scales = {"fs": decimal.Decimal("0.001"), "ps": decimal.Decimal(1), "ns": decimal.Decimal(1000),
               "us": decimal.Decimal(1000000)}
capacitance_scales = {"ff": decimal.Decimal(1), "pf": decimal.Decimal(1000)}
time_attributes = {"max_transition", "min_transition", "min_pulse_width_high", "min_pulse_width_low", "min_period"}
capacitance_attributes = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance",
                          "rise_capacitance_range", "fall_capacitance_range"}
named_groups = {"library", "cell", "bus", "bundle", "pin", "pg_pin", "type"}
arc_attributes = ["related_pin", "timing_type", "timing_sense"]

TOKEN = re.compile(r'(?P<string>"(?:[^"\\]|\\.)*")|(?P<comment>/\*.*?\*/)|(?P<space>(?:\\\r?\n|\s)+)'
                   r'|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)', re.S)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []


def tokens(path, text):
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable("cannot parse %s line %d: %s" % (path, line, text[position:].split("\n")[0].strip()))
        if match.lastgroup == "string":
            found.append(("word", re.sub(r"\\\r?\n", "", match.group()[1:-1]), line))
        elif match.lastgroup in ("mark", "word"):
            found.append((match.lastgroup, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return found


# a statement that is not a simple attribute, a complex attribute or a group stops the check
def parse(path):
    with open(path) as file:
        text = file.read()
    stream = tokens(path, text)
    position = 0

    def fail(message):
        line = stream[min(position, len(stream) - 1)][2] if stream else 1
        raise Unreadable("cannot parse %s line %d: %s" % (path, line, message))

    def take():
        nonlocal position
        if position >= len(stream):
            fail("the file ends inside a statement")
        position += 1
        return stream[position - 1]

    def statements(group):
        nonlocal position
        while True:
            if position >= len(stream):
                if group is not None:
                    fail("group %s from line %d is not closed" % (group.name, group.line))
                return
            kind, name, line = take()
            if (kind, name) == ("mark", "}"):
                if group is None:
                    fail("a closing brace without a group")
                return
            if kind != "word":
                fail("'%s' where a statement starts" % name)
            kind, mark, _ = take()
            if mark == ":":
                words = []
                while position < len(stream) and stream[position][:2] != ("mark", ";") and stream[position][2] == line:
                    kind, word, _ = take()
                    if kind != "word":
                        fail("'%s' in the value of %s" % (word, name))
                    words.append(word)
                if not words:
                    fail("%s has no value" % name)
                if position < len(stream) and stream[position][:2] == ("mark", ";"):
                    position += 1
                if group is None:
                    fail("%s outside the library" % name)
                group.simple.append((name, " ".join(words)))
            elif mark == "(":
                args = []
                while True:
                    kind, word, _ = take()
                    if (kind, word) == ("mark", ")"):
                        break
                    if kind == "word":
                        args.append(word)
                    elif word != ",":
                        fail("'%s' in the arguments of %s" % (word, name))
                if position < len(stream) and stream[position][:2] == ("mark", "{"):
                    position += 1
                    child = Group(name, args, line)
                    statements(child)
                    if group is None:
                        return child
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position][:2] == ("mark", ";"):
                        position += 1
                    if group is None:
                        fail("%s outside the library" % name)
                    group.complex.append((name, args))
            else:
                fail("'%s' after %s, where ':' or '(' must follow" % (mark, name))

    library = statements(None)
    if library is None or library.name != "library":
        raise Unreadable("%s holds no library group" % path)
    if position != len(stream):
        fail("text after the library group")
    return library


def number(text, where):
    try:
        return decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise Unreadable("%s: '%s' is not a number" % (where, text))


def numbers(args, where):
    return [number(field, where) for arg in args for field in arg.replace(",", " ").split()]


def unit(library, path):
    declared = {name: value for name, value in library.simple}
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-z]+)\s*", declared.get("time_unit", "").lower())
    if not match or match.group(2) not in time_scales:
        raise Unreadable("%s declares no time_unit that can be read" % path)
    time_scale = number(match.group(1), path) * time_scales[match.group(2)]
    loads = [args for name, args in library.complex if name == "capacitive_load_unit"]
    if len(loads) != 1 or len(loads[0]) != 2 or loads[0][1].lower() not in capacitance_scales:
        raise Unreadable("%s declares no capacitive_load_unit that can be read" % path)
    capacitance_scale = number(loads[0][0], path) * capacitance_scales[loads[0][1].lower()]
    return time_scale, capacitance_scale


def variable_kind(variable):
    if "capacitance" in variable:
        return "capacitance"
    if "transition" in variable or "time" in variable:
        return "time"
    return "text"


# each value is kept under its path of groups, as a time in ps that may move within the tolerance, or as a
# capacitance in fF that may move within its tolerance, or any other value, which must stay equal
def flatten(library, path):
    time_scale, capacitance_scale = unit(library, path)
    templates = {}
    for group in library.groups:
        if group.name.endswith("_template") and group.args:
            variables = {name: value for name, value in group.simple if name.startswith("variable_")}
            indexes = {name: numbers(args, "%s template %s" % (path, group.args[0]))
                       for name, args in group.complex if name.startswith("index_")}
            templates[group.args[0]] = (variables, indexes)
    items = {}
    groups = {}
    columns = {}
    counts = {"pins": 0, "arcs": 0, "values": 0}

    def keep(key, kind, value):
        if kind == "time":
            value = [field * time_scale for field in value]
            counts["values"] += len(value)
        elif kind == "capacitance":
            value = [field * capacitance_scale for field in value]
        if key in items:
            raise Unreadable("%s: %s is given twice" % (path, shown(key)))
        items[key] = (kind, value)

    def table(group, key, timed):
        where = "%s line %d" % (path, group.line)
        template = group.args[0] if group.args else "scalar"
        if template == "scalar":
            variables, indexes = {}, {}
        elif template in templates:
            variables, indexes = templates[template]
        else:
            raise Unreadable("%s: template %s is not in the library" % (where, template))
        indexes = dict(indexes)
        for name, args in group.complex:
            if name.startswith("index_"):
                indexes[name] = numbers(args, where)
            elif name == "values":
                keep(key + ("values",), "time" if timed else "text", numbers(args, where))
                if len(args) > 1:
                    columns[key + ("values",)] = len(numbers(args[:1], where))
            else:
                keep(key + (name,), "text", args)
        for name, value in group.simple:
            keep(key + (name,), "text", value)
        for name in sorted(indexes):
            variable = variables.get("variable_" + name[len("index_"):], "")
            if not variable:
                raise Unreadable("%s: %s has no variable" % (where, name))
            keep(key + (name,), variable_kind(variable), indexes[name])

    def walk(group, key, timed):
        groups[key] = group.line
        for name, value in group.simple:
            if group is library and name == "time_unit":
                continue
            if name in time_attributes:
                keep(key + (name,), "time", [number(value, "%s %s" % (path, shown(key)))])
            elif name in capacitance_attributes:
                keep(key + (name,), "capacitance", [number(value, "%s %s" % (path, shown(key)))])
            elif group.name != "timing":
                keep(key + (name,), "text", value)
        seen = {}
        for name, args in group.complex:
            seen[name] = seen.get(name, 0) + 1
            if name in capacitance_attributes:
                keep(key + ("%s #%d" % (name, seen[name]),), "capacitance", numbers(args, path))
            elif group is not library or name != "capacitive_load_unit":
                keep(key + ("%s #%d" % (name, seen[name]),), "text", args)
        seen = {}
        for child in group.groups:
            if group is library and child.name.endswith("_template"):
                continue
            # a table is known by its place, since the template names follow the order of writing
            is_table = any(name == "values" for name, _ in child.complex)
            if child.name in named_groups:
                label = (child.name, " ".join(child.args))
            elif child.name == "timing":
                attributes = dict(child.simple)
                if len(attributes) != len(child.simple):
                    raise Unreadable("%s line %d: an attribute is given twice" % (path, child.line))
                identity = [attributes.pop(name) for name in arc_attributes if name in attributes]
                identity += ["%s %s" % (name, attributes[name]) for name in sorted(attributes)]
                label = ("arc", " ".join(identity))
            else:
                label = (child.name, "" if is_table else " ".join(child.args))
            seen[label] = seen.get(label, 0) + 1
            child_key = key + (label + (seen[label],),)
            if child.name == "pin":
                counts["pins"] += 1
            if child.name == "timing":
                counts["arcs"] += 1
            if is_table:
                groups[child_key] = child.line
                table(child, child_key, timed)
            else:
                walk(child, child_key, timed or child.name == "timing")

    root = (("library", "", 1),)
    keep(root + ("library",), "text", library.args)
    walk(library, root, False)
    if not counts["pins"] or not counts["arcs"]:
        raise Unreadable("%s has %d pins and %d timing arcs" % (path, counts["pins"], counts["arcs"]))
    return items, groups, counts, columns


def shown(key):
    parts = []
    for part in key:
        if isinstance(part, tuple):
            name, label, occurrence = part
            text = "%s %s" % (name, label) if label else name
            parts.append(text + (" #%d" % occurrence if occurrence > 1 else ""))
        else:
            parts.append(part)
    return ", ".join(parts[1:]) if len(parts) > 1 else parts[0]


def figure(value):
    return format(value.normalize(), "f")


def listed(kind, value):
    if kind == "time":
        return ",".join(figure(field) for field in value) + " ps"
    if kind == "capacitance":
        return ",".join(figure(field) for field in value) + " fF"
    return value if isinstance(value, str) else ",".join(figure(field) for field in value)


def same(ours, theirs):
    if isinstance(ours, str) and isinstance(theirs, str):
        try:
            return decimal.Decimal(ours) == decimal.Decimal(theirs)
        except decimal.InvalidOperation:
            pass
    return ours == theirs


def position(index, width):
    if width:
        return "[%d][%d]" % divmod(index, width)
    return "[%d]" % index


# a table's value at a point by linear interpolation along each index, as a reader of the model takes it
def interpolate(indexes, values, point):
    def bracket(axis, x):
        upper = next((i for i in range(1, len(axis)) if axis[i] >= x), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (x - axis[lower]) / (axis[upper] - axis[lower])
    if len(indexes) == 1:
        if len(indexes[0]) == 1:
            return values[0]
        lower, upper, share = bracket(indexes[0], point[0])
        return values[lower] + share * (values[upper] - values[lower])
    rows, width = indexes
    row_bracket = bracket(rows, point[0]) if len(rows) > 1 else (0, 0, decimal.Decimal(0))
    column_bracket = bracket(width, point[1]) if len(width) > 1 else (0, 0, decimal.Decimal(0))
    def at(row, column):
        return values[row * len(width) + column]
    r0, r1, rs = row_bracket
    c0, c1, cs = column_bracket
    low = at(r0, c0) + cs * (at(r0, c1) - at(r0, c0))
    high = at(r1, c0) + cs * (at(r1, c1) - at(r1, c0))
    return low + rs * (high - low)


# timing tables written on other breakpoints are compared at every breakpoint of either side within both
# ranges, since the model writer chooses breakpoints by the table's shape
def regridded(first, second):
    tables = {}
    for key, (kind, value) in first[0].items():
        if key[-1] != "values" or kind != "time" or key not in second[0] or second[0][key][0] != "time":
            continue
        base = key[:-1]
        names = sorted(name[-1] for name in first[0] if name[:-1] == base and name[-1].startswith("index_"))
        their_names = sorted(name[-1] for name in second[0] if name[:-1] == base and name[-1].startswith("index_"))
        if names != their_names or not names or len(names) > 2:
            continue
        ours = [first[0][base + (name,)][1] for name in names]
        theirs = [second[0][base + (name,)][1] for name in names]
        if ours == theirs:
            continue
        if any(len(index) * (len(ours) > 1 and len(ours[1]) or 1) == 0 for index in ours):
            continue
        if len(value) != _size(ours) or len(second[0][key][1]) != _size(theirs):
            continue
        tables[base] = (names, ours, theirs)
    return tables


def _size(indexes):
    size = 1
    for index in indexes:
        size *= len(index)
    return size


def compare(name):
    paths = [os.path.join(folder, name) for folder in folders]
    first, second = [flatten(parse(path), path) for path in paths]
    differences = []
    largest = (decimal.Decimal(0), "")

    def differ(text):
        differences.append(text)
        print("%s: %s" % (name, text))

    handled = set()
    for base, (names, ours, theirs) in sorted(regridded(first, second).items(), key=lambda item: shown(item[0])):
        axes = []
        for our, their in zip(ours, theirs):
            low, high = max(our[0], their[0]), min(our[-1], their[-1])
            axes.append(sorted({x for x in our + their if low <= x <= high}))
        points = [(x,) for x in axes[0]] if len(axes) == 1 else [(x, y) for x in axes[0] for y in axes[1]]
        our_values, their_values = first[0][base + ("values",)][1], second[0][base + ("values",)][1]
        for point in points:
            gap = abs(interpolate(ours, our_values, point) - interpolate(theirs, their_values, point))
            gap = gap.quantize(decimal.Decimal("0.00001"))
            place = "%s at %s" % (shown(base + ("values",)), ",".join(figure(x) for x in point))
            if gap > largest[0]:
                largest = (gap, place)
            if gap > tolerance_ps:
                differ("%s differs by %s ps between the two tables' breakpoints" % (place, figure(gap)))
        handled.update([base + ("values",)] + [base + (name,) for name in names])

    # groups that one side lacks are given once, without their contents
    for key in sorted(first[1].keys() ^ second[1].keys(), key=lambda key: (len(key), shown(key))):
        if key[:-1] in first[1] and key[:-1] in second[1]:
            side = folders[0] if key in first[1] else folders[1]
            differ("%s only in %s" % (shown(key), side))
    for key in sorted(first[0].keys() | second[0].keys(), key=shown):
        if key[:-1] not in first[1] or key[:-1] not in second[1] or key in handled:
            continue
        if key not in second[0] or key not in first[0]:
            side = folders[0] if key in first[0] else folders[1]
            differ("%s only in %s" % (shown(key), side))
            continue
        (kind, ours), (their_kind, theirs) = first[0][key], second[0][key]
        if kind != their_kind or len(ours) != len(theirs) or (kind == "text" and not same(ours, theirs)):
            differ("%s is %s in %s, %s in %s" % (shown(key), listed(kind, ours), folders[0],
                                                listed(their_kind, theirs), folders[1]))
        elif kind == "capacitance" and any(abs(our - their) > tolerance_ff for our, their in zip(ours, theirs)):
            differ("%s is %s in %s, %s in %s" % (shown(key), listed(kind, ours), folders[0], listed(kind, theirs),
                                                folders[1]))
        elif kind == "time":
            for index, (our, their) in enumerate(zip(ours, theirs)):
                gap = abs(our - their)
                place = "%s %s" % (shown(key), position(index, first[3].get(key)))
                if gap > largest[0]:
                    largest = (gap, place)
                if gap > tolerance_ps:
                    differ("%s is %s ps in %s, %s ps in %s, %s ps apart" % (
                        place, figure(our), folders[0], figure(their), folders[1], figure(gap)))
    counts = first[2]
    summary = "%d pins, %d arcs, %d time values, largest difference %s ps" % (
        counts["pins"], counts["arcs"], counts["values"], figure(largest[0]))
    if largest[1]:
        summary += " at " + largest[1]
    if first[2] != second[2]:
        summary += " (%d pins, %d arcs, %d time values in %s)" % (second[2]["pins"], second[2]["arcs"],
                                                                 second[2]["values"], folders[1])
    return differences, summary


names = ["%s_%s_%s.lib" % (level, mode, corner) for mode in modes for corner in corners]
pattern = re.compile(re.escape(level) + r"_[a-z]+_[A-Z]+\.lib")
for folder in folders:
    if not os.path.isdir(folder):
        print("liberty compare: FAIL, %s is not a folder" % folder)
        sys.exit(1)

# models of another mode or corner would go unchecked
extras = 0
for folder in folders:
    for extra in sorted(set(filter(pattern.fullmatch, os.listdir(folder))) - set(names)):
        print("liberty compare: %s in %s is not a mode and corner that is compared" % (extra, folder))
        extras += 1

failed = 0
total = 0
for name in names:
    try:
        differences, summary = compare(name)
    except OSError as error:
        print("liberty compare: %s FAIL, cannot read %s: %s" % (name, error.filename, error.strerror))
        failed += 1
        continue
    except (UnicodeDecodeError, Unreadable) as error:
        print("liberty compare: %s FAIL, %s" % (name, error))
        failed += 1
        continue
    total += len(differences)
    failed += bool(differences)
    plural = "s" if len(differences) > 1 else ""
    verdict = "FAIL, %d difference%s, " % (len(differences), plural) if differences else "agree, "
    print("liberty compare: %s %s%s" % (name, verdict, summary))

if failed or extras:
    verdict = "liberty compare: FAIL, %d of %d model pairs differ or cannot be read" % (failed, len(names))
    if total:
        verdict += ", %d difference%s" % (total, "s" if total > 1 else "")
    if extras:
        verdict += ", %d model%s of another mode or corner" % (extras, "s" if extras > 1 else "")
    print(verdict)
    sys.exit(1)
print("liberty compare: PASS, %d model pairs of %s agree within %s ps and %s fF" % (len(names), level, tolerance_ps, tolerance_ff))
