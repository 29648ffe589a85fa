import hashlib
import os
import re
import sys

design = "shimla_me"
views, source_def, source_gds = sys.argv[1:4]

# nominal process, temperature and voltage of the kit's corners
corners = {"SS": (100.0, 0.63), "TT": (25.0, 0.70), "FF": (0.0, 0.77)}
modes = {"func": 1000.0, "shift": 10000.0}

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


names = [design + suffix for suffix in [".gds", ".lef", ".v", ".pins"]]
names += ["%s_%s.lib" % (design, corner) for corner in corners]
names += ["%s_%s.spef" % (design, corner) for corner in corners]
names += ["%s_%s.sdc" % (design, mode) for mode in modes]
missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
           or os.path.getsize(os.path.join(views, name)) == 0]
for name in missing:
    fail("%s is missing or empty" % name)
if missing:
    sys.exit(1)

# the delivered GDS is the signed-off one
if digest(os.path.join(views, design + ".gds")) != digest(source_gds):
    fail("the GDS differs from %s" % source_gds)

# ports of the netlist, bit by bit, with their directions
netlist = read(design + ".v")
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
lef = read(design + ".lef")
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

# Liberty: every port, and the corner's conditions
for corner, (temperature, voltage) in corners.items():
    liberty = read("%s_%s.lib" % (design, corner))
    if not re.search(r'cell\s*\(\s*"?%s"?\s*\)' % design, liberty):
        fail("%s Liberty has no cell %s" % (corner, design))
    pins = {}
    for name, body in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\}', liberty, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else ""
    for name in sorted(set(ports) - set(pins)):
        fail("%s Liberty lacks port %s" % (corner, name))
    for name in sorted(set(pins) - set(ports)):
        fail("%s Liberty pin %s is no port of the netlist" % (corner, name))
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            fail("%s Liberty pin %s is %s, the netlist's port %s" % (corner, name, pins[name], ports[name]))
    nominal = {key: float(value) for key, value in re.findall(r"nom_(temperature|voltage)\s*:\s*([-\d.]+)", liberty)}
    if nominal.get("temperature") != temperature or nominal.get("voltage") != voltage:
        fail("%s Liberty is at %s C and %s V, not %s C and %s V" % (corner, nominal.get("temperature"),
             nominal.get("voltage"), temperature, voltage))
    print("views check: %s Liberty, %d pins, %s C, %s V" % (corner, len(pins), nominal.get("temperature"),
          nominal.get("voltage")))

# SPEF of this design, and the constraints of each mode
for corner in corners:
    spef = read("%s_%s.spef" % (design, corner))
    if not re.search(r'^\*DESIGN\s+"?%s"?\s*$' % design, spef, re.M):
        fail("%s SPEF is not of %s" % (corner, design))
for mode, period in modes.items():
    sdc = read("%s_%s.sdc" % (design, mode))
    clock = re.search(r"create_clock -name clk -period ([\d.]+)", sdc)
    if not clock or float(clock.group(1)) != period:
        fail("%s SDC has no clock clk of %.0f ps" % (mode, period))

# pin order: every port once
order = []
for line in read(design + ".pins").splitlines():
    line = line.split("#")[0].strip()
    if not line or line in ("north", "south", "east", "west"):
        continue
    bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", line)
    if bus:
        step = 1 if int(bus.group(3)) >= int(bus.group(2)) else -1
        order += ["%s[%d]" % (bus.group(1), bit) for bit in range(int(bus.group(2)), int(bus.group(3)) + step, step)]
    else:
        order.append(line)
if sorted(order) != sorted(ports):
    fail("the pin order file does not name every port exactly once")

if failures:
    print("views check: FAIL, %d faults" % len(failures))
    sys.exit(1)
print("views check: PASS")
