#!/usr/bin/env python3
"""Design description of the respin: the base's, with the patched copy of the RTL."""
import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the base's design.json")
parser.add_argument("files", help="file list of the patched RTL, one absolute path a line")
parser.add_argument("output")
args = parser.parse_args()

design = json.load(open(args.design))
root = os.path.dirname(os.path.abspath(args.design))
patched = {}
for line in open(args.files):
    path = line.strip()
    if path:
        patched[os.path.basename(path)] = os.path.relpath(path, root)
missing = [name for name in design["files"] if os.path.basename(name) not in patched]
if missing:
    raise SystemExit("respin_design.py: the patched RTL lacks %s" % ", ".join(missing))
design["files"] = [patched[os.path.basename(name)] for name in design["files"]]
# The respin's bench: the base runs with respin expectations and the directed fade-hold runs
design["bench"] = json.load(open(os.path.join(root, "tb/respin_bench.json")))
with open(args.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print("respin_design: %d files from %s" % (len(design["files"]), args.files))
