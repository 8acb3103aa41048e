#!/usr/bin/env python3
"""The 125 MHz speed grade's project folder and design descriptions (make g125-root, g125-design).

With --config: writes ROOT/design.json (the base's description with the grade's files in ROOT/rtl,
the respin's bench and the 8.0 ns sample clock) and ROOT/signoff/, whose ofdr_combiner.toml is the
grade's sign-off configuration with its paths taken from ROOT, beside a copy of the grade's limits
under the base's file name, so that the base's targets run unchanged in ROOT.
With --design-out: writes the grade's description for sign-off from the project root.
"""
import argparse
import json
import os
import re
import shutil

PERIOD_NS = 8.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--root", required=True)
parser.add_argument("--design", required=True, help="the base's design.json")
parser.add_argument("--config", help="the grade's sign-off configuration")
parser.add_argument("--limits", help="the grade's limits")
parser.add_argument("--respin", help="the respin's sign-off configuration")
parser.add_argument("--design-out", help="the grade's design.json for sign-off from the project root")
args = parser.parse_args()

project = os.path.dirname(os.path.abspath(args.design))
design = json.load(open(args.design))
design["bench"] = json.load(open(os.path.join(project, "tb/respin_bench.json")))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_sample"]
if len(clocks) != 1:
    raise SystemExit("grade_root.py: design.json has no single clk_sample clock")
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS
for name in design["files"]:
    if not os.path.isfile(os.path.join(args.root, "rtl", os.path.basename(name))):
        raise SystemExit(f"grade_root.py: {args.root}/rtl lacks {os.path.basename(name)}")

if args.design_out:
    prefix = os.path.relpath(os.path.abspath(args.root), project)
    design["files"] = [os.path.join(prefix, "rtl", os.path.basename(name)) for name in design["files"]]
    design["flow"]["sdc"] = ["constraints/func_g125.sdc"]
    with open(args.design_out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade_root: {args.design_out}")
    raise SystemExit(0)

if not (args.config and args.limits and args.respin):
    raise SystemExit("grade_root.py: --config, --limits and --respin go together")
config = open(args.config).read()
# The configuration's paths are the grade's folder from the project root
rewritten = config.replace("build/g125/root/", "")
rewritten = rewritten.replace('include = "signoff/ofdr_combiner_g125.limits.toml"',
                              'include = "signoff/ofdr_combiner.limits.toml"')
rewritten = rewritten.replace('design = "build/g125/design.json"', 'design = "design.json"')
rewritten = rewritten.replace('"constraints/func_g125.sdc"', '"constraints/func.sdc"')
settings = "\n".join(line for line in rewritten.splitlines() if not line.lstrip().startswith("#"))
for left in ("build/g125", "func_g125", "g125.limits"):
    if left in settings:
        raise SystemExit(f"grade_root.py: '{left}' is left in the folder's configuration")
signoff = os.path.join(args.root, "signoff")
os.makedirs(signoff, exist_ok=True)
with open(os.path.join(signoff, "ofdr_combiner.toml"), "w") as out:
    out.write("# Written by flow/grade_root.py from signoff/ofdr_combiner_g125.toml, with paths from this folder\n")
    out.write(rewritten)
shutil.copyfile(args.limits, os.path.join(signoff, "ofdr_combiner.limits.toml"))
# check-power compares the respin's supply points too; the grade's grid is the base's
shutil.copyfile(args.respin, os.path.join(signoff, "ofdr_combiner_respin.toml"))
# The grade's own rows of the project's pending list, under the keys that the base's checks read
pending = os.path.join(project, "signoff", "pending")
rows = open(pending).read().splitlines() if os.path.isfile(pending) else []
with open(os.path.join(signoff, "pending"), "w") as out:
    out.write("# Written by flow/grade_root.py from the rows of signoff/pending that start with g125_\n")
    for row in rows:
        if row.startswith("g125_"):
            out.write(row[len("g125_"):] + "\n")
# The description last: make takes it as the folder's stamp
with open(os.path.join(args.root, "design.json"), "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"grade_root: {args.root}")
