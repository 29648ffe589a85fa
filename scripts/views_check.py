import hashlib
import itertools
import os
import re
import sys
import tomllib

# the module is shimla_me in both speed grades, and the files are named after the grade
design = "shimla_me"
views, source_def, source_gds, outline_path, limits_path, level = sys.argv[1:7]
# the die area goal stands in the locked limits, or in the configuration until the limits take it
goals_path = sys.argv[7] if len(sys.argv) > 7 else limits_path

# nominal process, temperature and voltage of the kit's corners
corners = {"SS": (100.0, 0.63), "TT": (25.0, 0.70), "FF": (0.0, 0.77)}
with open(limits_path, "rb") as file:
    clocks = tomllib.load(file)["timing"]["clock"]
modes = {mode: round(1000.0 * [clock["period_ns"] for clock in clocks if mode in clock["modes"]][0], 1) for mode in ["func", "shift"]}

# scan_en is tied low in func and timed as an input in shift
scan_en_held = {"func": "0", "shift": None}

failures = []


def fail(text):
    failures.append(text)
    print("views check: " + text)


def read(name):
    with open(os.path.join(views, name)) as file:
        return file.read()


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


names = [level + suffix for suffix in [".gds", ".lef", ".v", ".pins"]]
names += ["%s_%s_%s.lib" % (level, mode, corner) for mode, corner in itertools.product(modes, corners)]
names += ["%s_%s.spef" % (level, corner) for corner in corners]
names += ["%s_%s.sdc" % (level, mode) for mode in modes]
missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
           or os.path.getsize(os.path.join(views, name)) == 0]
for name in missing:
    fail("%s is missing or empty" % name)
if missing:
    sys.exit(1)

# the delivered GDS is the signed-off one
if digest(os.path.join(views, level + ".gds")) != digest(source_gds):
    fail("the GDS differs from %s" % source_gds)

# ports of the netlist, bit by bit, with their directions
netlist = read(level + ".v")
module = re.search(r"module %s \((.*?)\);(.*?)\n\n" % design, netlist, re.S)
ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                            module.group(2), re.M):
    if msb:
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            ports["%s[%d]" % (name, bit)] = direction
    else:
        ports[name] = direction
print("views check: netlist has %d port bits" % len(ports))

# LEF: size of the die and one pin for each port, supplies aside
lef = read(level + ".lef")
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", open(source_def).read())
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", open(source_def).read())
die_width = (int(die.group(3)) - int(die.group(1))) / int(units.group(1))
die_height = (int(die.group(4)) - int(die.group(2))) / int(units.group(1))
if abs(float(size.group(1)) - die_width) > 1e-3 or abs(float(size.group(2)) - die_height) > 1e-3:
    fail("LEF size %s x %s differs from the die, %.3f x %.3f" % (size.group(1), size.group(2), die_width, die_height))
lef_pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
    use = re.search(r"USE\s+(\w+)", body)
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    lef_pins[name] = direction.group(1).lower() if direction else ""
for name in sorted(set(ports) - set(lef_pins)):
    fail("LEF lacks port %s" % name)
for name in sorted(set(lef_pins) - set(ports)):
    fail("LEF pin %s is no port of the netlist" % name)
for name in sorted(set(ports) & set(lef_pins)):
    if lef_pins[name] != ports[name]:
        fail("LEF pin %s is %s, the netlist's port %s" % (name, lef_pins[name], ports[name]))
print("views check: LEF %s x %s um, %d signal pins" % (size.group(1), size.group(2), len(lef_pins)))

# LEF against the frozen outline: size, the area that the limits allow, and each pin's layer and place
outline = {"pin": {}}
for line in open(outline_path):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "die":
        outline["die"] = (float(fields[1]), float(fields[2]))
    elif fields[0] == "pin":
        outline["pin"][fields[1]] = (fields[2], fields[3]) + tuple(float(value) for value in fields[4:8])
width, height = float(size.group(1)), float(size.group(2))
if "die" not in outline or abs(width - outline["die"][0]) > 1e-3 or abs(height - outline["die"][1]) > 1e-3:
    fail("LEF size %.3f x %.3f differs from the frozen outline %s" % (width, height, outline.get("die")))
with open(goals_path, "rb") as file:
    goals = [goal for goal in tomllib.load(file).get("goal", []) if goal.get("figure") == "die_area_um2"]
if not goals:
    fail("%s sets no goal on die_area_um2" % goals_path)
for goal in goals:
    if not goal.get("min", 0) <= width * height <= goal.get("max", float("inf")):
        fail("LEF area %.1f um2 lies outside the limits' %s to %s" % (width * height, goal.get("min"), goal.get("max")))
edges = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
    if name not in lef_pins:
        continue
    layer = re.search(r"LAYER\s+(\w+)", body)
    rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
    if name not in outline["pin"]:
        fail("LEF pin %s has no frozen place" % name)
        continue
    edge, frozen_layer, x, y, pin_width, pin_height = outline["pin"][name]
    if len(rects) != 1 or not layer:
        fail("LEF pin %s has %d shapes" % (name, len(rects)))
        continue
    x0, y0, x1, y1 = (float(value) for value in rects[0])
    found = ((x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
    on_edge = {"north": y1 == height, "south": y0 == 0, "west": x0 == 0, "east": x1 == width}[edge]
    if layer.group(1) != frozen_layer or not on_edge or \
            any(abs(a - b) > 1e-3 for a, b in zip(found, (x, y, pin_width, pin_height))):
        fail("LEF pin %s is on %s at (%.3f, %.3f), frozen on the %s edge on %s at (%.3f, %.3f)"
             % (name, layer.group(1), found[0], found[1], edge, frozen_layer, x, y))
    edges.setdefault(edge, []).append((found[0] if edge in ("north", "south") else found[1], name))
print("views check: LEF pins against the frozen outline of %s" % outline_path)

# Liberty, one model a mode and corner: its library name, every port, and the corner's conditions
for mode, corner in itertools.product(modes, corners):
    temperature, voltage = corners[corner]
    model = "%s %s" % (mode, corner)
    liberty = read("%s_%s_%s.lib" % (level, mode, corner))
    library = re.search(r'^\s*library\s*\(\s*"?([^")]+)"?\s*\)', liberty, re.M)
    if not library or library.group(1) != "%s_%s_%s" % (level, mode, corner):
        fail("%s Liberty is the library %s, not %s_%s_%s" % (model, library.group(1) if library else None, level,
                                                            mode, corner))
    if not re.search(r'cell\s*\(\s*"?%s"?\s*\)' % design, liberty):
        fail("%s Liberty has no cell %s" % (model, design))
    pins = {}
    for name, body in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\}', liberty, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else ""
    for name in sorted(set(ports) - set(pins)):
        fail("%s Liberty lacks port %s" % (model, name))
    for name in sorted(set(pins) - set(ports)):
        fail("%s Liberty pin %s is no port of the netlist" % (model, name))
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            fail("%s Liberty pin %s is %s, the netlist's port %s" % (model, name, pins[name], ports[name]))
    nominal = {key: float(value) for key, value in re.findall(r"nom_(temperature|voltage)\s*:\s*([-\d.]+)", liberty)}
    if nominal.get("temperature") != temperature or nominal.get("voltage") != voltage:
        fail("%s Liberty is at %s C and %s V, not %s C and %s V" % (model, nominal.get("temperature"),
             nominal.get("voltage"), temperature, voltage))
    print("views check: %s Liberty, %d pins, %s C, %s V" % (model, len(pins), nominal.get("temperature"),
          nominal.get("voltage")))

# SPEF of this design, and the constraints of each mode
for corner in corners:
    spef = read("%s_%s.spef" % (level, corner))
    if not re.search(r'^\*DESIGN\s+"?%s"?\s*$' % design, spef, re.M):
        fail("%s SPEF is not of %s" % (corner, design))
for mode, period in modes.items():
    sdc = read("%s_%s.sdc" % (level, mode))
    clock = re.search(r"create_clock -name clk -period ([\d.]+)", sdc)
    if not clock or float(clock.group(1)) != period:
        fail("%s SDC has no clock clk of %.0f ps" % (mode, period))
    held = re.findall(r"^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", sdc, re.M)
    if held != ([scan_en_held[mode]] if scan_en_held[mode] else []):
        fail("%s SDC holds scan_en at %s, not %s" % (mode, " and ".join(held) or "no value",
                                                     scan_en_held[mode] or "no value"))

# pin order: every port once, and each edge of the LEF in the file's order (west to east, south to north)
order = []
sections = {}
section = None
for line in read(level + ".pins").splitlines():
    line = line.split("#")[0].strip()
    if not line:
        continue
    if line in ("north", "south", "east", "west"):
        section = sections.setdefault(line, [])
        continue
    bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", line)
    if bus:
        step = 1 if int(bus.group(3)) >= int(bus.group(2)) else -1
        names = ["%s[%d]" % (bus.group(1), bit) for bit in range(int(bus.group(2)), int(bus.group(3)) + step, step)]
    else:
        names = [line]
    order += names
    if section is None:
        fail("the pin order file names %s before any edge" % line)
    else:
        section += names
if sorted(order) != sorted(ports):
    fail("the pin order file does not name every port exactly once")
for edge in sorted(set(sections) | set(edges)):
    if [name for _, name in sorted(edges.get(edge, []))] != sections.get(edge, []):
        fail("the LEF's %s edge does not hold the pin order file's %s ports in order" % (edge, edge))

if failures:
    print("views check: FAIL, %d faults" % len(failures))
    sys.exit(1)
print("views check: PASS")
