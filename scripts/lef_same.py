import collections
import sys

# a layout change that keeps the abstract must give the same LEF: every statement equal, with each
# pin's block taken whole, since the pins come in the order of the database that wrote them
paths = sys.argv[1:]
if len(paths) != 2:
    print("lef same: FAIL, give two LEF files")
    sys.exit(1)


def blocks(path):
    with open(path) as file:
        lines = [line.rstrip() for line in file if line.strip() and not line.lstrip().startswith("#")]
    pins = collections.Counter()
    rest = []
    pin = None
    for line in lines:
        fields = line.split()
        if pin is not None:
            pin.append(line)
            if fields == ["END", pin_name]:
                pins["\n".join(pin)] += 1
                pin = None
        elif fields[:1] == ["PIN"] and len(fields) == 2:
            pin_name = fields[1]
            pin = [line]
        else:
            rest.append(line)
    if pin is not None:
        raise ValueError("%s ends inside pin %s" % (path, pin_name))
    if not pins:
        raise ValueError("%s holds no pin" % path)
    return pins, rest


try:
    (first_pins, first_rest), (second_pins, second_rest) = [blocks(path) for path in paths]
except (OSError, UnicodeDecodeError, ValueError) as error:
    print("lef same: FAIL, %s" % error)
    sys.exit(1)

differences = 0
for block in sorted((first_pins - second_pins).elements()):
    print("pin block only in %s: %s" % (paths[0], block.splitlines()[0].strip()))
    differences += 1
for block in sorted((second_pins - first_pins).elements()):
    print("pin block only in %s: %s" % (paths[1], block.splitlines()[0].strip()))
    differences += 1
if first_rest != second_rest:
    for number, (ours, theirs) in enumerate(zip(first_rest, second_rest)):
        if ours != theirs:
            print("statement %d outside the pins: %s in %s, %s in %s" % (number + 1, ours.strip(), paths[0], theirs.strip(), paths[1]))
            break
    else:
        print("%d statements outside the pins in %s, %d in %s" % (len(first_rest), paths[0], len(second_rest), paths[1]))
    differences += 1

if differences:
    print("lef same: FAIL, %d difference%s" % (differences, "s" if differences > 1 else ""))
    sys.exit(1)
print("lef same: PASS, %d pin blocks and %d other statements agree" % (sum(first_pins.values()), len(first_rest)))
