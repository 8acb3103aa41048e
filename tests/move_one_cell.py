#!/usr/bin/env python3
"""Bad input for the layer comparison: the GDS with one logic cell moved by one site."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--step-um", type=float, default=0.46, help="move in x; one sky130 site by default")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()

# The logic cell nearest the die's origin, so that the choice is the same on every run
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sky130_fd_sc_hd__") or any(k in name for k in ("fill", "decap", "tap")):
        continue
    place = instance.trans.disp
    key = (place.y, place.x)
    if chosen is None or key < chosen[0]:
        chosen = (key, instance)
if chosen is None:
    raise SystemExit("move_one_cell.py: no logic cell in %s" % args.input)
instance = chosen[1]
before = instance.trans.disp
instance.transform(db.Trans(db.Vector(int(round(args.step_um / layout.dbu)), 0)))
layout.write(args.output)
print("move_one_cell: %s at (%.3f, %.3f) um moved by %.3f um in x into %s"
      % (instance.cell.name, before.x * layout.dbu, before.y * layout.dbu, args.step_um, args.output))
