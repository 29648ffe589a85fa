import json
import sys

# the patched copy's design: the same runs and settings, with its own RTL and model
if len(sys.argv) != 3:
    sys.exit("usage: packet_design.py design.json COPY_FOLDER")
design = json.load(open(sys.argv[1]))
root = sys.argv[2].rstrip("/")
design["files"] = [f"{root}/{path}" for path in design["files"]]
design["model"] = f"{root}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
