import json
import sys

# the derivative's design: its own RTL and model, and every run on its own copy of the cases,
# which holds the 4-lane expected outputs; the testbench reads tests/cases/NAME from the
# project's root, so a run names its case by a path that leads into the copy
if len(sys.argv) != 3:
    sys.exit("usage: design.py design.json COPY_FOLDER")
design = json.load(open(sys.argv[1]))
root = sys.argv[2].rstrip("/")
design["files"] = [f"{root}/{path}" for path in design["files"]]
design["model"] = f"{root}/{design['model']}"

bench = design["bench"]
bench["data"] = [f"{root}/tests/cases"]
runs = []
for run in bench["plusargs"]:
    words = run.split()
    if not words[0].startswith("+test="):
        sys.exit(f"design.py: run '{run}' names no case first")
    case = words[0].removeprefix("+test=")
    runs.append(" ".join([f"+test=../../{root}/tests/cases/{case}"] + words[1:]))
bench["plusargs"] = runs

json.dump(design, sys.stdout, indent=2)
print()
