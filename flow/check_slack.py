#!/usr/bin/env python3
"""Slack of a saved stage: at placement it is reported against the aims, after routing any negative slack fails."""
import re
import sys
from pathlib import Path

summary = Path(sys.argv[1])
STAGE = sys.argv[2]
if STAGE not in ("place", "route"):
    sys.exit(f"check_slack: stage {STAGE} is neither place nor route")
# Aims at placement, before the clock tree and timing repair. Placement slack is no target: scan_en
# reaches every scan flop unbuffered until the repair after the tree, so it is reported only.
AIMS = {("clk_sample", "setup"): -0.45, ("hclk", "setup"): -1.0} if STAGE == "place" else {}
if not summary.exists():
    sys.exit(f"check_slack: {summary} is missing")

rows = []
for line in summary.read_text().splitlines():
    found = re.match(r"(\S+)\s+(setup|hold)\s+(\S+)\s+wns\s+(\S+)\s+tns\s+(\S+)\s+failing\s+(\d+)", line)
    if found:
        clock, check, corner, wns, tns, failing = found.groups()
        rows.append((clock, check, corner, float(wns), float(tns), int(failing)))
if len(rows) not in (4, 6):
    sys.exit(f"check_slack: {summary} has {len(rows)} slack lines, not 4 or 6")

negative = False
for clock, check, corner, wns, tns, failing in rows:
    aim = AIMS.get((clock, check))
    note = f", aim {aim:.2f}" if aim is not None else ""
    print(f"{clock} {check} at {corner}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {failing} failing{note}")
    negative |= wns < 0
if STAGE == "place":
    print("check_slack: placement slack reported, " + ("some below zero" if negative else "none below zero"))
elif negative:
    print("check_slack: negative slack after routing")
    sys.exit(1)
else:
    print("check_slack: no negative slack")
