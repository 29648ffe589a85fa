import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"packet splice: no NETS section in {path}")
    entries = re.findall(r"^ *- .*?;\n", match.group(2), re.M | re.S)
    if len(entries) != int(match.group(1)):
        sys.exit(f"packet splice: {path} declares {match.group(1)} nets and holds {len(entries)}")
    return match, entries


def entry_name(entry):
    return entry.split()[1].replace("\\", "")


# wire length of a net's routing in DEF units: each path's points, with * for the previous value
def wire_length(entry):
    length = 0
    for path in re.split(r"\+ ROUTED|NEW", entry)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                length += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return length


# the start DEF's other nets are copied as they stand, so their wiring is unchanged by construction
def main():
    if len(sys.argv) != 5:
        sys.exit("usage: packet_splice.py START.def ROUTED.def TOUCHED.txt OUT.def")
    start_path, routed_path, touched_path, out_path = sys.argv[1:]
    start = open(start_path).read()
    routed = open(routed_path).read()
    touched = [line.strip() for line in open(touched_path) if line.strip()]

    start_match, start_entries = nets_section(start, start_path)
    _, routed_entries = nets_section(routed, routed_path)
    routed_by_name = {entry_name(entry): entry for entry in routed_entries}

    missing = [name for name in touched if name not in routed_by_name]
    if missing:
        sys.exit(f"packet splice: {len(missing)} touched nets not in {routed_path}: {' '.join(missing[:5])}")
    unrouted = [name for name in touched if "+ ROUTED" not in routed_by_name[name]]
    if unrouted:
        sys.exit(f"packet splice: touched nets left without wiring: {' '.join(unrouted)}")

    remaining = set(touched)
    entries = []
    for entry in start_entries:
        name = entry_name(entry)
        if name in remaining:
            entries.append(routed_by_name[name])
            remaining.discard(name)
        else:
            entries.append(entry)
    added = [name for name in touched if name in remaining]
    entries.extend(routed_by_name[name] for name in added)

    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", start, re.M).group(1))
    start_by_name = {entry_name(entry): entry for entry in start_entries}
    before = sum(wire_length(start_by_name[name]) for name in touched if name in start_by_name)
    after = sum(wire_length(routed_by_name[name]) for name in touched)
    print(f"packet splice: the touched nets hold {before / units:.1f} um of wire before and {after / units:.1f} um after")

    section = f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n"
    with open(out_path, "w") as out:
        out.write(start[:start_match.start()] + section + start[start_match.end():])
    print(f"packet splice: {len(touched) - len(added)} nets replaced, {len(added)} added, "
          f"{len(start_entries) - len(touched) + len(added)} copied as they stand")


if __name__ == "__main__":
    main()
