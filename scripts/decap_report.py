#!/usr/bin/env python3
"""Decap capacitance and leakage at TT, 25 C of a placed DEF.

Each decap cell of the DEF is simulated once from the kit's transistor netlist (no layout
parasitics): its leakage from the operating point at 0.7 V, and its capacitance from the
supply current of a 1 MHz small signal.
"""
import collections
import math
import os
import re
import subprocess
import sys
import tempfile

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
SUPPLY = 0.7
TEMPERATURE = 25
FREQUENCY = 1e6


def decap_counts(def_path):
    counts = collections.Counter()
    in_components = False
    ended = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                ended = True
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(DECAP\w+)", line)
                if match:
                    counts[match.group(1)] += 1
    if not ended:
        raise SystemExit(f"decap report: FAIL, {def_path} has no COMPONENTS section")
    return counts


def subcircuit(master):
    vt = master.rsplit("_", 1)[1]
    netlist = os.path.join(PDK, "netlist", f"asap7sc7p5t_28_{vt}.cdl")
    lines = []
    with open(netlist) as handle:
        inside = False
        for line in handle:
            if line.upper().startswith(f".SUBCKT {master.upper()} "):
                inside = True
            if inside:
                # the compact model is loaded as a device of its own, which takes fins and length only
                if line.startswith("MM"):
                    line = "N" + line[1:]
                    line = re.sub(r"\s+w=\S+", "", line)
                    line = re.sub(r"\bl=20n\b", "l=20e-9", line)
                lines.append(line)
                if line.upper().startswith(".ENDS"):
                    return "".join(lines)
    raise SystemExit(f"decap report: {master} is not in {netlist}")


def simulate(master):
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {PDK}/models/osdi/bsimcmg.osdi\n")
        deck = os.path.join(folder, "decap.sp")
        with open(deck, "w") as handle:
            handle.write(f"* {master} at TT, {TEMPERATURE} C\n")
            handle.write(f".include {PDK}/models/ngspice/7nm_TT.pm\n")
            handle.write(subcircuit(master))
            handle.write(f".temp {TEMPERATURE}\n")
            handle.write(f"vdd vdd 0 dc {SUPPLY} ac 1\n")
            handle.write(f"x1 vdd 0 {master}\n")
            handle.write(".control\nop\nprint -i(vdd)\n")
            handle.write(f"ac lin 1 {FREQUENCY} {FREQUENCY}\nprint imag(-i(vdd))\n.endc\n.end\n")
        result = subprocess.run(["ngspice", "-b", deck], cwd=folder, capture_output=True, text=True, timeout=120)
    current = re.search(r"^-i\(vdd\) = (\S+)", result.stdout, re.M)
    admittance = re.search(r"^imag\(-i\(vdd\)\) = (\S+)", result.stdout, re.M)
    if result.returncode != 0 or not current or not admittance:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"decap report: FAIL, the simulation of {master} gave no result")
    capacitance = float(admittance.group(1)) / (2 * math.pi * FREQUENCY)
    return capacitance, float(current.group(1)) * SUPPLY


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: decap_report.py DEF")
    counts = decap_counts(sys.argv[1])
    total_capacitance = 0.0
    total_leakage = 0.0
    for master in sorted(counts):
        capacitance, leakage = simulate(master)
        if capacitance <= 0 or leakage <= 0:
            raise SystemExit(f"decap report: FAIL, {master} reads {capacitance} F and {leakage} W")
        total_capacitance += counts[master] * capacitance
        total_leakage += counts[master] * leakage
        print(f"decap report: {master} x {counts[master]}, {capacitance * 1e15:.3f} fF and "
              f"{leakage * 1e12:.2f} pW each")
    print(f"decap report: {sum(counts.values())} cells, {total_capacitance * 1e12:.2f} pF, "
          f"leakage {total_leakage * 1e6:.3f} uW at TT, {TEMPERATURE} C")


if __name__ == "__main__":
    main()
