#!/usr/bin/env python3
"""Fails on negative slack of a saved stage unless signoff/pending lists the stage's key, place_slack by default."""
import re
import sys
from pathlib import Path

summary = Path(sys.argv[1])
pending = Path(sys.argv[2])
KEY = sys.argv[3] if len(sys.argv) > 3 else "place_slack"
# Aims at placement, before the clock tree and timing repair
AIMS = {("clk_sample", "setup"): -0.45, ("hclk", "setup"): -1.0} if KEY == "place_slack" else {}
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

listed = pending.exists() and any(line.split()[:1] == [KEY] for line in pending.read_text().splitlines())
negative = False
for clock, check, corner, wns, tns, failing in rows:
    aim = AIMS.get((clock, check))
    note = f", aim {aim:.2f}" if aim is not None else ""
    print(f"{clock} {check} at {corner}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {failing} failing{note}")
    negative |= wns < 0
if negative and not listed:
    print(f"check_slack: negative slack, and {pending} has no row {KEY}")
    sys.exit(1)
print("check_slack: " + ("negative slack, listed as " + KEY if negative else "no negative slack"))
