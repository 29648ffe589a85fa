import collections
import decimal
import sys

paths = sys.argv[1:]
if len(paths) != 2:
    print("lef compare: FAIL, give two LEF files")
    sys.exit(1)
outline_keys = ["FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY"]
supply_uses = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def value(fields):
    values = []
    for field in fields:
        try:
            values.append(decimal.Decimal(field))
        except decimal.InvalidOperation:
            values.append(field)
    return tuple(values)


def shown(values):
    return " ".join(str(field) for field in values) if values else "none"


def counts(macro):
    supplies = sum(pin["USE"] in supply_uses for pin in macro["pins"].values())
    return "%d signal and %d supply pins" % (len(macro["pins"]) - supplies, supplies)


# OBS may differ between the grades and is skipped. Any other statement in the macro that is not read here
# stops the check, so that no shape passes unseen.
def parse(path):
    macros = []
    macro = pin = None
    in_port = in_obs = False
    layer = None
    with open(path) as file:
        lines = file.readlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("#")[0].replace(";", " ; ").split()
        if not fields:
            continue
        keyword = fields[0]
        statement = fields[-1] == ";"
        where = "cannot parse %s line %d: %s" % (path, number, line.strip())
        if in_obs:
            in_obs = fields != ["END"]
        elif in_port:
            if fields == ["END"]:
                in_port = False
            elif keyword == "LAYER" and statement and len(fields) >= 3:
                layer = fields[1]
            elif keyword in ("RECT", "POLYGON") and statement and layer:
                shape = value(fields[1:-1])
                points = shape[2:] if shape[:1] == ("MASK",) else shape
                if len(points) < 4 or len(points) % 2 or not all(isinstance(field, decimal.Decimal) for field in points):
                    raise Unreadable(where)
                pin["shapes"][(layer, keyword) + shape] += 1
            else:
                raise Unreadable(where)
        elif pin is not None:
            if fields == ["END", pin["name"]]:
                pin = None
            elif fields == ["PORT"]:
                in_port = True
                layer = None
            elif keyword in ("DIRECTION", "USE") and statement:
                pin[keyword] = shown(fields[1:-1])
            # antenna figures follow each grade's own routing
            elif keyword.startswith("ANTENNA") and statement:
                continue
            else:
                raise Unreadable(where)
        elif macro is not None:
            if fields == ["END", macro["name"]]:
                macros.append(macro)
                macro = None
            elif keyword == "PIN" and len(fields) == 2 and fields[1] not in macro["pins"]:
                pin = {"name": fields[1], "DIRECTION": "none", "USE": "none", "shapes": collections.Counter()}
                macro["pins"][fields[1]] = pin
            elif fields == ["OBS"]:
                in_obs = True
            elif keyword in outline_keys and statement:
                macro[keyword] = value(fields[1:-1])
            else:
                raise Unreadable(where)
        elif keyword == "MACRO" and len(fields) == 2:
            macro = {"name": fields[1], "pins": {}, "ORIGIN": value(["0", "0"])}
    if macro is not None:
        raise Unreadable("%s ends inside a macro" % path)
    if len(macros) != 1:
        raise Unreadable("%s holds %d macros, not one" % (path, len(macros)))
    supplies = sum(pin["USE"] in supply_uses for pin in macros[0]["pins"].values())
    if not supplies or supplies == len(macros[0]["pins"]):
        raise Unreadable("%s has %s" % (path, counts(macros[0])))
    return macros[0]


try:
    first, second = [parse(path) for path in paths]
except OSError as error:
    print("lef compare: FAIL, cannot read %s: %s" % (error.filename, error.strerror))
    sys.exit(1)
except (UnicodeDecodeError, Unreadable) as error:
    print("lef compare: FAIL, %s" % error)
    sys.exit(1)

differences = []


def both(ours, theirs):
    return "%s in %s, %s in %s" % (ours, paths[0], theirs, paths[1])


def differ(text):
    differences.append(text)
    print(text)


# outline
if first["name"] != second["name"]:
    differ("MACRO %s" % both(first["name"], second["name"]))
for key in outline_keys:
    if first.get(key) != second.get(key):
        differ("%s %s" % (key, both(shown(first.get(key)), shown(second.get(key)))))

# pins, with each shape counted as layer, kind and coordinates
for name in sorted(first["pins"].keys() | second["pins"].keys()):
    if name not in second["pins"]:
        differ("pin %s: only in %s" % (name, paths[0]))
        continue
    if name not in first["pins"]:
        differ("pin %s: only in %s" % (name, paths[1]))
        continue
    ours, theirs = first["pins"][name], second["pins"][name]
    for key in ["DIRECTION", "USE"]:
        if ours[key] != theirs[key]:
            differ("pin %s: %s %s" % (name, key, both(ours[key], theirs[key])))
    for shapes, path in [(ours["shapes"] - theirs["shapes"], paths[0]), (theirs["shapes"] - ours["shapes"], paths[1])]:
        for shape in sorted(shapes.elements(), key=shown):
            differ("pin %s: %s only in %s" % (name, shown(shape), path))

if differences:
    plural = "s" if len(differences) > 1 else ""
    print("lef compare: FAIL, %d difference%s, %s against %s" % (len(differences), plural, counts(first), counts(second)))
    sys.exit(1)
print("lef compare: PASS, %s agree" % counts(first))
